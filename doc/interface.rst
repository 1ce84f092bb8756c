==========================
Windsock-PRA interface
==========================

1 Overview
==========

Windsock-PRA is seen from outside through the ports of the top
``windsock``, and each partition ``channel`` is seen by the top through its
own ports. Each channel N has a host-side command port on ``ck_chN``, a
TSV-side command and data port on ``ck_chN``, and a status port. The top adds
one PIM status port on ``pim_clk``. Configuration, kernels and transfers are
all started in-band by mode-register writes on the host command port.

Cycle numbers below count edges of the named clock, and cycle n is the cycle
that follows edge n. A registered output changes in the cycle after the
edge that loads it. The reset values in the port tables hold from the
third edge of the port's clock after its reset is asserted until the logic
leaves reset (the Windsock-PRA specification, section 3.2).

2 Ports
=======

2.1 Partition ``channel``
-------------------------

The partition's ports are listed in the following table. Every ``spine_*``
output is launched from a register, and every ``spine_*`` input is captured
directly by logic without an input register. The ``pim_clk`` outputs take
their reset values while either reset is asserted.

==============================  ===  =====  ===========  =====  ==============================
Port                            Dir  Width  Clock        Reset  Meaning
==============================  ===  =====  ===========  =====  ==============================
``ck_ch``                       in   1                          channel clock, 1111 ps
``rst_ch_n``                    in   1      async               channel reset, active low
``pim_clk``                     in   1                          PIM clock, 1111 ps
``pim_rst_n``                   in   1      async               PIM reset, active low
``test_mode``                   in   1      static              1 in scan shift
``scan_en``                     in   1      static              1 in scan shift
``scan_in``                     in   12     shift               chain inputs
``scan_out``                    out  12     shift               chain outputs, tied low until
                                                                stitched
``host_cmd``                    in   56     ck_ch               host command word
``host_stall``                  out  1      ck_ch        1      registered stall (section 8.1)
``host_status``                 out  8      ck_ch        0      registered status (section 6.1)
``tsv_cmd``                     out  56     ck_ch        0      the issue register, 0 is NOP
``tsv_rdata``                   in   256    ck_ch               register read return
``tsv_wdata``                   out  256    ck_ch        0      registered register write data
``spine_cmd_valid``             in   1      pim_clk             all-bank command valid
``spine_cmd``                   in   20     pim_clk             all-bank command (section 7.1)
``spine_done_count``            out  5      pim_clk      0      Gray count of completed
                                                                commands, modulo 32
``spine_quiesce_req``           out  1      pim_clk      0      window request
``spine_quiesce_done``          out  1      pim_clk      0      window work done
``spine_quiesce_grant``         in   1      pim_clk             window granted
``spine_present``               out  1      pim_clk      0      link up (section 7.6)
``spine_xfer_valid``            out  1      pim_clk      0      one-cycle transfer request
``spine_xfer_op``               out  2      pim_clk      0      transfer kind, as XFER data
``spine_scalar_grant``          in   1      pim_clk             scalar port held for this
                                                                channel
``spine_xfer_done``             in   1      pim_clk             one-cycle transfer end
``spine_save_valid``            out  1      pim_clk      0      save word valid
``spine_save_data``             out  64     pim_clk      0      save word
``spine_save_tag``              out  2      pim_clk      0      [1] scalar, [0] last word
``spine_restore_valid``         in   1      pim_clk             restore word valid
``spine_restore_data``          in   64     pim_clk             restore word
``spine_restore_tag``           in   2      pim_clk             [1] scalar, [0] last word
``spine_restore_credit``        out  1      pim_clk      0      one pulse per skid slot freed
``spine_cfg_valid``             out  1      pim_clk      0      global write valid
``spine_cfg_addr``              out  6      pim_clk      0      global address minus 0xC0
``spine_cfg_data``              out  16     pim_clk      0      global write data
``spine_cfg_credit``            in   1      pim_clk             one pulse per word the hub took
==============================  ===  =====  ===========  =====  ==============================

The spine has 92 input pins and 102 output pins.

2.2 Top ``windsock``
--------------------

The top's ports are listed in the following table, where N runs from 0 to
7.

