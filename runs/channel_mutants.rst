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
