==========================================
Run record: windsock, mutants of the bench
==========================================

1 Runs
======

``signoff run signoff/windsock.toml --only lock,design,bench,mutants -j 4``
was run on the frozen RTL with the top bench before and after the tests of
section 2. Before them, mutants 1, 20, 24, 92, 93, 95, 108 and 109
survived, and the check passed with 27 of 30 over all modules and 15 of 20
in control logic. After them it caught 28 of 30 and 18 of 20, with two
more proved equivalent by the check, and the bench passed all 24 runs.

2 Tests added
=============

Each survivor that a legal stimulus can show got a test, and the design was
left as it was. The tests are given in the following table.

=======  ===============================================  ==============================================
Mutant   Change                                           Test that now catches it
=======  ===============================================  ==============================================
24       a forced refresh's PRE with no bank open         ``bank_meet``: a second forced close of bank 3,
         not releasing the host's bank                    a PREA with every bank closed, then ACT and RD
92       tRRD register write ignored (channel 5)          ``status``: tRRD set to 9 and four ACTs in
                                                          consecutive slots on every channel
95       completion count not cleared by ``rst_ch_n``     ``channel_reset``: channel 0 reset after a
         (channel 0)                                      kernel must report present within 300 cycles
108      ``target_conflict`` forced to 0 (channel 1)      ``bank_meet``: reads to bank 3 every tRTP
                                                          until its refresh turns forced
=======  ===============================================  ==============================================

3 Survivors
===========

The survivors that remain are listed in the following table with the reason
that no legal stimulus shows them. These reasons were worked out from the
RTL and were not proved by a tool.

=======  ===============================================  ==============================================
Mutant   Mutation                                         Reason
=======  ===============================================  ==============================================
1        ``room_all`` reads channel 4's room while it     a present channel outside the kernel has
         is not a member                                  rejoined, so its sent and completion counts
                                                          are 0 and its room flag is 1
20       the replay log's SRAM clocked on the falling     every input of the SRAM is registered on the
         edge of ``pim_clk``                              rising edge, its read data is used a cycle
                                                          later, and nothing writes during a replay
                                                          read, so a zero-delay simulation cannot tell;
                                                          static timing would
93, 109  ``rcd_q`` and ``rc_q`` of one bank without       both counters are reloaded by the ACT or REFPB
         their reset                                      that they time, and nothing issues during the
                                                          64-cycle start-up hold
=======  ===============================================  ==============================================