==============================  ===  =====  ============  =====  ==============================
Port                            Dir  Width  Clock         Reset  Meaning
==============================  ===  =====  ============  =====  ==============================
``ck_chN``                      in   1                           channel N clock
``rst_chN_n``                   in   1      async                channel N reset, active low
``pim_clk``                     in   1                           PIM clock
``pim_rst_n``                   in   1      async                PIM reset, active low
``scan_clk``                    in   1                           scan shift clock, 10 ns
``test_mode``                   in   1      static               selects ``scan_clk`` at every
                                                                 root, holds resets released
``scan_en``                     in   1      static               scan shift enable
``scan_in``                     in   112    scan_clk             chain inputs (section 2.3)
``scan_out``                    out  112    scan_clk             chain outputs
``host_cmd_chN``                in   56     ck_chN               host command word
``host_stall_chN``              out  1      ck_chN        1      partition's ``host_stall``
``host_status_chN``             out  8      ck_chN        0      partition's ``host_status``
``tsv_cmd_chN``                 out  56     ck_chN        0      TSV port register of
                                                                 ``tsv_cmd``
``tsv_rdata_chN``               in   256    ck_chN               register read return
``tsv_wdata_chN``               out  256    ck_chN        0      TSV port register of
                                                                 ``tsv_wdata``
``pim_status``                  out  4      pim_clk       0      registered PIM status
                                                                 (section 6.2)
==============================  ===  =====  ============  =====  ==============================

``host_stall_chN`` and ``host_status_chN`` come straight from the
partition's registers. ``tsv_cmd_chN`` is one cycle behind the partition's
``tsv_cmd``, and ``tsv_rdata_chN`` reaches the partition one cycle late
through the top's TSV port register.

2.3 Scan chains
---------------

Chain 12N+k of the top is chain k of ``channel_N`` (k from 0 to 11). Chains
96 to 103 hold the TSV port registers of channels 0 to 7, one chain each on
its own ``ck_chN`` tree, and chains 104 to 111 hold the top's ``pim_clk``
flops. Every chain is built of SDFH flops with QN outputs, so a chain
inverts once for each flop.

3 Command word
==============

A command word has a row half in bits [27:0] and a column half in bits
[55:28]. Unused bits are zero. The row half is shown in the following table.

=========  =================================================================
Bits       Field
=========  =================================================================
[27:25]    ``row_op``: 0 NOP, 1 ACT, 2 PRE, 3 PREA, 4 REFPB, 5 MRW, 6 ACTAB,
           7 reserved
[24:20]    bank of ACT, PRE and REFPB (bit 24 selects the pseudo-channel)
[19:5]     row of ACT and ACTAB
[24:17]    MRW address
[16:1]     MRW data
=========  =================================================================

The column half is shown in the following table.

=========  =================================================================
Bits       Field
=========  =================================================================
[55:53]    ``col_op``: 0 NOP, 1 RD, 2 WR, 3 PIMAB, 4 RRD (PIM register
           read), 5 RWR (PIM register write), 6 and 7 reserved
[52:48]    bank of RD and WR
[47:41]    column of RD, WR and PIMAB, or register index 0 to 127 of RRD and
           RWR
[40:38]    PIM operation code of PIMAB, or register file of RRD and RWR
           (0 general, 1 scalar)
=========  =================================================================

The host may send NOP, ACT, PRE, PREA, REFPB and MRW in the row half and NOP,
RD and WR in the column half. A reserved opcode, ACTAB, PIMAB, RRD or RWR on
``host_cmd`` is dropped, its half is treated as NOP, and the protocol error
flag is set. The other half of the same word is processed normally. ACTAB,
PIMAB, RRD and RWR appear on ``tsv_cmd`` only when the partition issues them
for a kernel or a transfer. Reserved opcodes never appear on ``tsv_cmd``.

4 Mode registers
================

4.1 Address ranges
------------------

MRW addresses fall into three ranges, as the following table shows.

===========  ===============================================================
Address      Handling
===========  ===============================================================
0x00-0x7F    DRAM mode registers, passed to ``tsv_cmd`` unchanged
0x80-0xBF    partition registers, intercepted, never on ``tsv_cmd``
0xC0-0xFF    global registers, intercepted and forwarded to the top
===========  ===============================================================

A partition register write takes effect when the MRW reaches the head of the
host queue. Commands ahead of it are timed with the old value and commands
behind it with the new one. A write to an unused partition address (0x92 to
0xBF) is ignored. A global write to an unused address (0xC5 to 0xFF) is
forwarded and ignored by the hub.

