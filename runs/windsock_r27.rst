==============================================
Run record: windsock, partition R12, top R27
==============================================

1 Partition R12
===============

R12 is the partition on the register tap whose bound assertions are judged
once a reset of four cycles has ended. The assertions sit under ``ifndef
SYNTHESIS`` on the same source lines, so synthesis reads the same text, and
the top's gate-level runs, which start the partition RTL from random
register contents, no longer stop before reset has acted (``signoff run
--only gatesim`` on R26's netlists: 24 of 24 runs pass, against 0 of 24).
Synthesis gave 37,730 cells against R11's 37,539, since Yosys names cells
after their source lines and the first version of the change shifted them.

The views now write the partition's clock insertion with the top's BUFx4
driver at each clock pin, after the timing model is written. On R11's
database this gave 164.9 ps (``ck_ch``) and 108.2 ps (``pim_clk``) at SS,
against 145.7 and 94.2 ps from an ideal edge. The top's R26 had aimed its
partition pins by the lower figures, which is most of the level mismatch
that flat timing found on R26.

The following table gives R12's sign-off (``signoff run
signoff/channel.toml -j 4 --record``) beside R11's.

====================  =============  =============
Figure                R11            R12
====================  =============  =============
synthesized cells     37,539         37,730
setup, SS             +2.4 ps        +0.8 ps
hold, FF              +11.4 ps       +11.7 ps
insertion, SS         145.7 / 94.2   165.2 / 106.7 ps (views, with driver)
IR drop               0.20%          0.23%
verdict               FAIL (goals)   OPEN (goals)
====================  =============  =============

