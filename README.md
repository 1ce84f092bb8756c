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

![windsock top, routed (top R44 after its ECO, E48): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine, the clock root buffers and the spare groups, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

The latest release is **release 1.0.1** (commit 271fd35, partition R17 and
top R34, run record of release 1.0.1), which is **not signed off**: its
sign-off was open on the die-area goals, set at the frozen RTL, on the
top's levels check and on the port-buffer 'tool:' row.

**Release 1.0.2 is not reached.** Its third run (partition R23, top R44,
run record of release 1.0.2, third run) is a new layout of both levels
after four mends of the partition's RTL and the 500 ps bound of every
crossing. The top meets setup and hold in its whole sign-off run, its
ECO ended every route with no marker, and the partition misses one
output budget by 2.7 ps. Both levels give **SIGNOFF OPEN**: the items
left open are listed in section 3.1 and in `signoff/pending`, each with
its figure.

![channel partition, routed (R23): register regions by RTL unit, pins by interface and side, the clock root buffers and the 31 spare groups; drawn by scripts/layout_picture.py](runs/channel.png)

## 1. Targets and results

The following table gives each target of the specification with the
figures of release 1.0.2's third run: partition R23 from its whole
sign-off with `--record`, and top R44 after its ECO (E48) from its whole
sign-off with `--record`, with the project's own checks on both.
Figures that rest on the SRAMs' typical-only timing views are estimates.

| target | limit | `channel` (R23) | `windsock` (R44, after the ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | -2.7 ps (func SS, one spine output's budget), missed; shift +90.8 ps | +14.9 ps (func SS); shift +53.3 ps | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty, both modes | 0 | +12.1 ps (func FF), +15.2 ps (func SS); shift +10.1 ps (FF), +16.0 ps (SS) | +3.3 ps (func FF), +2.4 ps (func SS); shift +2.4 ps (FF), +18.8 ps (SS) | `signoff run` |
| crossings bounded to 500 ps, with 200 ps in the partition and 300 ps at the top for a crossing that enters at a pin | met | pass | pass (each grant and reset within 300 ps of the partition pin); flat: setup +4.5 ps at SS over every path, crossings included | `signoff run` (slack), `make flat-timing` |
| port budgets and port-register skew | as locked | pass (port skew 54.5 ps) | pass (port skew 152.1 ps) | `signoff run` (sdc, clocks) |
| level clock match and flat slack across the hierarchy | 20 ps; slack 0 | | every match within 19.8 ps at SS (`channel_2`, `ck_ch2`) and 15.8 ps at FF; func setup +4.5 ps (SS), hold -16.2 ps at SS on `host_cmd_ch2[7]` into the partition's port register, missed; hold +3.3 ps at FF | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 175.1 / 114.1 ps (SS) | pim_clk 559.2 ps (SS), 348.8 ps (FF) | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps in the partition, 100 ps through the hierarchy | 12.9 / 42.0 ps (SS) | top registers 25.0 to 65.6 ps ck_chN, 83.3 ps pim_clk (SS); through the hierarchy, flat: 26.7 to 65.6 ps ck_chN and 91.7 ps pim_clk at SS, 68.8 ps pim_clk at FF | clock targets; `make flat-timing` for the hierarchy |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | all 11 SRAMs within 12.3 ps of plan at SS and FF | `make skew-schedule` |
| hold buffers, every kind that the flow and the ECO insert | under 8% of cell area | 3.27% (2,524 buffers, 184.0 um2) | 4.36% (3,064 buffers, 223.4 um2: 2,997 from repair, 67 from the ECO's shift hold pass) | clock targets, on the database that sign-off reads |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 61.97% (65.25% after repair) | | `make check-floorplan-channel` |
| die area | at most 9,075 and 148,500 um2 (goals of the tapped outline) | 80 x 112.86 um, 9,028.8 um2 | 680.832 x 216.54 um, 147,427.4 um2 | `signoff run` |
| pins inside the outline | every shape | pass | pass (7,250 pin shapes, every GDS layer) | `make pins-inside` |
| spare cells | about 1% of cells | 372 in 31 groups (1.01%) | 336 in 28 groups (1.00%) | placement log |
| channels between partitions | at most 10 µm | | 5.104 µm | clock targets |
| static IR drop | 1% partition, 2% top | 0.20% | 1.84% | `signoff run` |
| clock slew at TT | 60 ps | 28.3 ps | 58.3 ps | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits | pass | 328.6 ps at SS at the port buffer of `scan_out[50]` against 320 ps, missed | `signoff run` (electrical) |
| DRC, LVS, routing | no marker | pass, pass, pass | pass (the deck's judged rules), pass, pass | `signoff run` |
| power at TT on the bench's workload | none (baseline) | 12.24 mW | 178.37 mW (macros 154.48 mW) | `signoff run` (power) |
| save and restore of the general registers | 560 pim_clk cycles | | 539 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles, two-half words included | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 37,853 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | 99.5% / 99.6% | 99.3% / 98.7% | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | `signoff run` |
| gate-level bench | every run | 24 of 24 | 24 of 24 | `signoff run` |
| scan shift through every chain | all chains | 12 chains, 6,945 flops, 713 cycles, pass | 112 chains, 62,420 flops, 713 cycles, pass | `make scan-shift-channel`, `make scan-shift-windsock` |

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

### 3.1 Release 1.0.2

Release 1.0.2's third run (partition R23, top R44 with its ECO, run
record of release 1.0.2, third run) was built and signed off from the
files of commit e4adb5e. The partition gives **SIGNOFF OPEN** (27 checks
passed, open on slack), and the top gives **SIGNOFF OPEN** (28 checks
passed, open on electrical and, through the partition, levels). Release
1.0.2 is therefore **not reached**: a release needs `signoff run
--release` to pass at both levels, and the items below stay open in
`signoff/pending`, each with its figure.

The open items are these:

* the partition's spine output `spine_save_data[47]`, 2.7 ps over the
  150 ps that the partition keeps for a spine output at SS (R21 and R22
  met it);
* slew at the top's port buffer of `scan_out[50]`, 328.6 ps at SS against
  320 ps, behind the ECO's repeater 174.9 um away by `channel_4`'s pin;
* the port-buffer 'tool:' row, tried again with signoff 1.6d, with `make
  port-buffers` standing in;
* `make flat-timing`: hold -16.2 ps at SS from `host_cmd_ch2[7]` into
  `channel_2`'s port register (bit 7 of channels 2, 4, 5 and 6, and other
  host bits of channel 2, under 0), because `channel_2`'s `ck_ch2`
  registers lie 19.8 ps after the top's, the most that the level match
  allows, and bit 7 has the partition's largest hold requirement at its
  pin (85.2 ps in the fast view). The hierarchical sign-off, which times
  the partition through its Liberty view, passes hold at SS (+2.4 ps).

The run was made in one build folder from a fresh clone of commit
8e65cd9, with two commits pulled in while it ran (run record of release
1.0.2, third run, section 2): the partition's shift constraints, which
sign-off reads and the flow does not, and the top's clock tree hook,
after which make redid the top from its clock tree stage. Every stage's
inputs are therefore those of commit e4adb5e. CI (`.ci/run` with an
empty home folder) passed on commit bb81618 (14:45 to 15:13 UTC), whose
flow, benches, checks and pending list are those of this commit.

### 3.2 RTL since the freeze

The RTL was frozen at commit 4543477. The changes made since are listed
in the following table, each with the test that shows it.

| change | specification | test |
|---|---|---|
| the register tap counts the reads in flight in its room check, holds six buffer lines and asserts its bounds | section 4.4 | partition bench, `save` with the lane held for 300 cycles in mid-save |
| with refresh disabled a bank's debt is kept and counts as none, so a window ends and no window is requested for it | section 2.3 | partition bench `refresh`; top bench `window` |
| a refresh break pays a kernel's debt inside an instruction that outlasts the window's margin, so no debt exceeds 8 | section 2.3 | partition bench `quiesce`; top bench `last_instruction` |
| the halves of a host word issue in one cycle unless the row half is PREA or touches the column's bank | section 2.1; interface, section 8.2 | partition bench `host`; top bench `workload` |
| a protocol error rises when its word leaves the head of the host queue, in order with a STATUS clear | interface, section 6.1 | partition bench `host`, `pim`; top bench `status` |

Every crossing of the specification, section 4.1, resets included, is
bounded to 500 ps. A crossing that enters the partition at a pin keeps
200 ps inside the partition and 300 ps at the top, and flat timing
bounds the whole path.

### 3.3 Power baseline

Sign-off's power at TT on the top bench's workload is the baseline for a
later power change. Each group's figure holds its internal, switching and
leakage power, and the leakage of the whole level is given apart. The
figures are given in the following table, from the sign-off runs of R23
and R44.

| group | `channel` (R23) | `windsock` (R44, own cells and macros) |
|---|---|---|
| registers | 7.87 mW | 9.60 mW |
| clock tree | 4.05 mW | 6.02 mW |
| logic | 0.31 mW | 8.27 mW |
| macros | 0 | 154.48 mW |
| total (`power_mw`) | 12.24 mW | 178.37 mW |
| leakage within the total | 0.026 mW | 1.45 mW |

### 3.4 Known weaknesses

The typical-only timing views of the SRAMs make every top figure that
rests on them an estimate. Above a read latency of 16 the register tap
waits for room between reads, and a save then takes longer than 560
cycles; a restore takes at most 527 + max(0, tRTW - 18) cycles and meets
560 for tRTW up to 51 (specification, section 4.5). The SRAM leads do
not scale with the corners as the plan does (RV-3). The ECO's level trim
of each partition's `ck_chN` pin does not weigh the hold of the host
ports into the partition, which flat timing misses at SS. An ECO round
whose only miss lies at a partition pin that abuts its port changes
nothing and still routes the design again (15 minutes in E48). The ECO's
route-again pass and its re-placement at markers have not met a real
marker since they were changed (RV-6). The hold-buffer count recognizes
hold buffers by the names that repair and the ECO give them.

The mutant check leaves survivors that rest on argument and simulation:
3 of 30 and 2 of 20 in the partition (the reset and address of `rp_q`,
the boot term of the opportunistic refresh), and 2 of 30 and 2 of 20 at
the top (one member bit of the sequencer's room, the replay log's clock,
the resets of two issue-loop counters), none of them in a line changed
since the freeze. The model-check record lists where the Murphi models
differ from the RTL, the refresh break and the refresh-enable gating
among them. The integration notes give R40's floorplan, host pins and
spare cells, and R31's figures elsewhere. `signoff run` does not combine
`--release` with `--record`, so each level needs a recording run before
its release run.

### 3.5 Earlier releases and hand-off

Releases before 1.0.2 are described in their run records: release 1.0
(R16 and R32, commit aab8302), release 1.0.1 (R17 and R34, commit
271fd35) and its repeat on a replaced machine (R18 and R37), and release
1.0.2's first two runs (R21 and R40, R22 and R42), whose tops were not
signed off.

`make handoff` (section 2) collects each level's routed database, GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC
of each mode as sign-off read it, with a manifest, for the runs that
`RUN_NAMES` names. It was not run on release 1.0.2, whose levels are not
signed off, so release 1.0.1's hand-off (R17 and R34) is the latest.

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
