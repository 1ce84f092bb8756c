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
