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
  outline.

2 The run
=========

The release run was made in one build folder, from a fresh clone with an
empty build folder at commit f427f17, and carried on in the same folder
after each of three stops, with the commit that mended the stop pulled in.
Each ``make signoff`` then redid only the stages whose inputs had changed
in content. The stops are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 40

   * - Run
     - Start (UTC)
     - Stop
     - Mend (commit)
   * - R19
     - 12:13
     - partition placement: ``can't read "::spare_rows": no such
       variable``
     - the spare script's lists are global, since ORFS sources the hook
       inside a procedure (bf604fe)
   * - R20
     - 12:28
     - partition sign-off, IR: ``the current of spare_30_10,
       spare_30_9, spare_30_8 and 369 more cannot be counted, since their
       supply pins are on no supply net``
     - supply pins joined before dont_touch is set, since global_connect
       skips a dont_touch instance, ODB-0383 (2bb22be)
   * - R38
     - 13:05
     - top placement, scan stitching: ``Wrong number or type of arguments
       for overloaded function 'dbITerm_connect'``
     - a port whose net meets no cell is left alone, since the top's own
       scan ports meet none before stitching (21d2ba2)
   * - R39
     - 13:23
     - top clock tree, stopped by hand on R20's fault
     - as R20

The own floorplan check found R20's fault too, in CI on commit 2e93e0a
(``CHECK supplies  744 supply pins without a net  FAIL``). The last
``make signoff`` (``SIGNOFF_FLAGS=--record``) started at 13:35 UTC at
commit 2bb22be, redid the partition from global placement (R21) and the
top from its constraints (R40), and ran both whole sign-off runs with
``--record``. Sign-off does not record in a release run (``SIGNOFF
ERROR: CI and releases compare figures with the record``), so ``signoff
run --release`` followed at each level on the recorded figures. The
thread counts were those of the Makefile: 8 for the partition, 4 for the
top to the clock tree and 14 for its routing and ECO, with OpenROAD 26Q2,
Yosys 0.69+post and signoff 1.6d.

The last ``make signoff`` was stopped once more in the top's second ECO
round, at 16:25 UTC, because the fine trim of each ``ck_chN`` pin timed
the channel's 568 TSV port registers again after every swap and took
about six minutes a pin. The trim then measured each pin against its
round's target (commit 4e1f98e), and the top was carried on from its
routed database by ``make windsock-views``, which redid the ECO from its
first round, then the top's whole sign-off with ``--record`` and the own
checks, as ``make signoff`` runs them. The partition's sign-off was not
run again, since its inputs had not changed after its release run.

The stages ended at the times given in the following table, from the
result files and the logs.

===========================================  ===========
Stage                                        Ended (UTC)
===========================================  ===========
partition synthesis and floorplan (R20)      12:30
partition placement, R21                     13:38
partition clock tree                         13:40
partition routing and final                  14:06
partition views                              14:09
partition sign-off with ``--record``         14:28
partition ``signoff run --release``          14:46
top synthesis and floorplan                  14:10
top placement                                14:15
top clock tree                               14:38
top global route                             14:51
top detailed route and final                 15:28
top ECO round 1 (E31), first start           16:01
top ECO round 2 (E32), stopped by hand       16:25
top ECO round 1 again (E33)                  17:03
top ECO round 2 (E34)                        17:33
top ECO round 3 (E35)                        18:03
top ECO round 4 (E36) and GDS                18:28
===========================================  ===========

3 Partition R21
===============

R21 placed 31 spare groups, 372 spares and 31 tie cells, 1.03% of the
36,243 cells at global placement, on a 15.0 um grid (integration notes,
section 3.4). Its release run gave::

  SIGNOFF PASS channel: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Its figures are compared with release 1.0.1's R17 in the following table,
from sign-off's reports.

=================================  ===============  ===============
Figure                             R17              R21
=================================  ===============  ===============
setup, SS                          +0.8 ps          +1.8 ps
hold, FF                           +11.7 ps         +10.5 ps
cell area                          5,499.4 um2      5,543.3 um2
utilization after repair           64.6%            65.2%
wire length                        183,893 um       184,110 um
power, TT, workload                12.17 mW         12.18 mW
static IR drop                     0.23%            0.22%
die area (goal at most 9,075)      8,985.6 um2      8,985.6 um2
=================================  ===============  ===============