4.2 Partition registers
-----------------------

The partition registers are listed in the following table. Timing values are
in ``ck_ch`` cycles between commands on ``tsv_cmd``. A timing value below 2
is stored as 2, and a 6-bit field stores a value above 63 as 63. REFI stores
a value above 4095 as 4095. The floor of 2 applies to REFI, RL and WL as
well.

=======  =============  =====  =====  ==========================================
Address  Name           Bits   Reset  Meaning
=======  =============  =====  =====  ==========================================
0x80     tRCD           6      14     ACT to RD or WR of the bank
0x81     tRP            6      14     PRE to ACT or REFPB of the bank
0x82     tRAS           6      33     ACT to PRE of the bank
0x83     tRC            6      47     ACT to ACT of the bank
0x84     tRRD           6      4      ACT to ACT of two different banks
0x85     tFAW           6      16     at most 4 ACT in any tFAW cycles
0x86     tCCD           6      2      column command to column command
0x87     tWTR           6      8      write to read
0x88     tRTW           6      6      read to write
0x89     tRTP           6      5      RD to PRE of the bank
0x8A     tWR            6      16     WR to PRE of the bank
0x8B     tRFCpb         6      32     REFPB to ACT or REFPB of the bank
0x8C     REFI           12     109    cycles between refresh slots
0x8D     RL             6      16     RRD to its data on ``tsv_rdata``
0x8E     WL             6      4      RWR to its data on ``tsv_wdata``
0x8F     POLICY         1      1      bit 0 refresh enable
0x90     XFER           2      n/a    write starts a transfer, data[1:0]:
                                      0 general save, 1 general restore,
                                      2 scalar save, 3 scalar restore
0x91     STATUS clear   8      n/a    clears the sticky status bits whose
                                      data bits are 1
=======  =============  =====  =====  ==========================================

In the table, a read is RD, PIMAB or RRD and a write is WR or RWR. The
partition delays every command until it is legal under these values. An
ACTAB is timed as an ACT of every bank, waits until every bank is closed and
ready, and counts as one ACT in tFAW and tRRD. A PIMAB is timed as a RD of
every bank. A PREA is timed as a PRE of every open bank. RRD and RWR use no
bank and obey tCCD, tWTR and tRTW. A transfer uses the RL and WL values held
when its XFER is accepted.

4.3 Global registers
--------------------

The global registers are listed in the following table. They are applied by
the top's configuration hub in the order in which it takes them.

=======  ==========  =====  ================================================
Address  Name        Reset  Meaning
=======  ==========  =====  ================================================
0xC0     KADDR       0      kernel store entry index, data[4:0]
0xC1     KDATA0      0      instruction bits [15:0]
0xC2     KDATA1      0      instruction bits [31:16]
0xC3     KDATA2      n/a    instruction bits [45:32] from data[13:0], writes
                            the entry at KADDR, then KADDR increments
                            modulo 32
0xC4     KSTART      n/a    starts the kernel at entry 0, ignored while a
                            kernel runs
=======  ==========  =====  ================================================

5 Kernel instructions
=====================

A kernel store entry holds one 46-bit instruction, with the opcode in bits
[45:43]. The instructions are listed in the following table. Unused bits are
zero.

======  ======  ===========================================================
Opcode  Name    Fields and commands
======  ======  ===========================================================
0       END     sends END, and the kernel ends when every channel has
                completed it
1       ACT     row [14:0], sends one ACTAB
2       COL     operation [26:24], repeat [22:15], first column [6:0],
                sends repeat + 1 PIMAB with the column incremented modulo
                128 after each
3       PRE     sends one PREAB (issued as PREA)
4       LOOP    count [12:5], target entry [4:0], jumps to the target count
                times, then falls through
5-7     NOP     sends nothing
======  ======  ===========================================================

An instruction boundary lies between two instructions, never inside the
repeats of a COL. Each LOOP instruction keeps its own pass count, so loops
may nest, and a LOOP that falls through is armed again for its next
arrival. A LOOP with count 0 falls through at once. A kernel may send at
most 256 commands after an ACT before its next ACT. A kernel that sends a
257th, or runs past entry 31 without END, is ended with an abort.

6 Status
========

6.1 Channel status
------------------

``host_status`` of each partition, seen at the top as ``host_status_chN``,
has the bits in the following table. Sticky bits stay set until a STATUS
clear write names them.

