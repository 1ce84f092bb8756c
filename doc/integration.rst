===============================
Windsock-PRA integration notes
===============================

1 Design at hand-off
====================

Windsock-PRA is handed over as one hard macro, ``windsock``, of
680.832 x 216 µm. It contains the eight hardened ``channel`` partitions
(``channel_0`` to ``channel_7``, west to east) along its north edge and, to
the south, the spine with the PIM sequencer, the save engine, the
configuration hub, all 11 SRAMs and the TSV port registers. The host-side
PHY abuts the north edge, and the TSV drivers are reached through the south
edge. The function, clocks and budgets are given in the Windsock-PRA
specification, and the ports and registers in the Windsock-PRA interface.
The figures of release 1.0.2's partition R21 and top R40 are given where
a section names them: the partitions' origins and the spine (section 3.1),
the host pins (section 3.2) and the spare cells (section 3.4). Every other
figure is read from partition R15 and top R31 and names its run, and was
not extracted again for release 1.0.2. The floorplan of R40 differs from
R31's in the partitions' 48 nm setback and the spare cells, and its clock
chains were set by the fine trim, so the clock, budget, grid and hold
figures of sections 4 to 9 are R31's and not R40's. The release run of
release 1.0, partition R16 and top R32, rebuilt both levels from an empty
build folder and repeated the databases of R15 and R31 byte for byte
(run record of release 1.0). The release run of release 1.0.1, partition
R17 and top R34, repeated R16 byte for byte and R32 in every placed cell,
wire and sign-off figure, and added the M9 supply pins of section 7.1 (run
record of release 1.0.1).

The current runs are partition R23 and top R44, release 1.0.2's third
run, a new layout of both levels after the partition's RTL mends. Both
give SIGNOFF OPEN: the partition on one spine output 2.7 ps over its
budget, the top on the slew of one scan port buffer (328.6 ps at SS) and
the port-buffer 'tool:' row (run record of release 1.0.2, third run).
The figures in these notes were not extracted again from R23 and R44.
Release 1.0.1's top R34, which these notes' other figures follow through
R31, is the last top whose sign-off was open on no timing item. The
figures of the floorplan, the pins, the power grid and the hold margin by
port group were extracted by
``scripts/integration_figures.tcl`` from the routed databases of both
levels and from sign-off's endpoint slacks. The others are quoted from
sign-off's reports, the project's own checks and the hand-off manifest of
R15 and R31.

2 Hand-off views
================

``make handoff`` collects the views of both levels from their signed-off
results without running any flow stage, together with a manifest that lists
every file with its size, SHA-256, run and commit. The target fails when a
listed file is missing, or when a database, GDS, source SDC or partition
view differs from the content that the level's sign-off run read. The views
are listed in the following table.

================  ==========================  =====================================
View              Levels                      Variants
================  ==========================  =====================================
database          ``windsock``, ``channel``   routed, one each
GDS               ``windsock``, ``channel``   one each, the top with the partitions
                                              and SRAMs merged
LEF abstract      ``windsock``, ``channel``   one each
Liberty           ``channel``                 SS, TT and FF
Liberty           ``windsock``                SS and FF (no TT view is written)
netlist           ``windsock``, ``channel``   final Verilog after scan stitching,
                                              partitions as instances in the top
SPEF              ``windsock``, ``channel``   SS, TT and FF from sign-off's
                                              extraction
SDC, source       ``windsock``, ``channel``   ``func`` and ``shift``, with the
                                              partition's crossing bounds and the
                                              clock-domain procedures
SDC, effective    ``windsock``, ``channel``   each mode at SS, TT and FF, as
                                              sign-off applied it
================  ==========================  =====================================

The kit has one set of extraction rules, so the three SPEF files of a level
are identical. The source SDC calls the sign-off command's clock-reference
procedures (``at_mean_arrival``), so a tool without them must read the
effective SDC, in which every reference pin is resolved. The planned and
routed clock offsets are given in the Windsock-PRA skew schedule.

Each Liberty view is written in a session that loads one corner only, from
an SDC without a driving cell on the clock ports. With several corners
loaded every view gets the slow clock to output, and a driving cell on the
clock port would be counted into every arc (about 25 ps in ASAP7). The
rise delays of the 424 clock-to-output arcs in R17's views span 112.6 to
325.2 ps at FF, 144.6 to 450.3 ps at TT and 201.0 to 677.2 ps at SS, so
each view carries its own corner. The partition's SPEF is read with
``-path channel_N`` for each instance when the two levels are timed flat.
Every timing figure that passes through an SRAM rests on typical-only SRAM
views derated by 10%, so those figures are estimates.

