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
(run R7); the top `windsock` is placed but not routed, as section 3 says.

## 1. Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | `channel` (runs R6, R7) | `windsock` | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +27.8 ps | open, see section 3 | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty | 0 | +6.9 ps | open | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 35 ps) | open | `signoff run` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 161 / 123 ps (SS) | about 472 ps (tree stage, estimated wires) | `make clock-targets-channel`, top run 6 |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 13.5 / 43.5 ps (SS) | open | `make clock-targets-channel` |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs -60/-35 ps; three groups 20 to 46 ps off at the tree stage | top run 6, `make skew-schedule` not run |
| hold buffers | under 8% of cell area | 3.7% | 10.2% at the tree stage (missed) | `make clock-targets-channel`, top run 6 |
| SLVT cells | at most 35% | 0% | open | `make clock-targets-channel` |
| partition utilization at the floorplan | 62% ± 1 | 61.9% (64.3% after repair) | | `make check-floorplan-channel` |
| channels between partitions | at most 10 µm | | 5.1 µm (placed) | `make check-floorplan-windsock` |
| static IR drop | 1% partition, 2% top | 0.25% | open | `signoff run` |
| DRC, LVS, routing | no marker | 0, pass, 0 | open | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 33,907 | 23,146 (own cells, placement run R12) | `signoff run`, synthesis |
| coverage | 90% of lines and branches | 99.5%, 99.6% | pass | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26, 17 | 27, 15 | `signoff run` |
| scan shift through every chain | all chains | 12 chains pass | open | `make scan-shift-channel` |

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

@TOP_STATUS@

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
that sign-off asks for; in this session's sign-off runs the bench check,
compilation included, took 120 s beside a routing job and passed. Open items with their figures stand in `signoff/pending`.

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
