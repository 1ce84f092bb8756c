=========================================
Run record: channel, mutants of the bench
=========================================

1 Runs
======

The sign-off mutant check of the partition
(``signoff run signoff/channel.toml --only mutants -j 4``) first ran on the
RTL after the bench fixes. It caught 21 of 30 mutants over all modules and
15 of 20 in control logic, against bars of 26 and 14. An earlier attempt had
stopped before drawing any mutant, because the save run failed on the RTL as
Yosys reads it: Yosys misread the indexed part-select write
``assembly_q[assembly_word_q*WORD_BITS +: WORD_BITS] <=`` in the register
tap, which was rewritten as one compare per word slot.

2 Fix
=====

Each survivor got a better test, and the design was left as it was. The
results are given in the following table.

==================================================  ==================================================
Survivor                                            Test that now catches it
==================================================  ==================================================
save FIFO read-pointer synchronizer bit stuck at 0  save at tCCD 9, busy to done within 560 cycles
transfer toggle seen as a new request every cycle   spine model: one request per busy rise
PREAB taken as END                                  PREAB, a 40-cycle gap with waiting host reads,
                                                    then a second ACTAB
recorded host rows written for the wrong bank       32 host rows closed by a kernel, each re-activated
                                                    on its own row
tRP counter bit 5                                   tRP 40, PRE to ACT on all 32 banks, tRP binding
skid buffer not cleared by a reset                  reset values of every pim_clk output from the
                                                    third edge of either reset
write latency latched at the wrong time             WL changed to 9 and to 2 during a restore
==================================================  ==================================================

The final run (``build/signoff/channel.mut3``) caught 26 of 30 over all
modules and 17 of 20 in control logic.

3 Survivors
===========

The survivors that remain are listed in the following table with the reason
that no legal stimulus shows them. Each of the first three was also tried as
a hand-made copy of the RTL, which passed every run.

===========================================  ===================================================
Survivor                                     Reason
===========================================  ===================================================
word-slot compare bit stuck in the tap       adds a write of word 0 or 1 into slot 2 or 3, which
                                             the real word always overwrites before the line is
                                             used
rp_q reset changed (four draws)              nothing reads rp_q during the 64-cycle start-up
                                             hold, and the start-up PREA reloads all 32 counters
boot hold term of the opportunistic refresh  during start-up every bank owes 8, so the forced
                                             target always wins
===========================================  ===================================================

4 Second round
==============

The save FIFO's full flag stuck at 0 survived the first round, because at
the specified clock rates the lane never holds back a word. The save test
now stops ``pim_clk`` for 8 cycles after the 40th register read of a
general save, so the FIFO fills and the tap must wait for room. The store
image then differs under the mutant, and the run ``test=save,seed=8``
catches it. Holds of 6 to 12 cycles catch it on six seeds. A hold of 16
cycles makes the design itself hang (``transfer 0 not done: 128 reads``),
because the reads already in flight overrun the tap's buffer, whose room
check leaves them out. The specification allows this, as the lane takes a
word every cycle (section 4.4), and it is listed as a weakness in the
README.

The run ``signoff run signoff/channel.toml --only lock,design,bench,mutants
-j 4`` then caught 26 of 30 over all modules and 18 of 20 in control logic,
with two more proved equivalent by the check. The survivors are the
word-slot compare, four ``rp_q`` reset draws and the boot hold term of the
table above.

5 Third round
=============

The register tap now counts its reads in flight in the room check, so the
check was run again on that RTL with the same seed and settings.

.. code-block:: sh

   signoff run signoff/channel.toml --only lock,design,bench,mutants -j 3 \
       --out build/signoff/channel.mut

Lock, design and bench passed (all 12 runs). The check caught 26 of 30 over
all modules and 18 of 20 in control logic, with two more in each draw proved
equivalent, and passed against its bars. The following lines are from the
report.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 272 s
   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The survivors are the six of section 4, under the numbers of this draw. They