The top's LEF and Liberty views of R31 are written from its routed
database after the ECO. The hand-off of the release was collected by
``make handoff`` with ``RUN_NAMES="channel R17 windsock R34"``, which wrote
20 files of the partition and 18 of the top, with none missing and no
content mismatch. Its manifest gives the verdict OPEN for both levels, and
the three SPEF files of each level carry one SHA-256.

3 Floorplan
===========

3.1 Outlines
------------

The outlines and placements of R31 are given in the following table, as
its routed database holds them. The spine is taken from the core's south
edge to the partitions' south edge, and a TSV port register band is the
box around the cells of one channel's ``u_tsv_port_stage``.

=============================  =====  ============================================
Item                           Run    Value
=============================  =====  ============================================
top die                        R31    680.832 x 216 µm
top core                       R31    680.832 x 214.92 µm, from y = 1.08 µm
partition outline              R15    80.00 x 112.32 µm
partition N                    R40    origin (85.104 N, 103.632) µm, orientation R0
channels between partitions    R31    5.104 µm, and one more east of ``channel_7``
spine                          R40    y = 1.08 to 103.632 µm, the full width
TSV port register bands        R31    y = 1.35 to 5.94 µm, under each partition
=============================  =====  ============================================

The SRAMs of R31 are placed as the following table shows. Origins are the
lower-left corners of the placed macros. Each general store lies under its
partition, and the other three SRAMs sit at the centre of the spine, under
``channel_3`` and ``channel_4``. The general stores of lanes 0 to 3, the
replay log and the kernel store are mirrored (MY), and the other five
SRAMs stand at R0.

=====================  =====================================================  ===============  ==================  ==============
SRAM                   Instance                                               Macro            Origin (µm)         Size (µm)
=====================  =====================================================  ===============  ==================  ==============
general store N        ``u_save_engine.lane[N].u_lane.u_store.u_ram``         fakeram_256x128  (4.0 + 85.104 N,    16.72 x 84.0
                                                                                               12.96), N = 0 to 3
general store N        same                                                   fakeram_256x128  (59.28 + 85.104 N,  16.72 x 84.0
                                                                                               12.96), N = 4 to 7
scalar store           ``u_save_engine.u_scalar_port.u_store.u_ram``          fakeram7_64x256  (350.416, 30.24)    33.25 x 46.8
replay log             ``u_pim_sequencer.u_replay_log.u_ram``                 fakeram7_256x34  (321.486, 30.24)    8.93 x 42.0
kernel store           ``u_pim_sequencer.u_kernel_store.u_ram``               fakeram_32x46    (324.336, 12.96)    6.08 x 11.2
=====================  =====================================================  ===============  ==================  ==============

3.2 Top pins
------------

The top's signal pins of R31, as its database and LEF view give them, lie
on the north and south edges, as the following table shows. East and west
edges carry no pins. Positions are pin centres.

==========================  =====  ==========  ======================================================
Pins                        Edge   Layers      Placement
==========================  =====  ==========  ======================================================
``host_cmd_chN`` (56)       north  M3, M5      over partition N, on the partition's own pin shapes
``host_status_chN`` (8)     north  M3, M5      same
``host_stall_chN``          north  M5          same
``ck_chN``                  north  M5          in the channel east of partition N, x = 82.092 +
                                               85.104 N µm
``rst_chN_n``               north  M5          beside ``ck_chN``, x = 83.052 + 85.104 N µm
``tsv_cmd_chN`` (56)        south  M5, M7      under partition N, in the order of the partition's
                                               pins
``tsv_rdata_chN`` (256)     south  M5          same
``tsv_wdata_chN`` (256)     south  M7          same
``pim_clk``                 south  M5          x = 340.428 µm, the centre of the edge
``pim_rst_n``               south  M5          x = 340.908 µm
``test_mode``               south  M5          x = 339.71 µm
``scan_clk``                south  M5          x = 339.90 µm
``scan_en``                 south  M7          x = 339.79 µm
``pim_status`` (4)          south  M5, M7      x = 339.3 to 339.6 µm
``scan_in`` (112)           south  M5, M7      x = 328.4 to 339.2 µm
``scan_out`` (112)          south  M5, M7      x = 341.0 to 352.4 µm
==========================  =====  ==========  ======================================================

