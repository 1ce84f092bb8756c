===================================================
Run record: windsock, R23 from the mended floorplan
===================================================

1 Run
=====

R23 took the top from synthesis to GDS on the views of the partition's
R9, with the mends that R22's sign-off asked for. The build machine had
been replaced, so both levels were rebuilt from a clean checkout. The
changes against R22 are given in the following table.

==============================  ==============================================  ==============================================
Change                          R22 finding                                     Mend
==============================  ==============================================  ==============================================
core inset                      VSS cut off at 1,002 pins, VDD drop 33.9% at    the core starts 1.08 um (four rows) above the
                                the south row                                   die's south edge, M6 and M8 keep their
                                                                                absolute positions
abutting host ports             8 LVS shorts, ``host_cmd_chN[36]`` to [42]      host ports exactly as deep as the partition's
                                                                                pins (0.144 um)
crossing list, [[inserted]]     50 crossings without an entry, equivalence      reset scheme on the synchronizers, grants and
                                run with scan live                              resets into the partitions listed
clock port buffers              9 clock ports and ``scan_clk`` meet logic       a BUFx4 between each clock port and its mux,
                                                                                placed beside the mux
slew margin                     19 pins over 0.32 ns at SS                      repair aims 25% under the limit
SRAM delay chains               SRAM clocks 26 to 63 ps late against plan       chains legalized, measured and trimmed in the
                                after routing                                   tree stage
setup margin                    -35.2 ps at sign-off, +4.0 ps at global route   repair aims 30 ps over
half-adder nets                 (R23) ODB-1200 in hold repair at global route   HAxp5 output nets held from repair
root mux test inputs            (R23) 1,106 gcells of overflow                  feed buffers at the channels' feet
==============================  ==============================================  ==============================================

2 Global route overflow at the root muxes
=========================================

The first global route of R23 ran its 30 extra iterations without
clearing the overflow::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  violation type: Horizontal congestion
      srcs: net:net21857
      comment: capacity:0 usage:1 overflow:1
      bbox = (543.7800, 162.4500) - (544.3500, 163.0200) on Layer -

All 1,106 congested gcells lay over the partitions, at y = 162 and
199 um, on eight nets. Placement repair, now free to buffer the
``scan_clk`` fan-out behind its new port buffer, and the tree stage's
long-wire repair on ``test_mode`` had chained both along the north row,
from the root mux in one channel to the next. Such a net's bounding box
is a strip along the north edge, over a partition, so the router finds no
way down the channel and through the spine. Taking the chains out again
left one net each with the same problem in its Steiner tree (1,936
gcells). The hook before global routing now removes those buffers and
gives each north mux a feed buffer in the spine at the foot of its
channel, so that each channel carries one vertical net, and holds the
nets from repair. The global route then ended with no overflow::

  Total          9722223       1778954           18.30%             0 /  0 /  0

3 Clock offsets at the tree stage
=================================

The tree stage's report (``4_clock_offsets.txt``) gives these SRAM clock
arrivals against the target of the ``pim_clk`` registers' mean plus the
planned offset of -60 ps at SS and -35 ps at FF.

==============================  =====================  =====================
Step                            SS error (ps)          FF error (ps)
==============================  =====================  =====================
padded, before legalization     -10.1 to +5.8          -15.4 to +3.1
legalized and trimmed           -9.8 to +12.2          -11.7 to +4.1
==============================  =====================  =====================

The arrivals after legalization and before the trim were not reported,
so the trim's own share is not known from this run. In R22, which had no
trim, the routed arrivals came 26 to 63 ps late at SS.

4 Extraction at the final report
================================

