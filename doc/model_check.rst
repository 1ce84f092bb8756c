===========================================================
Model checking of the sequencer protocol and the issue loop
===========================================================

Two parts of Windsock-PRA carry ordering and replay rules that decide
correctness. The first is the message protocol between the lockstep PIM
sequencer and the partitions (all-bank commands, completion counts as credits,
quiesce windows, replay and resets). The second is the partition's issue loop,
which reads and writes the bank table in every cycle. Both are written as
Murphi models and checked with Rumur before their RTL, at the smallest sizes at
which requests collide. The message model is ``model/sequencer.m`` and the
cycle model is ``model/issue_loop.m``.


1 Running the checks
====================

The checks run from the repository root with ``make model``, which calls the
following command. They are not part of CI.

.. code-block:: sh

   make -f model/Makefile model

For each model the Makefile generates the verifier with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it, with
the log in ``build/model/NAME.log``. The verifier that Rumur generates takes
no options, so the thread count is fixed when it is generated. A run fails on
a failed assertion or invariant, a liveness violation, a deadlock, or a cover
that is never hit. The Makefile was seen to fail (exit status 2) on a copy of
the message model with the credit check off by one.


2 Message model of the sequencer
================================

2.1 Contents
------------

The model contains the top and two partitions. They exchange all-bank
commands through the command FIFOs and see each other's quiesce, presence and
completion-count levels. Every step of either side is a separate rule, so
every ordering of the crossings is explored. The parts are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Modelled as
   * - Kernel store
     - Eight entries: ACT row 0, COL with two PIMAB, PRE, ACT row 1, COL with
       one PIMAB, END, and two stale entries (COL, END) left by an earlier
       kernel.
   * - Sequencer
     - States idle, run, drain, window, replay and abort. A program counter
       and repeat index, and a replay log holding the row of the last ACT and
       whether a PRE followed it.
   * - Command FIFO
     - A queue of two commands per channel. A push into a FIFO in flush is
       lost.
   * - Credits
     - The top's sent count, the partition's completion count and the top's
       synchronized copy of it, all modulo 4. A command is sent only when
       every channel in the lockstep set has fewer than two outstanding.
   * - Count crossing
     - The top's copy steps towards the partition's count one value at a time.
       Between a channel reset and the top seeing the channel absent it can
       take any value.
   * - Quiesce handshake
     - Request, grant and done as levels, in four phases. In a window the
       partition closes its row, clears its refresh debt and raises done.
   * - Refresh
     - One flag per channel, set at any time. Outside PIM mode the issue loop
       clears it, in PIM mode only a window does.
   * - Bank state
     - One open flag and row per channel, since every all-bank command acts on
       all banks.
   * - rst_ch_n
     - Assertion resets the partition's ``ck_ch`` logic and flushes its FIFO.
       The ``pim_clk`` side reports the channel absent later, and presence
       returns after release.
   * - pim_rst_n
     - Resets the top at once. Each partition's ``ck_ch`` side sees
       assertion and release later.
   * - Lockstep set
     - The channels the top sends to and waits for. A present channel joins
       while the sequencer is idle.

2.2 Sizes
---------

The model is smaller than the design in the quantities of the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - Channels
     - 8
     - 2, symmetric (Rumur symmetry reduction)
   * - Command FIFO depth
     - 8 (4 or 16)
     - 2
   * - Completion count range
     - 32
     - 4
   * - Kernel store entries
     - 32
     - 8
   * - Rows, columns
     - 32768, 128
     - 2, 2
   * - PIMAB per COL
     - 1 to 256
     - 2 and 1
   * - Reset assertions per path
     - unbounded
     - 3

The reset budget exists for the liveness checks. A rule that spends the budget
without a reset keeps every reset-free state reachable with no budget left, and
the liveness properties are required only there. Without the budget every
goal could be reached through ``pim_rst_n`` and the checks would prove
nothing.

2.3 Left out
------------

The message model leaves out the following.

* Host traffic, bank timing and transparent re-activation, which the issue
  loop model covers.
* Save and restore, the configuration hub and the transport of KSTART. A
  kernel start is a rule that fires while the sequencer is idle.
* The LOOP and NOP opcodes, kernels of other shapes, and the abort bit of END,
  which the model does not tell apart from a plain END.
