============================================================
Run record: release 1.0.2, third run, partition R23, top R44
============================================================

1 Changes
=========

The third run of release 1.0.2 is a new layout of both levels. It carries
four RTL mends of the partition, the 500 ps bound of every crossing, and
the ECO and flow changes that follow from the second run (run record of
release 1.0.2, second run). The top's RTL is unchanged apart from one
package constant.

The RTL mends of the partition are listed in the following table. Each
has a test in the partition's testbench that fails on the RTL before the
mend (commit 870a691) and passes after it, and the top's testbench runs
the same cases at the top's pins.

======================================  ==========================================
Mend                                    Partition testbench (run, task)
======================================  ==========================================
With refresh disabled the debt is       ``refresh``: ``disabled_with_debt``,
kept and counts as none: no urgent      ``disabled_in_break``. Before the mend a
bank, no window request, done and       window of a kernel or of a save with
``host_status[7]`` do not wait for it   refresh disabled never ended.
(specification, section 2.3).
A refresh break pays a kernel's debt    ``quiesce``: ``long_column`` at tCCD 63
inside an instruction that outlasts     and at tCCD 20 with tRTP 63,
the window's margin, from a debt of 6   ``break_meets_window``. Before the mend
(specification, section 2.3).           bank 28 owed 9, and 37 refreshes of bank
                                        0 never reached the DRAM in one COL.
The halves of a host word issue in      ``host``: ``halves_together``. Before the
one cycle unless the row half is PREA   mend ACT bank 8 with RD bank 7 cost one
or touches the column's bank            stall and a cycle.
(interface, section 8.2).
A protocol error rises when its word    ``host`` and ``pim``:
leaves the head of the queue, in        ``clear_then_error``. Before the mend a
order with a STATUS clear (interface,   STATUS clear erased the error of a word
section 6.1).                           behind it.
======================================  ==========================================

The constraints bound every crossing of the specification, section 4.1,
to 500 ps, resets included (they were bounded to one period, 1111 ps). A
crossing that enters the partition at a pin keeps 200 ps inside the
partition, counted from its port's input delay, and 300 ps at the top up
to the pin, and flat timing bounds the whole path to 500 ps.

The flow changes are these.

* New ECO cells are legalized with a free site on either side, and the
  route-again pass legalizes the changed cells within 1 um of a marker
  that stays again, with two free sites, before their nets are routed
  anew. The first ECO route may retry a lost pin access (DRT-1231) six
  times.
* The top's clock tree stage keeps every net between a port and the
  partition pin that it abuts from repair (section 2).
* The hold-buffer share counts the ECO's hold buffers, and flat timing
  takes the skew of each clock over the registers of both levels.

2 The run
=========

A fresh clone at commit 8e65cd9 (the RTL mends and the constraints) with
an empty build folder started ``make channel-views`` at 09:48 UTC. The ECO
changes (commit 6cee8bf) were pulled into the clone at 09:51, before the
top's sources were copied. The partition's views were written at 10:21,
and ``make windsock-final`` and the partition's sign-off with ``--record``
started at once. The thread counts were those of the Makefile: 8 for the
partition, 4 for the top to the clock tree and 14 for its routing and
ECO, with OpenROAD 26Q2, Yosys 0.69+post and signoff 1.6d.

The top's first run (R43) stopped in global routing with 270 overflows
(M6 190, M2 50, M5 22, M3 8), all of them in one place at the north edge
between x = 339 and 356 um. Its clock tree stage had put a hold buffer
(``hold23432``, for a 5 ps margin) on ``host_cmd_ch4[7]``, between the
port and the pin of ``channel_4`` that it abuts. The buffer was legalized
in the channel between ``channel_3`` and ``channel_4``, and its two nets
then had to cross ``channel_4`` along the north edge, where there are no
tracks. Commit c6571b0 marks every net that joins a port to a partition
pin it abuts as dont_touch before the clock tree stage's repair (520
nets), and the ECO leaves hold at such a pin to the partition. The clone
was brought to that commit at 11:07, and ``make windsock-final`` redid
the top from its clock tree stage (R44). The partition's shift
constraints were mended after its first sign-off (commit da88dd1, section
3), a file that sign-off reads and the flow does not, so the partition's
layout stands.

The stages ended at the times given in the following table, from the
result files and the logs.

===========================================  ===========
Stage                                        Ended (UTC)
===========================================  ===========
partition synthesis and floorplan            09:49
partition placement, R23                     09:53
partition clock tree                         09:55
partition routing and final                  10:19
partition views                              10:21
partition sign-off with ``--record``         10:45
top synthesis and floorplan                  10:23
top placement                                10:27
top clock tree, R43                          10:44
top global route, R43, stopped               10:53
top clock tree again, R44                    11:22
top global route                             11:32
top detailed route and final, R44            11:59
top ECO round 1 (E45)                        12:21
top ECO round 2 (E46)                        12:40
top ECO round 3 (E47)                        12:59
top ECO round 4 (E48)                        13:17
top ECO report, GDS and views                13:24
partition sign-off with ``--record`` again   13:31
top sign-off with ``--record``               14:01
own checks                                   14:17
top sign-off with ``--record`` again          14:45
===========================================  ===========