===  =================  ======  =================================================
Bit  Name               Kind    Set by
===  =================  ======  =================================================
0    present            live    link up, both halves out of reset
1    PIM mode           live    first all-bank command until END completes
2    transfer busy      live    XFER accepted until the transfer ends
3    transfer done      sticky  end of a transfer, cleared also when the next
                                XFER is accepted
4    PIM reset error    sticky  a save, restore or forwarded write refused while
                                the link is absent, or a transfer ended by
                                ``pim_rst_n``
5    kernel aborted     sticky  END with abort, or ``pim_rst_n`` in PIM mode
6    protocol error     sticky  a reserved or all-bank opcode, a host ACT or
                                REFPB to a bank that the host holds open, or a
                                host RD or WR to a bank it holds closed
7    refresh urgent     live    some bank owes 4 or more refreshes
===  =================  ======  =================================================

A save ends when the lane has written the last entry (``spine_xfer_done``).
A restore ends when the data of its last RWR is driven on ``tsv_wdata``.

6.2 PIM status
--------------

``pim_status`` of the top has the bits in the following table.

===  =================  =================================================
Bit  Name               Meaning
===  =================  =================================================
0    kernel running     KSTART taken until END completes in every present
                        channel
1    window open        ``spine_quiesce_grant`` high
2    abort seen         sticky until the next KSTART
3    reserved           0
===  =================  =================================================

7 Spine protocol
================

7.1 All-bank commands and completion count
------------------------------------------

The sequencer sends an all-bank command by raising ``spine_cmd_valid`` for
one ``pim_clk`` cycle to all eight partitions at once, with the word in the
following table on ``spine_cmd``. Unused bits are zero.

=======  ==========  ============================================  ===========
[19:18]  Kind        Fields                                        Issued as
=======  ==========  ============================================  ===========
0        ACTAB       row [14:0]                                    row ACTAB
1        PIMAB       column [9:3], operation [2:0]                 column PIMAB
2        PREAB                                                     row PREA
3        END         [0] abort                                     PREA if a
                                                                   bank is open
=======  ==========  ============================================  ===========

Each partition counts every spine command once when it is done, and shows
the count modulo 32 in Gray code on ``spine_done_count``. The top keeps a
sent count for each channel and sends a command only when every present
channel has sent minus completed below FIFO_DEPTH. No other credit exists
for commands.

7.2 Launch, capture and credits
-------------------------------

