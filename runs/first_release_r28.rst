=====================================================
Run record: first release run, partition R13, top R28
=====================================================

1 The run
=========

The first release run was built by ``make signoff`` from a fresh clone at
commit 70054bc, with an empty build folder, started at 15:46 UTC. Its inputs
differ from R12 and R27 in two places:

* The partition's views give the clock insertion from the pin without the
  top driver's own delay (design review, CL-17). On R12's database this
  moved ``ck_ch`` from 165.2 to 142.9 ps and ``pim_clk`` from 106.7 to
  96.4 ps at SS.
* The top's SDC takes the port references over the top's own registers
  (CL-18). In the top's own timing this is the same register as before.

The partition R13 came out identical to R12 (the same figures in every
sign-off item, and the same views apart from the order of two arcs), and
its sign-off ran beside the top's flow. The top R28 ran through
synthesis, placement, the tree, global routing (no overflow) and detailed
routing (no marker) and the ECO's first round. The second round stopped
at the clock-slew pass::

  Error: eco.tcl, 346 invalid command name "NULL"

The first round's slew buffer ``eco_clock_slew_0`` was still in the
database, so the second round's ``dbNet_create`` of the same name returned
NULL. Each round now numbers its cells on from the last round's (commit
8a5ed88; a guard added first at f54d8e5 did not reach the cause). The
second round, the final report, the GDS, the views and the top's
sign-off were then run from the same build folder by the commands of the
make rules (``build/finish_release.sh`` in the run's folder), at commit
8a5ed88. The make target itself ended in error, and its top sign-off and
top checks, which found no routed top, are not counted.

2 ECO rounds
============

The following table gives the scripted ECO's two rounds on the routed top,
from the flow's own extraction.

==================================  ==========  ==========  ==========
Figure                              routed      round 1     round 2
==================================  ==========  ==========  ==========
worst setup, SS                     +36.4 ps    +56.9 ps    +57.0 ps
worst hold, FF                      -32.3 ps    -23.4 ps    +3.8 ps
worst hold, SS                      -19.3 ps    -8.2 ps     +5.1 ps
hold endpoints under 5 ps, FF       845         97          1
shift hold endpoints under 5 ps     541         n/k         n/k
changed cells                       --          217         175
unchanged cells moved               --          0           0
nets rerouted                       --          447         330
wires taken out                     --          230         155
DRT markers at the end              --          0           0
==================================  ==========  ==========  ==========

Round 1 trimmed 25 clock chains (every partition pin by one or two delay
cells, nine SRAM chains by one to three), put 3 slew buffers on
``pim_clk`` leaf nets and the 13 port buffers back, and buffered the
shift-mode hold misses. Round 2 took one cell off the lane 5 SRAM chain
and put one on the ``ck_ch`` pins of ``channel_0``, ``channel_3`` and
``channel_4``.

3 Sign-off
==========

The following table gives both levels' whole sign-off runs (``signoff run
signoff/NAME.toml``, partition on 4 cores beside the top's flow, top on 12).

==========================  ==================  ==================
Figure                      channel R13         windsock R28
==========================  ==================  ==================
setup, SS                   +0.8 ps             +57.0 ps
hold, FF                    +11.7 ps            +3.8 ps
hold, SS                    +13.6 ps            +4.8 ps
shift hold, FF              +11.7 ps            +3.8 ps
IR drop                     0.23%               1.85%
power, TT                   12.17 mW            177.9 mW
cell area                   5,499.4 um2         5,096.2 um2
checks passed               28                  28
verdict                     OPEN (goals)        OPEN (electrical, levels, goals)
run time                    15 min              36 min
==========================  ==================  ==================

The top's electrical check failed two items besides the port-buffer one::

  fail slew/func/SS: 1 pins over; worst _25242_/Y 0.3398 ns (at most 0.32)
  fail port_buffers: 554 ports meet logic with no buffer or pad between

The slew item is a design miss on the inverter that drives
``spine_restore_data[408]``. The run's pending list still held R27's row,
which covered the electrical check whole, so the run counted it as open.
The list now gives the port-buffer item and the slew items rows of their
own. The top's levels check read the partition's newest report, that of the
partition's ``--release`` run (FAIL on its open goal), and fails on it as
it fails on an OPEN. The record check passed on both levels against R12's and R27's
recorded figures, so the record was not written again. ``signoff run
--release`` on the partition failed on its open goal alone, since a
release bar allows no open item.

``make handoff RUN_NAMES="channel R13 windsock R28"`` wrote 20 files of
the partition and 18 of the top, with none missing and every signed file
equal to what sign-off read.

``signoff run signoff/windsock.toml --release`` (12 cores, 31 minutes)
passed 28 checks and gave SIGNOFF FAIL on electrical, levels and goals,
the items that the whole run had left open, since a release bar allows no
open item.

4 Own checks
============

The following table gives the project's own checks on the release run.
The partition's checks and the two floorplan checks ran inside ``make
signoff``. The top's ran by their make targets after its sign-off had
written its netlists and parasitics (``make -k -j 3 scan-shift-windsock
clock-targets-windsock flat-timing skew-schedule port-buffers``).

==========================  ===================================================  ======
Check                       Figure                                               Result
==========================  ===================================================  ======
four-state, FIFO depth      400 cycles, every control output known; depth 12     pass
scan capture                48 SDFH functions, SE held at 1                      pass
floorplan, both levels      utilization 62.02%, pins, layers, SRAM keep-outs     pass
scan shift, partition       12 chains, 6,923 flops                               pass
scan shift, top             112 chains, 62,244 flops, 711 cycles                 pass
clock targets, partition    ck_ch 170.9 ps, pim_clk 112.3 ps, skew 12.2 / 42.2   pass
clock targets, top          pim_clk 520.0 ps, skew at most 94.1 ps (SS)          pass
hold buffers                3.36% and 4.34% of cell area                         pass
skew schedule               11 SRAMs within 20 ps of plan at SS and FF           pass
port buffers                554 ports, 442 behind a buffer, 112 unread           pass
flat timing, func FF        setup +414.9 ps, hold +2.5 ps, match 20.0 ps         pass
flat timing, shift FF       setup +581.5 ps, hold +3.8 ps                        pass
flat timing, shift SS       hold +9.6 ps, ``channel_4`` match 28.2 ps            fail
flat timing, func SS        hold -9.9 ps, ``channel_4`` match 28.2 ps            fail
==========================  ===================================================  ======

Flat timing at SS, func mode, gives the partitions' ``ck_ch`` registers
against the top's TSV port registers as follows::

  flat timing: channel_3 ck_ch3   partition 1914 registers   261.8 ps, top  557 registers   246.1 ps
  flat timing: channel_4 ck_ch4   partition 1914 registers   296.2 ps, top  557 registers   268.0 ps
  FLAT func  slow  channel_4_ck_ch4_mismatch_ps               28.2       20.0 FAIL
  flat timing: hold  path  1      -9.9 ps  top>channel_4          host_cmd_ch4[15] -> channel_4/u_host_port.port_q[15]$_DFF_P_/D

Every other partition's registers lie within 1.4 to 15.7 ps of the top's,
against 19.1 to 23.1 ps on R27, and the flat hold of the TSV inputs, -16.4
ps on R27, is met. ``channel_4``'s pin took one delay cell in the ECO's
second round for a shortfall of 10.5 ps at SS (target 125.2 ps, routed
114.7 ps), and its registers then came 34 ps after the other partitions',
more than the cell's 20 ps step. The cause of the difference was not
examined, and the miss is listed as open.

The ECO's second round on R27 had reported 0 wires taken out of 302
changed nets. On R28 it took out 155 of 330, as its first round took out
230 of 447, and the cause of R27's figure was not examined.