3 Partition R23
===============

R23 is the partition with the mended RTL. Synthesis gave 37,853 cells
(R22: 37,730), and the floorplan's outline grew by two rows to 80 x
112.86 um (9,028.8 um2 against the goal of 9,075). Routing ended with no
marker.

Its first sign-off with ``--record`` (10:45 UTC) failed on three slack
items. Two were in shift mode and came from the new port shares: the
grant synchronizers missed their bound by 44.9 ps and the reset
synchronizers' recovery by 15.9 ps, because the shift input delays count
from ``scan_clk``'s mean arrival at the registers (175 ps at SS), which
the shares, written from the ideal edge, did not allow for. The shift
constraints now count the shares from that arrival (commit da88dd1), and
the grant paths meet their bound by 114 ps at SS. The third is a real
miss of the layout, and stays open::

    fail output_setup/func/SS: -0.002669 ns (at least 0),
      u_spine_stage.spine_save_data[47]$_SDFFE_PN0N_/QN to spine_save_data[47];
      1 of 424 endpoints miss

The register drives the pin through an INVx1 and its BUFx2 output
buffer, 156.6 ps from its clock pin against the 150 ps that the partition
keeps for a spine output. R21 and R22 met the same budget. The partition
flow has no ECO stage, and a new partition layout would have restarted
the top, so the miss is listed in ``signoff/pending``.

The partition was signed off with ``--record`` four times: at 10:45,
at about 11:00 with the mended shift constraints (the output miss alone),
at 12:12 with the final benches, before its pending row had reached the
clone (SIGNOFF FAIL on the output miss alone), and once more with it.
The last whole sign-off (13:24 to 13:31
UTC, on the final benches) gave the figures in the following table, and
its last line was::

    SIGNOFF OPEN channel (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, record

=====================================  =====================================
Item                                   R23
=====================================  =====================================
setup at SS (func, shift)              -2.7 ps (one spine output), +90.8 ps
hold at FF (func, shift)               +12.1 ps, +10.1 ps
hold at SS (func)                      +15.2 ps
port skew, clock slew at TT            54.5 ps, 28.3 ps
IR drop                                0.20%
cell area, utilization                 5,621.0 um2, 65.7%
power at TT on the workload            12.24 mW
coverage, lines and branches           99.5%, 99.6%
mutants caught                         27 of 30, 18 of 20
gate-level bench                       24 of 24
=====================================  =====================================

4 Top R44 and its ECO
=====================

R44 is the top on R23's views, redone from R43's placement with the
nets between ports and abutting partition pins kept from repair. Global
routing ended with no overflow (18.3% of the resources used, 1,088,884 um
of wire) and detailed routing with no marker. The ECO's first reading of
the routed and extracted database gave setup +22.6 ps at SS and hold
-23.0 ps at FF, with 617 endpoints under the 5 ps margin at FF (R42:
+16.0 and -26.9 ps, 757).

The ECO's four rounds changed what the following table gives. Every
round's detailed route ended with no marker, so the route-again pass and
the re-placement at markers were not needed (R42's first round: 95
markers through both passes).

=============================================  ========  ========  ========  ========
Change                                         E45       E46       E47       E48
=============================================  ========  ========  ========  ========
clock chains trimmed by whole delay cells      24        0         0         0
clock pins set finer                           3         3         2         0
clock drivers resized for slew                 2         0         0         0
port buffers, repeaters by partition pins      48, 24    0, 0      0, 0      0, 0
hold buffers (repair_timing)                   132       53        1         0
shift hold buffers                             64        3         0         0
new or resized cells                           276       78        3         0
nets rerouted                                  543       153       6         0
detailed route (s)                             1,037     944       899       945
setup at SS after the round (ps)               +14.9     +14.9     +14.9     +14.9
hold at FF after the round (ps)                -4.0      +4.6      +5.0      +4.6
hold at SS after the round (ps)                +2.3      -1.0      -0.6      -1.0
=============================================  ========  ========  ========  ========

The first round's new cells were legalized with a free site on either
side (268 of 276 new cells, 593.5 um of moves), and its 64 shift hold
buffers stood where 329 had stood in R42's first round, since the hold
repair before them now meets most shift endpoints.

From the second round on, the one miss left at SS is the hold of
``channel_5/host_cmd[7]``, a partition pin that abuts its host port, so
the ECO leaves it to the partition. Its hold requirement in the
partition's fast view is 85.2 ps at the pin, the largest of the host
bits, and the fine trim of ``channel_5/ck_ch`` set the pin's clock
8.9 ps late at SS to hold FF nearest its target. A round whose only miss
is at such a pin changes nothing, yet the stage routes it again: E48
changed no cell and still took 945 s in detailed routing. The stage
stopped at its limit of four rounds.

5 Sign-off
==========

The top's whole sign-off with ``--record`` (``signoff run
signoff/windsock.toml --record -j 14``, 13:31 to 14:01 UTC) judged the
pending list of the second run, and its last line was::

    SIGNOFF FAIL windsock (not signed off): 26 passed; failed: slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, record

