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

![windsock top, routed (top R40): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine, the clock root buffers and the spare groups, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

This is **release 1.0.2**, made at commit FIGURE_COMMIT. Its release run (partition
R21, top R40, run record of release 1.0.2) built both levels from a fresh
clone with an empty build folder, and was carried on in the same folder
after three stops, each mended by a commit (section 3).

The partition `channel` (R21) gives **SIGNOFF PASS** in `signoff run
--release`, with 29 checks passed. FIGURE_TOP_VERDICT

![channel partition, routed (R21): register regions by RTL unit, pins by interface and side, the clock root buffers and the 31 spare groups; drawn by scripts/layout_picture.py](runs/channel.png)

## 1. Targets and results

The following table gives each target of the specification with the
figure of the release run, partition R21 and top R40 (run record of release
1.0.2). Figures that rest on the SRAMs' typical-only timing views are
estimates.

FIGURE_TABLE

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
four-state, port-buffer and pin-outline checks (the last two on fixtures
that must pass and fail). The pin-outline check reads GDS through KLayout's
Python module, which `$PYTHON_EXE` must provide. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, hand-off views, both whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make channel-views`, `make windsock-views` | one level's flow up to its hand-off views (stages restart by content) |
| `make model` | the Murphi models of the sequencer protocol and the issue loop (outside CI) |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make depth-check` | shows that a FIFO depth of 12 stops elaboration |
| `make flat-timing`, `make skew-schedule`, `make clock-targets-channel` | own checks on the routed levels |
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