In R40 the partitions stand one M4 track (48 nm) below the north edge, at
y = 103.632 µm, and their host pins are the block's host pins. Each of the
520 host pins matches its partition's pin in layer and x extent, and runs
from the block's edge at y = 216 µm to the south end of the partition's
pin, so that it reaches past the pin outside the partition. A port that
lies wholly inside a partition pin stops extraction (ODB-0420), and the
partition's obstruction leaves no room further inward. Every pin shape of
R40's database, GDS and LEF view lies inside the 680.832 x 216 µm outline
(``make pins-inside``). Up to release 1.0.1 the partitions sat flush with
the edge and each port was lengthened 1 nm past it. The host-side PHY abuts that edge directly, with each
channel's drivers over its partition and in the partition's pin order. No
routing channel separates the PHY from the partitions, so the host budgets
of section 5 apply at the PHY's own pins. The TSV pins of ``channel_3`` and
``channel_4`` stop 13 µm short of the centre of the south edge, which the
test and PIM ports take.

3.3 Partition pins
------------------

The partition's pins of R15, as its LEF view gives them, lie on three
edges, as the following table shows. Positions are from the partition's
origin. The LEF that R31 was built with is identical to R15's view, and
R15's own database places every pin where the view does.

===================================================  =====  ==========  =================================
Pins                                                 Edge   Layers      Position
===================================================  =====  ==========  =================================
``host_cmd`` (56)                                    north  M3, M5      x = 8.5 to 62.6 µm
``host_stall``                                       north  M5          x = 63.6 µm
``host_status`` (8)                                  north  M3, M5      x = 64.5 to 71.3 µm
``ck_ch``                                            east   M4          y = 108.30 µm
``rst_ch_n``                                         east   M4          y = 107.34 µm
``tsv_cmd`` (56)                                     south  M3, M5      x = 2.1 to 7.4 µm
``tsv_rdata``, ``tsv_wdata`` (256 each)              south  M3, M5      x = 7.5 to 56.6 µm
``spine_*`` (92 inputs, 102 outputs)                 south  M3, M5      x = 56.8 to 75.4 µm
``pim_clk``, ``pim_rst_n``                           south  M3          x = 65.85 and 66.00 µm
``test_mode``, ``scan_en``                           south  M5, M3      x = 75.42 and 75.50 µm
``scan_in``, ``scan_out`` (12 each)                  south  M3, M5      x = 75.6 to 77.9 µm
``VDD``, ``VSS`` (21 each)                           core   M6          straps at a 5.4 µm pitch
===================================================  =====  ==========  =================================

Note that ``ck_ch`` and ``rst_ch_n`` stand on the east edge near its north
end, which faces the channel that carries the top's ``ck_chN`` pin, and not
at the east end of the south edge as the Windsock-PRA specification,
section 7.2, plans.

3.4 Spare cells
---------------

Both levels carry spare groups for a metal-only change, placed after
global placement on an even grid and legalized near their grid points. The
mix of a group is given in the Windsock-PRA specification, section 8.5.
Each group's instances are named ``spare_<group>_<k>`` (k = 0 to 11, in
the order INVx2, INVx2, BUFx2, BUFx2, NAND2x1, NAND2x1, NOR2x1, NOR2x1,
AOI21x1, OAI21x1, AO22x1, DFFHQNx1) and its tie cell ``spare_<group>_tie``,
whose net ``spare_<group>_tie_net`` holds every input of the group. The
counts and places of the release run are given in the following table.

=========  =====  ======  ======  ============================  ==============================
Level      Run    Groups  Spares  Share of the level's cells    Grid
=========  =====  ======  ======  ============================  ==============================
channel    R21    31      372     1.03% of 36,243               15.0 µm, over the core
windsock   R40    29      348     1.03% of 33,778               34.6 µm, over the spine
=========  =====  ======  ======  ============================  ==============================

A change takes the group nearest its logic, disconnects the inputs it
needs from the tie net, and wires them and the cell's output in metal. The
spare flop's clock must then be taken off the tie net and joined to a
register tree's leaf net in the same metal change.

4 Clocks
========

4.1 Clock ports and roots
-------------------------

