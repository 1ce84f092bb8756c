=========================================================
Run record: windsock, TSV band fences and scan port names
=========================================================

1 Fences stopped global placement
=================================

Run R2 of the top placed the TSV port registers of each channel in an
exclusive region (a fence of 691 um2) along the south edge. Global placement
did not converge::

  [ERROR GPL-0305] RePlAce diverged during gradient descent

The overflow stayed at 1.0287 from iteration 0 to 580. The same database
without the regions converged normally (overflow 0.67 at iteration 240).
The fences were removed. ``global_place.tcl`` now lays the 568 registers and
port buffers of each channel out in 16 columns of the band, in the order of
the TSV pins with the buffers nearest the pins, as FIRM and dont-touch cells.
``buffer_ports`` had also chosen HB3xp67, because it ran before the
dont-use list was read, so it is now given ``BUFx2_ASAP7_75t_L``.

2 Scan port renaming crashed the timer
======================================

Run R3 stitched 16 chains (each ck_chN chain 570 flops, pim_clk 7 x 288 and
283), and then ``read_sdc`` crashed with signal 11 in
``sta::dbNetwork::direction`` inside ``all_inputs``. The stitching hook had
renamed the top's scan ports so that the shared stitcher could number from
bit 0, and the timer's port view does not follow ``dbBTerm::rename``. The
stitcher now takes ``SCAN_PORT_OFFSET`` (0 in the partition), and no port is
renamed.

3 Not checked
=============

Routability-driven placement reported that it could not reach its target
(weighted congestion 1.117) and was turned off. Congestion is judged at
global routing instead.