are given in the following table. Each passed every run of the bench under
the check. The check's proof reached its conflict limit on each of them
without a counterexample. Their reasons were worked out from the RTL and
were not proved by a tool.

==============  ======================================  ================================================
Mutant          Change                                  Reason that no legal stimulus shows it
==============  ======================================  ================================================
17              ``assembly_word_q[1]`` stuck at 1 in    slot 3 also takes word 1 of each line, and word
                the compare of word slot 3              3 overwrites it before the line is full. Word 1
                                                        of the next line is popped only after the RWR
                                                        grant has copied the line into ``pending_q``.
26, 28, 29, 90  ``rp_q`` of one bank without its        the value kept through ``rst_ch_n`` (63 at most)
                reset: the reset write goes to          counts down beside the 64-cycle start-up count
                another bank (26, 28: address bit 2     and is 0 at the start-up PREA, which reloads
                or 4 inverted), its reset term is       every ``rp_q``. The bank's ready flag differs
                inverted (29) or its write is stuck     only during the hold, in which nothing issues,
                off (90)                                and the refresh target that it moves is read by
                                                        no grant there and is equal again two cycles
                                                        after the PREA.
106             ``~boot_hold`` stuck at 1 in the        during the hold every bank owes 8 and none can
                opportunistic refresh                   be refreshed, so the scheduler stays in
                                                        start-up and every valid target is forced,
                                                        which already keeps the opportunistic refresh
                                                        off
==============  ======================================  ================================================

A check of the lost ``rp_q`` reset from inside the bench was considered and
not added. The mutant runs use the check's flattened Yosys netlist of the
partition (``mutated.v``, see ``mutants/runs/NUMBER.log.cmd``), in which
only arrays keep their names, as flat escaped names such as
``\u_issue_loop.rp_q``, while ``boot_hold_q`` and ``assembly_q`` are
renamed. A hierarchical reference would therefore not elaborate in both
builds, and the sign-off bench rules do not let a bench reach inside the
design. The specification clears the bank state with ``rst_chN_n``
(Windsock-PRA specification, section 3.2), but it defines that state through
the start-up sequence on ``tsv_cmd`` (Windsock-PRA interface, section 8.3),
which the bench already checks and which these mutants leave as it is. The
bench also holds twelve runs, the most that sign-off allows, so any new
stimulus would have to go into an existing run. No test was added in this
round.

6 Fourth round
==============

6.1 Run
-------

The check was run again on the same RTL and bench, with coverage, on two
cores.

.. code-block:: sh

   signoff run signoff/channel.toml --only bench,coverage,mutants -j 2 \
       --out build/signoff_channel_mut

Bench, coverage and mutants passed with the figures of the third round and
the same six survivors. The following lines are from the report.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 396 s
   lines     99.518 % (at least 90), 619 of 622 covered
   branches  99.578 % (at least 90), 236 of 237 covered
   all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

In the check's netlist the four ``rp_q`` mutants change the reset write of
one bank each. Mutants 26 and 28 send the reset of bank 30 and bank 0 to
banks 26 and 16. Mutant 29 enables the reset write of bank 25 out of reset,
where the counting write that follows it in the same process overrides it,
and mutant 90 removes the reset write of bank 12. Each therefore leaves one
bank's tRP count as it was through ``rst_ch_n``.

6.2 Comparison at the ports
---------------------------

Each survivor was written into a scratch copy of its module, as the check
places it. A scratch copy of the partition testbench held that partition
beside ``dut``, driven by the same inputs, and compared every output port
at each falling edge of ``ck_ch`` and ``pim_clk``. It ran the twelve runs of
the bench, a second seed of ``chreset`` and ``save``, and three seeds of a
stress run of ten channel resets. Each reset of the stress run follows an
ACT or a PRE of banks 0, 9, 12, 25, 27 and 30 with tRCD, tRP, tRC and tRFC
set to 63. Every run started from all-ones contents, as the check's runs do.
The copies were not kept in the repository. The results are given in the
following table.