Every clock enters through a port buffer (``clock_port_<clock>``), passes
the test clock mux of its root (wrapper ``clock_mux``) and drives its tree
from a root buffer (``clock_root_<clock>``, BUFx12f) beside the mux. The
port buffers are BUFx4 cells, except that of ``scan_clk``, which is a BUFx8
in R31. With ``test_mode`` at 1 every mux selects ``scan_clk``. The roots
of R31 are given in the following table. The root buffers of
``channel_4`` and ``channel_5`` stand 0.108 µm west of the position that
the table gives.

=============  ==================================  ==================================  ======================
Clock          Mux                                 Root buffer at (µm)                 Drives
=============  ==================================  ==================================  ======================
``ck_chN``     ``channel_root[N].u_clock_mux``     (82.40 + 85.104 N, 215.3 to 215.6)  ``channel_N/ck_ch``
                                                                                       and the TSV port
                                                                                       registers of N
``pim_clk``    ``u_pim_clock_mux``                 (340.85, 1.49)                      the spine, the SRAMs
                                                                                       and every
                                                                                       ``channel_N/pim_clk``
``scan_clk``   every mux above                     none of its own                     every register in
                                                                                       ``shift``
=============  ==================================  ==================================  ======================

The ``ck_chN`` clocks and ``pim_clk`` are mutually asynchronous at
900 MHz (1111 ps), and ``scan_clk`` runs at 100 MHz in ``shift`` only. The
block relies on no phase or frequency relation between any two of them.

4.2 Insertion delay and skew
----------------------------

The insertion delays and skews measured by the clock-target check are given
in the following table, against the targets of the Windsock-PRA
specification, section 6.1.

==========================================  ========  ================  ================  ========  ======
Tree                                        Run       SS (ps)           FF (ps)           Target    Result
==========================================  ========  ================  ================  ========  ======
``ck_ch``, partition pin to registers       R15       158.7 to 170.9,   96.0 to 105.5,    350       pass
                                                      mean 165.2        mean 101.2
``pim_clk``, partition pin to registers     R15       70.2 to 112.3,    42.4 to 68.1,     200       pass
                                                      mean 106.7        mean 63.8
``ck_ch`` skew in the partition             R15       12.2              9.5               80        pass
``pim_clk`` skew in the partition           R15       42.2              25.7              80        pass
``ck_chN``, top port to TSV port registers  R31       240.1 to 297.0,   153.8 to 189.2,   (match)
                                                      means 251.8       means 159.2
                                                      to 266.4          to 166.3
``ck_chN`` skew in the top                  R31       18.4 to 46.0      13.3 to 33.3      100       pass
``pim_clk``, top port to top registers      R31       481.8 to 572.9,   282.8 to 345.2,
                                                      mean 508.0        mean 305.7
``pim_clk`` insertion in the top            R31       572.9             345.2             600       pass
``pim_clk`` skew in the top                 R31       91.2              62.4              100       pass
==========================================  ========  ================  ================  ========  ======