* Time. Crossings take any number of steps, so the liveness checks show that a
  goal stays reachable, not that it is reached within a bound.
* The DRAM at a channel reset. Its banks are taken as closed when
  ``rst_chN_n`` is asserted.
* Paths with more than three reset assertions.
* Windows requested for a save or restore.

The model also differs from the Windsock-PRA specification in two points.

* When every channel has released a window, the model resumes the kernel (with
  the replay if one is due), and a request that is still pending stops it at
  the next boundary. The specification (section 2.5) grants a second window
  at once.
* A PIMAB that finds the kernel's row closed is an error in the model. The
  specification (section 2.2) completes it without a DRAM command. Under that
  rule a lost replay (S3) or a row closed by refresh (CE-4) gives no illegal
  command at the DRAM, so the bench must count the PIMAB of every kernel on
  every channel.


3 Cycle model of the issue loop
===============================

3.1 Contents
------------

One rule is one ``ck_ch`` cycle. It takes the host, sequencer and
foreign-request inputs of that cycle as rule parameters. The cycle makes one
column grant, then one row grant, updates the bank table and computes the
ready flags for the next cycle. A DRAM-side checker with its own ages of
every command judges each grant against the state before the cycle. The parts
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Modelled as
   * - Bank table
     - Per bank: open flag, owner (host or PIM), recorded row, reopen mark, a
       row timer (tRAS, tRTP when open, tRP and tRFC when closed), a column
       timer (tRCD), refresh debt and three registered ready flags (ACT, PRE,
       column).
   * - Channel timing
     - tRRD and tCCD timers with registered ready flags.
   * - Grant masking
     - A grant to a bank masks all three of its ready flags in the next cycle.
       An ACT or ACTAB masks tRRD and a column command masks tCCD.
   * - Arbitration
     - Column first: PIMAB, then the host's column half. Row next: urgent
       refresh, window precharge, PIM all-bank, host row half or
       re-activation, opportunistic refresh. A column grant blocks a row
       command to its bank in the same cycle.
   * - Host
     - A two-entry in-order queue of commands with a row half (NOP, ACT, PRE)
       and a column half (NOP, RD). The host keeps its own view of open rows,
       sends only legal commands and obeys the registered ``host_stall``.
   * - Refresh
     - Every REFI cycles the next bank, round robin, owes one more refresh.
       Urgent from a debt of 2, opportunistic from 1.
   * - Sequencer
     - A one-channel view: ACTAB, two PIMAB, PREAB, END, a one-entry command
       FIFO, replay of the ACTAB after a window that stopped with the row
       open, and windows requested by another channel. It sees the
       partition's quiesce levels one cycle late.

3.2 Sizes and timing
--------------------

