==================================================
Run record: closure run, partition R14, top R29
==================================================

1 The run
=========

The run was built by ``make signoff`` from a fresh clone at commit
6d7e056, with an empty build folder, started at 21:39 UTC. It differs
from the first release run (R13, R28) in two places:

* A partition's ``ck_ch`` pin keeps its BUFx4 driver, and the pin's delay
  cells go ahead of that driver, at the tree stage and in the ECO. A new
  ECO cell ahead of a ``pim_clk`` pin stands beside the pin's present
  driver (design review, CL-20).
* The ECO resizes every signal driver over 90% of the Liberty slew limit
  (design review, CL-21).

The partition R14 came out identical to R13 (the same sign-off figures in
every item). The top R29 routed with no overflow at global route and no
marker after detailed routing. The ECO's first round then stopped twice,
and each time the clone was brought to the fix and ``make signoff`` was
started again in the same build folder. Only the ECO and the stages after
it were redone, since every stage is keyed on the content of its inputs.

The first attempt (E8) counted every cell as changed::

  eco: 54278 new or resized cells, 0 unchanged cells locked
  eco: 45808 nets changed, 45621 wires taken out
  eco: detailed routing ends with 0 markers, 0 unchanged nets rerouted for pin access
  Error: eco.tcl, 709 eco: nets left unrouted

