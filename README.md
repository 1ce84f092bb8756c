# Windsock-PRA

Windsock-PRA is the refresh, host-access and PIM arbiter of an eight-channel
HBM-PIM base die. For each channel it decodes the host command stream, keeps
the state and timing of 32 banks, schedules per-bank refresh and issues one
row and one column command per cycle towards the TSVs. A lockstep sequencer
broadcasts PIM all-bank commands to all eight channels, stops a kernel at an
instruction boundary for refresh and register transfers, and a save engine
moves each channel's PIM register state between the DRAM dies and on-die
SRAM. The design is built in ASAP7 at 900 MHz as two hardened levels: the
partition `channel`, placed eight times along the north edge, and the top
`windsock`, whose spine holds the sequencer, the save engine and all 11 SRAMs.

![windsock top, routed (top R42 after its first ECO round, E43): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine, the clock root buffers and the 29 spare groups, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

The latest release is **release 1.0.1** (commit 271fd35, partition R17 and
top R34, run record of release 1.0.1), which is **not signed off**: its
sign-off was open on the die-area goals, set at the frozen RTL, on the
top's levels check and on the port-buffer 'tool:' row.

**Release 1.0.2 was not reached.** Its release run (partition R21, top R40,
run record of release 1.0.2) gives the partition `channel` **SIGNOFF PASS**
in `signoff run --release`, with 29 checks passed, on the locked goals of
the tapped outline. The top `windsock` gives **SIGNOFF FAIL**: its ECO's
four rounds did not converge and left -19.3 ps setup at SS and -1.5 ps hold
at FF, and the new buffers at two routed scan ports see 441.6 ps of slew
at SS against 320 ps. Each miss stands in `signoff/pending` with its figure
and cause, and section 3 gives what 1.0.2 closed and what it did not.
A second run (partition R22, top R42, run record of release 1.0.2, second
run) mended those causes: R22 again gives **SIGNOFF PASS** in `signoff run
--release`, every pin of R42's routed top lies inside its outline, and
sign-off of the top after one ECO round no longer misses setup, clock
slew or slew; but the top's ECO now ends its detailed route with 95
markers that routing again does not remove, and its second round was not
run, so release 1.0.2 is still not reached.

![channel partition, routed (R21): register regions by RTL unit, pins by interface and side, the clock root buffers and the 31 spare groups; drawn by scripts/layout_picture.py](runs/channel.png)

## 1. Targets and results

The following table gives each target of the specification with the
figure of release 1.0.2's run, partition R21 (from its release sign-off)
and top R40 (from its whole sign-off with `--record`, after the ECO).
Figures that rest on the SRAMs' typical-only timing views are estimates.

| target | limit | `channel` (R21) | `windsock` (R40, after the ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +1.8 ps; shift +302.2 ps | -19.3 ps (func SS, 7 endpoints), missed; shift +601.5 ps | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty, both modes | 0 | +12.6 ps (func FF), +16.0 ps (func SS); shift +10.5 ps (FF), +25.8 ps (SS) | -1.5 ps (func FF, 1 endpoint), missed; +5.3 ps (func SS); shift -1.5 ps (FF), +3.2 ps (SS) | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 53.0 ps) | pass (port skew 141.2 ps) | `signoff run` (sdc, clocks) |
| level clock match and flat slack across the hierarchy | 20 ps; slack 0 | | every match within 16.9 ps at SS and 16.1 ps at FF; func setup -19.3 ps at SS (the top's own path) and hold -5.1 ps at FF (`channel_5/spine_save_valid` to the lane 5 store's count), missed; shift setup +309.7 ps (SS), hold -5.1 ps (FF, the same path), missed | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 170.1 / 112.6 ps (SS) | pim_clk 698.3 ps (SS), 425.7 ps (FF), missed at SS | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 10.7 / 42.8 ps (SS) | 7.6 to 58.8 ps ck_chN, 217.7 ps pim_clk (SS), missed for pim_clk at SS and FF (141.6 ps) | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | all 11 SRAMs within 13.0 ps of plan at SS and FF (kernel store -48.0 ps at FF against -35) | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.37% | 5.13% (3,650 buffers, 266.1 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 62.02% (64.67% after repair) | | `make check-floorplan-channel` |
| die area | at most 9,075 and 148,500 um2 (goals of the tapped outline) | 80 x 112.32 um, 8,985.6 um2 | 680.832 x 216 um, 147,059.7 um2 | `signoff run` |
| pins inside the outline | every shape | pass | R40: 520 host ports inside; two VSS pin shapes and the northmost row's rails and cells reach 9 to 40 nm past, missed. R42 after E43 (second run): pass | `make pins-inside` |
| spare cells | about 1% of cells | 372 in 31 groups (1.03%) | 348 in 29 groups (1.03%) | placement log |
| channels between partitions | at most 10 µm | | 5.104 µm | clock targets |
| static IR drop | 1% partition, 2% top | 0.22% | 1.86% | `signoff run` |
| clock slew at TT | 60 ps | 27.9 ps | 73.3 ps at 14 of 6,878 pins, missed | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits | pass | slew 441.6 ps at SS at two new scan-port buffers against 320 ps, missed | `signoff run` (electrical) |
| DRC, LVS, routing | no marker | pass, pass, pass | pass (the deck's judged rules), pass, pass | `signoff run` |
| power at TT on the bench's workload | none (baseline) | 12.18 mW | 178.15 mW (macros 154.03 mW) | `signoff run` (power) |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 37,730 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | 99.5% / 99.6% | 99.3% / 98.7% | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 28 of 30, 18 of 20 | `signoff run` |
| gate-level bench | every run | 24 of 24 | 24 of 24 | `signoff run` |
| scan shift through every chain | all chains | 12 chains, 6,923 flops, 711 cycles, pass | 112 chains, 62,244 flops, 711 cycles, pass | `make scan-shift-channel`, `make scan-shift-windsock` |

## 2. Building and testing

The project needs these tools, all installed on the build machine: the
sign-off command `signoff`, which is the project's sign-off and the only
source of a SIGNOFF PASS; OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD
and Yosys (with `read_slang`); Verilator; Icarus Verilog; KLayout; and, for
`make model` only, Rumur from Debian's `rumur` package. The ASAP7 kit is
taken from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`.

`build/` is a work folder and is never committed. The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of both benches with coverage and mutants, the partition's
flow through placement with its early abstract, the top's synthesis,
`signoff run --early` on both levels, and the project's floorplan, FIFO-depth,
four-state, port-buffer, pin-outline, hold-buffer and hierarchy-skew checks
(the last four on fixtures that must pass and fail). The pin-outline check reads GDS through KLayout's
Python module, which `$PYTHON_EXE` must provide. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, hand-off views, both whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make channel-views`, `make windsock-views` | one level's flow up to its hand-off views (stages restart by content) |
| `make model` | the Murphi models of the sequencer protocol and the issue loop (outside CI) |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make depth-check` | shows that a FIFO depth of 12 stops elaboration |
| `make flat-timing`, `make skew-schedule`, `make clock-targets-channel` | own checks on the routed levels; flat timing also takes each clock's skew over the registers of both levels |
| `make hold-buffers-fixture`, `make flat-skew-fixture` | the hold-buffer share and the skew through the hierarchy on small fixtures that must pass and fail |
| `make scan-capture` | shows from the Liberty functions that every scan flop ignores D with SE at 1, which the shift mode's false paths rest on |
| `make windsock-eco` | the incremental timing ECO on the routed top, as the `eco` flow variant |
| `make pins-inside` | every pin shape of both levels' LEF and DEF, and every shape of their GDS, inside the level's outline |
| `make port-buffers` | every top port wired only to a partition pin meets one buffer or tie cell behind that pin, or is unread there; stands in for the port-buffer 'tool:' row |
| `make windsock-eco-route-again` | one ECO round whose first detailed route stops early, so that the pass that routes again must run and end with no marker |
| `make handoff RUN_NAMES="channel R17 windsock R34"` | copies each level's signed-off views (database, GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff` with a manifest, and fails on a missing or changed file |

## 3. Status

The RTL was frozen at commit 4543477. One change has been made since, which
a review finding asked for: the register tap counts the reads in flight in
its room check, holds six buffer lines instead of three, and asserts its
bounds (specification, section 4.4). The partition testbench holds the lane
for 300 cycles in mid-save and checks the image, and with the old check that
run fails on the tap's reservation assertion.

Release 1.0.2 was built in one build folder, from a fresh clone of commit
f427f17 with an empty build folder, and carried on in that folder after
each of four stops, with the commit that mended it (run record of release
1.0.2, section 2). It is therefore not one unbroken `make signoff`. Make
redid every stage whose inputs had changed in content, so the results are
those that the release commit's files give. The stops were a hook variable
that ORFS's procedure scope hid (partition placement, R19), spare cells
that global_connect skips because they are dont_touch (the partition's IR
check, R20, found by the own floorplan check too), a new port buffer on
the top's own scan ports before stitching (top placement, R38), and a fine
clock trim that timed 568 registers again after each swap (the top's
second ECO round, R40). Sign-off does not record in a release run, so the
partition was signed off with `--record` first and then with `--release`,
and the top, which failed its recording run, was not given a release run.
CI (`.ci/run` with an empty home folder) passed on commit 5bf97bf and
again on commit 3fd2954 (19:15 to 19:45 UTC), whose flow and checks are
those of this commit.

Release 1.0.2's run answered the review of release 1.0.1 (design review,
section 6) as follows.

* The locked die-area goals are those of the tapped outline, which both
  levels meet (8,985.6 and 147,059.7 um2 against 9,075 and 148,500), and
  their rows and the top's levels row left the pending list.
* The partitions stand one M4 track below the north edge, and all 520
  host ports end at the die's edge (RV-1, CL-26). `make pins-inside`
  passes on the partition and fails on the top: two VSS pin shapes at the
  north-east corner end at y = 216.009 um, and the rails, wells and cells
  of the top's northmost row reach up to 216.040 um in the GDS, because
  the core's north edge is the die's.
* The ECO sets each clock chain finer than a delay cell (RV-2), with
  neighbouring sizes of a last delay cell 0.3 to 7.0 ps apart at SS
  against 18.9 ps for a whole cell. Its four rounds did not converge
  (setup at SS +20.9, -5.2, +7.3 and -19.3 ps after each round), and the
  three SRAMs at the spine's centre stayed late at SS and early at FF at
  once, which no trim can mend (RV-3, not done).
* Both levels carry spare groups, about 1% of their cells (RV-4), and the
  partition's release sign-off passes with them.
* Every top port wired to a partition pin by a route has a buffer at the
  port (RV-5), so the port-buffer 'tool:' row counts the 520 abutting host
  ports alone. Two of the new buffers see 441.6 ps of slew at SS, since
  the partition pin drives the whole route to them.
* The partition's picture shows its floorplan (RV-7), and the
  specification says that neither level has a clock gate (RV-8).
* The ECO's route-again pass (RV-6) had not run in release 1.0.2's first
  run. It ran in the second run's first ECO round on 95 real markers and
  did not remove them (above). Its test target has not run to its end:
  its first trial showed that the router keeps the capped iteration count
  (mended in the test), and its second was stopped to free memory for the
  release run.

A second run followed from a fresh clone of commit 53ce327 with an empty
build folder (run record of release 1.0.2, second run). R40's sign-off
misses were traced to the ECO: its clock slew pass put another BUFx4 in
front of the last round's in each round, so that 14 registers of lane 6
were clocked 104 ps late, which made the setup, hold and clock slew misses
and the `pim_clk` insertion and skew of `make clock-targets-windsock`; and
its hold buffers had never reached an output port (518 of the first
round's 528 shift hold buffers were not made). The run carries these
changes:

* the top's core ends two rows below the north edge, and `make
  pins-inside` passes on both levels of the second run (R22, and R42's
  LEF, DEF and GDS after its first ECO round), which closes RV-1;
* the clock slew pass resizes the slow net's driver (R42's first round:
  two leaf drivers to BUFx16f and one BUFx8 for the pin left);
* hold buffers reach an output port through its driving buffer;
* an output port that a partition pin drives from over 50 um away gets a
  second BUFx4 beside the pin (24 scan outputs, RV-5);
* a route that ends with markers takes out the marked nets' wires before
  it routes again (RV-6 pass).

R22 is byte-identical to R21 in its views and passed `signoff run
--release` again (29 passed). R42 routed with no overflow and no marker.
Its ECO's first round (E43) gave +31.5 ps setup at SS and -15.0 ps hold at
FF. A whole sign-off run of that round (not a release run) gave SIGNOFF
FAIL with 27 checks passed: setup, clock slew and the scan-port slew now
pass, while hold at FF (-15.0 ps, 64 endpoints, which a second round
mends), the port skew of one `ck_ch4` port register (61.7 ps against
55.6) and the port-buffer 'tool:' row (retried with signoff 1.6d,
unchanged) fail. On that round, `make clock-targets-windsock` passes
(`pim_clk` insertion 572.4 ps against 600), `make skew-schedule` passes
(all 11 SRAMs within 17.1 ps of plan), `make scan-shift-windsock` and
`make pins-inside` pass, and `make flat-timing` fails on the same hold
miss and on `channel_6`'s `pim_clk` level match (20.2 ps against 20). But
the round's route ended with 95 markers (46 in the
TSV band at the south edge, mostly beside the new shift hold buffers at
the TSV ports, 39 in the spine beside the clock roots and the rails, 10 on
the `ck_ch` roots by the core's new north rows), and two passes with the
marked nets' wires taken out ended with the same 95. The markers follow
from where the round's new cells stand, so the next change is in how the
ECO places them, not in routing. The ECO's second round was stopped, and
the top's release sign-off was not run on R42.

Sign-off's power at TT on the top bench's workload is the baseline for a
later power change. Each group's figure holds its internal, switching and
leakage power, and the leakage of the whole level is given apart. The
figures are given in the following table, from sign-off's power reports of
R21 and R40.

| group | `channel` (R21) | `windsock` (R40, own cells and macros) |
|---|---|---|
| registers | 7.84 mW | 9.64 mW |
| clock tree | 4.02 mW | 6.01 mW |
| logic | 0.32 mW | 8.47 mW |
| macros | 0 | 154.03 mW |
| total (`power_mw`) | 12.18 mW | 178.15 mW |
| leakage within the total | 0.028 mW | 1.45 mW |

The open items of release 1.0.2's first run, the last whose top was
signed off, are these, each with its row in `signoff/pending` (which also
says what the second run changed):

* the top's setup at SS (-19.3 ps), hold at FF (-1.5 ps) and clock slew at
  TT (73.3 ps), after an ECO whose four rounds did not converge;
* slew at two new scan-port buffers (441.6 ps at SS), which stand at the
  port instead of near the partition pin;
* the port-buffer 'tool:' row of signoff 1.6d, now on the 520 abutting
  host ports alone, with `make port-buffers` standing in;
* the own checks `make pins-inside` (the top's northmost row; it passes
  on the second run, and its row has left the pending list), `make
  clock-targets-windsock` (pim_clk insertion 698.3 ps at SS against 600,
  pim_clk skew 217.7 ps against 100; it passes on the second run, and its
  row has left the pending list) and `make flat-timing` (the setup
  miss above, and -5.1 ps hold at FF on a path from `channel_5` into the
  lane 5 store).

Known weaknesses are these. The typical-only timing views of the SRAMs make
every top figure that rests on them an estimate. Above a read latency of 16
the register tap waits for room between reads, and a save then takes longer
than 560 cycles. The SRAM leads do not scale with the corners as the plan
does (RV-3), and the three SRAMs at the spine's centre stay late at SS and
early at FF at once. The ECO's route-again pass does not remove markers
that come from where its new cells stand (RV-6, second run). The
mutant check leaves survivors (4 of 30 and 2 of 20 in the partition, 2 of
30 and 2 of 20 at the top) that rest on argument and simulation, as in
release 1.0.1. The integration notes give R40's floorplan, host pins and
spare cells, and R31's figures elsewhere. `signoff run` does not combine
`--release` with `--record`, so each level needs a recording run before its
release run.

Releases before 1.0.2 are described in their run records: release 1.0
(R16 and R32, commit aab8302), release 1.0.1 (R17 and R34, commit 271fd35)
and its repeat on a replaced machine (R18 and R37). Release 1.0.1 was open
on the die-area goals, set at the frozen RTL before the tap grew by 768
flops a partition (trials A1 to A3 are recorded), on the levels check and
on the port-buffer item.

`make handoff` (section 2) collects each level's routed database, GDS,
LEF, Liberty at SS, TT and FF (the top's TT only where its views wrote
one), netlist, SPEF at each corner and the SDC of each mode as sign-off
read it, with a manifest, for the runs that `RUN_NAMES` names. It was not
run on release 1.0.2's run, whose top failed its sign-off, so release
1.0.1's hand-off (R17 and R34) is the latest.

## 4. Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with SRAM, clock and synchronizer wrappers |
| `sim/` | behavioural models of the four SRAM macros |
| `tb/` | the partition bench, the top bench with its reference model and DRAM-side checker |
| `model/` | Murphi models and their Makefile |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks of both levels, and the skew plan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, design review, model checks, skew schedule |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | the four-state bench, planted faults and fixtures of the own checks, and the ECO's route-again test |
