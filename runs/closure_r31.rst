=========================================
Run record: partition R15, top R31
=========================================

1 The run
=========

The run was built by ``make signoff`` from a fresh clone at commit
6d337a4, with an empty build folder, started at 03:31 UTC. It differs from
the closure run R14 and R29 in the top's clock tree and ECO:

* The partitions' ``pim_clk`` trunk is repeated at most every 50 um: eight
  BUFx16f repeaters, one on the 100 um rise from the root and one on each
  run longer than 50 um between the partitions' pins (design review,
  CL-23).
* An SRAM's clock node must lead its chain and two delay cells at both
  corners, not at SS alone (CL-23).
* An ECO route that ends with markers is routed again, twice at most
  (CL-24).

The partition R15 came out byte-identical to R14 (the same database and
views). The top R31 routed with no overflow at global route and no marker
after detailed routing. Its ECO's second round ended with a hold miss at
FF::

  eco: after  slow setup     55.3 ps (   0 under 0)  hold      5.2 ps (   0 under 5)
  eco: after  fast setup    413.1 ps (   0 under 0)  hold     -5.4 ps (  59 under 5)

The stage ran exactly two rounds, so this miss would have gone to
sign-off. The run was stopped at 06:05 UTC, while the ECO's result was
being reported, and the ECO was changed to go on with a third and a
fourth round while a round ends with a setup or hold slack under zero
(commit e8575df, CL-24). The clone was brought to that commit and ``make
signoff`` was started again in the same build folder at 06:06 UTC. Every
stage is keyed on the content of its inputs, and the ECO's key now holds
the flow's make file too, so the partition and the top's flow up to its
final stage were taken as built, and the ECO was redone from its first
round. The run is therefore not one unbroken ``make signoff``.

R30 is a trial of the new tree stage on a copy of R29's placed database
(the same placement as R31's, since no input of placement changed). Its
tree stage and global route gave the same figures as R31's to the tenth
of a picosecond. It was stopped in detailed routing at 04:44 UTC, so that
its memory (17 GB) did not meet R31's detailed routing.

2 Clock targets by stage
========================

The following table gives the error of some clock pins against their
targets, at SS and FF in ps, from the tree stage to sign-off. A partition
pin's target is the mean of the top's ``pim_clk`` registers less the
partition's own insertion from its views; an SRAM's is that mean plus its
planned offset (-60 ps at SS, -35 ps at FF). The tree stage is measured on
placement parasitics after legalization, global route on its own
parasitics after the chains were set again, and the routed columns by the
ECO on its own extraction.

=====================  ==============  ==============  ==============  ==============
Pin                    tree stage      global route    routed          after round 1
=====================  ==============  ==============  ==============  ==============
``channel_0/pim_clk``  -1.0 / +6.7     -3.1 / +7.3     +20.8 / +21.7   +4.8 / +13.0
``channel_3/pim_clk``  +12.5 / -6.3    +0.6 / -9.2     +15.5 / -0.6    -1.1 / -9.7
``channel_7/pim_clk``  -11.2 / +3.4    -12.1 / +5.4    +21.2 / +26.7   -6.9 / +11.9
lane 6 store           +0.4 / +1.4     +3.7 / +6.8     +34.2 / +26.0   -0.3 / +6.9
lane 7 store           +1.0 / +4.6     +0.4 / +6.6     +32.8 / +27.8   +3.7 / +13.7
kernel store           +7.0 / -18.1    +12.9 / -11.2   +16.8 / -9.5    +18.0 / -8.9
=====================  ==============  ==============  ==============  ==============

In R29 ``channel_7``'s pin stood -3.0 / +19.6 ps at global route and
+11.7 / +35.2 ps after the ECO's first round, and the lane 7 store
-7.5 / +11.5 and +30.0 / +38.4 ps. With the repeaters the FF error less
the SS error of a partition pin lies between -9.8 and +17.5 ps at global
route (R29: up to +22.6 ps), and after the first round ``channel_7`` and
the lane 7 store stand within 14 ps in both corners. The routed pins
still come out later against the registers than global route estimated,
by up to 33 ps at SS and 21 ps at FF in the table, which the ECO's first
round takes out with whole delay cells.

The stores clocked from the register tree's root node (kernel store,
replay log, scalar store) run the other way: their chains hold seven or
eight delay cells, which shrink more from SS to FF than the register tree
does, so they stand late at SS and early at FF (kernel store +18.0 /
-8.9 ps after round 1).

