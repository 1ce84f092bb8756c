==================================================
Run record: release 1.0, partition R16, top R32
==================================================

1 The run
=========

The release run was built by ``make signoff`` from a fresh clone at commit
aab8302, with an empty build folder, started at 10:29:59 UTC. It ran
unbroken and ended with exit status 0 at 14:07:37 UTC, 3 h 37 min later.
The flow inputs are those of R15 and R31, so the run repeats that run from
nothing, in one command. The stages took the times given in the following
table, from the stage files' times and the log.

===================================  ===========  ========
Stage                                Ended (UTC)  Minutes
===================================  ===========  ========
partition, synthesis to routing      11:05        35
partition, final stage and views     11:09        4
top, synthesis to placement          11:16        7
top, clock tree                      11:39        23
top, global route                    11:48        9
top, detailed route and final        12:21        33
top, ECO (three rounds) and GDS      13:25        64
top views and whole sign-off         13:53        28
own checks                           14:07        14
===================================  ===========  ========

The partition's sign-off ran on 4 cores beside the top's flow and ended at
11:27 UTC. The top's detailed routing peaked at 21.4 GB of memory and the
ECO's routing at 22.2 GB.

2 Repeatability
===============

R16 and R32 came out the same as R15 and R31. The following files were
compared byte for byte and are identical: the partition's routed database
(``6_final.odb``), the top's global-route database, its routed database
before the ECO and its database after the third ECO round. The three ECO
rounds E17, E18 and E19 logged the same lines as E14, E15 and E16 (201,
135 and 11 new or resized cells, 415, 269 and 23 nets rerouted). Every
figure of both sign-off reports equals R15's and R31's, except the RTL
simulation's run time. The GDS files differ only in their time stamps,
and the partition's Liberty views hold the same lines in another order of
arcs, so the hand-off manifest gives them new checksums.

The ECO rounds are given in the following table, from the flow's own
extraction.

==================================  ==========  ==========  ==========  ==========
Figure                              routed      E17         E18         E19
==================================  ==========  ==========  ==========  ==========
worst setup, SS                     +22.8 ps    +55.1 ps    +55.3 ps    +55.2 ps
worst hold, FF                      -28.8 ps    -14.5 ps    -5.4 ps     +5.0 ps
worst hold, SS                      -20.5 ps    +5.0 ps     +5.2 ps     +5.2 ps
changed cells                       --          201         135         11
nets rerouted                       --          415         269         23
DRT markers at the end              --          0           0           0
==================================  ==========  ==========  ==========  ==========

The second round ended at -5.4 ps hold at FF, as in R31, and the stage
went on to a third round by itself, which ended with no negative slack.

3 Sign-off
==========

The following table gives both levels' whole sign-off runs inside ``make
signoff``.

==========================  ==================  ==================
Figure                      channel R16         windsock R32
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
die area                    8,985.6 um2         147,059.7 um2
checks passed               28                  28
verdict                     OPEN (goals)        OPEN
==========================  ==================  ==================

The verdict lines were::

  SIGNOFF OPEN channel (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

``signoff run --release`` was run at both levels on the same build
folder, each with its own output folder, once that level's results were
final: the partition on 2 cores from 12:56 UTC, while the top's ECO ran,
and the top on 3 cores from 13:44 UTC, after its views were written.
Every pending row counts as a failure there. The results were::

  SIGNOFF FAIL channel (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF FAIL windsock (not signed off): 28 passed; failed: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

The release bars are therefore not met. The partition fails on its
die-area goal alone, and the top on the three items that its whole run
left open: the port-buffer item of the electrical check, the levels check
and the die-area goal. Every other check passed at both levels in the
release runs too, the top's mutant check on 3 cores taking 92 minutes.

``make handoff RUN_NAMES="channel R16 windsock R32"`` wrote 20 files of the
partition and 18 of the top at commit aab8302, with none missing, and both
verdicts in its manifest are OPEN.

4 Own checks
============

The project's own checks, all run inside ``make signoff``, gave the
figures of R15 and R31. They are given in the following table.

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

Only the run times in the flat-timing logs and the paths in the scan
simulation logs differ from R15 and R31.

5 Partition views by corner
===========================

Each partition view is written in an OpenROAD session that loads one
corner only, so the fast view carries the fast corner's clock to output.
The following lines, from the three views of R16, give the first
``pim_clk`` output arc (``host_stall``, cell rise at the smallest load and
slew, in ps)::

  channel_slow.lib     host_stall  311.5
  channel_typical.lib  host_stall  222.9
  channel_fast.lib     host_stall  172.7

6 What stays open
=================

* The die-area goals of both levels and the top's levels check, which
  reads the partition's OPEN.
* The port-buffer 'tool:' row of the top's electrical check, read again
  in R32 and unchanged (554 ports).
* The small margins and the ECO's clock trim without memory, as in R31
  (run record of R31, section 6). The route-again pass of CL-24 did not
  run here either.
