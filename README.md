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

This is **release 1.0**, and it is **not signed off**.

The partition `channel` (R13) gives SIGNOFF OPEN, with the
die-area goal set at the frozen RTL as its only open item. The top
`windsock` (R28, on R13's views, after the scripted two-round ECO on the
routed database) gives SIGNOFF OPEN. Its open items are the die-area goal,
the levels check (which reads the partition's OPEN), the port-buffer item
of the electrical check (a 'tool:' row, with `make port-buffers` standing
in) and one real slew miss at SS, 339.8 ps against 320 ps on the inverter
that drives the spine net `spine_restore_data[408]`. Setup, hold, IR drop,
clocks, DRC, LVS, routing, equivalence and the gate-level runs pass. Flat
timing across both levels meets setup in both modes and hold at FF, and
misses hold at SS by 9.9 ps on `host_cmd_ch4` into `channel_4`, whose
`ck_ch` registers lie 28.2 ps after the top's (limit 20 ps). `signoff run
--release` gives SIGNOFF FAIL at both levels, on the open items alone, as
a release allows none.
Every open item, with its figure and cause, stands in `signoff/pending` and
in section 3.

## 1. Targets and results

The following table gives each target of the specification with the
figure of the release run (partition R13, top R28), built from an empty
build folder by `make signoff` at commit 70054bc, with the top's second
ECO round, report, views and sign-off completed at commit 8a5ed88
(section 3). Figures that rest on the SRAMs' typical-only timing views are
estimates.

| target | limit | `channel` (R13) | `windsock` (R28, after the ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +0.8 ps | +57.0 ps (func SS); shift +622.0 ps | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty, both modes | 0 | +11.7 ps | +3.8 ps (func FF), +4.8 ps (func SS); shift +3.8 ps (FF), +9.6 ps (SS) | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 53.3 ps) | pass | `signoff run` (sdc, clocks) |
| level clock match and flat slack across the hierarchy | 20 ps; slack 0 | | setup met in both modes; hold +2.5 ps (func FF), +9.6 and +3.8 ps (shift SS, FF), -9.9 ps (func SS, `host_cmd_ch4` into `channel_4`); match within 20.0 ps at FF and 15.7 ps at SS except `channel_4` `ck_ch`, 28.2 ps at SS; missed | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 170.9 / 112.3 ps (SS) | pim_clk 520.0 ps (SS), 316.7 ps (FF) | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 12.2 / 42.2 ps (SS) | 17.2 to 48.7 ps ck_chN, 94.1 ps pim_clk (SS) | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs planned -60 / -35 ps, routed -42.5 to -66.1 ps (SS) and -18.6 to -50.6 ps (FF); all 11 within 20 ps | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.36% | 4.34% (3,037 buffers, 221.4 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 62.02% (64.6% after repair) | | `make check-floorplan-channel` |
| die area | 8,200 and 141,100 um2 (goals at the frozen RTL) | 8,985.6 um2; missed | 680.832 x 216 um, 147,059.7 um2; missed | `signoff run` |
| channels between partitions | at most 10 µm | | 5.104 µm | clock targets |
| static IR drop | 1% partition, 2% top | 0.23% | 1.85% | `signoff run` |
| clock slew at TT | 60 ps | pass | pass | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits | pass | one pin at 339.8 ps against 320 ps at SS (`_25242_/Y`); missed | `signoff run` (electrical) |
| DRC, LVS, routing | no marker | pass, pass, pass | pass (the deck's judged rules), pass, pass | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 37,730 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | 99.5% / 99.6% | pass | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | pass | 28 of 30, 18 of 20 | `signoff run` |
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
| `make handoff RUN_NAMES="channel R13 windsock R28"` | copies each level's signed-off views (database, GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff` with a manifest, and fails on a missing or changed file |

## 3. Status

The RTL was frozen at commit 4543477. One change has been made since, which
a review finding asked for: the register tap counts the reads in flight in
its room check, holds six buffer lines instead of three, and asserts its
bounds (specification, section 4.4). The partition testbench holds the lane
for 300 cycles in mid-save and checks the image, and with the old check that
run fails on the tap's reservation assertion.

Release 1.0 comes from one `make signoff` in a fresh clone at commit
70054bc with an empty build folder (run record of release 1.0). The
partition R13 came out identical to R12 and its sign-off gives OPEN on the
die-area goal alone. The top's flow, built on R13's views, routed with no
overflow and no marker. Its scripted ECO's second round then stopped on a
cell name that the first round had already used, which ended the make
target. The naming was fixed (commit 8a5ed88), and the second round, the
final report, the GDS, the views, the top's sign-off and its own checks
were run by the make rules' commands in the same build folder. The release
is therefore not one unbroken `make signoff`. A rebuild at the current
commit runs the whole sequence as one command.

The views now give the partition's clock insertion from its pin without
the top driver's own delay, and the top's port budgets keep the top's own
reference registers when the design is read flat (design review, CL-17 and
CL-18). With both, flat timing of R28 finds the partitions' `ck_ch`
registers within 15.7 ps of the top's at SS on seven partitions (R27: up
to 23.1 ps on six), and hold inside the flat design met at FF. The one
exception is `channel_4`, whose pin took one delay cell in the ECO's second
round and whose registers came 34 ps later than the other partitions'. That
gives a flat hold miss of 9.9 ps at SS on its host inputs, which the top's
sign-off does not see through the partition's Liberty.

The open items are these, each with its row in `signoff/pending`:

* the die-area goals of both levels (8,985.6 and 147,059.7 um2 against
  8,200 and 141,100), which were set at the frozen RTL before the tap grew
  by 768 flops a partition;
* the top's levels check, which reads the partition's OPEN;
* 554 top ports wired by abutment to partition pins, which the electrical
  check reads as meeting logic. Each is behind a single buffer inside the
  partition (442) or unread (112). This is a 'tool:' row, tried again with
  signoff 1.6d, and `make port-buffers` stands in;
* one slew miss at SS (339.8 ps against 320 ps) on the inverter that
  drives `spine_restore_data[408]`, a design miss that R28's run counted
  under the electrical row of R27;
* the flat-timing misses on `channel_4` described above;
* `signoff run --release` at both levels, which fails on the items above
  (partition: goals; top: electrical, levels, goals), as the release bar
  allows no open item.

Known weaknesses are these. The typical-only timing views of the SRAMs make
every top figure that rests on them an estimate. Above a read latency of 16
the register tap waits for room between reads, and a save then takes longer
than 560 cycles.

The hand-off files are collected from the release run by `make handoff
RUN_NAMES="channel R13 windsock R28"` (section 2): each level's routed
database, GDS, LEF, Liberty at SS, TT and FF (the top's TT only where its
views wrote one), netlist, SPEF at each corner and the SDC of each mode as
sign-off read it, with a manifest.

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
