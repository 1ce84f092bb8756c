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

FIGURE_STAGES