The repeaters cost insertion delay. The tree stage delays the register
tree at its root until the latest partition pin is on target, and took
seven delay cells for it (R29: four). The top's ``pim_clk`` insertion
rose from 517.8 to 572.9 ps at SS against the 600 ps limit, and from
317.1 to 345.2 ps at FF.

3 ECO rounds
============

The following table gives the ECO rounds on the routed top, from the
flow's own extraction. E12 and E13 are the first pass, stopped after its
second round. E14, E15 and E16 are the three rounds of the restarted
stage; E14 and E15 repeated E12 and E13 to the figure, and the stage
stopped after E16, whose result has no negative slack.

==================================  ==========  ==========  ==========  ==========
Figure                              routed      E12, E14    E13, E15    E16
==================================  ==========  ==========  ==========  ==========
worst setup, SS                     +22.8 ps    +55.1 ps    +55.3 ps    +55.2 ps
worst hold, FF                      -28.8 ps    -14.5 ps    -5.4 ps     +5.0 ps
worst hold, SS                      -20.5 ps    +5.0 ps     +5.2 ps     +5.2 ps
hold endpoints under 5 ps, FF       707         109         59          1
shift hold endpoints under 5 ps     521         119         52          n/k
clock chains trimmed                --          24          1           2
changed cells                       --          201         135         11
unchanged cells moved               --          0           0           0
nets rerouted                       --          415         269         23
detailed routing                    --          1,231 s     1,090 s     992 s
DRT markers at the end              --          0           0           0
==================================  ==========  ==========  ==========  ==========

The shift hold row counts the endpoints under the margin as the next
round timed them in shift on its source database; after the last round
only sign-off's shift timing (section 4) reads them. Round 1 trimmed 24 clock
chains, put two slew buffers on register clock nets and the 13 port
buffers back, and resized five signal drivers over 288 ps::

  eco: slew place16434/Y 310.1 ps as BUFx3_ASAP7_75t_R, 238.7 ps as BUFx4_ASAP7_75t_R
  eco: 5 signal drivers over 288.0 ps, 5 resized

Round 2 added a delay cell to the lane 0 store's clock, and the hold
repair that followed it could not see the new cell's wires, which left
-5.4 ps at FF. Round 3 took that cell out again (the chain stood +9.1 /
+12.8 ps with it and about -13 / 0 ps without, so a whole cell swings it
across the 8 ps tolerance in turn), added one delay cell ahead of
``channel_2``'s ``ck_ch`` driver, and repaired hold on the extracted
round 2. No route ended with markers, so the repeated routing of CL-24
was not exercised.

4 Sign-off
==========

The following table gives both levels' whole sign-off runs (partition on
4 cores beside the top's ECO, top on 12), in the restarted ``make
signoff``.

==========================  ==================  ==================
Figure                      channel R15         windsock R31
==========================  ==================  ==================
setup, SS                   +0.8 ps             +55.2 ps
hold, FF                    +11.7 ps            +5.1 ps
hold, SS                    +13.6 ps            +5.3 ps
shift setup, SS             +300.3 ps           +595.4 ps
shift hold, FF              +11.7 ps            +5.1 ps
IR drop                     0.23%               1.85%
clock slew, TT              27.8 ps             49.8 ps
power, TT                   12.17 mW            178.0 mW
cell area                   5,499.4 um2         5,100.4 um2
checks passed               28                  28
verdict                     OPEN (goals)        OPEN
==========================  ==================  ==================

