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

5 Third round
=============

5.1 Run
-------

The check was run again on the same RTL and bench, with coverage, on two
cores.

.. code-block:: sh

   signoff run signoff/windsock.toml --only bench,coverage,mutants -j 2 \
       --out build/signoff_windsock_mut

Bench, coverage and mutants passed with the figures of the second round and
the same four survivors. The following lines are from the report.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 639 s
   PASS  bench        24 of 24 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 2278 s
   lines     99.331 % (at least 90), 1040 of 1047 covered
   branches  98.675 % (at least 90), 447 of 453 covered
   all       93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

5.2 Comparison at the ports
---------------------------

Mutants 1 and 20 were written into scratch copies of the sequencer and the
replay log. A scratch copy of the top testbench held that top beside
``dut``, driven by the same inputs, and compared every output port at each
falling edge of ``pim_clk`` and of every ``ck_chN``. It ran the twelve runs
of the bench from all-ones contents. For mutant 1 the ``room_all`` term of
channel 2 was also cut, because the ``channel_reset`` run lets channel 2
rejoin while a kernel runs without it. Mutants 93 and 109 lie in the
partition, which is the same module in every channel. They were compared
in the partition testbench as described in the partition's mutant record,
section 6.2, with no port difference in 17 runs. The copies were not kept
in the repository. The results are given in the following table.

=======  ====================  ===============================================
Mutant   Port differences      Internal differences seen
=======  ====================  ===============================================
1        none in 12 runs       ``room_all`` in 36 cycles of the ``window`` and
                               ``last_instruction`` runs, after an END and
                               never while a command waits to be sent. None
                               in 1,875 cycles in which a present channel was
                               not a member of the running kernel.
20       none in 12 runs       replay log read data in 1 to 1,948 cycles of
                               five runs, never in the 14 cycles of
                               ``STATE_REPLAY_SEND``
93, 109  none in 17 runs       ready flags during the start-up hold only
=======  ====================  ===============================================

The comparison was checked on a faulty copy whose replay log stores bit 0
of every command inverted. It differed at the ports in 33 to 108 cycles of
each of the four runs that replay a command.

5.3 Reasons
-----------

The reasons below follow the RTL cycle by cycle, and the comparison agrees
with them. They replace the reason given for mutant 1 in section 4, whose
claim that a non-member's room flag is always 1 does not hold after an END.

``room_all`` (mutant 1) is read only through ``send``, and a command is
wanted only in ``STATE_EXECUTE`` and ``STATE_REPLAY_SEND``. The sequencer is
in those states only while ``running_q`` is 1, because the END that clears
``running_q`` also returns it to ``STATE_IDLE``, and a new KSTART is taken
only after every present channel has drained. While a kernel runs, a
present channel outside ``member_q`` became present after the KSTART or
after it was dropped. Its sent and completed counts were held at 0 while it
was absent, and its presence rises only with a zero completion count on the
spine. It receives no command while it is not a member, so its count stays
0 and its room flag stays 1. After an END the members are cleared while
their last commands are still counted, so the flag can be 0 then, but
nothing is sent until the next kernel, which makes every present channel a
member.

Every input of the replay log's SRAM (mutant 20) is a register of the
rising edge of ``pim_root`` or a decode of such registers, with no path
from a port. At the falling edge the SRAM therefore takes the values that
the next rising edge would take, and it writes and reads the same words
half a cycle earlier. Its read data is used only in ``STATE_REPLAY_SEND``.
In that state ``ce_in`` is low, because no command was sent in the cycle
before, so both designs hold the word read in ``STATE_REPLAY_READ``. A
simulation without delays cannot see the change. Static timing of a netlist
would report the half-cycle paths, but the check mutates only the RTL.

``rcd_q`` of bank 9 (mutant 93) sets only ``col_ready_q`` of that bank. That
flag is read by a host RD or WR, which needs a bank that the host holds,
and by a PIMAB, which needs the kernel's row open in every bank. Both
states are cleared by the reset and are entered only by an ACT, a
re-activation or an ACTAB of the bank, which reloads ``rcd_q``. The kept
value is therefore never read.

``rc_q`` of bank 27 (mutant 109) is not reloaded by the start-up PREA, but
it counts down from at most 63 in the 63 cycles of the hold, as the kept
``rp_q`` does, and is 0 by the PREA. Until then it changes only the bank's
ready flag, with the effects given for ``rp_q`` in the partition's mutant
record, section 6.3.

No test was added in this round, because no port shows any of the four
survivors under legal stimulus.