The ``ck_chN`` tree of the top is built so that the partition's registers
and the TSV port registers of the same channel arrive together, and the two
levels' arrivals at the registers on either side of a boundary path must
lie within 20 ps at SS and at FF. The flat timing of R31 with R15 found
every pair within 17.0 ps at SS and 18.7 ps at FF (``channel_0``'s
``pim_clk`` registers, 18.7 ps after the top's at FF). The arrival at the
partitions' clock pins is not reported by R31's sign-off or clock-target
check.

The SRAM clock pins are planned 60 ps early at SS and 35 ps early at FF.
In R31 they came out at -42.0 to -73.1 ps at SS and -21.4 to -47.8 ps at
FF, and every SRAM lies within 20 ps of plan at both corners, as the
Windsock-PRA skew schedule lists.

4.3 Reference arrivals
----------------------

Every port budget counts from the mean clock arrival at the block's own
port registers of that clock, so the PHY and the TSV drivers must launch
and capture on their clock delayed by that arrival. The arrivals after the
clock port are given in the following table, from the sign-off run of R31
at every corner. At SS and FF they equal the means of the clock-target
check of R31.

=================  ===============================  =======  =======  =======
Clock              Registers                        SS (ps)  TT (ps)  FF (ps)
=================  ===============================  =======  =======  =======
``ck_ch0``         TSV port registers of channel 0  255.8    194.7    159.2
``ck_ch1``         same, channel 1                  258.1    197.8    163.0
``ck_ch2``         same, channel 2                  263.7    200.5    164.1
``ck_ch3``         same, channel 3                  251.8    195.4    162.8
``ck_ch4``         same, channel 4                  265.5    200.9    163.5
``ck_ch5``         same, channel 5                  266.4    202.9    166.3
``ck_ch6``         same, channel 6                  260.6    198.6    162.7
``ck_ch7``         same, channel 7                  263.9    200.7    164.3
``pim_clk``        the top's ``pim_clk`` registers  508.0    379.7    305.7
``scan_clk``       every register (``shift``)       557.2    432.5    358.1
=================  ===============================  =======  =======  =======

The host ports abut the partition, whose host registers hang on the
partition's own ``ck_ch`` tree, yet they count from the same TSV port
registers, because those are the top's only ``ck_chN`` registers. A
partition timed alone counts from its own port registers, 165.2 ps (SS),
124.3 ps (TT) and 101.2 ps (FF) after its ``ck_ch`` pin and 106.7, 79.4 and
63.8 ps after its ``pim_clk`` pin (R15 sign-off).

The top's tree takes the partition's insertion from the mean register
arrival that the views session writes beside the Liberty views. This
arrival is taken from the pin with the slew of the top's BUFx4 driver at
the pin and without the delay of that driver. For R15 it is 142.9, 107.2
and 86.7 ps for ``ck_ch`` and 96.4, 71.6 and 57.4 ps for ``pim_clk`` at SS,
TT and FF. At SS and FF these lie 6.4 to 22.3 ps below the means of the
clock-target check in section 4.2, which include the driver's delay.

5 Port budgets
==============

5.1 Top ports
-------------

The top's budgets in the SDC of each mode are given in the following table.
Max and min are external delays in ps from the reference arrival of section
4.3. Every data input is driven by a BUFx4_ASAP7_75t_L, and the clock ports
carry the same driver in timing but not in the Liberty views.

=============================  =====  ============  ===============  ===============  =========
Ports                          Dir    Clock         ``func``         ``shift``        Load (fF)
                                                    max / min        max / min
=============================  =====  ============  ===============  ===============  =========
``host_cmd_chN[55:0]``         in     ``ck_chN``    445 / 30         false path
``host_stall_chN``             out    ``ck_chN``    445 / 30         555 / 40         3
``host_status_chN[7:0]``       out    ``ck_chN``    445 / 30         555 / 40         3
``tsv_cmd_chN[55:0]``          out    ``ck_chN``    555 / 40         555 / 40         6
``tsv_rdata_chN[255:0]``       in     ``ck_chN``    555 / 30         false path
``tsv_wdata_chN[255:0]``       out    ``ck_chN``    555 / 40         555 / 40         6
``pim_status[3:0]``            out    ``pim_clk``   445 / 30         555 / 40         3
``scan_in[111:0]``             in     chain's       100 / 30         2000 / 30
``scan_out[111:0]``            out    chain's       100 / 30         2000 / 40        3
``scan_clk``                   in     ``pim_clk``   100 / 30         clock
``ck_ch*``, ``pim_clk``        in                   clocks           100 / 30
``rst_chN_n``, ``pim_rst_n``   in     own domain    bound 500        bound 500
=============================  =====  ============  ===============  ===============  =========

In ``shift`` every budget counts from the ``scan_clk`` arrival of section
4.3, the mean over every register. The host and TSV inputs are false paths
in ``shift``, because ``scan_en`` at 1 makes every scan flop load SI, so no
register captures them. The scan ports of a chain are timed on the chain's
own clock in ``func``, where the tester holds them still. The resets are
asserted asynchronously, so they carry no hold check and the crossing bound
of 500 ps, a max delay that ignores clock latency. Of it the top keeps
300 ps up to a partition's reset pin (Windsock-PRA specification, section
4.1). Both modes apply a 5% early and late derate on cells and nets, 10% on the
SRAMs, and 35 ps of setup and 10 ps of hold uncertainty.

5.2 Partition boundary
----------------------

The partition's budgets toward the top, as R15 was signed off with them,
are given in the following table. They leave each side of a boundary path
(1111 - 35 - 20 - 30) / 2 = 513 ps (Windsock-PRA specification, section
5.2).