Every spine output is driven from a launch register on the sending side
(``spine_stage`` in the partition), and every spine input is captured
directly by the receiving logic. A valid signal qualifies each word for one
cycle. The restore and configuration paths use credits, each a one-cycle
pulse that returns one slot. The lane starts with 4 restore credits (the
partition's skid buffer) and the partition starts with 2 configuration
credits (the hub's input). The save path has no credit, because the lane
accepts a save word in every cycle.

7.3 Transfers
-------------

An accepted XFER starts one transfer. The phases are listed in the following
table.

=====  ====================================================================
Phase  Event
=====  ====================================================================
1      The partition holds the op and toggles a request bit in ``ck_ch``.
       Its ``pim_clk`` side synchronizes the toggle and pulses
       ``spine_xfer_valid`` for one cycle with ``spine_xfer_op``.
2      For a scalar transfer the top raises ``spine_scalar_grant`` when the
       scalar port is free, and the tap waits for it before its first read
       or before taking restore words.
3      Save: the tap issues 128 RRD (8 for scalar) and sends 512 words (32
       for scalar) on ``spine_save_*``. Restore: the lane or scalar port
       sends 512 (or 32) words on ``spine_restore_*`` against credits, and
       the tap issues one RWR for every four words.
4      The top pulses ``spine_xfer_done`` when the lane has written the last
       save entry or sent the last restore word, and drops
       ``spine_scalar_grant`` in the same cycle.
=====  ====================================================================

Words go in register order, register 0 bits [63:0] first, then [127:64],
[191:128] and [255:192], then register 1. General store entry k holds words
2k (bits [63:0]) and 2k+1 (bits [127:64]). Scalar store row 8N+j holds
scalar register j of channel N. Tag bit 1 marks a scalar word and tag bit 0
the last word of a transfer.

At the top's pins an RRD on ``tsv_cmd_chN`` in cycle t has its 256 bits on
``tsv_rdata_chN`` in cycle t+RL, and an RWR in cycle t has its data on
``tsv_wdata_chN`` in cycle t+WL. ``tsv_rdata`` is ignored in every other
cycle, and ``tsv_wdata`` holds its last value between writes. The tap issues
at most one RRD every four cycles, and only while its 12-word buffer and the
save FIFO have room for the read's four words.

7.4 Quiesce window
------------------

A window follows the phases in the following table, on the ``pim_clk`` side
of each partition.

=====  ====================================================================
Phase  Event
=====  ====================================================================
1      A partition in PIM mode with a bank that owes 4 or more raises
       ``spine_quiesce_req``.
2      The sequencer stops at the next instruction boundary, waits until
       every present channel's completion count equals its sent count, and
       raises ``spine_quiesce_grant`` to all eight.
3      Each partition in the grant issues PREA if a bank is open, refreshes
       every bank that owes until it owes nothing, then raises
       ``spine_quiesce_done`` and drops ``spine_quiesce_req``.
4      When every present channel shows done, the top drops the grant. Each
       partition drops done when it sees the grant low.
5      The sequencer replays the ACTAB of the open row from the replay log,
       only if a row was open at the stop point, and continues at the
       interrupted entry.
=====  ====================================================================

A partition that did not request still takes part in phase 3. An idle
sequencer grants a window as soon as no sent command is outstanding.

7.5 Configuration words
-----------------------

A global MRW is intercepted at decode and written into the partition's
4-entry configuration FIFO. The ``pim_clk`` side sends it on
``spine_cfg_valid``, ``spine_cfg_addr`` and ``spine_cfg_data`` when it holds
a credit, and the hub returns one ``spine_cfg_credit`` pulse for each word
it takes.

7.6 Presence and reset
----------------------

``spine_present`` is 1 when both resets are released, every FIFO is out of
flush, and the completion count and quiesce state are zero. While it is 0
the partition accepts no spine transfer and the top ignores the partition's
spine outputs. On its rising edge the top sets the channel's restore
credits to 4 and its sent and completed counts to zero, and it may send a
command to the channel in the next ``pim_clk`` cycle.

8 Host rules
============

8.1 Stall
---------

When ``host_stall`` is 1 in cycle n, the host sends NOP in cycle n+1 and
later, until it sees 0. The partition raises ``host_stall`` when the
commands held in the decode register and the queue, together with the one in
the port register, number 3 or more. The host can send two more commands
before it reacts to the stall, so at most 5 commands are held, which the
decode register and the four queue entries take. No command is lost.
Commands that are NOP in both halves are not counted. In
PIM mode host commands stay in the queue, so ``host_stall`` rises once three
commands wait. ``host_stall`` is 1 during ``rst_ch_n`` and falls in the first
cycle after the partition leaves reset, and a command sent in the next cycle
is accepted.

8.2 Order and timing
--------------------

Host commands issue in order, with at most one row and one column command in
a cycle. A command's row half issues before its column half or in the same
cycle, and never before the column half of the command ahead of it. A
column grant blocks a row command to the same bank in the same cycle. Every
command on ``tsv_cmd`` obeys the timing values of section 4.2. An
uncontended host command on ``host_cmd_chN`` in cycle n is on
``tsv_cmd_chN`` in cycle n+4.

A host MRW to 0x00-0x7F appears on ``tsv_cmd`` in order with the other
commands. A host REFPB counts as a refresh of that bank and clears one owed
refresh. On leaving ``rst_ch_n`` the partition issues one PREA before any
other command.

9 Requests that meet
====================

9.1 Banks
---------

The outcomes of requests that meet on one bank are listed in the following
table. In every case a host command is delayed, never lost, and the order of
host commands is kept.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
urgent refresh and host command on   The refresh goes first. If the host holds
one bank, same cycle                 the bank open, the partition issues PRE,
                                     marks the bank for reopening, then REFPB.
                                     The host command follows after its timing.
opportunistic refresh and host       The host command goes first.
command on one bank
refresh and host ACT of one bank in  The second waits for its timing (tRFCpb
consecutive cycles                   or tRC), because ready flags are masked
                                     with the previous cycle's grants.
host column command to a bank        The partition issues ACT of the recorded
marked for reopening                 row, then the column command.
host PRE to a marked bank            The mark is cleared and nothing is issued.
host PRE to a closed bank without a  Issued unchanged, the DRAM takes it as a
mark                                 NOP.
host ACT or REFPB to a bank that     Dropped, protocol error flag set.
the host holds open
host REFPB to a bank that owes       Issued, the debt stays 0.
nothing
host RD followed by a host PRE of    The RD issues first and the PRE waits for
the same bank                        tRTP. They never share a cycle, because a
                                     column grant blocks a row command to its
                                     bank.
host RD or WR to a bank that is      Dropped, protocol error flag set.
closed in the host's view
===================================  =========================================

9.2 Host and PIM
----------------

The outcomes of host and PIM traffic that meet are listed in the following
table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
host command waiting when the first  The all-bank command goes first and the
all-bank command arrives             partition enters PIM mode. Host commands,
                                     MRWs included, wait until END completes.
banks open by the host at an ACTAB   The partition issues PREA first and marks
                                     those banks for reopening.
host column command and tap command  The host command goes first.
in one cycle
PIM all-bank and tap command         The all-bank command goes first. The tap
                                     uses the free column slots.
===================================  =========================================

9.3 Global writes and kernels
-----------------------------

The outcomes of global writes and kernel controls are listed in the
following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
global writes from two channels      The hub takes them in round-robin order.
                                     The order between channels is free and a
                                     channel's own writes keep their order.
                                     KADDR and KDATA are common to all
                                     channels, so two channels that load the
                                     kernel store at once leave its entries
                                     undefined.
                                     Software loads a kernel from one channel.
KSTART from two channels             The first that the hub takes starts the
                                     kernel. The second is ignored if the
                                     kernel still runs, or starts it again if
                                     it has ended.
KSTART while a kernel runs           Ignored.
KSTART while a channel is absent     No kernel starts and ``pim_status[2]`` is
                                     set.
KADDR or KDATA write while a kernel  Applied. An entry that the kernel has not
runs                                 yet fetched may run in its old or its new
                                     form (the order is free). A write and an
                                     instruction fetch in one cycle take the
                                     store in that order, and the fetch is one
                                     cycle late.
===================================  =========================================

9.4 Windows
-----------

The outcomes of quiesce requests that meet other events are listed in the
following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
quiesce request meets the kernel's   The kernel finishes with END, and the
last instruction (END next)          window is granted from idle. Nothing is
                                     replayed.
requests from several channels       One window serves them all. A request
                                     raised after phase 3 gets a new window at
                                     the next instruction boundary.
quiesce request while idle           Granted once no sent command is
                                     outstanding.
channel absent during a window       The window completes with the present
                                     channels, and the kernel then ends with
                                     an abort, without replay.
===================================  =========================================

9.5 Transfers
-------------

The outcomes of transfer requests that meet are listed in the following
table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
XFER while a transfer is busy        Ignored. The running transfer goes on and
                                     no status bit changes.
XFER in PIM mode                     Waits in the host queue until END
                                     completes.
XFER while the link is absent        Refused, PIM reset error flag set.
scalar transfers from several        The scalar port grants one channel at a
channels                             time, in round-robin order from the
                                     channel after the last granted, for the
                                     whole transfer. The order between
                                     channels is free.
general transfers in several         Each lane has its own store, and they run
channels                             at once without waiting for each other.
partition register write during a    Applied, but the transfer keeps the RL
transfer                             and WL it started with.
===================================  =========================================

9.6 Resets
----------

The outcomes of a reset in the middle of a transfer or a kernel are listed
in the following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
``rst_chN_n`` during a kernel        The sequencer stops and sends END with
                                     abort to the present channels, which
                                     leave PIM mode and set the kernel aborted
                                     flag. ``pim_status[2]`` is set.
``rst_chN_n`` during a transfer      The transfer ends in channel N, lane N and
                                     any scalar grant to N are cleared, and a
                                     partly written save image is undefined.
                                     After the reset, busy and done are 0.
``pim_rst_n`` during a kernel        Every partition leaves PIM mode as on an
                                     aborted END (PREA if a bank is open) and
                                     sets the kernel aborted flag.
``pim_rst_n`` during a transfer      The transfer ends without done and the
                                     PIM reset error flag is set. Returns of
                                     reads already issued are taken and
                                     dropped. The save image, or the restored
                                     register state, is undefined.
access in the first cycle after a    Accepted. After ``rst_ch_n`` the first
reset                                host command issues after the partition's
                                     PREA. After presence returns the top may
                                     send at once.
===================================  =========================================
