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

![windsock top, routed (run R22): metals M2 to M7, partitions north, the spine south; drawn by scripts/layout_picture.py](runs/windsock.png)

The design is **not signed off**. The partition `channel` gives SIGNOFF PASS
(runs R7 and R8); the top `windsock` is routed to GDS (run R22) and its whole
sign-off run fails on the items in `signoff/pending`, as section 3 says.

## 1. Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | `channel` (runs R6 to R8) | `windsock` (run R22, routed, before any ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +27.8 ps | -35.2 ps (34 endpoints), missed | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty | 0 | +6.9 ps | -40.1 ps at FF in func, -369 ps at SS in shift, missed | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 35 ps) | static clock inputs' budgets missed (check sdc) | `signoff run` |
| level clock mismatch (DR-10), flat timing across the hierarchy | 20 ps; slack 0 | | func SS: setup -31.9 ps, hold -12.1 ps, mismatch up to 50.0 ps (pim_clk) and 26.5 ps (ck_ch5); func FF: setup +426.4, hold +5.0, mismatch up to 40.9 ps | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 161 / 123 ps (SS) | pim_clk 511.9 ps (SS), 322.5 ps (FF) | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 13.5 / 43.5 ps (SS) | 17.2 to 57.7 ps ck_chN, 64.6 ps pim_clk (SS) | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs -60/-35 ps; routed figures in the skew schedule if `make skew-schedule` finished | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.7% | 4.48% (3,129 buffers, 228.1 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 61.9% (64.3% after repair) | | `make check-floorplan-channel` |
| channels between partitions | at most 10 µm | | 5.104 µm | `make check-floorplan-windsock`, clock targets |
| static IR drop | 1% partition, 2% top | 0.25% | 33.9% at the south row, VSS in pieces, missed | `signoff run` |
| DRC, LVS, routing | no marker | 0, pass, 0 | router 0 markers and routing check pass; LVS 8 shorts; the drc check had not finished when this was written | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 33,907 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | 99.5%, 99.6% | pass | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26, 17 | 27, 15 | `signoff run` |
| scan shift through every chain | all chains | 12 chains pass | 112 chains, 56,036 flops, pass (R22 final netlist) | `make scan-shift-channel`, `make scan-shift-windsock` |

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

## 3. Status

The RTL is frozen at commit 4543477 ("RTL fixes found by the benches").
Since then an RTL change needs a reason from a report, a review finding or a
failing test; none has been made.

The partition `channel` was taken from the frozen RTL to GDS and signed off
whole. Run R6 passed 24 checks; the three that failed were mended (crossing
names, the bench's spine model from a random start, and the supply pins of
placement buffers), and run R7, which repeated the flow from placement, gave
SIGNOFF PASS with every check passed or not applicable. R8 rebuilt the
partition from synthesis on a new build machine and gave SIGNOFF PASS again
with the same figures; the partition's own checks (clock targets, scan
shift through its 12 chains, floorplan) pass on it.

The top `windsock` was taken to GDS on the partition's frozen views. R20
moved the last partition out of its mirror (pin access had failed on it),
R21 moved the first M6 straps off the south edge, where detailed routing
had stalled at 920 markers, and R22 routed clean (no router marker) once
the 520 host nets whose port overlaps the partition's pin got a wire. The
whole sign-off run of R22's routed database, in both modes, fails on the
rows of `signoff/pending`. The largest are the grid: the south row's rails
have lost their vias, so VSS is in pieces and VDD drops 33.9% there, which
needs a core inset and a new run from the floorplan; timing before any
ECO (setup -35.2 ps, hold -40.1 ps at FF, shift hold on the TSV inputs);
eight LVS shorts between two host command bits of each partition; and
configuration that the top never had (its crossing list, the
`[[inserted]]` entry, written after this run). The scripted timing ECO
broke the routing on its first use and is not used; its cause is not
found. The top's clock targets pass with sign-off's parasitics. The run
record of the top's first sign-off gives every figure and cause. Its drc,
mutants, faults and record checks had not finished when this README was
written, and `make signoff` has not been run end to end from a clean
checkout since the top reached GDS.

Known weaknesses are these. The kernel's limit of 255 commands after one ACT
is a rule for kernel writers, which no hardware check enforces. The wait
from an XFER to its window has no bound. The typical-only timing views of
the SRAMs make every top figure that rests on them an estimate. The top's
`ck_ch` trees are mostly wire, so the TSV-stage registers arrive up to
+20.1 ps after their partition's registers at FF at the tree stage, at the
edge of the 20 ps that DR-10 allows. The flow redoes an ORFS stage when its
input database, RTL or constraints change in content, but not when only a
hook script or a setting of a later stage changes; such a change needs the
stage's results removed by hand. The top bench's twelve runs took 27 s
together on a quiet machine and 41.5 s on a loaded one, against the 40 s
that sign-off asks for; in the top's sign-off runs of R22 the bench check,
compilation included, took 120 s beside other jobs and passed. Open items with their figures stand in `signoff/pending`.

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
