=============================================================
Run record: release 1.0.2, second run, partition R22, top R42
=============================================================

1 Changes
=========

The first release run of release 1.0.2 (partition R21, top R40; run record
of release 1.0.2) gave the partition SIGNOFF PASS and the top SIGNOFF FAIL.
The top's misses were read from R40's sign-off reports and ECO logs, and
this run carries the changes that follow from them. The RTL, the partition's
flow and the top's flow up to its routed database are those of R40, apart
from the top's core outline.

* The top's core ends two rows (0.54 um) below the north edge, so that no
  row, rail, well or cell reaches the outline; the partitions stand where
  they stood (RV-1). Trial R41 placed R40's netlist on it (794 rows) and
  passed ``make check-floorplan-windsock``.
* The ECO's clock slew pass swaps a slow clock net's driver for larger
  clock buffers, timed on the routed parasitics, and adds a BUFx8 only
  where the largest driver leaves a register clock pin over 65 ps at SS; a
  net behind such a buffer is only resized. In R40 each round put another
  BUFx4 in front of the last round's, so that 14 registers of lane 6 were
  clocked 104 ps after their neighbours after four rounds. Sign-off's
  setup miss (-19.3 ps, SS), hold miss (-1.5 ps, FF), the clock slew miss
  (73.3 ps, TT), the ``pim_clk`` insertion of 698.3 ps and the skew of
  217.7 ps in ``make clock-targets-windsock`` were all on those 14
  registers (R40's sign-off reports, ``func/SS/setup.rpt`` and
  ``func/FF/hold.rpt``).
* The ECO's hold buffers reach an output port through the buffer that
  drives it. Until R40 a port endpoint was looked up as a pin, and
  ``insert_buffer`` only warned (``RSZ-3015``): 518 of the 528 shift hold
  buffers of R40's first round, and 221 of round 4's 247, were never made.
  Buffer names now count on from the last round's.
* An output port that a partition pin drives from over 50 um away gets a
  second BUFx4 beside that pin, ahead of the port's own buffer (RV-5). In
  R40, ``channel_4``'s scan outputs drove 175 um of wire to their port
  buffers, whose inputs had up to 441.6 ps of slew at SS.
* A detailed route of the ECO that ends with markers takes out the wires
  of every signal net that the router's report names, and routes again
  (section 3).

2 The run
=========

A fresh clone at commit 53ce327 (the core outline) with an empty build
folder started ``make signoff SIGNOFF_FLAGS=--record`` at 20:27 UTC. The
ECO changes (commit 9d01631) were pulled into the clone at 20:35, before
the partition's views were written and so before the top's sources were
copied. The partition ran to its views and its whole sign-off with
``--record``; the top ran to its routed database and into its ECO. The
thread counts were those of the Makefile: 8 for the partition, 4 for the
top to the clock tree and 14 for its routing and ECO, with OpenROAD 26Q2,
Yosys 0.69+post and signoff 1.6d.

The ECO's first round (E42) ended its detailed route with 95 markers, and
its route-again pass, which routed the database again as it stood, kept
all 95 through two passes. The run was stopped by hand at 23:24 UTC in the
second pass, and the pass was changed to take out the marked signal nets'
wires first (commit db78b58). The clone was brought to that commit at 23:25, and
the rest of ``make signoff`` was run as its recipe runs it: ``make
windsock-views``, which redid the ECO from its first round (E43) and kept
every earlier stage, then the top's whole sign-off with ``--record`` and
the own checks. The partition's sign-off, which had passed and been
recorded at 21:23, was not run again, since none of its inputs changed.

The stages ended at the times given in the following table, from the
result files and the logs.

===========================================  ===========
Stage                                        Ended (UTC)
===========================================  ===========
partition synthesis and floorplan            20:29
partition placement, R22                     20:33
partition clock tree                         20:35
partition routing and final                  21:02
partition views                              21:04
partition sign-off with ``--record``         21:23
partition ``signoff run --release``          22:51
top synthesis and floorplan                  21:06
top placement                                21:12
top clock tree                               21:35
top global route                             21:44
top detailed route and final, R42            22:16
top ECO round 1 (E42), stopped by hand       23:24
top ECO round 1 again (E43)                  00:43
top ECO round 2 (E44), stopped by hand       00:43
===========================================  ===========

R22's views (LEF, both Liberty views, netlist) are byte-identical to R21's.

3 The ECO's detailed routes
===========================

Each of the ECO's first rounds called the router four times, with the
tool's lines as follows (``logs/asap7/windsock/eco/6_0_eco.log`` and the
router's logs beside it).

=====  ================================================  ==============
Run    Call                                              Markers at end
=====  ================================================  ==============
E42    first route                                       95
E42    route again, pass 1, database as it stood         95
E42    route again, pass 2, database as it stood         95 (stopped)
E43    first route, after two DRT-1231 restarts          95
E43    route again, pass 1, 92 marked nets' wires out    95
E43    route again, pass 2, 92 marked nets' wires out    95
=====  ================================================  ==============

