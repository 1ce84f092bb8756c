===========================================
Run record: windsock, global route overflow
===========================================

1 Symptom
=========

Run 7 of the top took the tree database of R14 into global routing.
Extra iterations brought the overflow from 1,962 entries to 1,121 by
iteration 15, all on eight nets, and the run was stopped at iteration 17.
The nets are given in the following table, taken from the router's report.

====================================  =======  =================================
Net                                   Entries  Where
====================================  =======  =================================
``rst_ch7_n``                         146      ``channel_7/rst_ch_n``, east edge
``clock_driver_channel_7_ck_ch_net``  144      ``channel_7/ck_ch``, east edge
three nets of the test clock muxes    139      along the north row, y = 204 um
two nets of the test clock muxes      138      the same
``channel_root[0].u_clock_mux/_1_``   138      gates at x = 82 and 166.6 um
====================================  =======  =================================

Every entry is ``Horizontal congestion, capacity:0`` over a partition,
whose abstract blocks M2 to M6.

2 Cause and fix
===============

The partition's ``ck_ch`` and ``rst_ch_n`` pins are on its east edge, and
``channel_7`` stands flush with the die's east edge, so those two pins could
not be reached. ``channel_7`` is now mirrored about its vertical axis, so
both pins face the channel that holds the mux of ``ck_ch7``. Only the AO21
of each test clock mux had been placed by the hook, and the placer put the
mux's other gates of ``ck_ch0`` in the next channel. Each mux's gates are
now placed together.

3 Figures and what is open
==========================

After the fix the top was placed again and reached the clock tree stage
(run 8), where ``channel_7/ck_ch`` reaches 93.6 ps at the slow corner. The
``ck_ch`` pin of ``channel_0`` reads 255.0 ps against 94 to 134 ps for the
others, which used the limit of 16 delay cells in its TSV tree; that is not
diagnosed yet. Global routing, detailed routing and the final stage on the
new floorplan have not run. The hold-buffer share of run 6 was 10.2% of
cell area (7,545 buffers, 550 of 5,406 um2), against 8% in the
specification, most of them on the scan-in pins of the TSV port chains.

4 Mirrored partition: no access point (R18)
===========================================

R18 took the tree database of the mirrored floorplan into global
routing, which stopped at pin access with::

  [ERROR DRT-0073] No access point for channel_7/host_cmd[0].

The partition's north pins sit on M3 (42 pins, at offsets p of 9 nm
mod 36 nm from its west edge) and M5 (23 pins, 12 nm mod 48 nm), the
offsets of the platform's M3 and M5 tracks. At R0 such a pin lands on a
top track when the partition's west edge x0 is a multiple of both
steps, as n times the pitch, a multiple of 0.432 um, is. Mirrored,
the pin lands at x0 + W - p, with W = 80 um: on M5 x0 + W must then be
24 nm mod 48 nm, and on M3 18 nm mod 36 nm. The first makes
x0 + W a multiple of 12 nm and the second leaves 6 nm over, so no
position of a mirrored ``channel_7`` serves both layers.

The mirror is gone. Every partition is placed at R0 at n times the
pitch, and the die ends one channel east of ``channel_7``: its width is
eight pitches, 8 x 85.104 = 680.832 um, where it was 7 x 85.104 + 80 =
675.728 um. The channel east of ``channel_7`` carries its ``ck_ch7`` and
``rst_ch7_n`` as the others carry theirs. The results of the top on this
floorplan are in the run table from R19 on.
