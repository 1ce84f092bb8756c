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

![windsock top, routed (top R34): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine and the clock root buffers, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

This is **release 1.0.1**, made at commit 271fd35, and it is **not signed
off**. Its release run (partition R17, top R34) is one unbroken `make
signoff` from a fresh clone with an empty build folder, which ended
without a make error, and `signoff run --release` at both levels on its results,
which fails on the open items below.

The partition `channel` (R17) gives SIGNOFF OPEN, with the die-area goal
set at the frozen RTL as its only open item. The top `windsock` (R34, on
R17's views, after the scripted three-round ECO on the routed database)
gives SIGNOFF OPEN: it passes setup, hold, slew, IR drop, clocks, DRC,
LVS, routing, equivalence and the gate-level runs, and its open items are
the die-area goal, the levels check (which reads the partition's OPEN) and
the port-buffer item of the electrical check (a 'tool:' row, with `make
port-buffers` standing in). Every own check of the project passes: flat
timing across both levels meets setup and hold in both modes at SS and FF
with every level clock match within 18.7 ps, and all 11 SRAMs lie within
18.0 ps of their planned offsets at SS and FF. Every open item, with its
figure and cause, stands in `signoff/pending` and in section 3.

## 1. Targets and results

The following table gives each target of the specification with the
figure of the release run R17 and R34, built from an empty build folder by
`make signoff` at commit 271fd35 (run record of release 1.0.1). Figures that
rest on the SRAMs' typical-only timing views are estimates.

| target | limit | `channel` (R17) | `windsock` (R34, after the ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +0.8 ps | +55.2 ps (func SS); shift +595.4 ps | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty, both modes | 0 | +11.7 ps | +5.1 ps (func FF), +5.3 ps (func SS); shift +5.1 ps (FF), +7.1 ps (SS) | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 53.3 ps) | pass | `signoff run` (sdc, clocks) |
| level clock match and flat slack across the hierarchy | 20 ps; slack 0 | | setup and hold met in both modes at SS and FF (func hold +1.9 ps at SS, +5.1 ps at FF); every match within 17.0 ps at SS and 18.7 ps at FF (`channel_0` `pim_clk`) | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 170.9 / 112.3 ps (SS) | pim_clk 572.9 ps (SS), 345.2 ps (FF) | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 12.2 / 42.2 ps (SS) | 18.4 to 46.0 ps ck_chN, 91.2 ps pim_clk (SS) | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs planned -60 / -35 ps; all 11 within 18.0 ps at SS and FF (kernel store -42.0 ps at SS) | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.36% | 4.35% (3,046 buffers, 222.1 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 62.02% (64.6% after repair) | | `make check-floorplan-channel` |
| die area | 8,200 and 141,100 um2 (goals at the frozen RTL) | 8,985.6 um2; missed | 680.832 x 216 um, 147,059.7 um2; missed | `signoff run` |
| channels between partitions | at most 10 µm | | 5.104 µm | clock targets |
| static IR drop | 1% partition, 2% top | 0.23% | 1.85% | `signoff run` |
| clock slew at TT | 60 ps | 27.8 ps | 49.8 ps | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits | pass | pass | `signoff run` (electrical) |
| DRC, LVS, routing | no marker | pass, pass, pass | pass (the deck's judged rules), pass, pass | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 37,730 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | 99.5% / 99.6% | 99.3% / 98.7% | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 28 of 30, 18 of 20 | `signoff run` |
| gate-level bench | every run | 24 of 24 | 24 of 24 | `signoff run` |
| scan shift through every chain | all chains | 12 chains, 6,923 flops, pass | 112 chains, 62,244 flops, 711 cycles, pass | `make scan-shift-channel`, `make scan-shift-windsock` |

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
`signoff run --early` on both levels, and the project's floorplan, FIFO-depth
and four-state checks. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, hand-off views, both whole sign-off runs and the project's own checks |
| `make channel-views`, `make windsock-views` | one level's flow up to its hand-off views (stages restart by content) |
| `make model` | the Murphi models of the sequencer protocol and the issue loop (outside CI) |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make depth-check` | shows that a FIFO depth of 12 stops elaboration |
| `make flat-timing`, `make skew-schedule`, `make clock-targets-channel` | own checks on the routed levels |
| `make scan-capture` | shows from the Liberty functions that every scan flop ignores D with SE at 1, which the shift mode's false paths rest on |
| `make windsock-eco` | the incremental timing ECO on the routed top, as the `eco` flow variant |
| `make handoff RUN_NAMES="channel R17 windsock R34"` | copies each level's signed-off views (database, GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff` with a manifest, and fails on a missing or changed file |

## 3. Status

The RTL was frozen at commit 4543477. One change has been made since, which
a review finding asked for: the register tap counts the reads in flight in
its room check, holds six buffer lines instead of three, and asserts its
bounds (specification, section 4.4). The partition testbench holds the lane
for 300 cycles in mid-save and checks the image, and with the old check that
run fails on the tap's reservation assertion.

Release 1.0.1 comes from one unbroken `make signoff` in a fresh clone at
commit 271fd35 with an empty build folder (run record of release 1.0.1). It
started at 16:21:25 UTC and wrote its last line at 20:28:43 UTC, 4 h 07 min
later, with no make error: 40 minutes for the partition to its views, 72
for the top's flow to the routed database, 79 for the ECO's three rounds
and the GDS, 37 for the top's views and sign-off and 19 for the own checks.
It differs from release 1.0 (commit aab8302, R16 and R32) in one change:
each M9 strap of the top is a VDD or VSS pin, so the top's LEF view carries
its supply pins where the bumps land (design review, CL-25). R17 is
byte-identical to R16. R34 placed every instance where R32 did, its routed
DEF differs from R32's only in the 68 new pins, and every sign-off figure of
R17 and R34 equals that of R16 and R32. Run on the same results, `signoff
run --release` gave SIGNOFF FAIL on the partition, on its die-area goal
alone with 28 checks passed, and on the top, on the port-buffer item, the
levels check and its die-area goal with 28 checks passed. CI (`.ci/run`
with an empty home folder) passed on a fresh clone of the release commit
271fd35 in 30 minutes, beside the top's release run.

The release run was repeated on a replaced build machine from committed
files alone (partition R18, top R37; run record of R18 and R37): one
unbroken `make signoff` from a fresh clone of commit ff7c85c, whose flow is
that of 271fd35, with an empty build folder, from 03:05:53 to 06:54:42 UTC
(3 h 49 min) with exit status 0. Its sign-off verdicts, the figures of the
targets table, the ECO rounds, own checks, worst-path excerpts, skew
schedule and layout pictures equal those of release 1.0.1, and `signoff run
--release` failed on the same items at both levels (the partition on its
die-area goal alone, the top on the port-buffer item, the levels check and
its die-area goal, each with 28 checks passed). CI passed on the same
commit in 30 minutes on the new machine.

Earlier runs led there. The first release run R13 and R28 (commit 70054bc)
stopped in the top ECO's second round. The closure run R14 and R29 met
every sign-off item but the open ones below, and missed the `pim_clk`
level match and the skew schedule at the east end of the top's tree at
FF, where about 98 ps of the 362 ps from the root to `channel_7`'s pin at
SS was wire delay. R15 and R31 repeated the partitions' `pim_clk` trunk at
most every 50 um and chose each SRAM's clock node at both corners
(design review, CL-23), and let the ECO go on while a round ends with a
negative slack, four rounds at most (CL-24). R31 was restarted once in
its ECO stage for that change, which R32 no longer needed. Release 1.0,
from R16 and R32 at commit aab8302, repeated R15 and R31 byte for byte
(run record of release 1.0).

The open items are these, each with its row in `signoff/pending`:

* the die-area goals of both levels (8,985.6 and 147,059.7 um2 against
  8,200 and 141,100), which were set at the frozen RTL before the tap grew
  by 768 flops a partition. ABC's area script gives 8,899.2 um2 (trial
  A1), and the old three-line buffer meets the goal at 8,078.4 um2 but
  fails 7 of 12 partition bench runs on the tap's pace (trial A2). With
  every buffer taken out of the synthesized netlist the partition still
  needs 8,510.4 um2 at 62% (trial A3);
* the top's levels check, which reads the partition's OPEN;
* 554 top ports wired only to partition pins (the 520 host ports by
  abutment, 34 scan ports by a routed wire), which the electrical
  check reads as meeting logic. Each is behind a single buffer inside the
  partition (442) or unread (112). This is a 'tool:' row, tried again on
  R34's routed database with signoff 1.6d in the release run and once more
  in an electrical run of its own, and on R37 in its repeat, with the same
  554 ports each time, and `make port-buffers` stands in.

Known weaknesses are these. The typical-only timing views of the SRAMs make
every top figure that rests on them an estimate. Above a read latency of 16
the register tap waits for room between reads, and a save then takes longer
than 560 cycles. Some margins of R34 are small: the flat `pim_clk` match of
`channel_0` is 18.7 ps at FF and the kernel store lies 18.0 ps from its plan
at SS, against 20 ps, and the top's `pim_clk` insertion is 572.9 ps against
600 ps since the repeated trunk made the register tree wait longer. The
ECO trims a clock chain by whole delay cells against an 8 ps tolerance and
keeps no memory of the last round, so a chain can swing by one cell from
round to round (the lane 0 store in the second and third rounds). The
ECO's route-again pass for a route that ends with markers has not run on
any database, as no round has ended with markers since it was written. Its
stop on a round that changes over 5% of the cells was seen to fire once, on
a bad input (R37's database with a hold margin of 15 ps, 4,884 cells). The
mutant check leaves six survivors in the partition and four at the top.
No test kills them, because none was seen to change an output port: each
was run beside the real design in every run of its bench and compared at
every port, and the mutant records give the argument for each. A formal
proof of the same reached no verdict, so they rest on that argument and
on simulation. The top's 520 host pins end at y = 216.001 um, 1 nm past
the 216 um outline, in the database, the GDS and the LEF view. The final
stage lengthens each abutting port by one database unit outward, because
extraction stops on a port that lies wholly inside a partition pin
(design review, CL-26). Trial R36, after the release, placed the
partitions one M4 track below the edge so that the ports end at it. It
routed clean with the release's sign-off verdict, but its flat timing
missed the `pim_clk` level match (21.9 ps at SS, 20.9 ps at FF) and flat
hold at SS (-2.2 ps), and the change was reverted (run record of R35 and
R36). The level match and flat hold therefore have too little margin to
absorb a change of the floorplan: the ECO trims the partitions' clock
pins in whole delay cells of 10 to 19 ps against an 8 ps tolerance.

The hand-off files are collected from R17 and R34 by `make handoff
RUN_NAMES="channel R17 windsock R34"` (section 2): each level's routed
database, GDS, LEF, Liberty at SS, TT and FF (the top's TT only where its
views wrote one), netlist, SPEF at each corner and the SDC of each mode as
sign-off read it, with a manifest. The partition's metal layers are drawn
in `runs/channel.png` from R17's GDS.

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
| `tests/` | the four-state bench and planted faults for the own checks |
