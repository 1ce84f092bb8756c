=============================================================
Run record: release 1.0.2, partition R21, top R40
=============================================================

1 Changes
=========

Release 1.0.2 rebuilds both levels with the changes that the review of
release 1.0.1 asked for (design review, section 6). The RTL is that of
release 1.0.1. The changes are these.

* The locked die-area goals are those of the 62% outline with the register
  tap's six buffer lines: at most 9,075 um2 for the partition and 148,500
  um2 for the top.
* The partitions stand one M4 track (48 nm) below the north edge, as in
  trial R36, so that every abutting host port runs from the die's edge to
  its partition pin's south end (RV-1).
* The ECO sets each clock chain finer than a whole delay cell, by the size
  of the cell that drives its pin and of its last delay cell, at both
  corners, and starts another round after a round that changed a chain by
  whole cells (RV-2).
* Spare groups of 12 cells and a tie cell, about 1% of each level's cells,
  are placed after global placement (RV-4).
* The ECO gives each top port that is wired to a partition pin by a route
  a buffer at the port (RV-5).
* ``make pins-inside`` checks every pin shape of both levels against the
  outline.

2 The run
=========

The release run was made in one build folder, from a fresh clone with an
empty build folder at commit f427f17, and carried on in the same folder
after each of three stops, with the commit that mended the stop pulled in.
Each ``make signoff`` then redid only the stages whose inputs had changed
in content. The stops are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 40

   * - Run
     - Start (UTC)
     - Stop
     - Mend (commit)
   * - R19
     - 12:13
     - partition placement: ``can't read "::spare_rows": no such
       variable``
     - the spare script's lists are global, since ORFS sources the hook
       inside a procedure (bf604fe)
   * - R20
     - 12:28
     - partition sign-off, IR: ``the current of spare_30_10,
       spare_30_9, spare_30_8 and 369 more cannot be counted, since their
       supply pins are on no supply net``
     - supply pins joined before dont_touch is set, since global_connect
       skips a dont_touch instance, ODB-0383 (2bb22be)
   * - R38
     - 13:05
     - top placement, scan stitching: ``Wrong number or type of arguments
       for overloaded function 'dbITerm_connect'``
     - a port whose net meets no cell is left alone, since the top's own
       scan ports meet none before stitching (21d2ba2)
   * - R39
     - 13:23
     - top clock tree, stopped by hand on R20's fault
     - as R20

The own floorplan check found R20's fault too, in CI on commit 2e93e0a
(``CHECK supplies  744 supply pins without a net  FAIL``). The last
``make signoff`` (``SIGNOFF_FLAGS=--record``) started at 13:35 UTC at
commit 2bb22be, redid the partition from global placement (R21) and the
top from its constraints (R40), and ran both whole sign-off runs with
``--record``. Sign-off does not record in a release run (``SIGNOFF
ERROR: CI and releases compare figures with the record``), so ``signoff
run --release`` followed at each level on the recorded figures. The
thread counts were those of the Makefile: 8 for the partition, 4 for the
top to the clock tree and 14 for its routing and ECO, with OpenROAD 26Q2,
Yosys 0.69+post and signoff 1.6d.

The last ``make signoff`` was stopped once more in the top's second ECO
round, at 16:25 UTC, because the fine trim of each ``ck_chN`` pin timed
the channel's 568 TSV port registers again after every swap and took
about six minutes a pin. The trim then measured each pin against its
round's target (commit 4e1f98e), and the top was carried on from its
routed database by ``make windsock-views``, which redid the ECO from its
first round, then the top's whole sign-off with ``--record`` and the own
checks, as ``make signoff`` runs them. The partition's sign-off was not
run again, since its inputs had not changed after its release run.

The stages ended at the times given in the following table, from the
result files and the logs.

===========================================  ===========
Stage                                        Ended (UTC)
===========================================  ===========
partition synthesis and floorplan (R20)      12:30
partition placement, R21                     13:38
partition clock tree                         13:40
partition routing and final                  14:06
partition views                              14:09
partition sign-off with ``--record``         14:28
partition ``signoff run --release``          14:46
top synthesis and floorplan                  14:10
top placement                                14:15
top clock tree                               14:38
top global route                             14:51
top detailed route and final                 15:28
top ECO round 1 (E31), first start          16:01
top ECO round 2 (E32), stopped by hand       16:25
top ECO round 1 again (E33)                  17:03
top ECO round 2 (E34)                        17:33
top ECO round 3 (E35)                        18:03
===========================================  ===========

3 Partition R21
===============

R21 placed 31 spare groups, 372 spares and 31 tie cells, 1.03% of the
36,243 cells at global placement, on a 15.0 um grid (integration notes,
section 3.4). Its release run gave::

  SIGNOFF PASS channel: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Its figures are compared with release 1.0.1's R17 in the following table,
from sign-off's reports.

=================================  ===============  ===============
Figure                             R17              R21
=================================  ===============  ===============
setup, SS                          +0.8 ps          +1.8 ps
hold, FF                           +11.7 ps         +10.5 ps
cell area                          5,499.4 um2      5,543.3 um2
utilization after repair           64.6%            65.2%
wire length                        183,893 um       184,110 um
power, TT, workload                12.17 mW         12.18 mW
static IR drop                     0.23%            0.22%
die area (goal at most 9,075)      8,985.6 um2      8,985.6 um2
=================================  ===============  ===============

The sign-off with ``--record`` before it failed on one item, the pending
row of the die-area goal, which no longer failed::

  fail pending/*: nothing fails under the pending row channel:goals: remove the row

The row was taken out of the pending list, with the top's die-area and
levels rows, before the release run.

