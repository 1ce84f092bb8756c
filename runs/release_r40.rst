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
  outline, and ``make power-split`` splits sign-off's power by group.

2 The run
=========

FIGURE_RUN