The two restarts of the first route each took out the wire of one net
whose pin had lost its access points (``[ERROR DRT-1231] Pin
channel_root\[1\].u_tsv_port_stage.tsv_command\[54\]$_SDFF_PN0_/SE does
not have access point``, then the same for
``u_save_engine.u_scalar_port.hold_q\[183\]$_DFFE_PP_/SI``); the
stage allows three attempts. E43's detailed routing took 4,506 s in all.

The 95 markers are 48 metal spacing, 29 shorts, 9 end-of-line keep-outs,
7 cut spacing and 2 end-of-line spacing markers, every one on a signal
net. By place:

* 46 lie in the TSV band along the south edge (y under 6 um), mostly
  shorts on M2 between an existing net and a net of the round's new hold
  buffers: shift hold buffers ahead of the TSV output buffers (for
  example ``eco_shift_hold_18524269`` into ``output4101``), which now
  reach the TSV output ports (section 1), and functional hold buffers
  from ``repair_timing`` ahead of the TSV input buffers (``hold24017``
  into ``input2230``);
* 39 lie in the spine: the nets from the ``ck_ch`` roots' wire repeaters
  to their first tree buffers (``wire21408`` into
  ``clkbuf_0_clock_root_ck_ch1_net``) and the double-spaced root nets
  come too near the M1 and M2 rails, chains of functional hold buffers
  short on M2, and three new scan port buffers' nets cross existing
  wires;
* 10 lie on the ``ck_ch`` root nets of ``channel_2``, ``channel_4``,
  ``channel_5`` and ``channel_7`` between y = 211.7 and 215.0 um, beside
  the rails of the core's new northmost rows.

Taking the marked nets' wires out and routing them again gave the same 95
markers, so they follow from where the round's new and moved cells stand,
not from the order in which the nets were routed. R42's routed database
before the ECO had none (``Number of violations = 0`` at the end of its
detailed route), and R40's four ECO rounds ended with none.

4 Top R42 and its ECO
=====================

R42 is the top on R22's views with the core two rows below the north
edge. Global routing ended with no overflow (18.2% of the resources
used, 1,082,304 um of wire) and detailed routing with no marker. The
ECO's first reading of the routed and extracted database gave setup
+16.0 ps at SS and hold -26.9 ps at FF, with 757 endpoints under the 5 ps
margin at FF (R40: +11.3 and -24.8 ps, 719).

``scripts/pins_inside.py`` on R42's routed database before its ECO, with
an abstract LEF written from it by ``write_abstract_lef
-bloat_occupied_layers``, its DEF and its GDS::

    PINS LEF  .../windsock.lef          shapes   7246 outside    0  outline 0.000 0.000 680.832 216.000 PASS
    PINS DEF  .../base/6_final.def      shapes   7246 outside    0  outline 0.000 0.000 680.832 216.000 PASS
    PINS GDS  .../base/6_final.gds      shapes     52 outside    0  outline 0.000 0.000 680.832 216.000 PASS
    pins inside: PASS

E43, the ECO's first round on the mended script, changed these.

=============================================  ==========================
Change                                         E43
=============================================  ==========================
clock chains trimmed by whole delay cells      24 (step 18.6 ps SS,
                                               10.3 ps FF)
chains set finer by cell size                  3
clock nets over 65 ps at SS                    2 drivers resized (BUFx8
                                               to BUFx16f: 76.6 to 62.8
                                               ps, 86.0 to 70.2 ps), 1
                                               BUFx8 for the one pin left
port buffers, repeaters by partition pins      48, 24
hold buffers (repair_timing, FF)               202 for 193 endpoints
shift hold buffers                             329 for 304 endpoints, no
                                               port left, no RSZ-3015
signal drivers resized for slew                26
new or resized cells, moved by legalization    637, 612 (1,618.8 um)
nets rerouted                                  1,341
=============================================  ==========================

Its own extraction after the round gave setup +31.5 ps at SS (no endpoint
under 0) and +411.7 ps at FF, and hold +4.5 ps at SS and -15.0 ps at FF,
with 160 endpoints under the 5 ps margin at FF (R40's first round: +20.9,
-9.7 ps, 96). The stage then started its second round (E44), since the
first had changed clock chains by whole cells. E44 was stopped by hand at
00:43 UTC in its shift timing, because its route would have met the same
95 markers and the session's time would not have covered two more
rounds, the top's sign-off and the own checks.

5 Sign-off
==========

The partition's whole sign-off with ``--record`` (21:23 UTC) gave SIGNOFF
PASS with 28 checks passed and wrote R21's figures again to
``runs/signoff.csv`` (setup +1.8 ps at SS, hold +10.5 ps at FF, cell area
5,543.3 um2, power 12.18 mW); ``signoff run signoff/channel.toml
--release`` (22:51 UTC) gave ``SIGNOFF PASS channel: 29 passed``.

