======================
Windsock-PRA interface
======================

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
leaves reset (Windsock-PRA specification, section 3.2).

2 Ports
=======

2.1 Partition ``channel``
-------------------------

Every ``spine_*`` output of the partition is launched from a register, and
every ``spine_*`` input is captured directly by logic without an input
register. The ``pim_clk`` outputs take their reset values while either
reset is asserted. The partition's ports are listed in the following table.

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
``spine_cmd_valid``             in   1      pim_clk             all-bank command valid, one
                                                                per channel
``spine_cmd``                   in   20     pim_clk             all-bank command (section 7.1),
                                                                shared by all channels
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

The spine has 92 input pins and 102 output pins. The partition ignores its
spine inputs while ``spine_present`` is 0.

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
``tsv_wdata_chN``               out  256    ck_chN        none   TSV port register of
                                                                 ``tsv_wdata``
``pim_status``                  out  4      pim_clk       0      registered PIM status
                                                                 (section 6.2)
==============================  ===  =====  ============  =====  ==============================

``host_stall_chN`` and ``host_status_chN`` come straight from the
partition's registers. ``tsv_cmd_chN`` is one cycle behind the partition's
``tsv_cmd``, and ``tsv_rdata_chN`` reaches the partition one cycle late
through the top's TSV port register. In the top only control flops and the
TSV command port register take the reset, the latter as NOP. Data registers
carry no reset, so ``tsv_wdata_chN`` takes the partition's ``tsv_wdata``
one cycle after it.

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

Partition and global writes pass through the host queue like other commands
and act when they reach its head. A partition write is consumed there in the
same cycle, in PIM mode and during a window as well, so commands ahead of it
are timed with the old value and commands behind it with the new one. The
column half of the word that carries the write is timed with the old value,
and a wait that is already running keeps the value loaded at the grant of
the command that started it. A global write waits at the head for room in
the configuration FIFO, and in PIM mode or a window it waits like any other
host command. A write to an unused partition address (0x92 to 0xBF) is
ignored. A global write to an unused address (0xC5 to 0xFF) is forwarded and
ignored by the hub.

4.2 Partition registers
-----------------------

Timing values are in ``ck_ch`` cycles between commands on ``tsv_cmd``. A
timing value below 2 is stored as 2, and a 6-bit field stores a value above
63 as 63. REFI stores a value above 4095 as 4095. The floor of 2 applies to
REFI, RL and WL as well. The smallest supported REFI is 12. Smaller values
are stored, but a window may then never end, because a window ends only
when no bank owes a refresh (section 7.4). The partition registers are
listed in the following table.

=======  =============  =====  =====  ==========================================
Address  Name           Bits   Reset  Meaning
=======  =============  =====  =====  ==========================================
0x80     tRCD           6      14     ACT to RD or WR of the bank
0x81     tRP            6      14     PRE to ACT or REFPB of the bank
0x82     tRAS           6      33     ACT to PRE of the bank
0x83     tRC            6      47     ACT to ACT or REFPB of the bank
0x84     tRRD           6      4      ACT to ACT of any two banks, the same
                                      bank included
0x85     tFAW           6      16     at most 4 ACT in any tFAW cycles
0x86     tCCD           6      2      column command to column command
0x87     tWTR           6      8      write to read
0x88     tRTW           6      6      read to write
0x89     tRTP           6      5      RD to PRE of the bank
0x8A     tWR            6      16     WR to PRE of the bank
0x8B     tRFCpb         6      32     REFPB to ACT or REFPB of the bank
0x8C     REFI           12     109    cycles between refresh slots, applied
                                      from the next slot, so the interval
                                      running when the write acts keeps its
                                      length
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
when its XFER is accepted. RL, WL and tCCD also bound the save and restore
times (Windsock-PRA specification, section 4.5).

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
0xC4     KSTART      n/a    starts the kernel at entry 0, dropped while
                            ``pim_status[0]`` is 1, held during a window
                            granted from idle
