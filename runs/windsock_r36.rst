==================================================================
Run record: windsock R35 and R36, partitions below the north edge
==================================================================

1 The change
============

In release 1.0.1 the top's 520 host ports end at y = 216.001 um, 1 nm past
the 216 um outline (design review, CL-26). The final stage lengthens each
port by one database unit outward, because extraction stops on a port that
lies wholly inside the partition's pin (ODB-0420), and inward it would meet
the partition's obstruction. R35 and R36 tried the other way out. The
partitions were placed a small step below the north edge, so that a port
from the die's edge to the pin's south end reaches past the pin outside
the partition, and the final stage no longer lengthened the ports. Both
runs rebuilt the top from its floorplan on R17's views, in a copy of the
release run's build folder, with the partition stages left as they were.

2 R35, a step of 1 nm
=====================

R35 placed the partitions at y = 103.679 um and stopped at the start of
global routing, in pin access::

  [ERROR DRT-0073] No access point for channel_0/ck_ch (channel).
  Error: global_route.tcl, 121 DRT-0073

The partition's ``ck_ch`` and ``rst_ch_n`` pins lie on M4, whose tracks
run every 48 nm in y, and the 1 nm step took them off the top's tracks.

3 R36, a step of one M4 track
=============================

R36 placed the partitions one M4 track (48 nm) below the edge, at
y = 103.632 um, and ran ``make signoff`` from the floorplan on, from
23:16 to 02:09 UTC. Every abutting port then ran from the die's edge to its
pin's south end, none lay wholly inside its pin and none passed the die's
edge. Global routing ended with no overflow, detailed routing with no
marker, and extraction in the final stage ran. The ECO took two rounds,
E23 and E24, after which no slack was negative.

The sign-off of R36 gave the verdict of R34, with the same three open
items, and the following table compares its figures with R34's. The port
count of the port-buffer item is 555, one more than R34's, because R34's
hold repair had put a buffer on ``scan_in[47]`` and R36's did not. That
port, like 33 others of ``channel_3`` and ``channel_4``, is wired by a
route to one partition pin and to nothing else.

=====================================  ===============  ===============
Figure                                 R34              R36
=====================================  ===============  ===============
setup, func SS                         +55.2 ps         +50.6 ps
hold, func FF / SS                     +5.1 / +5.3 ps   +3.1 / +6.2 ps
hold, shift FF / SS                    +5.1 / +7.1 ps   +2.0 / +16.6 ps
port-register skew                     160.4 ps         188.7 ps
static IR drop                         1.85%            1.86%
cell area                              5,100.4 um2      5,112.9 um2
ports counted by port_buffers          554              555
=====================================  ===============  ===============

The own checks are compared in the next table. Flat timing failed.

=====================================  ===============  ===============
Own check                              R34              R36
=====================================  ===============  ===============
flat hold, func SS                     +1.9 ps          -2.2 ps (FAIL)
flat hold, shift FF                    +5.1 ps          +1.5 ps
pim_clk level match, SS                17.0 ps          21.9 ps (FAIL)
pim_clk level match, FF                18.7 ps          20.9 ps (FAIL)
SRAMs from plan, worst                 18.0 ps          15.2 ps
pim_clk insertion, SS                  572.9 ps         573.3 ps
hold buffers                           4.35%            4.76%
=====================================  ===============  ===============

The level match is missed at ``channel_2`` at SS and ``channel_7`` at FF.
At FF the partition's ``pim_clk`` registers of ``channel_7`` have a mean
arrival of 324.4 ps against the top's 303.5 ps. The flat hold misses are
the host inputs of ``channel_7``::

  flat timing: hold  path  1      -2.2 ps  top>channel_7   host_cmd_ch7[15] -> channel_7/u_host_port.port_q[15]$_DFF_P_/D

The ECO sets the clock at each partition's ``pim_clk`` and ``ck_ch`` pin
in whole delay cells (18.7 ps at SS and 10.3 ps at FF in R36) against an 8
ps tolerance, at both corners at once, and R34 met the 20 ps match with
1.3 ps to spare. A 48 nm move of the partitions changed placement and the
tree enough to take two of the sixteen ``pim_clk`` matches past 20 ps. At
SS the mean clock of ``channel_7``'s ``ck_ch7`` registers came 35.5 ps
later than in R34 (296.9 against 261.4 ps), 19.6 ps after the top's
registers of that clock, which took the host inputs' flat hold below zero.

4 Result
========

The setback was reverted, and the release floorplan with its 1 nm port
extension stands. R36 shows that the ports can end at the die's edge, and
that the top's level match and flat hold have too little margin to absorb
a change of the floorplan. Neither was mended here, since each needs a
change to the ECO's clock trim and another full run of the top. The
margins and CL-26 stay listed in the README's weaknesses.