The top's verdict line was::

  SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

The electrical item left open is the port-buffer 'tool:' row, read again
by signoff 1.6d on R31 and unchanged (554 ports); the levels check reads
the partition's OPEN, and the goals check the die area, as in R29. The
record check passed at both levels, so the record was not written again.
``make handoff RUN_NAMES="channel R15 windsock R31"`` wrote 20 files of the
partition and 18 of the top, with none missing, and both verdicts in its
manifest are OPEN. ``signoff run --release`` was not run, since it fails
on any open item.

5 Own checks
============

The following table gives the project's own checks on R15 and R31, all
run inside the restarted ``make signoff``, which ended with exit status 0
at 07:59 UTC (113 minutes after the restart).

==========================  ===================================================  ======
Check                       Figure                                               Result
==========================  ===================================================  ======
four-state, FIFO depth      every control output known; depth 12 refused         pass
scan capture                SE held at 1 ignores D in every scan flop            pass
floorplan, both levels      utilization, pins, layers, SRAM keep-outs, chains    pass
scan shift, partition       12 chains, 6,923 flops                               pass
scan shift, top             112 chains, 62,244 flops, 711 cycles                 pass
clock targets, partition    ck_ch 170.9 ps, pim_clk 112.3 ps, skew 12.2 / 42.2   pass
clock targets, top          pim_clk 572.9 ps, skew at most 91.2 ps (SS)          pass
hold buffers                3.36% and 4.35% of cell area (3,046 buffers)         pass
port buffers                554 ports, 442 behind a buffer, 112 unread           pass
flat timing, func SS        hold +1.9 ps, match at most 17.0 ps                  pass
flat timing, func FF        hold +5.1 ps, match at most 18.7 ps                  pass
flat timing, shift SS       hold +7.1 ps, match at most 17.0 ps                  pass
flat timing, shift FF       hold +5.1 ps, match at most 18.7 ps                  pass
skew schedule               11 SRAMs within 18.0 ps of plan at SS and FF         pass
==========================  ===================================================  ======

The largest level match is now on ``channel_0``'s ``pim_clk`` (18.7 ps at
FF), the far west end of the repeated trunk, and ``channel_7``'s, 30.8 ps
in R29, is 12.7 ps::

  flat timing: channel_0 pim_clk  partition  517 registers   321.3 ps, top  689 registers   302.6 ps
  flat timing: channel_7 pim_clk  partition  517 registers   319.3 ps, top  689 registers   306.6 ps

Every SRAM lies within 20 ps of plan in both corners. The nearest to the
limit are the kernel store at SS (-42.0 ps against -60, 18.0 ps off),
whose chain of seven delay cells shrinks more from SS to FF than the
register tree, and the lane 7 store at FF (-21.4 ps against -35, 13.6 ps
off)::

  windsock  u_pim_sequencer.u_kernel_store.u_ram/clk        pim_clk  SRAM read  -60  -42.0  -35  -43.9  PASS
  windsock  u_save_engine.lane[7].u_lane.u_store.u_ram/clk  pim_clk  SRAM read  -60  -56.4  -35  -21.4  PASS

Both margins are small: the flat match leaves 1.3 ps at ``channel_0`` and
the kernel store 2.0 ps, and neither was judged before the routed ECO.

6 What stays open
=================

* The die-area goals of both levels and the levels check, as in R29.
* The port-buffer 'tool:' row of the top's electrical check.
* The run is not one unbroken ``make signoff``: it was restarted once, in
  the top's ECO stage, after the change of CL-24.
* A clock chain can swing by one delay cell from round to round, since
  the ECO trims each chain by whole cells against an 8 ps tolerance and
  keeps no memory of the last round (the lane 0 store in E15 and E16).
  Each such swing changes a clock in the round that then repairs hold
  without its wires, which is why the third round was needed.
* The route-again pass of CL-24 did not run, as no round ended with
  markers; it has not been seen to work.