=======  ==========  =====  ================================================

5 Kernel instructions
=====================

A kernel store entry holds one 46-bit instruction, with the opcode in bits
[45:43]. Unused bits are zero. The instructions are listed in the following
table.

======  ======  ===========================================================
Opcode  Name    Fields and commands
======  ======  ===========================================================
0       END     sends END, and the kernel ends when every member has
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
repeats of a COL. The program counter wraps from entry 31 to entry 0, so a
kernel without END runs until ``pim_rst_n``.

Loops nest on a stack of four levels (LOOP_LEVELS), which is cleared when a
kernel starts. A LOOP whose entry matches the innermost level counts down
on that level. Any other LOOP opens a new level and jumps, unless its count
is 0 or all four levels are in use, in which case it falls through at once.
A LOOP thus jumps to its target count times, then falls through and closes
its level.

A window can resume a kernel only while the ACTAB of its open row is still
in the 256-entry replay log. A kernel must therefore send at most 255
commands after an ACT before its next ACT, PRE or END. A COL of 256 PIMAB
directly after an ACT breaks this rule. The rule binds kernel writers, and
no hardware check enforces it. The reference model of the top testbench
checks every kernel that the testbench starts against the rule and fails
the run on a kernel that breaks it.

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
0    present            live    link up (section 7.6)
1    PIM mode           live    first all-bank command until END completes
2    transfer busy      live    from the cycle after the transfer starts
                                (section 7.3) until it ends
3    transfer done      sticky  end of a transfer, cleared also when the next
                                XFER is accepted
4    PIM reset error    sticky  a save, restore or forwarded write refused while
                                the link is absent, or a transfer ended by
                                ``pim_rst_n``
5    kernel aborted     sticky  END with abort, or ``pim_rst_n`` in PIM mode
6    protocol error     sticky  a reserved or all-bank opcode, a host ACT or
                                REFPB to a bank that the host holds open, or a
                                host RD or WR to a bank it holds closed
7    refresh urgent     live    some bank owes 4 or more refreshes, with refresh
                                enabled
===  =================  ======  =================================================

The protocol error flag is set by the offending word in the cycle in which
it leaves the head of the host queue, so it is set and cleared in order
with STATUS clear writes. The error of a word that carries a STATUS clear
stays set.

A save ends when the lane has reported ``spine_xfer_done`` and every save
word has been pushed. A restore ends when the data of its last RWR is
driven on ``tsv_wdata``.

6.2 PIM status
--------------

``pim_status`` of the top has the bits in the following table.

===  =================  =================================================
Bit  Name               Meaning
===  =================  =================================================
0    kernel running     KSTART taken until END completes in every member
1    window open        ``spine_quiesce_grant`` high
2    abort seen         a member lost during a kernel, sticky until a
                        kernel next starts
3    reserved           0
===  =================  =================================================

7 Spine protocol
================

7.1 All-bank commands and completion count
------------------------------------------

The channels present when KSTART is accepted are the kernel's members. The
sequencer sends an all-bank command by raising ``spine_cmd_valid`` for one
``pim_clk`` cycle to every member that is still present. One launch
register drives ``spine_cmd`` to all eight partitions, and each has its own
valid. The word on ``spine_cmd`` is shown in the following table, and its
unused bits are zero.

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
the count modulo 32 in Gray code on ``spine_done_count``. END and a PREAB
that find every bank closed, and a PIMAB that finds no row of the kernel
open, complete and are counted without a DRAM command. The top keeps a sent
count for each channel, counts a command as sent in its launch cycle, and
sends only when every present member has sent minus completed below
FIFO_DEPTH, with no further margin. No other credit exists for commands.

