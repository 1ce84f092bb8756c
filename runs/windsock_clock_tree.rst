================================================
Run record: windsock, clock arrivals and offsets
================================================

1 Arrivals read from scan data
==============================

The first clock trees of the top (runs R6 and R7) seemed to meet their
targets while the partitions' ``pim_clk`` pins arrived up to 245 ps late
(``channel_7``: 535.6 ps against 290.8 ps). The balancing hook took the
latest rising arrival at a pin over every path tag. The flow leaves
``test_mode`` free so that shift paths get hold repair, so ``scan_clk``
reached every tree through the root muxes as unclocked data. At the output
of the ``ck_ch0`` mux the slow corner showed::

  520.9  slow ^max unclocked
   28.9  slow ^max ck_ch0 ^ (clock prop)

The hook now reads only paths tagged with the clock's own name, at each
corner, midway between early and late as sign-off does, and balances both
corners.

2 Partition views and constraints
=================================

On the routed partition views the top's Liberty kept setup arcs from
``spine_scalar_grant`` and ``spine_quiesce_grant`` to ``ck_ch``. Both pins
enter a synchronizer, so the functional SDC bounds them with
``set_max_delay 1111 -ignore_clock_latency``. Eleven reserved ``tsv_cmd``
bits have no arc in the views, because the partition ties them low. The
top's synthesis no longer reads the partition's RTL, which had restarted
the top from synthesis on an edit inside the partition.

3 Trees and offsets
===================

Run R14 built the trees on the views of the frozen partition. Each
``ck_chN`` pin of a partition gets its own buffer, and delay cells go ahead
of whichever side is early on the mean of the two corners. The partitions'
``pim_clk`` pins hang on a trunk of their own, and the register tree takes
six buffers at its root. Each SRAM has a driver beside the nearest trunk
buffer and delay cells at its pin. The arrivals against their targets are
given in the following table (estimated wires).

====================  ===================  =====================  =====
Group                 Target SS / FF (ps)  Arrival SS / FF (ps)   Cells
====================  ===================  =====================  =====
ck_chN TSV registers  pin + 155 / + 95     -12 to +1 / +6 to +11  0-2
pim_clk registers     472.2 / 288.5        reference              6
channel_0/pim_clk     355.2 / 219.5        364.8 / 243.0          1
channel_1..7/pim_clk  355.2 / 219.5        -7 to +10 / -12 to +8  2-10
kernel store clock    430.0 / 271.7        475.8 / 274.9          12
lane 7 store clock    380.6 / 232.2        400.9 / 253.2          1
other SRAM clocks     -60 / -35 offset     within 18 ps           1-11
====================  ===================  =====================  =====

Three groups lie outside the 20 ps tolerance: ``channel_0/pim_clk`` at the
fast corner (+23.5 ps), the kernel store (+45.8 ps at the slow corner, where
the batch of delay cells overshot) and the lane 7 store (+20 ps). After
repair at both corners with estimated wires, setup was +1.7 ps and hold
+5.3 ps, with 7,545 hold buffers, most of them on the scan-in pins of the
TSV port chains.

4 Faults on the way
===================

An unbuffering move left a load pin on the wrong net
(``[ERROR ODB-1200] InsertBufferBeforeLoads``), so buffer removal is off
(``SKIP_BUFFER_REMOVAL = 1``). Hold repair first found 6,703 endpoints
down to -369 ps at ``channel_3/scan_in[10]`` and ran out of buffers
(RSZ-0060): the scan ports kept the delays of the ideal edge because the
hook read the SDC while the partition pins were off their trees. The SDC is
now read again once every pin is on its tree.

5 The balancing loops on the mended floorplan (R17)
===================================================

On the mended floorplan (run R16, placement) the ``ck_ch`` pin of
``channel_0`` read 255.0 ps at the slow corner against 93.6 to 134.0 ps for
the others, and its TSV registers had used all 16 delay cells. The loop
added a cell on whichever side was early on the mean of the corners and
stopped only inside a 6 ps band. A cell moves the error by 14 to 30 ps, more
than the band, so the loop swung between the pin and the tree for sixteen
cells. The hook now keeps a cell only if it makes the worse corner's error
smaller, and takes it out again otherwise.

