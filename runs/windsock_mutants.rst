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

4 Second round
==============

The partition's register tap now counts its reads in flight in the room
check, so the check was run again on that RTL with the same seed and
settings.

.. code-block:: sh

   signoff run signoff/windsock.toml --only lock,design,bench,mutants -j 3 \
       --out build/signoff/windsock.mut

Lock, design and bench passed (all 12 runs, about 29 s of simulation
together). The check caught 28 of 30 over all modules and 18 of 20 in
control logic, with two more in each draw proved equivalent, and passed
against its bars. The following lines are from the report.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1618 s
   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The survivors are mutants 1, 20, 93 and 109, the same changes as in
section 3, and each passed every run of the bench under the check. The
check's proof ended without a verdict on mutants 1, 93 and 109. It cuts the
SRAM out of its model, so on mutant 20 it sees only the inverted clock pin.
The reasons are given in the following table. They were worked out from
the RTL and were not proved by a tool.

=======  ===============================================  ==============================================
Mutant   Change                                           Reason that no legal stimulus shows it
=======  ===============================================  ==============================================
1        bit 4 of ``~member_q`` stuck at 0 in             a present channel that is not a member has
         ``room_all``                                     come back during the kernel. Its sent count
                                                          was cleared while it was absent, and its
                                                          ``spine_present`` rises in the same edge as
                                                          its completion count returns to 0. It
                                                          receives no command until the next KSTART, so
                                                          its room flag stays 1.
20       the replay log's SRAM clocked on the falling     every input of the SRAM comes from a register
         edge of ``pim_clk``                              of the rising edge and its read data is used
                                                          in the next cycle. No write is pending during
                                                          a replay read, so a zero-delay simulation
                                                          cannot tell the edges apart. Static timing
                                                          would.
93       ``rcd_q`` of bank 9 in channel 1 without its     the value kept through ``rst_ch_n`` is 0 by
         reset (write stuck off)                          the end of the 64-cycle hold. Its ready flag
                                                          is read only by a column command to a bank
                                                          that the host holds or by a PIMAB on the
                                                          kernel's row, and both need an ACT, which
                                                          reloads ``rcd_q``.
109      ``rc_q`` of bank 27 in channel 4 without its     the value kept through ``rst_ch_n`` counts
         reset (reset term stuck at 1)                    down beside the start-up count and is 0 at
                                                          the start-up PREA. The ready flag differs
                                                          only during the hold, in which nothing
                                                          issues, and the refresh target that it moves
                                                          is read by no grant and is equal again two
                                                          cycles after the PREA.
=======  ===============================================  ==============================================

A check of the two lost resets from inside the bench was considered and not
added. The mutant runs use the check's flattened Yosys netlist of the design
(``mutated.v``, see ``mutants/runs/NUMBER.log.cmd``), in which only arrays
keep their names, and those only as flat escaped names. A hierarchical
reference would not elaborate in both builds, and the sign-off bench rules
do not let a bench reach inside the design. The specification defines the
cleared bank state through the start-up sequence on ``tsv_cmd``
(Windsock-PRA interface, section 8.3), which the bench checks and which
these mutants leave as it is. The bench holds twelve runs, the most that
sign-off allows. No test was added in this round.