==============  =====================  ==========================================
Mutant          Port differences       Internal differences seen
==============  =====================  ==========================================
17              none in 17 runs        ``assembly_q`` in 64 to 1,203 cycles of
                                       each run with a restore, never while the
                                       line is full. ``pending_q`` never.
26, 28, 29, 90  none in 17 runs        ready flag in 60 cycles after power-up
                                       and 305 to 320 cycles of each stress run.
                                       For bank 0 (mutant 28) also the refresh
                                       target, up to 182 cycles, never later
                                       than the first cycle after the hold.
106             none in 17 runs        none, the opportunistic REFPB never
                                       differs
==============  =====================  ==========================================

The comparison itself was checked on two faulty copies. A tap that never
writes word slot 3 differed at the ports in 1,372 to 15,638 cycles of every
run with a restore. An opportunistic refresh that ignores ``host_hold``
differed in 4 cycles of the ``quiesce`` run.

6.3 Reasons
-----------

The reasons below follow the RTL cycle by cycle, and the comparison agrees
with them.

The kept ``rp_q`` count is at most 63. ``boot_count_q`` leaves every reset
at 63 and counts down once in every cycle out of reset, and the start-up
PREA issues in the cycle in which it is 0. The kept count has then reached 0
as well, and the PREA loads tRP into every ``rp_q``. Until the PREA the
mutant changes only ``act_ready_q`` of its bank. In the boot hold every
grant that reads that flag is off. ``forced_busy`` blocks the host row slot
and the ACTAB, and both REFPB grants are gated by the hold. The column slot
needs a bank that the host holds or an open kernel row, and both are
cleared by the reset. The flag also reaches the refresh scheduler, whose
target can differ up to the first cycle after the hold. In that cycle the
PREA has cleared every ready and open flag, so the forced PRE, both REFPBs
and the wait of host column commands do not act on the target. The next
pick finds no ready bank and takes the lowest bank that owes, which is the
same in both designs. Debt, the start-up flag and the interval count do
not depend on the target.

The opportunistic REFPB (mutant 106) needs ``refresh_valid`` high and
``refresh_force`` low. Both leave reset low, and from the second cycle out
of reset ``refresh_force`` follows ``startup_q``. That flag stays 1 until no
bank owes. Every bank leaves reset owing 8, and only a REFPB lowers the
debt. In the hold the forced and the host REFPB are blocked by the hold and
the opportunistic one by ``refresh_force``, so no REFPB issues and the
``~boot_hold`` term never decides the grant.

Word slot 3 of the tap (mutant 17) also takes word 1 of each line.
``pending_q`` loads the line only at the RWR grant, which needs
``assembly_full_q``. That flag rises in the cycle after word 3 is popped,
which overwrites slot 3, and falls at the grant. While it is high, only
word 0 of the next line can be popped, in the grant cycle. Both resets clear
the word count and the flag, so a partial line is never written, and
``tsv_wdata`` cannot differ.

6.4 Formal attempt
------------------

Two miters were also given to SymbiYosys, with every other input free and
all flops starting at 0. The first joins two copies of the issue loop and
the refresh scheduler and compares every signal that the rest of the
partition reads from them. The second joins two copies of the register tap,
whose grant follows its own request. A faulty copy of each failed within 3
and 9 cycles. PDR reached no verdict on the ``rp_q`` mutant in 30 minutes or
on the tap mutant in 40 minutes. Bounded model checking of the tap found no
difference within 17 cycles, which covers two lines of a restore. The
issue-loop miter did not pass cycle 5 within its time, which is too short
for a reset and its hold. The reasons of section 6.3 therefore stand as
argued, backed by the comparison, and not as proved.

No test was added in this round, because no port shows any of the six
survivors under legal stimulus.
