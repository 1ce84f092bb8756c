====================================================
Run record: release 1.0.1, partition R17, top R34
====================================================

1 The change
============

Release 1.0's top abstract (R32) gave VDD and VSS as 40 nm stubs on M1,
M2, M6 and M8 where the grid meets the die's east and west edges, and no
pin on M9, where the bumps land (design review, CL-25). Commit 271fd35
adds a hook after the power grid that makes each M9 strap a pin of its
net. The floorplan log of R34 gives::

  windsock: 34 VDD pins on M9
  windsock: 34 VSS pins on M9

The hook was first tried in R33, which repeated R32's floorplan and
placement on a copy of its build folder. All 50,001 placed instances of
R33 match R32's in master, location and orientation, so the release run
was started on the change.

2 The run
=========

The release run was built by ``make signoff`` from a fresh clone at commit
271fd35, with an empty build folder, started at 16:21:25 UTC. It ran
unbroken and its last line was written at 20:28:43 UTC, 4 h 07 min later.
Its exit status was not captured. The log holds no make error line, and
make prints one for every target that fails. The stages took the times
given in the following table, from the stage files' times and the log.

===================================  ===========  ========
Stage                                Ended (UTC)  Minutes
===================================  ===========  ========
partition, synthesis to routing      16:59        38
partition, views                     17:01        2
top, synthesis to placement          17:08        7
top, clock tree                      17:30        22
top, global route                    17:40        10
top, detailed route and final        18:13        33
top, ECO (three rounds) and GDS      19:32        79
top views and whole sign-off         20:09        37
own checks                           20:28        19
===================================  ===========  ========

The partition's sign-off ran on 4 cores beside the top's flow and ended
at 17:19 UTC. The ECO took 15 minutes and the top's views and sign-off 9
minutes longer than in release 1.0 for the same work. The logs were read
afterwards for the cause. The final report after the ECO runs on one
thread and logged the same lines in both runs, with 309 s of user time in
R34 against 242 s in R32 (28% more). The ECO rounds' detailed routes used
25 to 43% more processor time (3 h 44 min against 2 h 59 min in the first
round), while the main detailed route used 5% more. No other job wrote a
file on the machine between 18:12 and 20:10 UTC. The same work took more
processor time, so the machine ran slower in that window, and the flow's
work did not grow. The own checks ran beside the top's release run.

3 Comparison with release 1.0
=============================

R17 came out the same as R16, and R34 the same as R32 but for the new
pins. The following results were compared.

* The partition's routed database (``6_final.odb``) is byte-identical to
  R16's.
* R34's placed instances match R32's in master, location and
  orientation.
* R34's routed DEF before the ECO equals R32's outside its PINS section,
  components, nets and special nets included. The PINS section differs
  by the 68 new M9 ports alone.
* The ECO rounds E20, E21 and E22 logged the same lines as E17, E18 and
  E19, except the times of their steps (201, 135 and 11 new or resized
  cells, and worst hold at FF -14.5, -5.4 and +5.0 ps after each round).
* Each of the 170 figures of the partition's sign-off report and the 252
  of the top's equals R16's and R32's, except the RTL simulation's run
  time.

The top's LEF view now holds 34 M9 ports for each supply beside the edge
stubs, which it kept. Its GDS after the ECO holds 68 M9 pin shapes
(90/251) and 68 VDD or VSS labels (90/2), where R32's held none, and the
same 1,462 M9 shapes (90/0).

4 Sign-off
==========

The verdict lines of both whole sign-off runs inside ``make signoff``
were::

  SIGNOFF OPEN channel (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

Every figure is that of release 1.0 (run record of release 1.0, section
3). The port-buffer item of the electrical check still counts 554 ports
with signoff 1.6d, and the 'tool:' row stands.

``signoff run --release`` was run at both levels on the same build
folder, each with its own output folder, once that level's results were
final: the partition on 2 cores from 17:20 to 17:53 UTC, and the top on
4 cores from 20:08 UTC. The partition's result was::

  SIGNOFF FAIL channel (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels

The top's result is given in section 6.

``make handoff RUN_NAMES="channel R17 windsock R34"`` wrote 20 files of the
partition and 18 of the top at commit 271fd35, with none missing and no
problem, and both verdicts in its manifest are OPEN.

5 Own checks
============

Every own check passed inside ``make signoff`` with the figures of release
1.0 (run record of release 1.0, section 4). The skew schedule and the
worst-path excerpts were written again from R17 and R34 and differ from
those of R16 and R32 in the run names alone.

6 Release run of the top
========================

The top's release run ran on 4 cores from 20:08 to 21:41 UTC (93 min),
its mutant check the longest part, beside the own checks and CI. Every
pending row counts as a failure there. The result was::

  SIGNOFF FAIL windsock (not signed off): 28 passed; failed: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

The release bars are therefore not met at either level. The top fails
on the port-buffer item of the electrical check, the levels check and
its die-area goal, as in release 1.0, and every other check passed.

7 Continuous integration
========================

``.ci/run`` with an empty home folder passed on a fresh clone of commit
271fd35, from 20:32:51 to 21:03:19 UTC (30 min), on the same machine
beside the top's release run. The port-buffer fixture's two FAIL lines in
its log are the check failing on its bad input, as intended.

8 What stays open
=================

* The die-area goals of both levels and the top's levels check, which
  reads the partition's OPEN. Trials A1 and A2 missed the partition's
  goal or the specification's save pace (run record of the die-area
  trials).
* The port-buffer 'tool:' row of the top's electrical check.
* The top's 520 host ports, which still end 1 nm past the outline
  (design review, CL-26).
* The small margins and the ECO's clock trim without memory, as in R32.
