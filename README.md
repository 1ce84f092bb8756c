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

![windsock top, routed (run R24): metals M2 to M7, partitions north, the spine south; drawn by scripts/layout_picture.py](runs/windsock.png)

The design is **not signed off**. The partition `channel` gives SIGNOFF PASS
(runs R7, R8 and R9); the top `windsock` is routed to GDS (runs R24 and R25)
and its whole sign-off run fails on the items in `signoff/pending`, as
section 3 says.

## 1. Targets and results

The following table gives each target of the specification with the measured
figure and the run that produced it. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | `channel` (runs R7 to R9) | `windsock` (runs R24 and R25, routed, no ECO) | source |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 35 ps uncertainty, both modes | 0 at 1111 ps | +27.8 ps | func -3.6 ps (8 endpoints, `channel_7` to the scalar port), shift met; missed | `signoff run` |
| hold slack at FF and SS, 10 ps uncertainty | 0 | +6.9 ps | func -41.3 ps at FF (824 endpoints, SRAM write data), -11.5 ps at SS (2); shift -182.4 ps at SS (TSV read-data inputs); missed | `signoff run` |
| port budgets and port-register skew | as locked | pass (port skew 35 ps) | pass (check sdc) | `signoff run` |
| level clock mismatch (DR-10), flat timing across the hierarchy | 20 ps; slack 0 | | not repeated after R22 (R22, func SS: setup -31.9 ps, hold -12.1 ps, mismatch up to 50.0 ps) | `make flat-timing` |
| insertion delay before offsets | 350 ps ck_ch, 200 ps pim_clk in the partition, 600 ps pim_clk at the top | 161 / 123 ps (SS) | pim_clk 533.4 ps (SS), 344.2 ps (FF) in R25 | `make clock-targets-channel`, `make clock-targets-windsock` |
| unscheduled skew | 80 ps partition, 100 ps hierarchy | 13.5 / 43.5 ps (SS) | 11.5 to 42.1 ps ck_chN, 67.0 ps pim_clk (SS) in R25 | same |
| scheduled offsets | within 150 ps, within 20 ps of plan | none planned | SRAMs planned -60 / -35 ps, routed -23.7 to +3.9 ps (SS) and -19.0 to +11.2 ps (FF) in R25; missed | `make skew-schedule` |
| hold buffers | under 8% of cell area | 3.7% | 3.98% in R25 (2,754 buffers, 200.8 um2) | clock targets |
| SLVT cells | at most 35% | 0% | 0% | clock targets |
| partition utilization at the floorplan | 62% ± 1 | 61.8% (64.3% after repair) | | `make check-floorplan-channel` |
| channels between partitions | at most 10 µm | | 5.104 µm | `make check-floorplan-windsock`, clock targets |
| static IR drop | 1% partition, 2% top | 0.25% | VDD 4.45%, VSS 2.67% at the kernel store; missed | `signoff run` |
| DRC, LVS, routing | no marker | 0, pass, 0 | DRC pass (R24, the deck's judged rules), LVS pass, routing pass (R25; 520 shorts at the abutment segments in R24) | `signoff run` |
| save and restore of the general registers | 560 pim_clk cycles | | 545 and 523 cycles | top bench, `+test=workload` |
| host-to-TSV latency, uncontended | 5 cycles | | 4 cycles | top bench |
| synthesized cells | 48,000 and 32,000 (sign-off allows 1.5 x) | 33,907 | 23,127 (own cells) | `signoff run` |
| coverage | 90% of lines and branches | pass | pass | `signoff run` |
| mutants caught | 26 of 30, 14 of 20 | 26, 18 | 28, 18 | `signoff run` |
| scan shift through every chain | all chains | 12 chains pass | 112 chains, 56,036 flops, 698 cycles, pass (R24 final netlist) | `make scan-shift-channel`, `make scan-shift-windsock` |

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
SIGNOFF PASS with every check passed or not applicable. R8 and R9 rebuilt
the partition from synthesis on replaced build machines and gave SIGNOFF
PASS again with the same figures, R9 with the benches of the second mutant
round. The partition's own checks (clock targets, scan shift through its 12
chains, floorplan, the four-state and FIFO-depth checks) pass on R9.

The top `windsock` was taken to GDS on the views of R9. R23 ran from
synthesis with the mends that R22's sign-off had asked for: a core inset
that gives the south rails their vias, host ports as deep as the partition
pins, the crossing list and the `[[inserted]]` entry, buffers at the clock
ports, a slew margin, a setup margin, and delay chains trimmed after
legalization. R24 repeated R23 from its clock tree with the feed buffers'
source nets left to repair, and its whole sign-off run, in both modes,
passes the grid, equivalence, the RTL comparison, LVS, DRC, the crossings,
the SDC, the gate-level bench, coverage and mutants, and recorded its
figures in `runs/signoff.csv`. Its other misses stand in the rows of
`signoff/pending`: hold at the SRAM write data (-41.3 ps at FF), where the
SRAM clocks come out late against their planned offsets; shift hold on the
TSV read-data inputs; setup by -3.6 ps at 8 endpoints; clock slew at TT on
the save lanes' leaf nets; IR drop of 4.45% (VDD) and 2.67% (VSS) at the
kernel store; and ports without a buffer, most of them abutting partition
pins. Its 520 routing shorts came from the route hook's segments reaching
past the pins; R25 took R24's routed database through the final stage again
with the segments kept inside the pins, and was checked by sign-off for
routing, parasitics, LVS, slack and electrical only (run record of the top's
R23). The scripted timing ECO broke the routing on its only use (R22), was
not run again, and is not used. The run records give every figure and cause.

Both levels were rebuilt from an empty build folder in this round, through
the make targets of each stage, but `make signoff` has not been run end to
end as one command since the top reached GDS, and R24 and R25 were made as
flow variants beside the base run, so the base variant that `make` builds
now corresponds to R25 by construction, not by a repeated run. The flat
timing across the hierarchy was not repeated on R23 to R25: on R23 its first mode
and corner had not finished after 40 minutes beside the sign-off runs, and
on R25 its four runs side by side had not finished after 45 minutes; both
were stopped.

Known weaknesses are these. The kernel's limit of 255 commands after one ACT
is a rule for kernel writers, which no hardware check enforces. The wait
from an XFER to its window has no bound. A save whose lane stops taking
words for more than about 12 `pim_clk` cycles hangs, because the reads
already in flight overrun the register tap's buffer, whose room check
leaves them out. The specification allows this, since the lane takes a word
every cycle, and the partition bench stalls the lane for 8 cycles only. The
tap's bounds that the specification asks the testbench to assert (section
4.4) are not asserted, because a bench may not look inside the design. The
typical-only timing views of the SRAMs make every top figure that rests on
them an estimate. The SRAM clock offsets are set at the tree stage on
placement estimates, which in R23 put the register tree 28 ps late and
the SRAM branches 9 to 37 ps early against the routed database. The flow redoes an
ORFS stage when its input database, RTL or constraints change in content,
but not when only a hook script or a setting of a later stage changes; such
a change needs the stage's results removed by hand. Open items with their
figures stand in `signoff/pending`.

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