The top never raises ``spine_cmd_valid`` to a channel that it sees absent,
and a partition accepts spine commands only while its own
``spine_present`` is 1. A channel that returns during a kernel receives
nothing until the next KSTART. When a member is lost, the top sets
``pim_status[2]``, drops the channel from the members and sends END with
abort to the remaining present members once they have room. A window that
is open finishes first, and nothing is replayed.

7.2 Launch, capture and credits
-------------------------------

Every spine output is driven from a launch register on the sending side
(``spine_stage`` in the partition). The partition captures every spine
input directly in its logic, without an input register. The top does the
same, except that ``spine_quiesce_req`` and ``spine_quiesce_done`` pass
through one register stage, so the sequencer reacts to them one cycle
late. A valid signal qualifies each word for one cycle. The restore and
configuration paths use credits, each a one-cycle pulse that returns one
slot. The lane starts with 4 restore credits (the partition's skid buffer)
and the partition starts with 2 configuration credits (the hub's input).
The save path has no credit, because the lane accepts a save word in every
cycle.

7.3 Transfers
-------------

An accepted XFER requests a window (section 7.4), and the transfer runs
inside it. An XFER that arrives while a transfer is waiting for its window
or busy is ignored. The phases are listed in the following table.

=====  ====================================================================
Phase  Event
=====  ====================================================================
1      An XFER accepted while the partition is in a window (grant seen,
       done not yet raised) starts at once. Any other accepted XFER raises
       ``spine_quiesce_req`` and starts in the cycle in which the
       partition sees ``spine_quiesce_grant``. At the start the partition
       holds the op and toggles a request bit in ``ck_ch``, and
       ``host_status[2]`` rises in the next cycle. Its ``pim_clk`` side
       synchronizes the toggle and pulses ``spine_xfer_valid`` for one
       cycle with ``spine_xfer_op``.
2      For a scalar transfer the top raises ``spine_scalar_grant`` when the
       scalar port is free, and the tap waits for it before its first read
       or before taking restore words.
3      Save: the tap issues 128 RRD (8 for scalar), one every 4 cycles, and
       sends 512 words (32 for scalar) on ``spine_save_*``. Restore: the
       lane or scalar port sends 512 (or 32) words on ``spine_restore_*``
       against credits, and the tap issues one RWR for every four words,
       one every max(4, WL) cycles. The channel takes no PIM command until
       its last tap command, and host commands are held in every channel
       for the whole window (section 7.4).
4      The top pulses ``spine_xfer_done`` and releases any scalar grant.
       The partition raises ``spine_quiesce_done`` once its window work is
       done and, for a save, it has seen ``spine_xfer_done``, or, for a
       restore, its last RWR has issued.
=====  ====================================================================

The tap issues a read only while its 24-word buffer and the save FIFO have
room for the read's four words and for the words of every read still in
flight (Windsock-PRA specification, section 4.4), so a lane that stops
taking words loses nothing. The tap keeps one pending restore line, so a WL
above 4 slows a restore. The partition does not store the restore tag and
counts words instead.

Words go in register order, register 0 bits [63:0] first, then [127:64],
[191:128] and [255:192], then register 1. General store entry k holds words
2k (bits [63:0]) and 2k+1 (bits [127:64]). Scalar store row 8N+j holds
scalar register j of channel N. Tag bit 1 marks a scalar word and tag bit 0
the last word of a transfer.

The top's side of a transfer keeps the timing in the following table, in
``pim_clk`` cycles.

================================  ============================================
Event                             Timing
================================  ============================================
general save, entry write         on each odd word, the word count reset by a
                                  save request or by the word tagged last
general save, done                ``spine_xfer_done`` one cycle after the
                                  last word
general restore, first word       on ``spine_restore_*`` 3 cycles after
                                  ``spine_xfer_valid``
general restore, done             ``spine_xfer_done`` with the last word
scalar save, row write            one cycle after the row's fourth word
scalar save, done                 ``spine_xfer_done`` one cycle after the
                                  last row write
scalar restore, done              ``spine_xfer_done`` with the last word, and
                                  the scalar grant released
================================  ============================================

A lane ignores a second restore request while one runs. The scalar port
keeps one pending request for each channel and drops a repeat while one is
pending or granted. It grants in round-robin order with one idle cycle
between grants.

At the top's pins an RRD on ``tsv_cmd_chN`` in cycle t has its 256 bits on
``tsv_rdata_chN`` in cycle t+RL, and an RWR in cycle t has its data on
``tsv_wdata_chN`` in cycle t+WL. ``tsv_rdata`` is ignored in every other
cycle, and ``tsv_wdata`` holds its last value between writes.

7.4 Quiesce window
------------------

A window follows the phases in the following table, on the ``pim_clk`` side
of each partition.

=====  ====================================================================
Phase  Event
=====  ====================================================================
1      A partition raises ``spine_quiesce_req`` when it is in PIM mode and
       a bank owes 4 or more, or when it has accepted an XFER.
2      The sequencer stops before the instruction it has fetched but not
       started, for any opcode except END. It waits until every present
       channel's completion count equals its sent count, and raises
       ``spine_quiesce_grant`` to all eight.
3      Each partition in the grant, whether it asked or not, issues PREA if
       a bank is open, refreshes every bank that owes, and runs its
       transfer if it has one. When no bank owes, none is open and the
       transfer is done (section 7.3), it raises ``spine_quiesce_done`` and
       drops ``spine_quiesce_req``.
4      When every present channel shows done, the top drops the grant. Each
       partition drops done when it sees the grant low. The next grant
       waits until every present channel's done is low.
5      A request still pending gets a second window at once. Otherwise the
       sequencer replays the ACTAB of the open row, only if the last logged
       ACTAB was not followed by a PREAB or END, and continues at the
       interrupted entry.
=====  ====================================================================

Every partition holds its host commands, row and column, from the cycle
after it sees the grant until it sees the grant fall, also outside PIM
mode, and keeps its refresh forced for that whole time. Inside the window
only the window's PREA closes banks. If END is the next instruction when a
request arrives, END is sent, the sequencer goes idle, and the window is
granted from idle. An idle sequencer grants a window as soon as no sent
command is outstanding. Requests and done flags of absent channels are
ignored.

7.5 Configuration words
-----------------------

A global MRW is written into the partition's 4-entry configuration FIFO
when it reaches the head of the host queue. The ``pim_clk`` side sends it on
``spine_cfg_valid``, ``spine_cfg_addr`` and ``spine_cfg_data`` when it holds
a credit. The hub applies one write per cycle and returns the
``spine_cfg_credit`` pulse one cycle after it picks a word. A KDATA2 write
reaches the kernel store two cycles after its word arrives, and an
instruction fetch in the same cycle waits one cycle.

7.6 Presence and reset
----------------------

``spine_present`` is 1 only when both resets are released, every FIFO is
out of flush, the completion count and quiesce state are zero, and the
restore skid buffer, the ``spine_stage`` valid bits and the register tap's
transfer state are empty. While it is 0 the partition ignores its spine
inputs, and the top ignores the partition's spine outputs and holds the
channel's restore credits at 4. On its rising edge the top sets the
channel's sent and completed counts to zero, and it may send a command to
the channel in the next ``pim_clk`` cycle. Presence does not wait for the
steps of section 8.3. A channel can therefore be present while its
``host_stall`` is still 1 after ``rst_ch_n``, and a KSTART then makes it a
member. The kernel's commands and any window wait in the partition until
the steps end.

8 Host rules
============

8.1 Stall and issue cycle
-------------------------

Every cycle of ``host_cmd`` is a slot, a NOP included, except a cycle that
follows a cycle in which ``host_stall`` was 1. The host sends NOP in such a
cycle and the partition ignores it. Slots pass through the port register,
the decode register and the queue in order, one per cycle. In every cycle
the slot at the head of the queue is either consumed or held, as the
following table shows.

==============================================  ===========================
Slot at the head                                Result
==============================================  ===========================
word with nothing to issue (NOP, partition      consumed in that cycle
MRW to 0x80-0xBF, halves dropped as protocol
errors)
command whose halves have all issued            consumed in that cycle
command not yet legal under the timing          held
registers, waiting behind a forced refresh of
its bank, or losing its slot to a source of
higher priority
host column command to a marked bank while the  held
re-activation ACT goes ahead of it
command whose row half has issued and whose     held
column half could not go with it
any other command in PIM mode or during a       held until END, or until
window, a host PRE to a marked bank included    the partition sees the
                                                grant fall
global MRW while the configuration FIFO is      held
full
==============================================  ===========================

``host_stall`` is 1 in cycle k+1 exactly when the head was held in cycle
k. A command sent in cycle n therefore appears on ``tsv_cmd_chN`` in cycle

  n + 4 + S,

where S is the number of cycles m with ``host_stall_chN`` at 1, counted
from m = n up to the cycle before the command is on ``tsv_cmd_chN``. The
send cycle n counts, because a stall seen in cycle n reports a hold that
delays every slot behind the head, the one sent in cycle n included. With
S = 0 this is the uncontended latency of 4, for both halves of a word
that has two (ACT of bank 8 with RD of bank 7, for example). When the two
halves of a command issue in different cycles, the equation gives the cycle
of the column half, and the row half appears earlier. The host controller
can thus work out when each read is issued and when its data returns, and
the testbench checks the equation for every host command.

After a hold in cycle k the host sends its first NOP in cycle k+2, so the
three slots sent in cycles k-1, k and k+1 are already on their way behind
the head. The four queue entries hold them with one to spare.

8.2 Order and timing
--------------------

Host commands issue in order, with at most one row and one column command in
a cycle. A command's row half never issues before the column half of the
command ahead of it. The column half can be granted in the cycle in which
its row half leaves the head, whether the row half issues, completes without
a command, or is a partition write, and never earlier. It waits for a later
cycle when the row half is a PREA or an ACT, PRE or REFPB of the column
half's own bank. The re-activation ACT of a marked bank needs the row slot,
so it issues no earlier than the cycle after the word's row half. A column
grant blocks a row command to the same bank in the same cycle. Every command
on ``tsv_cmd`` obeys the timing values of section 4.2. An uncontended host
command on ``host_cmd_chN`` in cycle n is on ``tsv_cmd_chN`` in cycle n+4,
which the workload run reports as ``FIGURE host_latency_cycles``.

A host MRW to 0x00-0x7F appears on ``tsv_cmd`` in order with the other
commands. It waits only for a free row slot, and no timing value applies
to it. A host REFPB counts as a refresh of that bank and clears one owed
refresh.

8.3 After a channel reset
-------------------------

The DRAM is not reset with the channel, so after ``rst_ch_n`` the
partition cannot know which rows are open, which commands are still
running, or how many refreshes each bank has missed. It keeps
``host_stall`` at 1 and drives the steps in the following table on
``tsv_cmd`` before it takes host traffic.

====  ======================================================================
Step  Commands
====  ======================================================================
1     NOP for 64 cycles, longer than any time the timing registers can
      hold, so that every command issued before the reset has finished
2     PREA, then tRP
3     8 REFPB to every bank, issued as forced refreshes
4     ``host_stall`` falls
====  ======================================================================

No command of another source issues before step 2 ends. After step 2 every
bank is closed, in the host's view as well, and no reopen mark is set. The
first slot is the cycle after the first cycle in which ``host_stall`` is 0.
The time this takes is derived in the Windsock-PRA specification,
section 3.3.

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
forced refresh and host command on   The refresh goes first. If the host holds
one bank, same cycle                 the bank open, the partition issues PRE,
                                     marks the bank for reopening, then REFPB.
                                     A refresh PRE goes only to a bank that is
                                     urgent in that cycle, and never in PIM
                                     mode or inside a window. Host column
                                     commands to the bank wait while the
                                     refresh targets it.
opportunistic refresh and host       The host command goes first.
command on one bank
refresh and host ACT of one bank in  The second waits for its timing (tRFCpb
consecutive cycles                   or tRC), because ready flags are masked
                                     with the previous cycle's grants.
host column command to a bank        The partition issues ACT of the recorded
marked for reopening                 row, then the column command. The ACT
                                     waits while the bank owes 4 or more
                                     refreshes and refresh is enabled, so its
                                     REFPB comes first.
host PRE to a marked bank            The mark is cleared and nothing is issued.
host PREA                            Every bank that the host holds is closed
                                     and every mark cleared. The PREA is
                                     issued only if some bank is open.
host PRE to a closed bank without a  Issued unchanged, the DRAM takes it as a
mark                                 NOP. The bank's next ACT or REFPB still
                                     waits tRP.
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

Host and PIM commands never reach each other's rows. The outcomes of host
and PIM traffic that meet are listed in the following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
host command waiting when the first  The all-bank command goes first and the
all-bank command arrives             partition enters PIM mode. Host
                                     commands, DRAM and global MRWs included,
                                     wait at the head until END completes.
                                     Partition MRWs are consumed at once.
banks open by the host at an ACTAB   The partition issues PREA first and marks
                                     those banks for reopening.
host column command to a bank that   Waits until END, then the partition
the kernel's PREA closed             re-activates the host's row before it.
host ACT during a kernel             Waits until END, so no host row replaces
                                     a kernel row.
PIMAB with no row of the kernel      Completes and is counted without a DRAM
open                                 command.
refresh in PIM mode outside a        Only REFPB of a closed bank, never a
window                               single-bank PRE, and no opportunistic
                                     refresh. A bank that owes 6 while the
                                     kernel's row is open starts a refresh
                                     break, which holds the PIMABs, closes
                                     and refreshes the banks and opens the
                                     kernel's row again (Windsock-PRA
                                     specification, section 2.3).
banks turn urgent while an ACTAB     Each bank that was urgent when the ACTAB
waits for closed banks               arrived gets one REFPB ahead of it. A bank
                                     that turns urgent later waits for the
                                     window that it requests, after the ACTAB.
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
                                     kernel. The second is dropped if the
                                     kernel still runs, or starts it again if
                                     it has ended.
KSTART while a kernel runs           Dropped, also after END is sent and
                                     until every member has completed it
                                     (``pim_status[0]`` at 1).
KSTART during a window granted from  Held, and the kernel starts after the
idle                                 window.
KSTART while a channel is absent     The kernel starts with the present
                                     channels as members. The absent channel
                                     gets none of its commands, also after it
                                     returns.
KSTART while a channel is present    The channel is a member. The kernel and
but still in the steps of            its windows wait until the steps end.
section 8.3
kernel without END                   Runs on through the wrap from entry 31 to
                                     entry 0 until ``pim_rst_n``.
more than 255 commands after an ACT  Not supported, and not checked in
                                     hardware. The ACTAB may no longer be in
                                     the replay log when a window stops the
                                     kernel.
KADDR or KDATA write while a kernel  Applied. An entry that the kernel has not
runs                                 yet fetched may run in its old or its new
                                     form (the order is free). A write and an
                                     instruction fetch in one cycle take the
                                     store in that order, and the fetch is one
                                     cycle late.
===================================  =========================================

9.4 Windows
-----------

The outcomes of window requests that meet other events are listed in the
following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
window request meets the kernel's    The kernel finishes with END, and the
last instruction (END next)          window is granted from idle. Nothing is
                                     replayed.
requests from several channels       One window serves them all. A request
                                     still pending when the window closes
                                     gets a second window at once, before any
                                     replay.
window request while idle            Granted once no sent command is
                                     outstanding.
channel that did not request         Takes part in phase 3 and holds its host
                                     commands until it sees the grant fall.
windows back to back                 Host commands stay held through all of
                                     them, and so does an XFER queued behind
                                     them. The wait from XFER to busy is
                                     then bounded only through the stall
                                     count S (Windsock-PRA specification,
                                     section 4.5).
channel absent during a window       Its request and done flag are ignored.
                                     The window completes with the present
                                     channels. If the channel was a member,
                                     the kernel then ends with an abort,
                                     without replay.
===================================  =========================================

9.5 Transfers
-------------

The outcomes of transfer requests that meet are listed in the following
table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
XFER while a transfer waits for its  Ignored. The first transfer goes on and
window or is busy                    no status bit changes.
XFER accepted in a window, before    Starts in that window.
the partition has raised done
XFER accepted after the partition    Waits for the next window.
has raised done, or outside a
window
XFER in PIM mode                     Accepted at once. The kernel stops at the
                                     next instruction boundary, the transfer
                                     runs in the window, and the kernel
                                     resumes after it.
host command during a transfer       Held, row and column, in every channel
                                     until the partition sees the grant fall.
                                     No host command issues during a transfer.
PIM command during a transfer        None is taken until the channel's last
                                     tap command, so the tap issues one
                                     command every 4 cycles.
XFER while the link is absent        Refused, PIM reset error flag set.
scalar transfers from several        The scalar port grants one channel at a
channels                             time, in round-robin order from the
                                     channel after the last granted, for the
                                     whole transfer. The order between
                                     channels is free.
general transfers in several         One window serves them. Each lane has its
channels                             own store, and they run at once.
partition register write during a    Applied, but the transfer keeps the RL
transfer                             and WL it started with.
===================================  =========================================

9.6 Resets
----------

Either reset clears the partition's skid buffer, ``spine_stage`` valid bits
and register tap transfer state, and the partition ignores the returns of
reads issued before the reset. The outcomes of a reset in the middle of a
transfer or a kernel are listed in the following table.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
reset asserted close to a clock      Every flop of the domain sees it at the
edge                                 same edge, the third after the reset
                                     falls, so no register takes part of a
                                     command (Windsock-PRA specification,
                                     section 3.2).
``rst_chN_n`` with rows open or      The partition runs the steps of section
refreshes owed                       8.3 before it takes host traffic.
``rst_chN_n`` during a kernel        The top drops channel N from the members,
                                     sets ``pim_status[2]`` and sends END with
                                     abort to the remaining members, which
                                     leave PIM mode and set the kernel aborted
                                     flag.
``rst_chN_n`` during a transfer      The transfer ends in channel N, lane N and
                                     any scalar grant to N are cleared, and a
                                     partly written save image is undefined.
                                     After the reset, busy and done are 0.
``pim_rst_n`` during a kernel        Every partition leaves PIM mode as on an
                                     aborted END (PREA if a bank is open) and
                                     sets the kernel aborted flag.
``pim_rst_n`` during a transfer      The transfer ends without done and the
                                     PIM reset error flag is set. No tap
                                     command issues once the partition sees
                                     the reset, but an RWR already on
                                     ``tsv_cmd`` still gets its data on
                                     ``tsv_wdata`` WL cycles later. The save
                                     image, or the restored register state, is
                                     undefined. No word of it is left in the
                                     tap or the skid buffer, so the next
                                     restore starts from its first word.
access in the first cycle after a    Accepted. After ``rst_ch_n`` that is the
reset                                first cycle after ``host_stall`` falls.
                                     After presence returns the top may send
                                     at once, and after ``rst_ch_n`` the
                                     commands wait in the partition until the
                                     steps of section 8.3 end.
===================================  =========================================