The slew pass had stored each driver's slew in the variable that held the
placement snapshot. The pass now has a variable of its own, and a round
that counts over 5% of the cells as changed stops (commit bd82f8c). The
second attempt (E9) met a pin without access point::

  [ERROR DRT-1231] Pin channel_root\[5\].u_tsv_port_stage.tsv_write_data\[171\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 711 eco: DRT-1231 names c, which is on no net

The pin was read with a lazy match, which in Tcl makes the whole
expression lazy, so only its first letter was taken. It is now read up to
the words that follow it (commit 1e94513). The third attempt (E10, E11)
ran through, and the make target ended with the sign-off and the own
checks at 02:16 UTC.

2 ECO rounds
============

The following table gives the two rounds of the ECO on the routed top,
from the flow's own extraction.

==================================  ==========  ==========  ==========
Figure                              routed      round 1     round 2
==================================  ==========  ==========  ==========
worst setup, SS                     +41.8 ps    +65.7 ps    +65.0 ps
worst hold, FF                      -28.4 ps    -22.4 ps    +4.3 ps
worst hold, SS                      -9.8 ps     -5.3 ps     +4.5 ps
hold endpoints under 5 ps, FF       596         157         1
shift hold endpoints under 5 ps     399         157         n/k
changed cells                       --          160         258
unchanged cells moved               --          0           0
nets rerouted                       --          329         467
wires taken out                     --          175         209
DRT markers at the end              --          242         0
==================================  ==========  ==========  ==========

Round 1 trimmed 23 clock chains, put two slew buffers on ``pim_clk``
leaf nets and the 13 port buffers back, buffered four shift hold
endpoints, and resized seven signal drivers::

  eco: slew _25461_/Y 313.0 ps as INVx1_ASAP7_75t_R, 175.9 ps as INVx2_ASAP7_75t_R
  eco: slew scan_out_buffer_scan_out_104/Y 310.8 ps as BUFx3_ASAP7_75t_R, 224.3 ps as BUFx4_ASAP7_75t_R
  eco: 7 signal drivers over 288.0 ps, 7 resized

Its routing met DRT-1231 once, and the rerun of the router after the
retry ended with 242 markers. The round does not stop on markers, and the
second round's routing cleared them. This is a weakness of the stage: a
single round that ends with markers is left to sign-off. Round 2 took one
delay cell off the ``ck_ch`` chain of ``channel_5`` and put one on the
``pim_clk`` pin of ``channel_6``.

3 Sign-off
==========

The following table gives both levels' whole sign-off runs (partition on
4 cores beside the top's ECO, top on 12).

==========================  ==================  ==================
Figure                      channel R14         windsock R29
==========================  ==================  ==================
setup, SS                   +0.8 ps             +65.0 ps
hold, FF                    +11.7 ps            +4.3 ps
hold, SS                    +13.6 ps            +4.6 ps
shift hold, FF              +11.7 ps            +3.3 ps
IR drop                     0.23%               1.85%
power, TT                   12.17 mW            177.9 mW
cell area                   5,499.4 um2         5,135.5 um2
checks passed               28                  28
verdict                     OPEN (goals)        FAIL (electrical)
==========================  ==================  ==================

The top's electrical check failed on the pending list, not on the
design::

  fail pending/slew/*: nothing fails under the pending row windsock:electrical:slew/*: remove the row
  fail port_buffers: 554 ports meet logic with no buffer or pad between [open: tool: ...]

Every slew item passes (worst 300 ps at SS against 320 ps), so the row
that R28's slew miss had needed was taken out, and the top's sign-off was
run once more on the same build folder with the corrected list
(``signoff run signoff/windsock.toml -j 10 --out
build/signoff/windsock.rerun``). Its result is given in section 5. The
levels check read the partition's OPEN and the goals check the die area,
both open as before. The record check passed at both levels, so the
record was not written again.

4 Own checks
============

The following table gives the project's own checks on R14 and R29, all
run inside ``make signoff``.

==========================  ===================================================  ======
Check                       Figure                                               Result
==========================  ===================================================  ======
four-state, FIFO depth      every control output known; depth 12 refused         pass
scan capture                SE held at 1 ignores D in every scan flop            pass
floorplan, both levels      utilization, pins, layers, SRAM keep-outs, chains    pass
scan shift, partition       12 chains, 6,923 flops                               pass
scan shift, top             112 chains, 62,244 flops, 711 cycles                 pass
clock targets, partition    ck_ch 170.9 ps, pim_clk 112.3 ps, skew 12.2 / 42.2   pass
clock targets, top          pim_clk 517.8 ps, skew at most 94.7 ps (SS)          pass
hold buffers                3.36% and 5.12% of cell area                         pass
port buffers                554 ports, 442 behind a buffer, 112 unread           pass
flat timing, func SS        hold +4.0 ps, match at most 17.3 ps                  pass
flat timing, shift SS       hold +48.1 ps at the boundary                        pass
flat timing, func FF        hold +8.3 ps; pim_clk match 25.0 and 30.8 ps         fail
flat timing, shift FF       hold +18.2 ps; pim_clk match 25.0 and 30.8 ps        fail
skew schedule               9 SRAMs within 20 ps; lanes 6 and 7 miss             fail
==========================  ===================================================  ======

The ``ck_ch`` match, which failed on ``channel_4`` in R28 (28.2 ps), is now
within 16.0 ps on every partition at SS, and the flat hold at SS, -9.9 ps
in R28, is +4.0 ps. Two new misses lie at the east end of the
``pim_clk`` tree::

  flat timing: channel_7 pim_clk  partition  517 registers   307.8 ps, top  689 registers   277.0 ps
  FLAT func  fast  channel_7_pim_clk_mismatch_ps              30.8       20.0 FAIL
  windsock  u_save_engine.lane[6].u_lane.u_store.u_ram/clk pim_clk  -60  -45.7  -35  -8.6  FAIL
  windsock  u_save_engine.lane[7].u_lane.u_store.u_ram/clk pim_clk  -60  -34.8  -35  -0.7  FAIL

After the ECO's first round, ``channel_7``'s ``pim_clk`` pin stood +11.7
ps at SS and +35.2 ps at FF from its target, and the lane 7 store's clock
+30.0 and +38.4 ps, with no delay cell left in either chain to take out.
Both are fed near the east end, whose arrival at FF is later against the
register tree than at SS. The tree stage delays the register tree until
the latest partition is on target on the mean of the two corners, and
the SRAM taps are chosen from the tree's nodes at the tree stage, so a
routed arrival later than estimated can only be met by a later register
tree or an earlier node, which the ECO does not change. R28 had met both
(every ``pim_clk`` match within 20.0 ps at FF, lane 7 within 16.4 ps). This was not
repaired in this run and stands open in the pending list.

5 Sign-off with the corrected pending list
==========================================

The top's second sign-off run (10 cores beside the own checks, 34
minutes) read the list without the slew row and ended::

  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN windsock (not signed off): 28 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt

The electrical item left open is the port-buffer 'tool:' row, tried again
with signoff 1.6d and unchanged (554 ports). ``make handoff
RUN_NAMES="channel R14 windsock R29"`` then wrote 20 files of the
partition and 18 of the top, with none missing. The top's manifest
gives the verdict of the first sign-off run (FAIL), whose folder the
hand-off reads; the second run's folder holds the OPEN. ``signoff run
--release`` was not run on this run, since it fails on any open item.
