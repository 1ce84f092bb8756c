===============================
Windsock-PRA integration notes
===============================

1 Design at hand-off
====================

Windsock-PRA is handed over as one hard macro, ``windsock``, about
675 x 171 µm, which contains the eight hardened ``channel`` partitions
(``channel_0`` to ``channel_7``, west to east) along its north edge and the
spine with all 11 SRAMs to the south. The host-side PHY abuts the north
edge, and the TSV drivers are reached through the south edge. The function,
clocks and budgets are given in the Windsock-PRA specification, and the
ports and registers in the Windsock-PRA interface.

2 Hand-off views
================

The Makefile builds every view from a clean checkout. The views are listed
in the following table.

===============  ============================  ===================================
View             Levels                        Variants
===============  ============================  ===================================
GDS              ``windsock``, ``channel``     one each, the top with the
                                               partitions and SRAMs merged
LEF abstract     ``windsock``, ``channel``     one each
Liberty          ``windsock``, ``channel``     one for each corner: SS (0.63 V,
                                               100 C), FF and TT
netlist          ``windsock``, ``channel``     final Verilog after scan
                                               stitching, partitions as
                                               instances in the top
SPEF             ``windsock``, ``channel``     one for each corner: max RC for
                                               SS, min RC for FF, typical for TT
SDC              ``windsock``, ``channel``     one for each mode, ``func`` and
                                               ``shift``
skew schedule    ``windsock``, ``channel``     planned and routed offsets
scan chains      ``windsock``, ``channel``     chain order and lockup latches
===============  ============================  ===================================

Each Liberty view is written in a session that loads one corner only, from
an SDC without a driving cell on the clock ports. With several corners
loaded every view gets the slow clock to output, and a driving cell on the
clock port would be counted into every arc (about 25 ps in ASAP7). The
partition's SPEF is read with ``-path channel_N`` for each instance when
the two levels are timed flat. Every timing figure that passes through an
SRAM rests on typical-only SRAM views derated by 10%, so those figures are
estimates.

3 Clocks and resets
===================

The integrator supplies the clocks and resets in the following table.

===============  ===============================================================
Signal           Requirement
===============  ===============================================================
``ck_chN``       900 MHz, forwarded by the host PHY with the commands of channel
                 N. Never faster than 1111 ps. Must run while ``rst_chN_n`` is
                 low.
``pim_clk``      900 MHz from the base-die PLL. Never faster than 1111 ps. Must
                 run while ``pim_rst_n`` is low.
``scan_clk``     100 MHz, used only with ``test_mode`` at 1.
``rst_chN_n``    Active low, asserted asynchronously, held low for at least 4
                 cycles of a running ``ck_chN``.
``pim_rst_n``    Active low, asserted asynchronously, held low for at least 4
                 cycles of a running ``pim_clk``.
``test_mode``    Static. 0 in function, 1 for scan shift.
``scan_en``      Static in function (0). 1 for scan shift.
===============  ===============================================================

The ``ck_chN`` clocks and ``pim_clk`` are mutually asynchronous, and the
block relies on no phase or frequency relation between them. Each reset
acts on its own domain and may be asserted and released in any order. The
host must send no command from the cycle it asserts ``rst_chN_n``, because
``host_stall`` rises only when the reset reaches the logic, three edges
later. After release ``host_stall`` stays at 1 while the partition brings
the DRAM to a known state, about 340 cycles with the reset register values
(Windsock-PRA specification, section 3.3), and every bank is closed when it
falls. The host controller works out the issue cycle of each command, and
so the return of each read, from ``host_stall`` alone (Windsock-PRA
interface, section 8.1). The port budgets
count from the mean clock arrival at the block's port registers, which lies
about 350 ps after the ``ck_chN`` pin of the partition, and the PHY's and
TSV drivers' clocks are aligned to it.

4 Pins
======

4.1 Signal pins
---------------

The pins lie on the edges in the following table. East and west edges carry
no pins.

=====  =================================================================  ==========
Edge   Pins                                                               Layers
=====  =================================================================  ==========
north  ``host_cmd_chN``, ``host_stall_chN``, ``host_status_chN`` over      M3, M5
       partition N, on the partition's own pin shapes
north  ``ck_chN`` and ``rst_chN_n`` at the north end of the channel east  M3, M5
       of partition N (the channel east of partition 6 takes those of
       channels 6 and 7)
south  ``tsv_cmd_chN``, ``tsv_rdata_chN``, ``tsv_wdata_chN`` under         M5, M7
       partition N, 568 per channel
south  ``pim_clk``, ``pim_rst_n``, ``pim_status``, ``scan_clk``,          M5, M7
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, at the
       centre
=====  =================================================================  ==========

4.2 Abutment at the north edge
------------------------------

The partitions sit flush with the north edge of the die, and their host
pins are the block's host pins. The host-side PHY abuts that edge directly,
with each channel's drivers over its partition and in the partition's pin
order. No routing channel separates the PHY from the partitions, so the
budgets in the Windsock-PRA specification, section 5.1 apply at the PHY's
own pins. The 5 µm channels between partitions end at the north edge with
the clock and reset pins of section 4.1.

4.3 Power pins and bumps
------------------------

The block has one supply, ``VDD`` (0.7 V nominal) and ``VSS``. Power enters
through the M8 and M9 mesh from bumps at a 40 µm pitch, about 17 columns by
4 rows over the die, alternating between ``VDD`` and ``VSS``. The bump
positions are given to sign-off as the sources of the static IR analysis,
and the block's 3% IR drop is counted from them, so the drop in the package
and bumps is the integrator's. The partitions' power pins are on M6 and are
reached from the mesh inside the block. The block uses every layer up to
M9, and no chip wiring may cross it below the pad layer.

5 Scan
======

Scan shifts at 100 MHz with ``test_mode`` and ``scan_en`` at 1. With
``test_mode`` at 1 every clock root of the block selects ``scan_clk`` and
every synchronized reset is held released. The chains map to the scan ports
as shown in the following table.

==================  ============================  ============  ===============
Port bits           Chains                        Domain        Flops (planned)
==================  ============================  ============  ===============
12N to 12N+9        ``channel_N`` chains 0-9      ``ck_chN``    about 450 each
12N+10, 12N+11      ``channel_N`` chains 10-11    ``pim_clk``   about 550 each
96+N                TSV port registers of N       ``ck_chN``    568
104 to 111          top's own                     ``pim_clk``   about 300 each
==================  ============================  ============  ===============

Every chain holds at most 600 flops of one clock domain. The flops are SDFH
cells with QN outputs, so a chain inverts once for each flop, and the chain
list delivered with the views gives the order, the inversions and the
lockup latches (DLLx1) where a chain enters a later offset group. Only
``shift`` is signed off. Capture timing is not.

6 Restrictions
==============

The integrator must not do any of the following.

* Put ``ck_chN`` and ``pim_clk`` in clock groups, or declare full false
  paths between them. Every crossing keeps the delivered bound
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