Every timing parameter is at least 2 cycles, as the configuration registers
enforce, and two of them are 3 so that a counter's look-ahead is exercised.
The sizes and timing values are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - Banks
     - 32
     - 2
   * - Rows
     - 32768
     - 2 (row 1 is the kernel's)
   * - Host queue
     - decode register and 4 entries
     - 2 entries
   * - tRCD, tRAS
     - 14, 33
     - 3, 3
   * - tRP, tRFCpb, tRRD, tCCD, tRTP
     - 14, 32, 4, 2, 5
     - 2 each
   * - Refresh interval per bank
     - 32 x 109 cycles
     - 2 x 4 cycles
   * - Debt urgent, limit
     - 4, 8
     - 2, 4

At 2 cycles a parameter is enforced by the grant mask alone, and only the
3-cycle parameters depend on the counters. Section 7 shows both. A variant
that counts tRCD short fails, and a variant that bypasses the refresh timer
passes until the mask goes as well.

3.3 Left out
------------

The cycle model leaves out the following.

* Writes and their timing (tWR, tWTR, tRTW), tFAW, tap commands (RRD, RWR),
  host REFPB, mode-register writes and the dropping of illegal host commands.
* The host port and decode registers. They are folded into the queue, so the
  ``host_stall`` threshold of the real pipeline is not checked.
* The command FIFO depth, which is one entry here, and resets.
* Host PREA.
* Rumur's liveness pass, which ran at about 3,000 states per second on this
  model and would take hours. Bounded waits replace it (section 4).

The model differs from the Windsock-PRA specification (sections 2.1 to 2.3)
and the RTL in the following points.

* It lets opportunistic refresh run on closed banks in PIM mode, where the
  specification has none.
* It holds a host column command to any urgent bank. The RTL holds a host
  RD or WR only for the bank that a forced refresh targets (rule 14).
* It sends the column half of a host command with its row half only in a
  cycle with no urgent debt and no window, because it grants the column
  slot before the row slot. The RTL decides both in one cycle and sends the
  halves together whenever the row half leaves the head, unless the row
  half is a PREA or an ACT, PRE or REFPB of the column half's bank.
* It has no refresh break, since its kernel's COL of two PIMAB never
  outlasts the window's margin, and no refresh enable, so its debt always
  counts.


4 Properties
============

The message model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Property
     - Kind
     - Holds when
   * - ACTAB to an open bank
     - assertion
     - no ACTAB, replayed or not, meets a row that is still open (DR-1)
   * - PIMAB to a closed bank or another row
     - assertion
     - every PIMAB meets the row its kernel opened
   * - PIMAB out of kernel order
     - assertion
     - each column of a COL reaches each channel once and in order
   * - unexpected command outside PIM mode
     - assertion
     - outside PIM mode only a kernel's first ACTAB or an END arrives (DR-2)
   * - command sent without credit
     - assertion
     - no push meets a full command FIFO
   * - completion counts match commands in flight
     - invariant
     - for a channel of the lockstep set out of reset, sent equals completed
       plus queued, modulo the count range (DR-7)
   * - outstanding commands within FIFO depth
     - invariant
     - the top's view of outstanding commands is at most the FIFO depth and
       never below the true number
   * - no command waits at a member channel in a window
     - invariant
     - a window is granted only after every channel completed every command
   * - sequencer waits only for present channels
     - invariant
     - a window or credit never waits for an absent channel
   * - FIFO empty while in flush
     - invariant
     - no command survives a reset of either side
   * - quiesce requests are served
     - liveness
     - a state without a pending request stays reachable
   * - kernel reaches its end
     - liveness
     - the idle sequencer stays reachable
   * - every channel rejoins
     - liveness
     - a state with both channels in the lockstep set stays reachable
   * - deadlock
     - built in
     - every state has a successor other than itself

Together the count invariant, the flush invariant and the kernel-end liveness
show that every sent command completes or is flushed by a reset.

The cycle model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Property
     - Kind
     - Holds when
   * - two grants to one bank in a cycle
     - assertion
     - the row and column grants of a cycle never meet on a bank
   * - ACT to an open bank, ACT before tRP or tRFC, ACT before tRRD
     - assertion
     - every ACT, ACTAB included, is legal
   * - PRE to a closed bank, PRE before tRAS, PRE before tRTP
     - assertion
     - every PRE, each bank of a PREA included, is legal
   * - column command to a closed bank, before tRCD, before tCCD
     - assertion
     - every RD and PIMAB is legal
   * - REF to an open bank, REF before tRP or tRFC
     - assertion
     - every REF is legal
   * - host read meets another row
     - assertion
     - a host read finds the row the host opened, also after re-activation
   * - PIMAB meets another row
     - assertion
     - a PIMAB finds the kernel's row in every bank
   * - host column half before its row half
     - assertion
     - the column half goes out with or after its own row half
   * - refresh owed above the limit
     - assertion
     - no bank's debt passes the limit
   * - host command lost
     - assertion
     - no command arrives at a full queue
   * - host command waits too long
     - assertion
     - the queue head moves within 7 cycles outside PIM mode and windows
   * - all-bank command waits too long
     - assertion
     - a command at the partition is done within 10 cycles
   * - quiesce window does not close
     - assertion
     - the partition raises done within 10 cycles of entering a window

The three waiting bounds are the smallest that hold at the model's timing, and
each one fails when lowered by 1. They replace Rumur's deadlock detection,
which cannot fire in a clocked model because the refresh timer changes the
state in every cycle. A single bound on cycles without any grant was tried
first and missed the hang of CE-4, because a refresh every REFI cycles counted
as progress.

Both models also carry cover properties (9 in the message model, 12 in the
cycle model) for the cases the checks rely on, for example a replay to both
channels, a stop with the row closed, a request meeting END, a ready flag
masked by the previous grant, refresh meeting the host on one bank and a
re-activated bank. Every cover is hit.


5 Results
=========

The run below was made with ``make -f model/Makefile model`` and started at
Tue Dec 22 02:46:29 UTC 2026 (``date``). Other jobs held the load average
between 11 and 15 during the run. The results are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - sequencer
     - 3,562,371
     - 30,378,891
     - 56
     - no error, all covers hit
   * - issue_loop
     - 4,284,617
     - 28,204,179
     - 155
     - no error, all covers hit

The message model spends 30 s on the state space and the rest on the liveness
pass. The whole target took 3 min 48 s, generation and compilation included.
A cycle model with tRP and tRFC at 3 as well has 6.9 million states and took
about 240 s under similar load. That is too close to the limit of five
minutes, so those two parameters stay at 2.


6 Rules for the specification
=============================

The models need the following rules, which the specification must state. The
source of each rule is given in brackets.

1. A partition takes no command from the command FIFO between seeing the
   grant and raising done. A channel that returns from reset can still see
   the tail of an earlier grant (CE-1).
2. A present channel joins the lockstep set only while the sequencer is idle
   with no window pending or open. A channel that becomes present during a
   kernel or a window waits for idle (S12).
3. When the top sees a channel of the lockstep set absent, a running kernel is
   aborted. The END with abort is sent at the next credit, also between the
   repeats of a COL. If the kernel is stopped for a window, the abort waits
   and the END with abort is sent in place of the replay when the window
   closes.
4. Between the assertion of ``rst_chN_n`` and the top seeing channel N absent,
   ``spine_done_count`` of channel N may show any value. Commands sent to
   channel N meanwhile are lost in its flushing FIFO and its counts are
   cleared when it is seen absent.
5. The top compares and subtracts completion counts modulo their range, never
   as plain numbers (S13).
6. Both ``rst_chN_n`` and ``pim_rst_n`` clear the partition's completion
   count and quiesce state. Presence requires both resets released, both
   halves of every FIFO out of flush, a zero count and an idle quiesce state
   (S10, S17).
7. When a partition sees ``pim_rst_n`` in PIM mode, it ends PIM mode as an END
   with abort would, with a PREA if a bank is open.
8. The reset reaches each half of a crossing FIFO before a pointer written
   after the reset can pass the pointer synchronizer.
9. A quiesce request, once raised, stays until the partition raises done, also
   when PIM mode ends in between.
10. A KSTART is taken only by the idle sequencer. One that arrives during a
    window taken from idle waits for the window to close.
11. The replay log records whether a PRE followed the last ACT. The ACT is
    replayed only if none did, and the sequencer never stops between the
    repeats of a COL (S2, S3, S4).
12. With a quiesce request pending, the sequencer sends the rest of a COL, or
    the END, as fast as credit allows (CE-6).
13. An ACTAB does not change a bank's recorded row, and a reopen mark outlives
    PIM mode. The kernel's row is held once per channel (CE-2).
14. A host RD or WR waits while a forced refresh targets its bank, and the
    re-activation ACT of a marked bank waits while the bank owes 4 or more
    refreshes, so that host reads never hold off an urgent refresh (CE-3).
15. Refresh never precharges a single bank that PIM holds open. Such a bank
    is refreshed in a window, or in a refresh break, which holds the PIMABs
    and opens the kernel's row again before the next one (CE-4).
16. The host queue is held during a quiesce window, also outside PIM mode
    (CE-5).
17. The column half of a host command goes out in the cycle in which its
    row half leaves the head or later, never earlier (I17).
18. A host PRE to a marked bank clears the mark and completes in that cycle
    without a DRAM command, whichever source takes the row slot. In PIM mode
    or during a window it is held like any other host command, until END or
    until the partition sees the grant fall.
19. A grant masks, in the next cycle, the three ready flags of every bank it
    touches, the tRRD flag if it is an ACT or ACTAB, and the tCCD flag if it
    is a column command. A PRE to a closed bank, which the DRAM takes as a
    NOP, is not held by a grant to that bank in the cycle before.

The model gives the lowest-numbered bank priority among refresh requests of
one class. Other orders were not checked.

In the model, its hold of host reads to urgent banks, rule 16 and the holds
of PIM mode together keep every row command away from a bank that has a host
read in the same cycle, so the column-blocks-row rule never acts there (I4
passes, I4b fails). The rule stays as the Windsock-PRA specification
(section 2.2) gives it. The reopen mark, the grant mask and the hold of host
reads each prevent a host read of a bank that the partition has just closed
(I12b).


7 Counterexamples
=================

Each counterexample below is to become a bench case. The DRAM-side model of the
top bench checks command legality and refresh debt in all of them.

7.1 Found during development
----------------------------

The models failed on the first version of the contract in the cases of the
following table. Each fix is a rule of section 6.

.. list-table::
   :header-rows: 1
   :widths: 7 11 42 40

   * - Id
     - Model
     - Trace
     - Bench case
   * - CE-1
     - sequencer
     - Channel 1 requests a window and is reset while the sequencer drains.
       It returns present while the grant is still high and starts window
       work. The top closes the window without it, admits it at idle and
       sends the next kernel's ACTAB while channel 1 is still precharging for
       the old window.
     - Assert ``rst_ch1_n`` while a window that channel 1 requested drains.
       Release it so that channel 1 is present before the grant falls, then
       start a kernel at once. Channel 1 must show the window's PREA and
       refreshes before the kernel's ACTAB, and the kernel must complete.
   * - CE-2
     - issue loop
     - The host opens row 0 of bank 1 and queues a read of it. A kernel's
       PREA marks bank 1 and its ACTAB writes the kernel's row 1 into the
       bank's recorded row. After END the read re-activates row 1.
     - The host opens row R in a bank and sends a read of it, and a kernel
       with another row starts before the read goes out. After END the read
       must follow a re-activation of row R.
   * - CE-3
     - issue loop
     - The host reads bank 0 every tCCD. Each read blocks the urgent refresh
       PRE of bank 0 in its own cycle and masks it in the next, and the debt
       of bank 0 rises from 2 to 5.
     - The host streams reads to one open bank at the tCCD rate while that
       bank's refresh turns urgent. The debt must stay at or below 8.
   * - CE-4
     - issue loop
     - After the first PIMAB of a COL the debt of bank 0 turns urgent. The
       sequencer cannot stop inside the COL and sends the second PIMAB, while
       the urgent refresh precharges bank 0. The PIMAB waits for bank 0
       forever.
     - A kernel with a COL of several repeats, with credits throttled so that
       the repeats arrive cycles apart. A bank's debt reaches 4 after the
       first PIMAB. Every PIMAB must meet open banks, and the kernel must
       finish.
   * - CE-5
     - issue loop
     - A window taken for another channel while host traffic continues. The
       host re-activates the banks the window closed, each refresh then costs
       tRAS, tRP and the REF, and debt grows faster than the window clears it,
       so done never rises.
     - Host traffic with open rows on channel N while another channel's
       request opens a window. ``host_stall`` must hold the host until done,
       and done must rise.
   * - CE-6
     - issue loop
     - With a request pending, a sequencer that pauses between the two PIMAB
       of a COL can neither stop nor finish, and the debt passes the limit.
     - A request raised during a long COL. The remaining PIMAB must follow at
       the credit rate and the window must open.

7.2 Broken variants
-------------------

Each check was seen to fail on a patched copy of its model. The copies are not
kept. The following table gives the change, the first failure and the trace.

.. list-table::
   :header-rows: 1
   :widths: 6 24 18 28 24

   * - Id
     - Change
     - First failure
     - Trace
     - Bench case
   * - S1
     - Only requesting channels take part in a window
     - ACTAB to an open bank
     - Channel 1 requests after the first ACTAB. Only it precharges, and the
       replayed ACT meets channel 0's open row.
     - A window requested by one channel with the row open. Every channel
       must precharge before the replayed ACT (DR-1).
   * - S2
     - Replay whenever the log holds an ACT
     - ACTAB to an open bank
     - Stop after the PRE, replay of row 0, then the kernel's ACT of row 1.
     - A window at the boundary after a PRE. No ACT may precede the kernel's
       own.
   * - S3
     - Never replay
     - PIMAB to a closed bank or another row
     - Stop after the ACT, the window closes the row, the next PIMAB meets it
       closed.
     - A window between ACT and COL. The replayed ACT must precede the first
       PIMAB after it.
   * - S4
     - Stop inside a COL and restart it
     - PIMAB out of kernel order
     - Stop after the first PIMAB, and column 0 is sent again.
     - A request between two repeats of a COL. Every column address goes out
       once and in order.
   * - S5
     - The stop is taken after END, with the row logged open
     - unexpected command outside PIM mode
     - The request meets END, END goes out, and after the window the logged
       ACT reaches channels that left PIM mode.
     - A request seen with END as the next instruction. END goes out, the
       window is granted from idle, and no all-bank command follows until
       the next KSTART (DR-2).
   * - S6
     - Grant without waiting for completions
     - no command waits at a member channel in a window
     - Request right after the first ACTAB is sent, and the grant comes
       before channel 0 has taken it.
     - A request while commands wait in the command FIFO. The grant must
       follow the last completion.
   * - S7
     - Credit off by one
     - command sent without credit
     - Three commands into a two-entry FIFO.
     - Slow intake during a burst of PIMAB. Outstanding commands never exceed
       FIFO_DEPTH.
   * - S8
     - The top keeps a channel's counts while it is absent
     - outstanding commands within FIFO depth
     - ``rst_ch0_n`` garbles the count to 1, and the channel returns with a
       sent count of 0 and a synchronized count of 1.
     - ``rst_chN_n`` mid-kernel, then a kernel in the first cycles after
       presence returns. It must run at full credit and complete (DR-7).
   * - S10
     - The partition keeps its count through ``pim_rst_n``
     - completion counts match commands in flight
     - One ACTAB completes, ``pim_rst_n`` is asserted and released, and the
       channel rejoins with a count of 1.
     - ``pim_rst_n`` alone mid-kernel. The next kernel starts from zero counts
       and completes.
   * - S11
     - An absent channel stays in the lockstep set
     - sequencer waits only for present channels
     - ``rst_ch1_n``, and the channel is seen absent but kept.
     - ``rst_chN_n`` held over several kernels and windows. The other channels
       go on, and the running kernel ends with abort status.
   * - S12
     - A channel joins while a kernel runs
     - unexpected command outside PIM mode
     - Channel 1 returns during a kernel and receives a PIMAB.
     - Release ``rst_chN_n`` during a kernel. Channel N gets no all-bank
       command before the next kernel.
   * - S13
     - Completion count compared as a plain number
     - deadlock, and with deadlock detection off all three liveness properties
     - The partition's count wraps from 3 to 0, the top's copy stops at 3,
       and the sequencer drains forever.
     - More than 32 all-bank commands between windows, with a window after
       the count wraps.
   * - S14
     - No FIFO flush at ``rst_ch_n``
     - FIFO empty while in flush
     - ``rst_ch1_n`` with an ACTAB in the FIFO.
     - ``rst_chN_n`` while the command FIFO holds commands. None of them may
       reach ``tsv_cmd_chN`` after release.
   * - S15
     - Intake not held in a window (CE-1)
     - PIMAB to a closed bank or another row
     - As CE-1. The ACTAB taken during window work is closed by the window's
       PREA.
     - As CE-1.
   * - S16
     - As S8, with the two count invariants removed
     - command sent without credit
     - The stale counts let the top overfill the FIFO after the channel
       returns.
     - As S8.
   * - S17
     - ``rst_ch_n`` does not clear the partition's count
     - every channel rejoins
     - A channel reset after completed commands never reports present again.
     - ``rst_chN_n`` after a number of completed commands that is not a
       multiple of 32. Presence must return.
   * - I1
     - No per-bank grant mask
     - PRE before tRTP
     - The last PIMAB in cycle k, the PREAB's PREA in cycle k+1.
     - A PREAB right after a PIMAB.
   * - I2
     - No tRRD mask
     - ACT before tRRD
     - Host ACT of bank 0 in cycle k, of bank 1 in k+1.
     - Host ACTs to two banks in consecutive cycles (DR-4).
   * - I3
     - No tCCD mask
     - column command before tCCD
     - Host reads of banks 0 and 1 in consecutive cycles.
     - Back-to-back host reads of two banks.
   * - I4b
     - No column-blocks-row rule and no hold of rule 14 (I4, without the
       hold, passes)
     - two grants to one bank in a cycle
     - After END the host re-activates and reads bank 0 while its refresh is
       urgent. The refresh PRE and the read fall in one cycle.
     - A host read of a bank in the cycle its refresh turns urgent (DR-4).
   * - I5
     - tRCD counted as 2
     - column command before tRCD
     - Host ACT in cycle k, read in k+2.
     - ACT and read of one bank with tRCD above 2.
   * - I6
     - tRAS counted as 2
     - PRE before tRAS
     - Host ACT, then the PREA of a window 2 cycles later.
     - A window granted right after a host ACT.
   * - I7
     - Column grants do not mask their bank
     - PRE before tRTP
     - Host read in cycle k, the PREA before an ACTAB in k+1.
     - A kernel start right after a host read.
   * - I8
     - Row grants do not mask their bank
     - ACT before tRP or tRFC
     - REF of bank 0 in a window in cycle k, the host's re-activation of bank
       0 in k+1.
     - A refresh of a bank followed at once by a host command to it (DR-4).
   * - I9
     - Opportunistic refresh uses the PRE-ready flag
     - REF to an open bank
     - REF of bank 0 while a kernel holds its row.
     - Refresh debt while a kernel holds rows open. No REF before the banks
       close.
   * - I9c
     - Urgent refresh ignores its timer and mask (the timer alone passes)
     - REF before tRP or tRFC
     - PREA of a window, REF in the next cycle.
     - A window that opens with refresh debt on a bank whose row is open.
   * - I10
     - ACTAB without the PREA of host rows
     - ACT to an open bank
     - Host ACT of bank 0, then the kernel's ACTAB.
     - A kernel start while the host holds rows open.
   * - I11
     - Host PRE to a marked bank sent as a PRE
     - PRE to a closed bank
     - A window closes the host's bank 0, and the host's PRE of bank 0 goes out.
     - A host PRE to a bank that refresh or a window closed. No PRE on
       ``tsv_cmd``, and the mark is cleared.
   * - I12b
     - No reopen check on host reads, no column mask and no hold of rule 14
     - column command to a closed bank
     - Urgent refresh PRE of bank 0 in cycle k, host read of bank 0 in k+1.
     - As CE-3.
   * - I13
     - ACTAB writes the recorded row (CE-2)
     - host read meets another row
     - As CE-2.
     - As CE-2.
   * - I14
     - ACTAB sent with row 0
     - PIMAB meets another row
     - The PIMAB after the ACTAB meets row 0.
     - Every PIMAB of a kernel reaches the kernel's row.
   * - I15
     - Host reads not held for an urgent refresh (CE-3)
     - quiesce window does not close
     - Host reads hold off the urgent refresh of bank 1, and the next window
       starts with a debt of 3 and overruns its bound.
     - As CE-3, with a window following.
   * - I16
     - ``host_stall`` taken from the occupancy before the append
     - host command lost
     - With PIM mode holding the queue, the host sends into a full queue.
     - The host sends in every cycle ``host_stall`` allows while PIM mode
       holds the queue. Every command must reach ``tsv_cmd``.
   * - I17
     - Host halves together whenever the row half is ready
     - host column half before its row half
     - The head is PRE bank 0 with RD bank 1. The urgent refresh of bank 0
       takes the row slot, and the read goes alone.
     - A host PRE with a read of another bank while the PRE's bank turns
       urgent.
   * - I18
     - Commands without a column half never retire
     - host command waits too long
     - A host ACT alone stays at the head.
     - Row-only host commands at full rate.
   * - I19
     - Refresh may precharge a bank PIM holds (CE-4)
     - all-bank command waits too long
     - As CE-4.
     - As CE-4.
   * - I20
     - Host runs in a window (CE-5)
     - host command waits too long
     - The window's refreshes keep the host's re-activation waiting past its
       bound.
     - As CE-5.
   * - I21
     - No quiesce request
     - refresh owed above the limit
     - A kernel holds its rows open and the debt of bank 0 reaches 5.
     - A kernel that holds a row open for more than four refresh intervals of
       one bank. A window or a refresh break must pay the debt before it
       passes 8.