===============================  =====  ============  ===============  =========
Ports                            Dir    Clock         Max / min (ps)   Load (fF)
===============================  =====  ============  ===============  =========
``host_cmd``                     in     ``ck_ch``     445 / 30
``host_stall``, ``host_status``  out    ``ck_ch``     445 / 30         3
``tsv_rdata``                    in     ``ck_ch``     563 / 30
``tsv_cmd``, ``tsv_wdata``       out    ``ck_ch``     563 / 0          6
``spine_*`` inputs               in     ``pim_clk``   563 / 30
``spine_*`` outputs              out    ``pim_clk``   926 / 0          3
every input in ``shift``         in     ``scan_clk``  563 / 30
every output in ``shift``        out    ``scan_clk``  563 / 0          as above
===============================  =====  ============  ===============  =========

The ``spine_*`` outputs have 150 ps from the partition's clock to its pin
(1111 - 35 - 150 = 926 ps max), because the far channels' spine outputs
cross up to 300 µm of the top's spine before their register. In ``shift``
they keep the 563 ps of the other ports.

6 Resets
========

6.1 Requirements
----------------

The integrator supplies the clocks and resets as the following table
requires.

===============  =================================================================
Signal           Requirement
===============  =================================================================
``ck_chN``       900 MHz, forwarded by the host PHY with the commands of channel
                 N, never faster than 1111 ps, and running while ``rst_chN_n``
                 is low.
``pim_clk``      900 MHz from the base-die PLL, never faster than 1111 ps, and
                 running while ``pim_rst_n`` is low.
``scan_clk``     100 MHz, used only with ``test_mode`` at 1.
``rst_chN_n``    Active low, asserted asynchronously, held low for at least 4
                 cycles of a running ``ck_chN``.
``pim_rst_n``    Active low, asserted asynchronously, held low for at least 4
                 cycles of a running ``pim_clk``.
``test_mode``    Static, 0 in function and 1 for scan shift.
``scan_en``      Static, 0 in function and 1 for scan shift.
===============  =================================================================

6.2 Order
---------

The clocks must run before any reset is released, and every reset is held
low from power-up until its clock runs. The resets may then be released in
any order, and each may be asserted again alone at any time. A domain sees
its reset at the third edge of its clock after the reset falls and leaves it
at the fifth edge after it rises. The host must send no command from the
cycle in which it asserts ``rst_chN_n``, because ``host_stall`` rises only
when the reset reaches the logic. After the release ``host_stall`` stays at
1 while the partition brings the DRAM to a known state. With the reset
register values it falls in cycle 351, counted from the cycle in which
``rst_chN_n`` rises (Windsock-PRA specification, section 3.3), and every
bank is closed when it falls. The host controller works out the issue cycle
of each command, and so the return of each read, from ``host_stall`` alone
(Windsock-PRA interface, section 8.1).

6.3 One domain alone
--------------------

A reset acts on its own domain only, as the following table summarizes.
The full list of what each clears is given in the Windsock-PRA
specification, section 3.2.

========================  =====================================================
Reset asserted            Effect
========================  =====================================================
``rst_chN_n`` alone       Channel N holds ``host_stall`` at 1, drives NOP on
                          ``tsv_cmd_chN``, clears its bank state, refresh debt,
                          mode registers and transfer state, and reports
                          itself absent. The top drops the channel from a
                          running kernel, which it ends with an aborted END.
                          After the release the channel initializes the DRAM.
                          The other channels run on.
``pim_rst_n`` alone       The top's ``pim_clk`` logic is reset, and the TSV
                          port registers run on. Every partition keeps host
                          traffic and refresh running, leaves PIM mode as on
                          an aborted END, and refuses saves, restores and
                          forwarded writes with the PIM reset error flag.
========================  =====================================================

A partition reports itself present to the top again only when both halves
of every crossing FIFO have left reset, which it does about 340 cycles
before its ``host_stall`` falls.

7 Power
=======

7.1 Grid
--------

The block has one supply, ``VDD`` (0.7 V nominal), and ``VSS``. The grid
layers of both levels, as the routed databases of R15 and R31 hold them,
are given in the following table. A pitch is measured between straps of
one net. The SRAMs' M4 rails are those of their LEF views.