The top's release sign-off was not run, since its ECO did not finish.
A whole sign-off run of E43's database (``signoff run
signoff/windsock.toml -j 12`` in a folder of its own, without ``--record``)
ran from 00:57 to 01:31 UTC, after the ECO's report, GDS and views had
been written from E43 by the stage's own steps, as ``make windsock-views``
writes them. It judged the pending list of R40, and its last line was::

    SIGNOFF FAIL windsock (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt

=====================================  =====================================
Item                                   E43
=====================================  =====================================
setup at SS (func)                     +31.5 ps (R40: -19.3 ps)
hold at FF (func and shift)            -15.0 ps, 64 endpoints, lane 0's
                                       ``low_word_q[18]`` to its store's
                                       ``wd_in[18]``: one ECO round only
clock slew at TT                       passes (R40: 73.3 ps)
port skew, ``ck_ch4`` at SS            61.7 ps against 55.6 ps, one of 569
                                       port registers (R40: passed)
slew at the scan port buffers          passes (R40: 441.6 ps)
port-buffer 'tool:' row                unchanged: 520 host ports
drc                                    passes (304 of 1,518 windows)
routing, LVS, IR, equivalence          pass
cell area, power                       5,106.7 um2, 177.88 mW
record                                 fails: the figures differ from R40's
                                       recorded ones, since this run did not
                                       record
=====================================  =====================================

Every pending row of R40 whose check now passed was named by the run
(``nothing fails under the pending row ...: remove the row``): the six
slew rows of the electrical group, the setup row and the two clock slew
rows. They were removed, the hold rows were restated with E43's figures,
and the port skew of ``ck_ch4`` was added. Sign-off's DRC passing does not
answer the router's 95 markers: its deck runs on a sample of windows and
leaves 18 rules unjudged, and the router's markers stand until a route
ends without them. The top's excerpts under ``runs/excerpts`` are
generated from this run.

6 Own checks
============

``make pins-inside`` on the second run, with the top's views written from
E43 (00:57 UTC)::

    PINS LEF  build/channel/views/channel.lef                          shapes    899 outside    0  ... PASS
    PINS DEF  build/channel/results/asap7/channel/base/6_final.def     shapes    899 outside    0  ... PASS
    PINS GDS  build/channel/views/channel.gds                          shapes     37 outside    0  ... PASS
    pins inside: PASS
    PINS LEF  build/windsock/views/windsock.lef                        shapes   7246 outside    0  ... PASS
    PINS DEF  build/windsock/results/asap7/windsock/eco/6_final.def    shapes   7246 outside    0  ... PASS
    PINS GDS  build/windsock/results/asap7/windsock/eco/6_final.gds    shapes     52 outside    0  ... PASS
    pins inside: PASS

The own checks that read the top's netlist and parasitics ran on E43's
sign-off run (``make -k -j 3 port-buffers clock-targets-windsock
skew-schedule flat-timing scan-shift-windsock
WINDSOCK_SIGNOFF=<E43's sign-off folder>``, 01:31 to 01:45 UTC):

* ``make clock-targets-windsock``: PASS, ``pim_clk`` insertion 572.4 ps at
  SS against 600 (R40: 698.3 ps, missed); the partition's targets pass too.
* ``make skew-schedule``: PASS at both levels; the 11 SRAMs lie within
  17.1 ps of plan (the scalar store, -52.1 ps at FF against -35; the
  kernel store -57.6 / -50.9 ps at SS / FF against -60 / -35).
* ``make flat-timing``: FAIL. Hold -15.0 ps at FF in both modes, the top's
  own path that sign-off reports; ``channel_6``'s ``pim_clk`` level match
  20.2 ps at SS and 20.1 ps at FF against 20 ps (partition 513.3 ps, top
  493.1 ps at SS); every other match within 19.4 ps; flat setup +26.4 ps
  and hold +3.6 ps at SS, and the boundary paths pass in both modes.
* ``make scan-shift-windsock``: PASS, 112 chains, 62,244 flops, 711
  cycles.
* ``make port-buffers``: PASS, 520 top ports wired only to partition pins
  (408 behind a buffer, 112 unread).

The pending list follows: the ``clock-targets-windsock`` row was removed
and the ``flat-timing`` row restated with E43's figures. The skew-schedule
check rewrote the skew schedule document in the run's clone only; the
committed one keeps R21's and R40's figures.

The top's picture (``runs/windsock.png``) is drawn from E43's database by
``scripts/layout_picture.py``.

7 What stays open
=================

* The ECO's new and moved cells leave 95 route markers that routing again
  does not remove. The next change is in where the ECO puts its cells: a
  hold delay for a TSV output port by a slower cell of the same size in
  place of a new buffer in the TSV band, padding around new cells beside
  the clock roots' wires and the rails, and taking out and placing again
  the cells at a marker that stays.
* The top's release sign-off, the own checks on a finished ECO, ``make
  handoff`` and the release of 1.0.2.
* ``make windsock-eco-route-again`` has not run to its end (RV-6).
* The SRAM leads are not built from the register tree's stages (RV-3).
* The integration notes keep R40's and R31's figures.