Detailed routing ended with no marker after 14 iterations (14,617
markers after the first pass, 916 after the second). The final report then
stopped as extraction began::

  [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
  Error: final_report.tcl, 61 ODB-0420

The routed database had been written before the extraction, and the
GDS too, so only the report was missing. Since R22 the abutting host
ports are exactly as deep as the partition's pins (0.144 um), to end the
LVS shorts of R22. A port shape that lies wholly inside the instance
pin's shape is refused by the connectivity builder of extraction, as soon
as the net carries the route hook's segment. A hook before the final
report now makes each such port one database unit (0.001 um) deeper than
the pin. The partition's layout was measured first: below a host pin the
nearest metal of another net on its track is 0.067 um away, at
``host_cmd[36]``, the unread pin that caused R22's shorts, so the extra
unit reaches nothing. Extraction then ran, and so did the flow's own
analysis of VSS, which R22 had to leave out::

  [INFO PSM-0040] All shapes on net VSS are connected.

5 Sign-off of R23
=================

``signoff run signoff/windsock.toml -j 8`` was run whole on R23's routed
database, in both modes. R22's misses of the grid, equivalence, the RTL
comparison, LVS, the crossings, the SDC and the gate-level bench are gone:
those checks passed. The following table gives the checks that failed.

==========  ==================================================  ==============================================
Check       Figure                                              Cause
==========  ==================================================  ==============================================
slack       setup met everywhere (+1.7 ps at SS in func);       SRAM write data at FF, the SRAM clocks late
            hold -49.4 ps at FF (825 endpoints), -11.7 ps at    against plan (section 6); shift hold on the
            SS (2); shift hold -246.4 ps at SS                  TSV read-data inputs
electrical  34 pins over the SS slew limit, worst 1.833 ns at   the feed buffers' source nets, held from
            ``root_mux_feed_9/A``; 565 ports meet logic with    repair; the host ports abut the partition pins
            no buffer or pad
clocks      88.7 ps of clock slew at TT at 51 pins (limit 60)   leaf nets of the save lanes' registers
ir          VDD drop 4.45% at the kernel store (limit 2%);      a VSS source point lay beyond its strap's end
            VSS not run
routing     520 shorts between host ports and the partitions    the port lengthening of section 4, made into
                                                                the partition's obstruction
==========  ==================================================  ==============================================

6 SRAM clock offsets after routing
==================================

The trim of section 3 did not bring the SRAM clocks onto their plan. With
sign-off's parasitics (``make skew-schedule``) R23's SRAM offsets against
the mean of the ``pim_clk`` registers came out as follows, against R22's.

====  =====================  =====================
Run   SS offset (ps)         FF offset (ps)
====  =====================  =====================
plan  -60                    -35
R22   -34.1 to +2.8          -19.4 to +10.1
R23   -23.4 to +4.8          -18.9 to +11.7
====  =====================  =====================

Both sides of the offset move between the tree stage and sign-off. The
registers' mean at SS was 497.9 ps with placement estimates and is
470.2 ps routed, 28 ps earlier, while the SRAM clocks come 9 to 37 ps
later than estimated. The worst hold path at FF shows why the SRAM side
moves: the last delay cell of ``lane[1]``'s store, legalized out of the
store's 4 um keep-out, drives 26.1 fF of wire with a 76.5 ps edge::

  10.1463  0.0082  0.0135  0.2552 ^ clock_driver_u_save_engine_lane_1__u_lane_u_store_u_ram/Y
  26.0563  0.0765  0.0464  0.3017 ^ clock_delay_u_save_engine_lane_1__u_lane_u_store_u_ram_clk_0/Y
           0.0577  0.0036  0.3053 ^ u_save_engine.lane[1].u_lane.u_store.u_ram/clk

That SRAM clock arrives 55.7 ps after the launching register's, where
the plan has it 35 ps before, and the write data then miss their 50 ps
hold time by 49.4 ps. Measuring the chains on placement estimates, before
or after legalization, cannot see either move. The next attempt is to
trim the chains at global routing with its parasitics, and to leave the
long wire to the strong driver by putting the delay cells beside it.

7 R24 and R25
=============

R24 repeated R23 from its clock tree database with the mends of section
5 in the hooks: the feed buffers' source nets left to repair, the host
ports lengthened outward, and the bump points kept on their straps.
Global routing again ended with no overflow and detailed routing with no
marker. Its whole sign-off run (``signoff run signoff/windsock.toml -D
result=r24 -j 8 --record``) showed the slew of the feed nets gone, the
shift hold on the TSV inputs down from -246.4 to -182.4 ps, and ir able to
judge VSS. It also showed that the 520 routing shorts had not come from
the port lengthening. They lie where the route hook's segments reach half
a wire width past the pin, into the partition's obstruction, which covers
its whole outline on M1 to M6::

  Short/M3: host_cmd_ch0[10] and inst:channel_0 at 18.441 205.052 um
  Short/M5: host_cmd_ch0[0] and inst:channel_0 at 8.460 205.002 um

The route hook now ends each segment half a width inside the pin's
overlap, and the final stage lays the segments again, so R25 took R24's
routed database through the final stage once more.

8 Sign-off of R24 and R25
=========================

The following table compares the failing checks of the three whole or
partial sign-off runs. R25 was checked for routing, parasitics, LVS,
slack and electrical only; the other rows of its column are R24's.

==========  ===========================  ===========================  ===========================
Check       R23                          R24                          R25
==========  ===========================  ===========================  ===========================
setup       +1.7 ps (SS, func)           -3.6 ps, 8 endpoints         as R24
hold, func  -49.4 ps at FF, 825          -41.3 ps at FF, 824          as R24
hold, shift -246.4 ps at SS, 2,391       -182.4 ps at SS, 1,577       as R24
slew        34 pins, worst 1.833 ns      none                         none
ports       565 without a buffer         565                          565
clock slew  88.7 ps at TT, 51 pins       90.0 ps at TT, 49 pins       not run
ir          VDD 4.45%, VSS not run       VDD 4.45%, VSS 2.67%         not run
routing     520 shorts                   520 shorts                   pass
LVS, DRC    pass, pass                   pass, pass                   LVS pass, DRC not run
==========  ===========================  ===========================  ===========================

R25's DRC was not run: its GDS differs from R24's only in the abutment
segments, which now lie inside the pin shapes. The own checks were run on
R23 and R25 (clock targets and skew schedule) and on R24's netlist (scan
shift: 112 chains, 56,036 flops, 698 cycles, pass). On R25 the clock
targets pass (``pim_clk`` insertion 533.4 ps at SS, unscheduled skew at
most 67.0 ps, hold buffers 3.98% of the cell area), and the SRAM offsets
come out at -23.7 to +3.9 ps at SS and -19.0 to +11.2 ps at FF, as in
R23. Flat timing across the
hierarchy was stopped unfinished on R23, and the scripted ECO was not run.
