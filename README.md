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

![channel partition, routed (run R7)](runs/channel.png)

![windsock top, routed (run R26): floorplan from the routed database with the eight partitions, the 11 SRAMs by role, the TSV port register bands, the spine and the clock root buffers, M8 and M9 straps faint; drawn by scripts/layout_picture.py](runs/windsock.png)

The design is **not signed off**. The partition `channel` (run R12) gives
SIGNOFF OPEN, its only open item the die-area goal set at the frozen RTL.
The top `windsock` (run R27, on R12's views, after the two-round routed
ECO) passes every sign-off check but the die-area goal, the levels check
(which reads the partition's OPEN) and the port-buffer item of the
electrical check, a 'tool:' row with `make port-buffers` standing in
(run record: partition R12, top R27). Its whole run ended FAIL only on a
pending row for the clock check that was removed after the run had read
the list, while every clock item passed. Setup is +72.4 ps and hold +4.1 ps
(sign-off, both modes, every corner), IR drop 1.85%, and the skew schedule
passes at both levels. Flat timing at SS still finds hold -16.4 ps inside
the flat design and six `ck_chN` level mismatches of 21 to 23 ps against
20 ps; `signoff/pending` lists every open item. The tables below still
give R11 and R26 figures where R12 and R27 were not yet written into them.

## 1. Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | `channel` (run R11) | `windsock` (run R26, routed, no ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +2.4 ps | +28.2 ps (func at SS), shift met | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty | 0 | +11.4 ps | func -24.8 ps at FF (287 endpoints, lane 0 SRAM write data), -15.5 ps at SS (44, host ports to `channel_2`); shift -58.1 ps at SS (4, `scan_in[102]`) and -37.2 ps at FF (259); missed | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 7 ps) | pass in func; in shift the whole run failed the host and TSV port budgets, and with the SDC set back after R26 `--only sdc` passes (29 of 29) | `signoff run` |
| level clock mismatch (DR-10), flat timing across the hierarchy | 20 ps; slack 0 | | func at SS: setup +26.2 ps, hold +8.7 ps; at FF hold -24.8 ps (inside the top) and -0.4 ps at the boundary; level mismatch 24.5 to 51.9 ps (SS), 4.3 to 34.6 ps (FF); missed | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 165 / 108 ps mean (SS) | pim_clk 513.6 ps (SS), 324.0 ps (FF) | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 9.7 / 25.4 ps (SS) | 13.3 to 66.9 ps ck_chN, 90.9 ps pim_clk (SS) | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs planned -60 / -35 ps, routed -24.6 to -52.6 ps (SS) and -7.3 to -46.1 ps (FF); 3 of 11 within 20 ps; missed | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.5% | 4.37% (3,053 buffers, 222.6 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 62.0% (64.5% after repair) | | `make check-floorplan-channel` |
| die area | 8,200 and 141,100 um2 (goals at the frozen RTL) | 8,985.6 um2; missed | 680.832 x 216 um, 147,059.7 um2; missed | `signoff run` |
| channels between partitions | at most 10 µm | | 5.104 µm | `make check-floorplan-windsock`, clock targets |
| static IR drop | 1% partition, 2% top | 0.20% | VDD 1.58%, VSS 2.08% at the kernel store; missed | `signoff run` |
| clock slew at TT | 60 ps | 29.8 ps | 89.9 ps at 6 pins (reset synchronizers' own clock nets); missed | `signoff run` |
| DRC, LVS, routing | no marker | pass, pass, pass | DRC pass (the deck's judged rules), LVS pass, routing pass | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 37,539 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | pass | pass | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26, 18 | 28, 18 | `signoff run` |
| gate-level bench | every run | pass | fails: the tap's bound assertions fire from a random start before reset (section 3); missed | `signoff run` |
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
| `make handoff RUN_NAMES="channel R11 windsock R26"` | copies each level's signed-off views (database, GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/handoff` with a manifest, and fails on a missing or changed file |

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