=====  ================  ===========  ===========  ==========================================
Layer  Use               Width (µm)   Pitch (µm)   Level
=====  ================  ===========  ===========  ==========================================
M1     rails             0.018        0.54         both, on the standard-cell rows
M2     rails             0.018        0.54         both
M4     SRAM rails        macro's own               top, joined by the M5 straps
M5     straps            0.12         5.4          both
M5     SRAM straps       0.216        1.344        top, over each SRAM
M6     straps            0.288        5.4          both, the partition's supply pins
M7     straps            0.544        10.8         top, joined to the partitions' M6 pins
M8     mesh              1.6          10.0         top
M9     mesh, bumps       1.6          20.0         top
=====  ================  ===========  ===========  ==========================================

The VDD and VSS straps of M8 alternate every 5 µm and those of M9 every
10 µm. VDD and VSS bumps each repeat at a 40 µm pitch in both directions,
with the VSS set shifted by a quarter pitch west and half a pitch north,
so that every bump lands on an M9 strap of its own net. R31's die holds 85
bumps of each net, in 17 columns and 5 rows. Sign-off takes each bump as
three points on its M9 strap, 6 µm apart, as the sources of the static IR
analysis, so the drop in the package and bumps is the integrator's. The
block uses every layer up to M9, and no chip wiring may cross it below the
pad layer.

Each M9 strap is a pin of its net, 34 for ``VDD`` and 34 for ``VSS``, each
1.6 µm wide and running from the last M8 strap of its net at the south to
the last at the north (VDD from y = 3.2 to 214.8 µm). The database, the
GDS and the LEF view of R34 carry these pins. The database and the LEF
view also hold short supply pins, 40 nm long, where the M1, M2, M6 and M8
straps meet the die's east and west edges. The bumps must connect only to
the M9 pins.

7.2 IR drop and power
---------------------

The static IR drop of 3% per rail is shared as 1% in the partition and 2% in
the top, which is 7 mV and 14 mV at 0.7 V. The measured figures are given
in the following table.

==============================  ========  ======================================  ======
Figure                          Run       Value                                   Result
==============================  ========  ======================================  ======
partition IR drop, VDD          R15       0.18% (1.26 mV)                         pass
partition IR drop, VSS          R15       0.23% (1.60 mV)                         pass
top IR drop, VDD                R31       1.39% (9.76 mV) at the kernel store     pass
top IR drop, VSS                R31       1.85% (12.9 mV) at the kernel store     pass
partition power, TT             R15       12.17 mW (``test=host``)
top power, TT                   R31       178.0 mW (``test=workload``), of
                                          which 154.0 mW in macros
==============================  ========  ======================================  ======

The partition's drop is taken with ideal supplies at its M6 pins, so a
partition cell sees the top's drop at those pins plus its own. The top's
power counts each partition at the 12.17 mW of its own run, and each SRAM
at what its Liberty view and the macro powers of the following table
state, so the top's power and IR figures are estimates. The cause of the
top's IR drop at the kernel store has not yet been analysed.

The macro powers that R31's sign-off used are given in the following
table.

=================  ==============  =====  ==============
Macro              Use             Count  Power (mW)
=================  ==============  =====  ==============
fakeram_256x128    general store   8      3.0 each
fakeram7_64x256    scalar store    1      1.5
fakeram7_256x34    replay log      1      1.5
fakeram_32x46      kernel store    1      1.5
=================  ==============  =====  ==============

8 Scan
======

Scan shifts at 100 MHz with ``test_mode`` and ``scan_en`` at 1. Every clock
root then selects ``scan_clk`` and every synchronized reset is held
released. The chains of R31's final netlist, with the partition's R15
netlist, map to the scan ports as the following table shows.

==================  ===============================  ============  =============  =======
Port bits           Chains                           Domain        Flops          Lockups
==================  ===============================  ============  =============  =======
12N to 12N+8        ``channel_N`` chains 0 to 8      ``ck_chN``    583 each       none
12N+9               ``channel_N`` chain 9            ``ck_chN``    579            none
12N+10              ``channel_N`` chain 10           ``pim_clk``   549            none
12N+11              ``channel_N`` chain 11           ``pim_clk``   548            none
96+N                TSV port registers and reset     ``ck_chN``    570            none
                    synchronizer of channel N
104 to 110          the top's own                    ``pim_clk``   288 each       none
111                 the top's own                    ``pim_clk``   284            none
==================  ===============================  ============  =============  =======

