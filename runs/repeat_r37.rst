=====================================================================
Run record: partition R18, top R37, release run on a replaced machine
=====================================================================

1 Purpose
=========

The build machine was replaced after release 1.0.1, and none of its build
folders survived. R18 and R37 rebuild both levels from committed files
alone, by one ``make signoff`` from a fresh clone with an empty build
folder, to show that the release run repeats on the new machine, and to
try the port-buffer 'tool:' row of the top's electrical check once more.

The run was made at commit ff7c85c. Its flow, constraints, RTL and
settings are those of release 1.0.1 (commit 271fd35). The commits between
them add the die-area trial script, the port-buffer check's description,
run records and document changes, and the floorplan change of trial R36
with its revert, which cancel. The tool versions were OpenROAD 26Q2, Yosys
0.69+post and signoff 1.6d, and the thread counts those of the Makefile (8
for the partition, 4 for the top's stages to the clock tree and 14 for its
routing and ECO).

2 The run
=========

``make signoff`` started at 03:05:53 UTC and ended at 06:54:42 UTC, 3 h
49 min later, with exit status 0. CI (``.ci/run`` with an empty home
folder) ran beside the partition's flow from 03:06 UTC. The stages took the
times given in the following table, from the result files' times and the
log.

===================================  ===========  ========
Stage                                Ended (UTC)  Minutes
===================================  ===========  ========
partition, synthesis to views        03:44        38
top, synthesis to placement          03:52        8
top, clock tree                      04:14        22
top, global route                    04:23        9
top, detailed route and final        04:49        26
top, ECO (three rounds) and GDS      06:06        77
top views and whole sign-off         06:41        35
own checks                           06:54        13
===================================  ===========  ========

The partition's sign-off ran on 4 cores beside the top's flow.

3 Comparison with release 1.0.1
===============================

R37 is R34 and R18 is R17, as far as the following comparisons reach.
R17's and R34's databases did not survive the replacement, so the
comparison is made with what the repository holds from them and with the
figures that release 1.0.1's record gives.

* The partition's clock insertion files give ``ck_ch`` 142.9, 107.2 and
  86.7 ps and ``pim_clk`` 96.4, 71.6 and 57.4 ps at SS, TT and FF, as in
  the integration notes (section 4.3, reference arrivals).
* The ECO's first round read the routed top at +22.8 ps setup at SS and
  -28.8 ps hold at FF, R34's row. Its rounds E25, E26 and E27 changed 201,
  135 and 11 cells and ended at -14.5, -5.4 and +5.0 ps hold at FF, the
  figures of E20 to E22.
* The worst-path excerpts of both levels, written again from R18's and
  R37's sign-off reports under R17's and R34's names, are byte-identical to
  the committed ones.
* The skew schedule, written again from R18 and R37, differs from the
  committed one in the run names alone.
* The layout pictures, drawn again from R18's GDS and R37's database, are
  byte-identical to the committed ones.

The partition's sign-off figures equal R17's: setup +0.8 ps, hold
+11.7 ps, 5,499.4 um2 of cells, 37,730 synthesized cells. The top's equal
R34's: setup +55.2 ps at SS, hold +5.1 ps at FF and +5.3 ps at SS, shift
hold +5.1 and +7.1 ps, IR drop 1.85%, clock slew at TT 49.8 ps, 178.0 mW,
5,100.4 um2 of cells.

4 Sign-off
==========

The verdict lines of both whole sign-off runs inside ``make signoff``
were::

  SIGNOFF OPEN channel (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

The port-buffer item of the electrical check still counts 554 ports with
signoff 1.6d, so the 'tool:' row stands, tried again on this run.

``signoff run signoff/channel.toml --release`` ran on 2 cores on R18,
from 03:48:54 to 04:22 UTC, with its own output folder. Its result was::

  SIGNOFF FAIL channel (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels

The top's release run is given in section 7.

``make handoff RUN_NAMES="channel R18 windsock R37"`` wrote 20 files of the
partition and 18 of the top, with none missing and no problem, and both
verdicts in its manifest are OPEN.

5 Own checks
============

Every own check passed inside ``make signoff``: the floorplan checks of
both levels, scan capture, scan shift at both levels, the clock targets at
both levels and corners, flat timing in both modes at SS and FF (every
level match within 17.0 ps at SS and 18.7 ps at FF), the skew schedule
and the port-buffer check.

6 Continuous integration
========================

``.ci/run`` with an empty home folder passed on a fresh clone of commit
ff7c85c, from 03:06:00 to 03:35:48 UTC (30 min), with exit status 0. The
port-buffer fixture's FAIL lines in its log are the check failing on its
bad input, as intended.
It passed again on a fresh clone of commit d14b498, which adds this
record and its documents, from 07:26:00 to 07:52:16 UTC (26 min).

7 Release run of the top
========================

``signoff run signoff/windsock.toml --release`` was started on 4 cores on
R37 at 06:08:16 UTC, with its own output folder, beside the whole sign-off,
the own checks and the ECO trials of section 8, and ended at 07:24:53 UTC
(77 min). Every pending row counts as a failure there. The result was::

  SIGNOFF FAIL windsock (not signed off): 28 passed; failed: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

This is release 1.0.1's result: the top fails on the port-buffer item of
the electrical check, the levels check and its die-area goal, and every
other check passed.

8 The ECO's stop on too many changed cells
==========================================

A round of the ECO stops when over 5% of the design's cells count as new
or resized (design review, CL-22), since a round that far from a few
hundred changes has lost its snapshot and would route every net again. No
round since the stop was written had come near it. It was run once on a
bad input (E30): the ECO's first round on R37's routed database, which it
reads without writing, with its results in a flow variant of its own, on 8
threads, and with the hold margin raised from 5 ps to 15 ps, so that hold
repair has far more to mend. Its other inputs were those of E25. Hold
repair found 4,662 endpoints under the margin and added 4,851 buffers, and
the round stopped ahead of legalization::

  eco: 4884 new or resized cells, 37572 unchanged cells locked
  Error: eco.tcl, 582 eco: 4884 cells count as changed, over 5% of the design

Two earlier tries with margins of 80 ps and 35 ps (E28, E29) stopped
earlier, in hold repair, on OpenROAD's own limit of buffers (``RSZ-0060
Max buffer count reached`` after 10,740 and 10,739 buffers), and so did
not reach the stop. The route-again pass for a route that ends with
markers still has not run on any database.

9 What stays open
=================

The open items are those of release 1.0.1: the die-area goals of both
levels and the top's levels check (run record of trials A1 to A3), the
port-buffer 'tool:' row, the host ports 1 nm past the outline (design
review, CL-26), and the small margins that trial R36 showed (run record of
R35 and R36).