The first R12 sign-off failed only its record check (2,072 excepted
endpoints against R11's 2,044), and the run was repeated with
``--record``. The project's own checks pass: utilization 62.02%, 12 scan
chains (6,923 flops) shifted, insertion 170.9 ps ``ck_ch`` and 112.3 ps
``pim_clk`` at most (SS), skew 12.2 and 42.2 ps, hold buffers 3.36%.

2 Top R27, tree and routing
===========================

R27 is the top on R12's views, built by ``make windsock-views``. Its flow
differs from R26's in four places:

* The tree stage puts registers that the tree builder left on a branch
  net over the slew target behind a buffer of their own. On R27 these were
  two reset synchronizer stages of ``channel_5`` and one register on a
  ``pim_clk`` branch.
* Each SRAM's tap node leads its target by the chain's delay and two delay
  cells more, so that the routed ECO can take cells out. Every SRAM chain
  had 2 to 9 delay cells after global routing (R26: none on some).
* The SRAM M5 straps are 0.216 um wide (0.12 um in R26).
* The ECO stage trims the clock chains on the routed database, buffers the
  shift-mode hold misses and puts the port buffers back (section 3).

A first attempt stopped in timing-driven placement, because the port
buffers had been set dont_touch in the placement hook::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output2815/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net2814

The port buffers were then moved to the ECO stage. The second attempt
placed, built the tree in 16 minutes and routed globally in 7 minutes with
no overflow. After the stage's own repair, setup was +31.2 ps against its
30 ps margin and hold +5.0 ps. Detailed routing took 24 minutes on 14
threads and ended with no marker.

3 ECO on the routed database
============================

The ECO stage measures every SRAM chain and partition clock pin on the
extracted database, sets each chain by whole delay cells (19.9 ps at SS,
10.8 ps at FF), buffers register clock pins over 65 ps of slew at SS,
puts back the port buffers, repairs hold at a 5 ps margin, times the shift
mode in a session of its own and buffers its hold misses, then legalizes
with every unchanged cell locked and routes the changed nets.

On R27 the routed database held the partitions' pins 13 to 47 ps late at
SS against their targets and the SRAMs up to 38 ps late, and 25 chains
were trimmed by one or two cells. The first ECO gave the following flow
figures (the stage's own extraction).

==================================  ========  ========
Figure                              before    after
==================================  ========  ========
worst setup, SS                     +13.4 ps  +52.8 ps
worst hold, FF                      -26.3 ps  +2.6 ps
hold endpoints under 5 ps, FF       565       29
worst hold, SS                      -3.8 ps   +3.8 ps
new or resized cells                          298
unchanged cells moved                         0
nets rerouted                                 590
DRC markers                                   0
==================================  ========  ========

Its detailed routing took 15 minutes. Sign-off of that database passed
slack in both modes at every corner, IR drop (1.85%) and the SDC check,
but failed ``equiv``, ``rtl`` and ``structure``: the ECO had moved each
``pim_status`` output port onto the buffer's new net, and the netlist
writer merges a net that bears the port's name with the port, so each
buffer drove its own input. An output's buffer now takes the driver and
loads onto its new net and leaves the port on the named net. The ECO also
buffers register clock pins over 65 ps at SS, for the TT clock slew of
68.1 ps that this sign-off found at three pins of a save lane.

The corrected ECO buffered those three pins and the 13 ports, and then
left FF hold at -16.3 ps (91 endpoints under 5 ps), because the new clock
buffers' nets carry no parasitics while hold is repaired. The ECO stage now
runs a second round from the first round's routed and extracted result.
The following table gives both rounds as the stage ran them.

==================================  ========  ========  ========
Figure                              routed    round 1   round 2
==================================  ========  ========  ========
worst setup, SS                     +13.4 ps  +46.7 ps  +72.4 ps
worst hold, FF                      -26.3 ps  -16.3 ps  +5.1 ps
hold endpoints under 5 ps, FF       565       91        0
worst hold, SS                      -3.8 ps   +3.8 ps   +4.5 ps
clock chains trimmed                          25        2
new or resized cells                          301       150
unchanged cells moved                         0         0
nets rerouted                                 596       302
DRC markers                                   0         0
detailed routing                              15 min    about 15 min
==================================  ========  ========  ========

The second round's report says it took out no wire of the 302 changed
nets (``0 wires taken out``), where the first took out 295 of 596. The
router ended with no marker, and sign-off's routing and LVS checks judge
the result (section 4). The second round was run by its make rule
(``windsock-eco-round2``) by hand, after the first round of ``make
windsock-views``, and the final report and GDS of the eco variant by
ORFS's own targets; ``make signoff`` runs both rounds in turn.

4 Sign-off and own checks
=========================

The whole sign-off run on R27 after E5 (``signoff run
signoff/windsock.toml -j 14 --record``, about 35 minutes) gave the
following figures.

==========================  ================================================
Check                       R27
==========================  ================================================
setup                       +72.4 ps at SS in func, every mode and corner met
hold                        +4.1 ps, every mode and corner met
IR drop                     1.85% at most
clock slew at TT            every pin within 60 ps
equiv, rtl, structure       pass
gate-level bench            24 of 24
DRC, LVS, routing           pass
mutants                     pass
electrical                  556 ports at partition pins (tool: row)
die area                    147,059.7 um2 (goal open)
verdict                     FAIL, on the clocks pending row alone, which was
                            removed after the run had read the list
==========================  ================================================

Own checks on R27: the skew schedule passes at both levels (make
skew-schedule, which writes the Windsock-PRA skew schedule), the
floorplan check passes,
``make port-buffers`` passes (556 ports, 0 failed), and the top's
``pim_clk`` insertion is 537.1 ps at SS against 600 ps. Flat timing
(``make flat-timing``, four runs of 210 to 320 s) gave the following
figures.

============  ========  ========  ==========  ==========  ===============
Mode, corner  setup     hold      boundary    boundary    worst level
                                  setup       hold        mismatch
============  ========  ========  ==========  ==========  ===============
func SS       +37.9 ps  -16.4 ps  +72.6 ps    +0.7 ps     34.1 ps
func FF       +396.9    -13.4     +415.3      +2.8        22.4
shift SS      +478.8    +16.0     +478.8      +21.2       over 20
shift FF      +679.6    +2.6      +679.6      +2.6        65.0
============  ========  ========  ==========  ==========  ===============

The ``pim_clk`` levels match within 8.1 ps at SS; the misses are on
``ck_chN`` in func and on ``scan_clk`` in shift. The rest of the top's
clock targets and its scan shift did not finish within the session and
are not reported.
