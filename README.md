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

![windsock top, routed (release run, top R28): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine and the clock root buffers, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

This is **release 1.0**, and it is **not signed off**. @@STATUS@@

## 1. Targets and results

The following table gives each target of the specification with the
figure of the release run (partition R13, top R28), built from an empty
build folder by `make signoff` at commit 70054bc, with the top's second
ECO round, report, views and sign-off completed at commit f54d8e5
(section 3). Figures that rest on the SRAMs' typical-only timing views are
estimates.

@@TABLE@@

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
| `make handoff RUN_NAMES="channel R13 windsock R28"` | copies each level's signed-off views (database, GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff` with a manifest, and fails on a missing or changed file |

## 3. Status

The RTL was frozen at commit 4543477. One change has been made since, which
a review finding asked for: the register tap now counts the reads in
flight in its room check, holds six buffer lines instead of three, and
asserts its bounds (specification, section 4.4). The partition testbench
holds the lane for 300 cycles in mid-save and checks the image; with the
old check that run fails on the tap's reservation assertion. The top
testbench's reference model also holds every kernel to the rule of at most
255 commands after an ACT.

The partition `channel` was built as R10 and, after the transfer op
crossing got its bound and hold exception, as R11; both gave the same
views. R11's whole sign-off run passes 27 checks, and its figures were
recorded in `runs/signoff.csv`. It misses the die-area goal, which was set
at the frozen RTL: the six-line tap adds 768 flops, and at 62% utilization
the outline grows from 80 x 101.52 um to 80 x 112.32 um. Setup came to
+2.4 ps, against +27.8 ps before, because the spine outputs now have a
budget of 150 ps from the clock to the pin. The partition's own checks
(clock targets, scan shift through its 12 chains, floorplan, the four-state,
FIFO-depth and scan-capture checks) pass on R11.

The top `windsock` was built as R26 from synthesis on R11's views, by the
make targets of each stage, which are now keyed on the content of every
file and setting that a stage reads. Its fixes follow the closure findings
of the design review (section 5): SRAM clocks taken from the register
tree or the partitions' trunk and trimmed at global routing, the TT clock
slew target, SRAM power straps, the shift constraints and the partition's
spine output budget. Global routing had no overflow and detailed routing
ended with no marker. The whole sign-off run (`runs/signoff.csv`) passes
the grid, equivalence, the RTL comparison, LVS, routing, the crossings,
the constraints, the exceptions, coverage, mutants and the bench, and setup
in both modes. Its misses stand in `signoff/pending`:

* hold at FF on the lane 0 SRAM's write data (-24.8 ps, 287 endpoints),
  at SS from the host ports into `channel_2` (-15.5 ps) and in shift on a
  few scan hops;
* the SRAM clock offsets, which land 8 to 35 ps short of plan once routed,
  because the routed register tree comes about 29 ps earlier than global
  routing estimates it;
* VSS drop of 2.08% at the kernel store (VDD 1.58%);
* clock slew at TT on the reset synchronizers' own clock nets (6 pins);
* 564 ports without a buffer: the port buffers of `rst_chN_n`,
  `pim_status[0]`, `scan_en` and `test_mode` were inserted and later taken
  out by repair and by the hook that clears the root muxes' test inputs;
* the shift port budgets, which sign-off's SDC check wants from the mean
  arrival over every register; the SDC was set back to that after R26, the
  host and TSV inputs stay false paths in shift, and a sign-off run of the
  SDC and slack checks alone on R26 then passed the SDC check;
* the gate-level bench: the tap's bound assertions, in the partition's RTL
  that the top's gate-level runs simulate, fire from a random start before
  a reset has acted (the fix changes the partition's synthesis and needs a
  rebuild of both levels);
* the die-area goals of both levels.

The scripted ECO is now incremental: on a copy of R25 it moved no
unchanged cell and ended with no marker (run record of the top's ECO). On
R26 its legalization stopped on 39 of 622 hold buffers at the SRAM inputs,
so R26 is signed off without an ECO. `make signoff` was not run as one
command this round.

Known weaknesses are these. The wait from an XFER to its window has no
bound. The typical-only timing views of the SRAMs make every top figure
that rests on them an estimate. Above a read latency of 16 the register
tap waits for room between reads, and a save then takes longer than 560
cycles. Open items with their figures stand in `signoff/pending`.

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