The 112 chains hold 62,244 flops. The scan shift simulation of R31 shifted
a pattern through every chain in 711 ``scan_clk`` cycles and passed, and
that of partition R15 passed on its 12 chains of 6,923 flops. The
flops are SDFH cells with QN outputs, so a chain inverts once for each flop,
and a chain of an odd length inverts its pattern. No chain needs a lockup
latch, because the only planned clock offsets are on SRAM clock pins, which
hold no chain. Only ``shift`` is signed off, and capture timing is not.

9 Hold margin at FF
===================

The worst hold slack at FF of each port group is given in the following
table, from the sign-off of top R31 and partition R15. Each row is the
worst endpoint slack that the sign-off lists for paths from or to the
group, and a port group of the top lists the worst bit over all channels.

============================  =====  ===================  ===================
Ports                         Dir    ``func`` (ps)        ``shift`` (ps)
============================  =====  ===================  ===================
**top, R31**
``host_cmd_chN``              in     +12.7                false path
``host_stall_chN``            out    +94.2                +36.2
``host_status_chN``           out    +78.1                +20.1
``tsv_cmd_chN``               out    +83.8                +17.8
``tsv_rdata_chN``             in     +6.2                 false path
``tsv_wdata_chN``             out    +75.1                +6.7
``pim_status``                out    +109.3               +78.8
``scan_in``                   in     +13.4                +8.8
``scan_out``                  out    +102.4               +45.8
**partition, R15**
``host_cmd``                  in     +18.8                +14.2
``host_stall``                out    +88.2                +62.8
``host_status``               out    +72.1                +46.7
``tsv_cmd``                   out    +56.8                +61.4
``tsv_rdata``                 in     +32.6                +28.0
``tsv_wdata``                 out    +45.5                +50.1
``spine_*`` inputs            in     +29.4                no check
``spine_*`` outputs           out    +42.5                +12.0
``scan_in``                   in     +14.9                +21.3
``scan_out``                  out    +45.6                +15.2
============================  =====  ===================  ===================

No port group of either level fails. The host and TSV inputs of the top
are false paths in ``shift`` (section 5.1). The ``spine_*`` inputs in
``shift`` and every input that reaches a synchronizer carry no hold check,
because their crossings are bounded by a max delay and a hold false path.

The worst hold slacks of top R31 and partition R15 are given in the
following table. No endpoint of either level fails in these modes and
corners.

=========  =====  ======  ============  ===========================================  =============
Level      Run    Mode    Corner        Worst path                                   Slack (ps)
=========  =====  ======  ============  ===========================================  =============
top        R31    func    FF            scan input inside the configuration hub      +5.1
top        R31    func    SS            ``tsv_rdata_ch1[137]`` into a TSV port       +5.3
                                        register
top        R31    shift   SS            ``tsv_wdata_ch3[136]`` from a TSV port       +7.1
                                        register
top        R31    shift   FF            scan input inside the configuration hub      +5.1
partition  R15    func    FF            inside the register tap                      +11.7
partition  R15    shift   FF            same                                         +11.7
=========  =====  ======  ============  ===========================================  =============

At FF in ``func`` the worst host bit of R31 is ``host_cmd_ch4[15]`` at
+12.7 ps. The flat timing of R31 with R15 finds its worst hold path on
``host_cmd_ch2[15]`` at SS in ``func``, +1.9 ps into the port register of
``channel_2`` (``host_cmd_ch4[15]`` +4.4 ps), which the top's sign-off does
not time flat.

10 Restrictions
===============

The integrator must not do any of the following.

* Put ``ck_chN`` and ``pim_clk`` in clock groups, or declare full false
  paths between them. Every crossing keeps the delivered bound of 500 ps
  (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).
* Time two ``ck_chN`` clocks as synchronous, or join two channels' domains
  through logic outside the block.
* Toggle ``test_mode`` or ``scan_en`` in function, or use ``test_mode`` to
  hold the block out of reset.
* Stop a clock while its reset is low, or release a reset before its clock
  runs.
* Send anything but NOP in a cycle that follows a cycle in which
  ``host_stall`` is 1, or send a command from the cycle ``rst_chN_n``
  falls.
* Elaborate the RTL with another FIFO depth or override it at
  instantiation. The package accepts 4, 8 or 16 only and the views are built
  for 8.
* Load several Liberty corners into one session to write or read the
  block's timing views.
* Route over the block below the pad layer, or place cells in its
  channels.