Slack and clocks failed only on pending rows under which nothing failed
any more (hold at FF in both modes and the port skew of ``ck_ch4``). The
rows were removed, the slew of one scan port buffer was added, and the
top was signed off again with ``--record`` in a folder of its own
(14:02 to 14:45 UTC), whose last line was::

    SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, record

The figures of the top are given in the following table, from that run.

=====================================  =====================================
Item                                   R44 after E48
=====================================  =====================================
setup at SS (func, shift)              +14.9 ps, +53.3 ps
hold at FF (func, shift)               +3.3 ps, +2.4 ps
hold at SS (func, shift)               +2.4 ps, +18.8 ps
clock slew at TT, port skew            58.3 ps, 152.1 ps
slew                                   328.6 ps at SS at
                                       ``eco_port_buffer_scan_out_50_/A``
                                       against 320 ps, one pin
port-buffer 'tool:' row                unchanged: 520 host ports
drc, LVS, routing, IR                  pass (IR 1.84%)
die, cell area                         680.832 x 216.54 um, 5,127.6 um2
power at TT on the workload            178.37 mW (macros 154.48 mW)
save, restore, host latency            539, 523, 4 cycles
coverage, mutants, gate-level bench    99.3% / 98.7%, 28 of 30 and 18 of
                                       20, 24 of 24
=====================================  =====================================

The partition's whole sign-off with ``--record`` on the final benches
(13:31 UTC) gave ``SIGNOFF OPEN channel (not signed off): 27 passed;
open: slack``, the spine output of section 3 alone. Neither level was
given ``signoff run --release``, which fails while an item is open.
The top's excerpts under ``runs/excerpts`` are generated from the top's
first sign-off of R44, and the partition's from R23's.

6 Own checks
============

The own checks ran on both levels' sign-off results (``make -k``, 12:24
to 14:17 UTC), with the results in the following table.

==================================  ========================================
Check                               Result
==================================  ========================================
``check-floorplan-channel``,        PASS, PASS (utilization 61.97% at the
``check-floorplan-windsock``        floorplan; widest channel 5.104 um)
``clock-targets-channel``           PASS: insertion 175.1 / 114.1 ps (SS),
                                    skew 12.9 / 42.0 ps, hold buffers 3.27%
``clock-targets-windsock``          PASS: ``pim_clk`` insertion 559.2 ps
                                    (SS), top registers' skew 16.4 to
                                    83.3 ps, hold buffers 4.36% (2,997
                                    from repair, 67 from the ECO's shift
                                    hold pass, 223.4 um2 in all)
``skew-schedule``                   PASS: the 11 SRAMs within 12.3 ps of
                                    plan at SS and FF
``flat-timing``                     FAIL: hold -16.2 ps at SS (func) on
                                    ``host_cmd_ch2[7]`` into ``channel_2``;
                                    setup +4.5 ps at SS, FF and shift
                                    pass; every level match within 19.8
                                    ps; skew through the hierarchy 91.7
                                    ps (``pim_clk``, SS), 26.7 to 65.6 ps
                                    (``ck_chN``)
``scan-shift-channel``,             PASS, PASS: 12 chains, 6,945 flops;
``scan-shift-windsock``             112 chains, 62,420 flops; 713 cycles
``pins-inside``                     PASS on both levels (899 and 7,250 pin
                                    shapes)
``port-buffers``                    PASS
``xcheck``, ``depth-check``,        PASS
``scan-capture``
==================================  ========================================

Flat timing's hold miss at SS lies on paths from the top's host ports
into each partition's port register. The top times the partition through
its Liberty view, whose hold arc at ``host_cmd[7]`` (85.2 ps in the fast
view, the largest of the host bits) is measured against the partition's
own clock pin, and sign-off's hierarchical hold at SS passes by 2.4 ps.
Flat, the path meets the partition's registers, which for ``channel_2``
lie 19.8 ps after the top's ``ck_ch2`` registers at SS, the most that the
level match allows, and misses by 16.2 ps. The ECO trims each partition's
clock pin to its level match, not to the host ports' hold.

The skew-schedule check rewrote the skew schedule document from R44,
and the layout pictures are drawn from R23's and E48's databases by
``scripts/layout_picture.py``.

7 What stays open
=================

* The partition's spine output ``spine_save_data[47]``, 2.7 ps over its
  budget at SS.
* Slew at the port buffer of ``scan_out[50]`` (328.6 ps at SS), behind
  the ECO's BUFx4 repeater; a larger repeater or a second one halfway.
* Flat hold at SS from the host ports into the partitions' port
  registers (-16.2 ps); the ECO's level trim of ``ck_chN`` would have to
  weigh that hold, or the partition would keep more hold margin at its
  host pins.
* A round of the ECO whose only miss is at an abutting partition pin
  changes nothing and still routes for 15 minutes (E48).
* The port-buffer 'tool:' row, and the release runs, which need every
  item closed.
* The SRAM leads are not built from the register tree's stages (RV-3).