The SRAM clocks were targeted at the mean of the registers that capture
their read data, while the skew plan and ``make skew-schedule`` count each
offset from the mean of every zero-offset ``pim_clk`` register. With the
pre-repair database of R16 that put the lane 6 store 30 ps outside its plan
although it met its local target. The hook now targets the plan's own
reference. The delay cells at a pin go in as a batch counted from the first
cell's step in each corner and are then added or taken out one at a time
while the worse corner improves; the kernel store's batch had overshot by
45.8 ps in R14.

Run R17 (flow as above, hold margin 15 ps) gave the following arrivals
(estimated wires, ps, slow / fast).

=======================  ===================  =====================  =====
Group                    Target SS / FF       Arrival SS / FF        Cells
=======================  ===================  =====================  =====
ck_chN TSV registers     pin + 155 / + 95     -3 to +9 / +9 to +20   0
pim_clk registers        453.8 / 277.9        reference              5
channelN/pim_clk         336.8 / 208.9        -9 to +11 / -11 to +16  0-10
SRAM clocks              393.8 / 242.9        -5 to +16 / -14 to +11  2-10
=======================  ===================  =====================  =====

Every SRAM clock lies within 16 ps of its plan in both corners. The TSV
registers of a channel reach the partition's mean within 9 ps at the slow
corner and 11 to 20 ps late at the fast one: their tree from the pin is
mostly wire, which does not shrink with the corner as the partition's
buffered tree does.

6 Hold buffers (R17, R18)
=========================

Hold repair in R17 met 6,116 endpoints and inserted 7,639 BUFx2 (556.9 of
5,390.1 um2, 10.3%; ``make clock-targets-windsock`` on its tree database).
The endpoints that the buffers feed, counted on that database, are given in
the following table.

=========================================  =========
Endpoints fed by hold buffers              Count
=========================================  =========
scan-in of the TSV port registers          2,445
scan-in of the spine's registers           1,100
TSV read-data registers (D)                  900
SRAM write-data and address pins             241
=========================================  =========

Before repair the TSV read-data registers missed hold by 15 to 18 ps at the
slow corner: the 30 ps minimum input delay counts from the mean arrival of
the channel's TSV registers, and the registers later than the mean (the
tree's skew is up to 84 ps, ``ck_ch5``) lose that much. The scan-in hops
are flop to neighbouring flop, where the flop's own clock-to-output nearly
covers the hold time, and most of them lay inside the 15 ps margin rather
than below zero. Freeing the kit's HB1xp67 hold buffer for the repair
changed nothing: the resizer kept BUFx2.

Run R18 repeats R17 with a hold margin of 5 ps; the misses that sign-off's
extraction then finds are left to the scripted ECO on the routed database.

7 The tree of R20 and R21
=========================

R20 and R21 built the same tree on the floorplan without the mirror
(their post-tree tables are equal line for line). Against the flow's
targets, with estimated wires, the tree stage reported:

=================================  ===============  ===============
Group                              SS, ps           FF, ps
=================================  ===============  ===============
TSV-stage ``ck_chN`` registers     -13.1 to +7.0    +10.6 to +20.1
partitions' ``pim_clk`` pins       -24.6 to +10.3   -10.5 to +9.0
SRAM clock pins (offset -60/-35)   -7.2 to +16.4    -13.3 to +10.0
``pim_clk`` registers, mean        471.9            287.5
=================================  ===============  ===============

The TSV-stage figures are each group's mean against the mean arrival
inside its partition, which the view gives at the ``ck_ch`` pin plus the
partition's own tree. ``ck_ch4`` lies +20.1 ps late at FF, over the 20 ps
that DR-10 allows between the levels. The top's ``ck_ch`` trees are
mostly wire, whose delay falls less from SS to FF than that of the
partition's buffered tree, so every TSV group is later at FF than at SS
against its partition. The hold repair of the tree stage found 2,339
endpoints and inserted 2,890 buffers, and global routing's repair 239
more. Routed figures are in the sign-off records.