The sign-off with ``--record`` before it failed on one item, the pending
row of the die-area goal, which no longer failed::

  fail pending/*: nothing fails under the pending row channel:goals: remove the row

The row was taken out of the pending list, with the top's die-area and
levels rows, before the release run.

4 Top R40
=========

R40 placed the partitions at y = 103.632 um, and its 520 host ports run
from the die's edge to their partition pins' south ends. Placement added
29 spare groups, 348 spares and 29 tie cells, 1.03% of the 33,778 cells at
global placement, on a 34.6 um grid over the spine. The routed database
ended detailed routing with no marker, and the ECO read it at +11.3 ps
setup at SS and -24.8 ps hold at FF, against R37's +22.8 and -28.8 ps.

The ECO ran its four rounds, given in the following table with the
figures of its own extraction after each round. E31 and E32 are the first
start, which was stopped in E32's fine trim. E33 repeated E31 exactly.

=====  ==============================  ===========  ============  ============  =========  =======
Round  Clock chains                    Changed      Setup SS      Hold FF       Hold SS    Markers
                                       cells        (ps)          (ps)          (ps)
=====  ==============================  ===========  ============  ============  =========  =======
E33    25 by whole cells, 2 finer      279          +20.9         -9.7          -12.9      0
E34    25 finer                        177          -5.2          +1.8          +5.0       0
E35    4 finer                         48           +7.3          -1.9          +5.0       0
E36    none                            61           -19.3         -1.5          +5.1       0
=====  ==============================  ===========  ============  ============  =========  =======

E33 gave a BUFx4 to 49 ports, among them the 36 scan ports of
``channel_3`` and ``channel_4`` that reach their partition pins by a
routed wire (``scan_in[36]`` to ``[47]``, ``scan_out[36]`` to ``[59]``).

The fine trim chose among eight buffer sizes for the cell that drives each
pin and for its last delay cell. Neighbouring sizes of a last delay cell
lie 0.3 to 7.0 ps apart at SS, and of a driver 1.7 to 21.6 ps, against
18.9 ps (SS) and 10.4 ps (FF) for a whole delay cell. The options of the
replay log's last delay cell in E31 show the step::

  eco: fine option clock_delay_u_pim_sequencer_u_replay_log_u_ram_13 BUFx3_ASAP7_75t_L    error   12.1  -11.9
  eco: fine option clock_delay_u_pim_sequencer_u_replay_log_u_ram_13 BUFx6f_ASAP7_75t_L   error   12.6  -11.5
  eco: fine option clock_delay_u_pim_sequencer_u_replay_log_u_ram_13 BUFx2_ASAP7_75t_L    error   13.5  -11.3

A step this fine does not help where a pin is late at one corner and early
at the other, as the three SRAMs at the spine's centre were after E34::

  eco: fine clock u_pim_sequencer.u_kernel_store.u_ram/clk         error    1.7  -16.8 ->    8.3  -12.5
  eco: fine clock u_pim_sequencer.u_replay_log.u_ram/clk           error   10.7  -13.0 ->   12.0  -12.4
  eco: fine clock u_save_engine.u_scalar_port.u_store.u_ram/clk    error   11.2  -11.3 ->   11.2  -11.3

Their leads do not scale with the corners as the plan's do (design
review, RV-3), and only building the lead from the register tree's own
stages can mend that.

The rounds did not converge. Each round's hold and shift-hold buffers are
timed on estimated wires while they are chosen, and the extracted result
took setup at SS below zero after E34 and E36. R40 came out of routing
with half of R37's setup margin at SS, and the fine trims of E34 moved 25
clock pins at once. The stage stops after four rounds, so R40's final
database ends at -19.3 ps setup at SS and -1.5 ps hold at FF by the ECO's
own extraction.

5 Sign-off of R40
=================

The top's whole sign-off with ``--record`` on 12 cores failed on three
checks, whose items are these::

  fail setup/func/SS: -0.019343 ns (at least 0), u_pim_sequencer.room_q[6]$_SDFF_PP1_/QN to u_pim_sequencer.sent_q[0]$_SDFFE_PP0P_/D; 7 of 18298 endpoints miss
  fail hold/func/FF: -0.001523 ns (at least 0), u_save_engine.lane[6].u_lane.entry_valid_q$_SDFF_PP0_/QN to u_save_engine.lane[6].u_lane.credit_q[0]$_SDFF_PP0_/D; 1 of 18266 endpoints miss
  fail slew/func/TT: 73.275 ps (at most 60), u_save_engine.lane[6].u_lane.credit_q[0]$_SDFF_PP0_/CLK; 14 of 6878 pins over
  fail slew/func/SS: 4 pins over; worst eco_port_buffer_scan_out_54_/A 0.4416 ns (at most 0.32)
  fail port_buffers: 520 ports meet logic with no buffer or pad between

The shift mode repeats the hold and slew misses. The port-buffer item is
the 'tool:' row, now on the 520 abutting host ports alone (``make
port-buffers``: 408 behind a BUFx2 in the partition, 112 unread). The new
port buffers of the routed scan ports stand at the port, so
``channel_4``'s scan-out pins drive the whole route across the spine to
them, and two of them see 441.6 ps at SS. Each miss stands in the pending
list with its figure.

Every other check passed, DRC, LVS, routing, IR drop (1.86%), the benches
on RTL and netlists, equivalence, coverage (99.3% of lines, 98.7% of
branches) and mutants (28 of 30, 18 of 20) among them. The goals and the
levels check pass on the tapped outline and R21's release report::

  SIGNOFF FAIL windsock (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Because the top failed, its ``signoff run --release`` was not run, and
``make handoff`` was not run for R21 and R40.

6 Own checks
============

The own checks ran after the top's sign-off, and those read before this
record was written gave the following results.

* ``make check-floorplan-channel`` and ``check-floorplan-windsock``: pass
  (62.02% at the floorplan, every supply pin on a net).
* ``make clock-targets-channel``: pass (ck_ch 170.1 ps and pim_clk 112.6
  ps at SS, hold buffers 3.37%).
* ``make clock-targets-windsock``: fail, pim_clk insertion 698.3 ps at SS
  against 600 and pim_clk skew 217.7 ps at SS and 141.6 ps at FF against
  100 (R34: 572.9 and 91.2 ps); hold buffers 5.13%.
* ``make flat-timing``, functional mode: fail on setup -19.3 ps at SS, the
  top's own path, and on hold -5.1 ps at FF, from ``channel_5``'s
  ``spine_save_valid`` register into the lane 5 store's count. Every level
  clock match lies within 16.9 ps at SS and 16.1 ps at FF (R34: 17.0 and
  18.7 ps). In shift mode the same boundary path misses hold by 5.1 ps
  at FF, and setup passes (+309.7 ps at SS).
* ``make skew-schedule``: pass. All 11 SRAMs lie within 13.0 ps of plan at
  SS and FF (R34: 18.0 ps); the kernel store is -52.6 / -48.0 ps and the
  replay log -48.9 / -47.8 ps against -60 / -35 ps.
* ``make scan-shift-channel`` and ``scan-shift-windsock``: pass, 12
  chains with 6,923 flops and 112 chains with 62,244 flops.
* ``make pins-inside``: the partition passes; the top fails on two VSS pin
  shapes at the north-east corner (to y = 216.009 um) and on its
  northmost row's rails, wells and cells in the GDS (to 216.040 um).
* ``make port-buffers``: pass, 520 ports (408 buffer, 112 unread).


7 What stays open
=================

* The ECO does not converge on R40. Each round's hold and shift-hold
  buffers are chosen on estimated wires, and the routed top came out with
  half of R37's setup margin at SS. The fine trim also moved 25 clock pins
  at once in E34. A fine trim only past the 8 ps tolerance, and hold
  repair that keeps a setup margin, are the next changes.
* The top's northmost row reaches past the outline (``make pins-inside``),
  because the core's north edge is the die's.
* The SRAM leads (RV-3) and the route-again test (RV-6) were not done.
* The release run was not one unbroken ``make signoff``.
