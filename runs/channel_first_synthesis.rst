================================================
Run record: channel, first synthesis and outline
================================================

1 Run
=====

Run R1 of the partition took the first complete RTL through synthesis, the
floorplan and placement with the flow of ``flow/channel``. The FIFO depth was
chosen from two syntheses of the same RTL at depths 8 and 16.

2 Cell count and FIFO depth
===========================

Synthesis in the flow gave 37,062 cells with 6,362 flops, against the
specification's estimate of 24,000 cells. The depth decision used a plain
Yosys and ABC mapping to LVT cells at the slow corner (``abc -D 1111``), run
twice with only ``FIFO_DEPTH`` changed. The results are given in the following
table.

==========  ======  ==========  ===================================
FIFO depth  Cells   Area (um2)  Save and restore against 560 cycles
==========  ======  ==========  ===================================
4           n/a     n/a         fails: about two thirds of the rate
8           28,156  3,843       meets (543 and 527 planned)
16          33,302  4,573       meets
==========  ======  ==========  ===================================

Depth 8 is the depth nearest the estimate among those that keep both
transfers within 560 cycles, so ``FIFO_DEPTH`` stays 8. Depth 4 was not
synthesized, because it cannot meet the cycle limit.

3 Outline
=========

The floorplan script sizes the core from the cell area after scan
replacement at 62%. It printed::

  channel outline: 6357 flops, cell area after scan 5110.9 um2
  -> die 80.00 x 108.54 um, core 77.84 x 106.38 um, 61.7%

The first outline of 80 x 66 um assumed 3,300 um2 after scan. The measured
area needs 108.5 um of height in the 80 um slot, so the partition grows
north to south and the top's die grows by the same amount. Later RTL moved
the height between 99.9 and 108.5 um, so the height is held once the RTL is
frozen.

4 Placed timing
===============

At placement (ideal clocks, slow corner, functional SDC) the worst slack was
+8.7 ps with no failing endpoint, and hold was +35.5 ps. The worst path ran
from ``u_refresh_scheduler.interval_q[0]`` to ``owed_q[1][27]`` through a
ripple of ten half adders (1,038 ps). The issue loop was not among the five
worst paths.

5 Not checked
=============

The depth-16 and depth-4 partitions were not placed. Figures rest on the
flow's estimated wires.
