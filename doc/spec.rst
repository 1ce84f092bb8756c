==========================
Windsock-PRA specification
==========================

1 Overview
==========

Windsock-PRA arbitrates refresh, host access and PIM all-bank commands for
the eight channels of an HBM-PIM base die. Each channel has 32 banks in two
pseudo-channels of 16. For every channel the block decodes the host command
stream from the host-side PHY, keeps open-row state and timing counters for
the 32 banks, schedules per-bank refresh and drives one row and one column
command per cycle towards the TSVs. A lockstep PIM sequencer broadcasts
all-bank commands to the eight channels and stops a running kernel at an
instruction boundary when a channel must refresh or move its registers. A
save engine moves each channel's PIM register state between the DRAM dies
and on-die SRAM.

The block is built in ASAP7 at 900 MHz (period 1111 ps) as two hardened
levels. The partition ``channel`` serves one channel and is placed eight
times, as ``channel_0`` to ``channel_7`` from west to east, along the north
edge of the top ``windsock``. The top holds the PIM sequencer, the save
engine, the configuration hub and the TSV port registers in a spine south of
the partitions, together with all 11 SRAMs. Every name used here (modules,
instances, clocks, resets, modes and port groups) is fixed, and the
constraints, floorplan scripts and testbenches use the same names.

The targets are listed in the following table. Timing targets apply at SS,
0.63 V, 100 C with 5% OCV, and hold is also checked at FF.

=====================================  ==========================================
Item                                   Target
=====================================  ==========================================
``ck_ch0`` to ``ck_ch7``, ``pim_clk``  900 MHz (1111 ps), mutually asynchronous
``scan_clk``                           100 MHz, scan shift only
Setup and hold uncertainty             35 ps and 10 ps
Unscheduled skew                       80 ps in a partition, 100 ps through the
                                       hierarchy
Scheduled offsets                      within 150 ps either way, each within
                                       20 ps of plan
Insertion delay before offsets         350 ps for ``ck_ch`` from the partition
                                       pin, 600 ps for ``pim_clk`` from the top
                                       root
Hold buffers                           under 8% of cell area at each level
SLVT cells                             at most 35% of cells
Partition utilization                  62% ± 1% at the floorplan
Channels between partitions            at most 10 µm wide
Static IR drop                         3% per rail, 1% partition and 2% top
Host-to-TSV latency, uncontended       at most 5 ``ck_ch`` cycles (design: 4)
General-register save or restore       at most 560 ``pim_clk`` cycles
Size estimate                          24,000 cells per partition, 16,000 own
                                       cells in the top
=====================================  ==========================================

2 Function
==========

2.1 Host path
-------------

A host command is a 56-bit word with a row half and a column half, whose
fields are given in the Windsock-PRA interface, section 3. A command that
arrives uncontended on ``host_cmd_chN`` in cycle n appears on
``tsv_cmd_chN`` in cycle n+4, with both halves if it has two, one cycle
inside the limit of 5. The stages are shown in the following table.

=====  ======================================================  ==============
Cycle  Stage                                                   Register
=====  ======================================================  ==============
n+1    port register                                           ``host_port``
n+2    decode into one-hot bank selects, class and candidate   ``host_port``
       ready flags (head of the host queue)
n+3    arbitration, bank state update, issue register          ``issue_loop``
       (the partition's ``tsv_cmd``)
n+4    TSV port register in the spine, drives ``tsv_cmd_chN``  top
=====  ======================================================  ==============

Four queue entries stand behind the decode register, which is the head of
the queue. Every cycle of ``host_cmd`` is a slot, a NOP included, and slots
pass through the port register, the decode register and the queue in
order, one per cycle. The registered ``host_stall`` output is 1 for exactly
one cycle for each cycle in which the slot at the head could not be
consumed. The host controller can therefore work out when each of its
commands issues, and no command is lost. The rule and the issue-cycle
equation are given in the Windsock-PRA interface, section 8.1.

Host commands issue in order, and a command's row half never issues
before the column half of the command ahead of it. The column half of a
word issues with its row half when both are legal in that cycle, unless
the row half is a PREA or an ACT, PRE or REFPB of the column half's bank.
Otherwise it follows in a later cycle (Windsock-PRA interface, section
8.2). Mode-register writes to the reserved range 0x80 to 0xFF act when they
reach the head of the queue and never reach ``tsv_cmd``.

2.2 Issue loop
--------------

The issue loop holds, in flops, the state of the 32 banks: open flag, open
row, timing counters, ready flags, the refresh debt and a reopen mark. It
also keeps the channel timing (tRRD, tFAW, tCCD, tWTR, tRTW). In every
cycle it selects at most one row command and one column command among the
sources in the following table, highest priority first.

========  ===================================================================
Priority  Source
========  ===================================================================
1         forced refresh (a bank that owes 4 or more refreshes)
2         PIM all-bank command from the command FIFO
3         host command at the queue head
4         register tap (``RRD`` and ``RWR`` of a save or restore)
5         opportunistic refresh (owes 1 or more, bank closed, no reopen
          mark, row-ready)
========  ===================================================================

The loop reads, decides and writes the state of all 32 banks in one
``ck_ch`` cycle. Four rules keep this single cycle legal.

* Ready flags are computed a cycle ahead from the counters and masked with
  the previous cycle's grants. Two grants therefore never reach one bank in
  consecutive cycles, and two ACTs never break tRRD in consecutive cycles.
  A PRE to a closed bank, which the DRAM takes as a NOP, is the exception,
  since a grant to that bank in the cycle before does not hold it.
* A column grant blocks a row command to the same bank in the same cycle.
* Every timing parameter is at least 2 cycles, which the configuration
  registers enforce by storing smaller values as 2. The registers hold each
  value minus one, ready for the counter loads.
* The arbiter selects with AND-OR of one-hot selects and ready flags, and a
  grant loads the counters through enables.

The loop must close on logic alone. Of the 1111 ps period, the 35 ps setup
uncertainty, about 60 ps of clock to output and 25 ps of setup at SS leave
about 990 ps. The 5% late derate and local skew take a further 90 ps or so,
which leaves about 900 ps of logic. Neither the bank state nor the issue
register takes a clock offset, because an offset moves launch and capture
of a self-loop alike and the issue register is a port register. Only the
decode registers at n+2 may take an early offset. If that is not enough, a
zero-offset output register is added after the issue register and the
latency becomes 5, exactly the limit.

When the partition itself closes a bank that the host holds open (the PRE
of a forced refresh, the PREA before an ACTAB, or the PREA of a quiesce
window or a refresh break), it sets the bank's reopen mark. The next host
column command to a marked bank first makes the partition issue an ACT of
the recorded row, timed as a host row command, and then the column command.
The ACT waits while the bank owes 4 or more refreshes and refresh is
enabled, so the bank's REFPB comes first. A host PRE to a marked bank clears
the mark and issues nothing. A host PREA closes every bank that the host
holds, clears every mark, and issues only if some bank is open.

Host and PIM commands never reach each other's rows. Host commands are held
in PIM mode and during a window, an ACTAB is preceded by a PREA of any open
bank, and re-activation restores the host's row before its next column
command. A PIMAB that finds no row of the kernel open completes without a
DRAM command. The host's view of open rows therefore never changes under
refresh or PIM traffic, and a PIM command always works on a row that the
kernel opened.

2.3 Refresh scheduling and debt
-------------------------------

Every REFI cycles (mode register 0x8C, 109 at reset) the next bank in
round-robin order 0 to 31 owes one more refresh, so each bank accrues one
refresh every 32 x REFI cycles (3,488 cycles, or 3.9 µs, at reset). A REFPB
clears one owed refresh, whether the scheduler or the host issued it. A
bank that owes 1 or more is refreshed opportunistically when it is closed
and idle, and one that owes 4 or more is forced and takes the highest
priority, with a PRE first if the host holds it open. A refresh PRE goes
only to a bank that is urgent in that cycle. While a forced refresh targets
a bank, host column commands to that bank wait.

The scheduler chooses its target a cycle ahead. A forced refresh goes to
the lowest-numbered forced bank, other than the bank chosen for the cycle
before, that can go in that cycle, or else waits for the lowest-numbered
forced bank. An opportunistic refresh takes the lowest-numbered eligible
bank other than the bank chosen for the cycle before. A bank whose cycle
another row command took (a host ACT, for example) is therefore passed over
once.

With refresh disabled (POLICY bit 0 at 0) the partition accrues no debt and
issues no refresh, except that a refresh chosen before the write may still
issue in the next cycle. The debt that each bank holds is kept, a host
REFPB still clears one owed refresh, and the rest is paid once refresh is
enabled again. Until then the debt counts as none. No bank is urgent
(``host_status[7]`` is 0), no window is requested for it, a window's done
does not wait for it, and the re-activation ACT of a marked bank does not
wait for its REFPB.

In PIM mode a bank holds the kernel's row. Outside a window the partition
then refreshes only closed banks with REFPB, issues no single-bank PRE for
refresh, and makes no opportunistic refresh, because host commands are
held. An ACTAB that waits for closed and ready banks lets one REFPB go
ahead of it for each bank that was urgent when the ACTAB arrived. A bank
that turns urgent while the ACTAB waits is left to the window that it
requests (section 2.5). At a REFI below tRFCpb a new REFPB would otherwise
always keep one bank busy, and the ACTAB would never issue.

A bank that turns urgent in PIM mode requests a quiesce window, which opens
at the next instruction boundary once the command FIFO has drained
(section 2.5). The window is the normal path. A bank takes at least
32 x REFI cycles to go from a debt of 4 to 6, and only a long instruction
outlasts that, such as a COL at a large tCCD (256 PIMAB at tCCD = 63 take
about 16,000 cycles). The partition therefore also pays its debt inside an
instruction, in a refresh break. A break starts when a bank owes 6 or more
while the kernel's row is open, from its ACTAB to the first precharge, and
refresh is enabled. The partition holds its PIMABs, closes every bank with
one PREA as soon as tRAS and tRTP allow, and forces the refresh of every
bank that owes, as in a window. When no bank is open and none owes, it
issues an ACTAB of the row of the kernel's last ACTAB, which it keeps, and
then lets the held PIMAB go. The kernel does not stop, and no window is
needed. A window, or an ACTAB, PREAB or END that completes at the head of
the command FIFO, ends a break without the partition's ACTAB.

From a debt of 6 a bank needs at least 2 x 32 x REFI cycles to exceed 8,
which is 768 cycles at the smallest supported REFI of 12. At the largest
legal timing values a break reaches the bank's first REFPB within about
320 cycles. The PREA takes at most 1 + max(tRAS, tRTP) cycles and the REFPB
tRP more, 127 in all, and the lower-numbered banks may take up to 6
refreshes each first when tRFCpb is small. A bank's debt therefore lies
between 0 and 8 and never exceeds 8, for every legal register value and
kernel.

2.4 PIM mode
------------

A kernel of up to 32 instructions of 46 bits is written into the kernel
store through global mode registers and started by KSTART. The channels
present when KSTART is accepted are the kernel's members. The sequencer
expands each instruction into all-bank commands (ACTAB, PIMAB, PREAB, END)
and sends each command in one ``pim_clk`` cycle to every member that is
still present, on a single launch register shared by the eight channels
with a valid for each. It sends only when every such channel has room, that
is, when its count of sent minus completed commands is below FIFO_DEPTH. A
command counts as sent in the cycle in which it is launched. Completion
counts are the credits, so no credit wire exists for commands. A channel
that returns during a kernel receives nothing until the next KSTART.

A kernel runs from the accepted KSTART until every member has completed
END, and ``pim_status[0]`` is 1 for that whole time. A KSTART in that time
is dropped. The limit on the commands that a kernel may send after an ACT
and the wrap of the program counter are given in the Windsock-PRA
interface, section 5.

A partition is in PIM mode from its first all-bank command until it
completes END. In PIM mode host commands wait at the head of the host
queue until END. Before an ACTAB the partition issues PREA if any bank is
open. END issues PREA only if a bank is open and then leaves PIM mode. END,
and a PREAB that finds every bank closed, complete without a DRAM command.
Every spine command counts once in the completion count when it is done.
The sequencer sees a refresh break (section 2.3) only as later
completions.

When a member is lost, because of its channel reset or an absent link, the
sequencer sets ``pim_status[2]``, drops the channel from the members and
sends END with abort to the remaining present members once they have room.
A window that is open finishes first, and nothing is replayed.

2.5 Quiesce window
------------------

A partition requests a quiesce window when it is in PIM mode and some bank
owes 4 or more refreshes, or when it has accepted an XFER (section 2.6). The
sequencer stops before the instruction it has fetched but not started,
LOOP and NOP included, waits until every present channel has completed
every sent command, and grants the window to all eight channels at once.

Every partition joins a granted window, whether it asked or not, also
outside PIM mode. It holds host commands, row and column, from the cycle
after it sees the grant until it sees the grant fall, and its refresh stays
forced for that whole time, so that no debt is left when host traffic
resumes, unless refresh is disabled (section 2.3). A partition that
finishes early therefore waits for the slowest one, and a transfer in one channel holds the host in all eight. Each
partition closes its open banks with one PREA, issues every refresh that it
owes, runs its transfer if it has one, and raises done when no bank owes,
none is open and the transfer is done. The PREA is the only command that
closes a bank inside a window. A window therefore ends only if new debt
arrives more slowly than the window clears it, which sets the smallest
supported REFI (Windsock-PRA interface, section 4.2).

When every present channel has released, a request that is still pending
gets a second window at once. Otherwise the sequencer replays the kernel's
open row and continues at the interrupted entry. It replays only if the
last logged ACTAB was not followed by a PREAB or END, and it logs the
replayed ACTAB again with the replay flag set. If END is the next
instruction when a request arrives, END is sent, the kernel finishes, and
the window is granted from idle. An idle sequencer grants a window as soon
as no sent command is outstanding. Requests and done flags of absent
channels are ignored, and the sequencer sees requests and done flags one
cycle late through an input register. The handshake is given in the
Windsock-PRA interface, section 7.4.

Every sent command is written to the 256x34 replay log at its sent count
modulo 256. The log's 256 entries limit the commands that a kernel may send
after an ACT (Windsock-PRA interface, section 5). The fields of a log word
are shown in the following table.

=======  =====================================================
Bits     Field
=======  =====================================================
[19:0]   all-bank command as sent on ``spine_cmd``
[24:20]  kernel entry of the instruction
[32:25]  target mask, the channels the command was sent to
[33]     replay flag, set on a replayed ACTAB
=======  =====================================================

2.6 Save, restore and scalar transfers
--------------------------------------

A save of one channel moves its 32 kbit general-register image (128
registers of 256 bits) into that channel's 256x128 general store, and a
restore moves it back. Both run inside a window, so that no all-bank
command changes the registers while they move and no other command takes
the tap's column slots. An XFER that is accepted while the partition is in
a window, after it has seen the grant and before it has raised done,
starts in that window. Any other accepted XFER raises the window request
and starts in the cycle in which the partition sees the next grant. Busy
(``host_status[2]``) rises in the cycle after the start. An XFER that
arrives while another transfer waits or runs is ignored. Host commands are
held for the whole window (section 2.5), and until its last tap command
the channel also takes no PIM command, so the register tap issues exactly
one command every four cycles. The precharge and refreshes of the window
go on in the row slot at the same time.

For a save the tap issues 128 register reads (RRD), splits each 256-bit
return into four 64-bit words, and the lane writes one 128-bit entry for
every two words. Read returns cannot be held back, so during a general
save the lane accepts a word in every cycle and never withholds credit. A
save is done when the lane has reported ``spine_xfer_done`` and every word
has been pushed, and the partition then releases the window. A restore
runs the other way, from the general store through the lane, a 4-entry
skid buffer and the restore FIFO to the tap, and ends with the 128th
register write (RWR) on ``tsv_cmd``, after which the partition releases
the window. The tap keeps one pending register line, so it issues one RWR
every max(4, WL) cycles. The lane uses the store's output register as its
holding stage, which relies on the macro keeping ``rd_out`` while ``ce_in``
is low.

Each channel's eight 256-bit scalar registers occupy rows 8N to 8N+7 of the
single 64x256 scalar store. They are saved and restored by a request of
their own (32 words). The scalar port is granted to one channel for a whole
scalar transfer before the tap's first read or first restore word. The
560-cycle limit applies to the general-register image and is derived in
section 4.5.

2.7 Configuration
-----------------

Configuration arrives in-band as mode-register writes (MRW). Addresses 0x00
to 0x7F are DRAM mode registers and pass to ``tsv_cmd`` unchanged.
Addresses 0x80 to 0xBF are the partition's own registers (timing, refresh
interval, RL, WL, policy, transfer and status clear). Addresses 0xC0 to 0xFF
are global registers, which the partition forwards through the
configuration FIFO to the top's configuration hub. Both act when they reach
the head of the host queue, and a global write waits there for room in the
FIFO. The hub merges the eight channels' writes in round-robin order and
applies one per cycle. The register map is given in the Windsock-PRA
interface, section 4.

3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The clocks are listed in the following table. Every SDC clock carries the
name of its port.

=================  ===========  ==========================================
Clock              Period (ps)  Source and use
=================  ===========  ==========================================
``ck_ch0`` to 7    1111         forwarded by the host PHY, one per channel,
                                clocks the partition's host side and the
                                top's TSV port registers of that channel
``pim_clk``        1111         base-die PLL, clocks the top and the far
                                side of every crossing FIFO
``scan_clk``       10,000       test port, scan shift only
=================  ===========  ==========================================

The ``ck_chN`` clocks are mesochronous and are timed as asynchronous to each
other and to ``pim_clk``. No path joins two ``ck_ch`` domains. Crossings are
bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups, because sign-off requires
a bound on every crossing.

Two modes are timed. In ``func`` the ``ck_ch*`` clocks and ``pim_clk`` run,
with ``test_mode`` and ``scan_en`` held at 0 by case analysis. In ``shift``
``scan_clk`` runs at 10 ns with both held at 1. The test clock muxes
(wrapper ``clock_mux``) stand only at the top's roots, one for each
``ck_chN`` and one for ``pim_clk``, and select ``scan_clk`` when
``test_mode`` is 1. The partition has no ``scan_clk`` port. In ``shift`` its
constraints define ``scan_clk`` on its ``ck_ch`` and ``pim_clk`` pins, so
shift follows the functional trees and their skew budgets. Crossing
exceptions are written on pins, so that they also cover ``shift``, where
both sides of a crossing run on one clock. Capture is not a sign-off mode.

3.2 Resets
----------

Every domain has its own active-low reset, asserted asynchronously, and its
own reset synchronizer (wrapper ``reset_sync``). The top passes
``rst_chN_n`` and ``pim_rst_n`` to the partitions unsynchronized, and each
partition synchronizes them to its own clocks. The synchronizer clears two
flops asynchronously and releases them synchronously, and passes their
output through two further plain flops of the receiving clock, without an
asynchronous reset. Logic uses only the last flop, for assertion and for
release, because an assertion that reached the logic directly could fall
inside the setup window of running flops, and the issue register could then
take a command while the bank state took the reset. The logic therefore
sees an assertion only at a clock edge, the third after the reset falls, and
runs again from the fifth edge after it rises. ``test_mode`` is ORed in
after the last flop, so in ``shift`` every synchronized reset is held
inactive.

Control flops take the synchronized reset synchronously, so that every
functional flop maps to a scan flop (no ASAP7 scan flop has an asynchronous
reset). The clock must therefore run while the reset is low. In the top,
data registers carry no reset. Each side of the link between the top and a
partition also sees the other side's reset through a ``reset_sync`` of its
own clock.

A reset of one domain affects that domain alone, as the following table
shows.

========================  =====================================================
Reset asserted            Effect
========================  =====================================================
``rst_chN_n`` alone       Channel N holds ``host_stall`` high, drives NOP on
                          ``tsv_cmd``, accepts no spine transfer and reports
                          itself absent. Its bank state, refresh debt, mode
                          registers, register tap, skid buffer and
                          ``spine_stage`` valid bits are cleared, and it then
                          initializes the DRAM (section 3.3). The top holds
                          the channel's restore credits at 4, clears its sent
                          and completed counts, lane N and any scalar-port
                          grant to it, and drops the channel from a running
                          kernel, which it ends with an aborted END. The
                          other channels run on.
``pim_rst_n`` alone       The top's ``pim_clk`` logic is reset (the TSV port
                          registers run on). Every partition keeps host traffic
                          and refresh running, clears its completion count,
                          quiesce state, skid buffer, ``spine_stage`` valid
                          bits and register tap transfer state. A partition
                          in PIM mode leaves it as on an aborted END and sets
                          its kernel aborted flag. Saves, restores and
                          forwarded writes are refused, and each sets the PIM
                          reset error flag. The kernel store, the general
                          stores and the scalar store keep their contents. A
                          forwarded write that a partition took at its head
                          shortly before the reset may be lost, without the
                          PIM reset error flag.
========================  =====================================================

After either reset the partition ignores the returns of reads that were
issued before it. The link between the top and one partition is one reset
unit. Each crossing FIFO flushes both halves while either side is in reset,
and neither side accepts a transfer until both are out of reset. No port
therefore accepts a transfer while the logic behind it is in reset. A
partition reports itself present again (``spine_present``) only when both
halves of every FIFO have left flush, its counts and quiesce state are
zero, and its skid buffer, ``spine_stage`` valid bits and tap transfer
state are empty, so that no word of an earlier transfer can enter a FIFO
ahead of the next one. On that edge the top sets the channel's credits to
their full value and its counts to zero, and it may send a command in the
next ``pim_clk`` cycle.

Presence does not wait for the DRAM start-up of section 3.3, so after
``rst_ch_n`` a channel reports itself present about 340 cycles before its
``host_stall`` falls. A KSTART in that time makes the channel a member, and
the kernel and its windows wait until the start-up ends.

3.3 Channel initialization
--------------------------

The DRAM is not reset with the channel. After ``rst_ch_n`` the partition
keeps ``host_stall`` at 1, waits 64 cycles so that any command issued
before the reset has finished (the longest time the 6-bit timing registers
can hold), issues PREA, waits tRP, and starts every bank with 8 refreshes
owed. It issues these as forced refreshes and then lets ``host_stall``
fall. The debt of 8 assumes the worst that a bank may have owed at the
reset. A bank that owed less receives refreshes it did not need, which do
no harm. The sequence on ``tsv_cmd`` is given in the Windsock-PRA
interface, section 8.3.

The steps at the top's pins with the reset register values are shown in the
following table, with cycles counted from the one in which ``rst_chN_n``
rises. The target of a forced refresh is chosen a cycle ahead, and one that
finds no forced bank ready waits for the lowest-numbered one (section 2.3).
With tRFCpb = 32 each bank is ready again just as its turn comes round, so
every round after the first loses one cycle after its REFPB of bank 0, and
the 256 REFPB take 263 cycles. Banks 1 to 3 accrue a refresh during the
sequence and each gets a ninth REFPB.

==========================================  =======  =======
Step                                        Cycles   Cycle
==========================================  =======  =======
``rst_chN_n`` rises                                  0
synchronizer release                        4        4
wait before the PREA                        64       68
TSV port register: PREA on ``tsv_cmd_chN``  1        69
PREA to the first REFPB (tRP)               14       83
256th REFPB, eight to every bank            262      345
ninth REFPB of banks 1 to 3                 5        350
``host_stall_chN`` falls                    1        351
==========================================  =======  =======

These cycles are the same in every channel.

The DRAM keeps accruing refreshes through the reset, so a long
``rst_chN_n`` uses up the margin that a bank has left below 8.

4 Crossings
===========

4.1 Crossing list
-----------------

Every crossing lies inside the partition. Every ``spine_*`` port between a
partition and the top is therefore in the ``pim_clk`` domain, and the
``tsv_*`` ports are in the channel's ``ck_ch`` domain on both sides. The
crossings are listed in the following table.

====================  ===============  ================  ==========================
Crossing              Direction        Width             Scheme
====================  ===============  ================  ==========================
save FIFO             ck_ch to pim     64 data, 2 tag    Gray pointers, qualified
                                                         data, depth FIFO_DEPTH
restore FIFO          pim to ck_ch     64 data, 2 tag    same
command FIFO          pim to ck_ch     20 (one command)  same
configuration FIFO    ck_ch to pim     6 address,        Gray pointers, depth 4
                                       16 data
completion count      ck_ch to pim     5                 Gray count, ``sync_cell``
quiesce request,      ck_ch to pim     1 each            level, ``sync_cell``
done
quiesce grant         pim to ck_ch     1                 level, ``sync_cell``
transfer request      ck_ch to pim     1 toggle, 2 op    toggle, qualified op
transfer done,        pim to ck_ch     1 each            toggle or level,
scalar grant                                             ``sync_cell``
presence              pim to ck_ch     1                 level, ``sync_cell``
resets                into each                          ``reset_sync``
                      domain
====================  ===============  ================  ==========================

Every crossing path, resets included, is bounded to 500 ps with
``set_max_delay -ignore_clock_latency`` and has
``set_false_path -hold``. Half a period keeps the bits of a Gray pointer
within one receiving cycle of each other, and it keeps each pointer inside
one cycle of the receiving clock, which the loops below assume.

A crossing that enters the partition at a pin is bounded in two shares.
These are the quiesce and scalar grants from the top's ``pim_clk``
registers and the resets ``rst_ch_n`` and ``pim_rst_n``. The top keeps
300 ps up to the partition pin, and the partition keeps 200 ps from the pin
to the synchronizer, on top of the pin's input delay. A reset port of the
top keeps the whole 500 ps to the top's own ``reset_sync`` stages. Flat
timing checks each of these paths against the whole 500 ps.

4.2 Restore skid loop
---------------------

The lane's restore words enter a 4-entry ``pim_clk`` skid buffer at the
partition's spine input, credited to the lane, which writes the restore FIFO
whenever the FIFO has room. The boundary is then outside the FIFO's loop.
The skid loop runs from the cycle a word is launched until the lane can
launch another word on the credit that word returns, as counted in the
following table.

=====  ====================================================================
Cycle  Event
=====  ====================================================================
0      word on ``spine_restore_*`` from the lane's launch register
1      word held in the skid buffer
2      word written into the FIFO, credit launch register set
3      ``spine_restore_credit`` high, the lane's credit count updated at the
       end of the cycle
4      next word on the returned credit
=====  ====================================================================

The loop is 4 cycles, and 4 credits cover it, so the lane sends one word per
cycle as long as the FIFO accepts one per cycle. The RTL must keep the skid
loop at 4 cycles or less, because a longer loop would need more entries.

4.3 FIFO loop
-------------

A crossing FIFO runs at one word per cycle only when its depth covers its
loop, from a write until the writer can write that slot again. The write
side updates its Gray pointer with the write. The read side synchronizes it
in two stages, registers a valid flag and reads the head, which updates the
read pointer. The write side synchronizes that pointer in two stages and
writes the slot in the next cycle. With w1 and w2 the waits from a pointer's
launch to the first receiving edge that takes it, the loop is

  L = 1 (stage 2) + 1 (valid flag) + 1 (read) + 1 (stage 2) + 1 (write)
  + w1 + w2 = 5 + w1 + w2 cycles.

Each wait lies between 0 and 1 cycle when the first stage settles cleanly,
and a first stage that resolves late at the worst phase adds one cycle. The
500 ps bound keeps the two crossings from both missing an edge. The loop is
therefore

* 6 cycles when both first stages settle cleanly, because at equal
  frequency the two waits add to one cycle,
* 7 cycles when one first stage resolves late at the worst phase,
* 8 cycles as the bound that takes each wait at a full cycle with one late
  resolution, which also covers a small frequency offset between the
  forwarded clock and the PLL.

Depth 8 covers the whole range and sustains one word per cycle. Depth 4
moves 4 words per loop, which is 4/6, about two thirds of a word per cycle,
at the clean phase and 4/8 at the bound. Depth 16 gains nothing over 8.

4.4 Save FIFO occupancy
-----------------------

During a general save the tap writes at most one word per ``ck_ch`` cycle
(four words per read, at most one read every four cycles) and the read side
pops every cycle it is not empty. A word is popped at most 5 cycles after it
was written (stage 1 with a late resolution, stage 2, valid flag, read), so
at most 5 words are unread at any time while the lane takes words. The
write side sees a slot free L cycles after writing it, so its own count of
written and not yet freed words is at most the number of writes in L
cycles, which is 8.

Read returns cannot be held back, so the tap issues a read only when the
read's four words, the words of every read still in flight and the words
in its buffer fit in its buffer and the save FIFO's free room together. A
lane that stops taking words, for any number of cycles, therefore loses no
word. The FIFO fills, the reads in flight land in the buffer, and the tap
waits. The buffer holds ``TAP_LINES`` = 6 lines of four words. At one read
every four cycles a read's words are reserved from its grant to their
write into the FIFO, about RL + 6 cycles, and a word written stays counted
for the L = 8 cycles the write side needs to see its slot free. The
24-word buffer and the 8-word FIFO hold this for RL up to 16, the reset
value, so the tap keeps its pace of one read every four cycles there. At a
larger RL the tap waits for room between some reads, and the save takes
longer than section 4.5 gives.

The register tap asserts the following bounds in the RTL. The benches run
these assertions, and synthesis leaves them out.

* Its buffer never holds more than 24 words.
* No returned line finds the buffer full.
* The save FIFO's write-side count stays within its depth.
* The buffered, counted and in-flight words never exceed the 32 words of
  buffer and FIFO.

The partition bench holds ``pim_clk`` for 8 and for 300 cycles in the
middle of a save and checks the saved image and that the tap waited for
room (``test=save``).

4.5 Save and restore cycle counts
---------------------------------

Both counts are in ``pim_clk`` cycles at equal ``ck_chN`` and ``pim_clk``
frequencies, taken at the top's pins, and start in the cycle in which
``host_status_chN[2]`` (busy) rises. The save count
(``FIGURE save_cycles``) ends when ``host_status_chN[3]`` (done) rises, and
the restore count (``FIGURE restore_cycles``) at the 128th RWR on
``tsv_cmd_chN``. The wait from the XFER write to busy comes before both
counts and is derived at the end of this section. Inside the window only a
host command of the start cycle can compete with the tap (see below), so
its 128 commands take 128 x 4 = 512 cycles. The rest of each count is
pipeline and crossing. Every crossing is taken at its worst phase, so the
sums are upper bounds. The save count is shown in the following table.

========================================================  =======  =======
Step                                                      Cycles   Cycle
========================================================  =======  =======
busy on ``host_status_chN[2]``, transfer state set                 0
issue register, TSV port register: first RRD on           2        2
``tsv_cmd_chN``
127 further reads, one every 4 cycles                     508      510
read latency RL (16 at reset)                             16       526
top's ``tsv_rdata`` register, tap capture                 2        528
four words into the save FIFO                             4        532
FIFO crossing to the ``spine_save_*`` launch register     5        537
last entry written, ``spine_xfer_done`` pulse             1        538
pulse to toggle, synchronizer with late resolution        4        542
status register, ``host_status_chN[3]`` high              1        543
========================================================  =======  =======

The table assumes that the first RRD follows busy by two cycles. Host
commands are held only from the cycle after the partition sees the grant,
while the transfer starts in the cycle in which it sees it, so a host WR
can still issue in the start cycle. The first RRD then waits for tWTR, up
to tWTR - 1 cycles longer than the table shows. A save therefore takes at
most 527 + RL + (tWTR - 1) cycles, which is 550 at the reset values of
RL = 16 and tWTR = 8, 10 cycles under 560. Above RL = 16 the tap waits for
room between reads (section 4.4), so the figure holds for RL up to 16.

The restore count is shown in the following table.

========================================================  =======  =======
Step                                                      Cycles   Cycle
========================================================  =======  =======
busy on ``host_status_chN[2]``, transfer request toggle            0
synchronizer with late resolution, ``spine_xfer_valid``   4        4
general store read, first word on ``spine_restore_*``     3        7
511 further words, one per cycle                          511      518
skid buffer, FIFO write                                   2        520
FIFO crossing with late resolution, valid flag, read      5        525
RWR in the issue register                                 1        526
TSV port register: 128th RWR on ``tsv_cmd_chN``           1        527
========================================================  =======  =======

The table gives 527 cycles (512 + 15). The tap's own pace gives the same
figure. Its first RWR reaches ``tsv_cmd_chN`` in cycle 19, four words after
the first word is read from the FIFO, and 127 more at one every 4 cycles
end in cycle 19 + 508 = 527. As for a save, a host command can still issue
in the start cycle. A host RD there is on ``tsv_cmd_chN`` in cycle 1 and
holds the first RWR until cycle 1 + tRTW. A restore therefore takes at most
527 + max(0, tRTW - 18) cycles, which is 527 at the reset value of
tRTW = 6, 33 under 560, and 572 at tRTW = 63. It meets 560 for tRTW up to
51. The tap issues one RWR every max(4, WL) cycles, so each cycle of WL
above 4 adds 127 cycles, and the restore meets 560 only for WL up to 4 (4
at reset). Both counts also assume tCCD of 4 or less (2 at reset). The
general store read and the lane's launch register rest on the typical-only
SRAM view, so those steps are estimates.

At FIFO_DEPTH 4 both transfers run at about two thirds of a word per cycle,
so 512 words take about 770 cycles and a transfer about 800 cycles, which is
over the limit.

The wait from the XFER write to busy (``FIGURE window_wait_cycles``) is
counted in the same cycles, from the cycle in which the XFER is on
``host_cmd_chN`` (cycle 0) to the first cycle of busy. An XFER is a
partition write, so it is taken at the head of the host queue in the cycle
in which it arrives there, in PIM mode and in a window as well. That is
cycle T = 2 + S, where S counts the cycles with ``host_stall_chN`` at 1 from
cycle 0 on, as in the issue-cycle equation of the Windsock-PRA interface,
section 8.1. With the sequencer idle and no window open, busy then follows
in the steps of the following table.

========================================================  =======  ==========
Step                                                      Cycles   Cycle
========================================================  =======  ==========
XFER on ``host_cmd_chN``                                           0
port register, decode register: XFER taken at the head    2 + S    T = 2 + S
transfer waiting, window request register                 2        T + 2
request synchronizer with late resolution                 3        T + 5
``spine_quiesce_req`` launch, sequencer input register    2        T + 7
sequencer takes the request, grant register               2        T + 9
grant synchronizer with late resolution, transfer start   3        T + 12
busy on ``host_status_chN[2]``                            1        T + 13
========================================================  =======  ==========

A window that is granted before cycle T changes only the start of this
sequence. If the partition has not yet raised done in it, the transfer
starts in that window and busy follows in cycle T + 2. If the partition
has already raised done, it raises its request only after it sees the
grant fall, and its request register is set in cycle E + 5, where E is the
first cycle with ``pim_status[1]`` at 0 after that window. The steps of the
table then run as if the XFER had been taken in cycle E + 3. Outside a
kernel, busy is therefore high at the latest in cycle

  max(T, E + 3) + 13 = 15 + S + R,  with R = max(0, E + 3 - T),

where E belongs to the last window granted before cycle T. This is the rule
for the wait at equal clock frequencies. The top testbench checks it for
every transfer that no kernel overlaps, in every run, and fails the run on a
miss. It allows one cycle more, because it reads the ``pim_clk`` count at
``ck_chN`` edges. The runs meet the testbench's bound with at least 3 cycles
to spare.

R is the rest of a window that other channels hold open. A window ends when
its transfers and refreshes are done (section 2.5), and a transfer ends
within a fixed number of cycles (the counts above at the reset values), so
R is bounded for every supported REFI. S has no bound in general. Host
commands ahead of the XFER wait in PIM mode until END, and they stay held
through windows that follow each other whenever they cannot become legal in
the few cycles between two windows. A read to a bank that the window
closed, for example, needs its reopening ACT and then tRCD. The wait is
therefore bounded exactly when S is. S is 0 when no host command ahead of
the XFER is held, for example when the host sends the XFER after its
earlier commands have issued. The host controller already counts S for the
issue-cycle equation.

A running kernel adds to R the rest of the instruction in progress and the
completion of the commands already sent (section 2.3). After a window that
the partition had already finished, the sequencer can also resume the
kernel for one more instruction, because the partition's request follows
its done by one cycle and can arrive after the sequencer has decided. The
rule is therefore stated and checked outside a kernel only.

The figures measured by the top testbench's workload run in R44's
sign-off are given in the following table, with the derived bounds at the
reset register values. Every figure is the largest over all transfers of
the run, in which all eight channels save and restore general and scalar
registers at once.

========================  =============  =================  =============
Figure                    Derived bound  Top testbench      Limit
========================  =============  =================  =============
``save_cycles``           550            539                560
``restore_cycles``        527            523                560
``host_latency_cycles``   4              4                  5
``window_wait_cycles``    15 + S + R     637                15 + S + R
========================  =============  =================  =============

4.6 Crossing exceptions in scan shift
-------------------------------------

The crossing exceptions are written on pins, so they also apply in the
``shift`` mode, where ``scan_clk`` clocks both sides of every crossing. There
the hold false paths to the synchronizer first stages and from the FIFO
storage to the read side lie inside one clock. They are safe because
``scan_en`` is 1 in that mode (by case analysis and at the pins), so every
SDFH flop captures its ``SI`` pin and never its ``D`` pin. The paths that
these exceptions end on are therefore never sampled while shifting. The shift
paths themselves (``QN`` to the next ``SI``) carry no exception and keep their
hold checks, and the scan shift simulation clocks a pattern through every
chain.

4.7 FIFO_DEPTH
--------------

FIFO_DEPTH sizes the save, restore and command FIFOs. It may be 4, 8 or 16
only, because Gray pointers need a power of two. The value is set in the
package ``windsock_pkg`` and checked there by an elaboration-time assertion,
which stops elaboration with an error for any other value. It is never
overridden at instantiation.

FIFO_DEPTH is 8. Depth 4 cannot keep save and restore within 560 cycles
(section 4.5). Depths 8 and 16 were compared at the first synthesis of the
partition, in two runs of a plain Yosys and ABC mapping at SS that differed
only in FIFO_DEPTH, with the results in the following table.

==========  ======  ==========
FIFO_DEPTH  Cells   Area (µm²)
==========  ======  ==========
8           28,156  3,843
16          33,302  4,573
==========  ======  ==========

Depth 16 costs 5,146 cells and 730 µm² more without a gain in rate, so the
depth is 8. The command credit rule (sent minus completed below
FIFO_DEPTH) also keeps the outstanding count below 16, so the 5-bit Gray
completion count never wraps past an uncompleted command.

5 Interfaces and budgets
========================

5.1 Port budgets
----------------

The budgets of the top's ports count from the mean clock arrival at the
registers, through ``at_mean_arrival``. The top's only ``ck_chN`` registers
are the TSV port registers, so they also give the reference for the host
ports, and their tree is balanced to the partition's. The budgets in
``func`` are given in the following table.

===========================  =====  ============  ==============  ===================
Ports                        Dir    Clock         Max / min (ps)  Driver, load
===========================  =====  ============  ==============  ===================
``host_cmd_chN[55:0]``       in     ``ck_chN``    445 / 30        BUFx4_ASAP7_75t_L
``host_stall_chN``           out    ``ck_chN``    445 / 30        3 fF
``host_status_chN[7:0]``     out    ``ck_chN``    445 / 30        3 fF
``tsv_cmd_chN[55:0]``        out    ``ck_chN``    555 / 40        6 fF
``tsv_rdata_chN[255:0]``     in     ``ck_chN``    555 / 30        BUFx4_ASAP7_75t_L
``tsv_wdata_chN[255:0]``     out    ``ck_chN``    555 / 40        6 fF
``pim_status[3:0]``          out    ``pim_clk``   445 / 30        3 fF
``scan_in``                  in     ``scan_clk``  4000 / 30       BUFx4_ASAP7_75t_L
``scan_out``                 out    ``scan_clk``  4000 / 30       3 fF
every other port, clocks                                          BUFx4_ASAP7_75t_L,
too                                                               3 fF
===========================  =====  ============  ==============  ===================

The scan ports are timed in ``shift`` only. The partition's host ports
carry the same budgets as the top's, because they abut the top's north edge
with no logic between. The budgets of ``host_status``, ``pim_status`` and the
scan ports are the team's.

5.2 Boundary budgets
--------------------

The partition's ``tsv_*`` and ``spine_*`` ports face registers of the top.
The top times these paths through the partition's Liberty against its own
tree, so the two levels' clock arrivals must match. The partition's mean
arrival and the top's arrival at the registers on the other side of each
boundary path must lie within 20 ps of each other at the slow and at the
fast corner, as the flat-timing script measures.

Each side's starting budget is half of what the period leaves after the
setup uncertainty, the 20 ps level match and 30 ps of derate on the clock
legs that the two levels do not share:

  (1111 - 35 - 20 - 30) / 2 = 513 ps.

In the partition's SDC this is a max delay of 1111 - 35 - 513 = 563 ps on
every ``tsv_*`` and ``spine_*`` port, which leaves the partition 513 ps after
its own uncertainty. Hold across the boundary needs 30 ps (10 ps uncertainty
and the 20 ps level match), split as 15 ps on each side. It is written as a
min input delay of 15 ps and a min output delay of -5 ps, so that with the
10 ps hold uncertainty a partition output changes no earlier than 15 ps
after its clock. These budgets are revised from placed timing.

6 Clock plan
============

6.1 Trees
---------

The insertion-delay targets, before offsets, are given in the following
table.

================================================  ===============================
Tree                                              Target
================================================  ===============================
``ck_ch`` in the partition, from its pin          at most 350 ps
``pim_clk``, from the top root to every register  at most 600 ps
``pim_clk`` inside the partition, from its pin    at most 200 ps of the 600 ps
``ck_chN`` in the top, to the TSV port registers  the partition's mean arrival,
                                                  within 20 ps
================================================  ===============================

Unscheduled skew is at most 80 ps within a partition and 100 ps through the
hierarchy, for each clock. Trees use LVT buffers on M5 and M6, with double
spacing on the tree builder's root nets. The ``pim_clk`` root is at the
centre of the top's south edge, with a trunk along the spine to the
partitions' pins, repeated at most every 50 um so that its delay is mostly
cell delay and scales between the corners as the register tree does. The test clock mux of ``ck_chN`` sits at
the north end of a channel beside partition N, so that the partition's pin
and the spine's TSV port registers of that channel hang on one root.

6.2 Offsets
-----------

Planned offsets lie within 150 ps either way and each lands within 20 ps of
plan. An offset made of cells or wire shrinks from the slow to the fast
corner (a BUFx4 goes from about 43 ps to 25 ps), so every offset has a
planned value at SS and at FF, and both are checked. A cell-built offset of
more than about 46 ps drifts by more than 20 ps between the corners, so one
value cannot serve both. Early offsets are made by taking clock pins from an
earlier point of the tree, and late ones with ``insert_buffer -load_pins``
after the tree, leaf net by leaf net. The Windsock-PRA skew schedule keeps
every register with its reason, planned offsets and routed arrivals. The
first plan is given in the following table.

===============================  =======  ==============  ==============  ==========
Group                            Level    SS (ps)         FF (ps)         Reason
===============================  =======  ==============  ==============  ==========
clock pins of the 11 SRAMs       top      -60 (estimate)  about -35       SRAM read
                                                          (estimate)
lane capture registers of        top      late, planned   late, planned   SRAM read
scalar-store reads                        from placed     from placed
                                          timing          timing
decode registers at n+2          channel  early, planned  early, planned  issue loop
                                          from placed     from placed
                                          timing          timing
===============================  =======  ==============  ==============  ==========

The SRAM offset also takes most of the 50 ps macro hold (55 ps with the 10%
derate on typical-only views). At FF about 26 ps to 46 ps of data delay
remain to be added, so each SRAM input needs at most one hold buffer. These
figures rest on the typical-only SRAM views and are estimates.

Port registers, the issue register, bank state, FIFO storage and pointers,
and synchronizers take no offset. A port register must stay near the mean
arrival, because port budgets count from it and sign-off holds port
registers within 5% of the period or 30 ps of it. The bank state and the
issue register form a self-loop that an offset cannot help. FIFO storage,
pointers and synchronizers are timed by bounds that ignore clock latency,
so an offset there would move the real arrival without being seen, and it
would cut the settling time between synchronizer stages.

6.3 Scan order
--------------

Scan chains are ordered by offset group, from late to early. Each shift
path then runs from a later clock to an earlier or equal one, and its hold
is met with the offset in its favour. Where a chain must enter a later
group, a lockup latch (DLLx1) is inserted at the entry. It holds the data
for half a ``scan_clk`` period, which covers any offset within 150 ps.

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition was first estimated at about 5,600 flops and 18,400 other
cells. As SDFHx1 scan flops (0.36 µm²) the flops take about 2,000 µm², and
the other cells at about 0.07 µm² each take about 1,300 µm², which makes
3,300 µm² of cells after scan and a first outline of 3,300 / 0.62 =
5,320 µm², about 80 x 66.5 µm. The outline is recomputed from each
synthesis, with the width held at 80 µm and the height following the
measured area. The frozen RTL has 6,155 flops and 4,733 µm² of cells after
scan replacement (run R6), so the core needs 4,733 / 0.62 = 7,634 µm² and
the outline is 80.00 x 101.52 µm.

Utilization is the standard-cell area after scan replacement over the core
area at the floorplan, and it is held to 62% ± 1%. The figure after hold
repair and the clock tree is reported as well.

Data flows from north to south. ``host_port`` is placed at the north,
``issue_loop`` and ``refresh_scheduler`` in the middle, and
``register_tap``, the crossing FIFOs and ``spine_stage`` at the south, next
to the pins they drive.

7.2 Partition pins
------------------

East and west edges of the partition carry no pins. The pins on the other
two edges are listed in the following table.

=====  ===========================================================  =====  =========
Edge   Pins                                                         Count  Layers
=====  ===========================================================  =====  =========
north  ``host_cmd`` 56, ``host_stall`` 1, ``host_status`` 8          65     M3, M5
south  ``tsv_*`` 568, ``spine_*`` 194, scan 24, ``test_mode``,       792    M3, M5
       ``scan_en``, ``pim_clk``, ``pim_rst_n``, ``ck_ch``,
       ``rst_ch_n``
=====  ===========================================================  =====  =========

The 194 spine pins are 92 inputs and 102 outputs, as listed in the
Windsock-PRA interface, section 2.1. South-edge pins follow the order of
the top's TSV pins. ``ck_ch`` and ``rst_ch_n`` sit at the east end of the
south edge, and ``pim_clk`` and ``pim_rst_n`` at its centre.

The south edge is the densest. Its 792 pins on 80 µm are about 396 pins on
each of M3 and M5, one every 202 nm. M3 has a 36 nm pitch and M5 a 48 nm
pitch, so a pin takes about one M3 track in five or one M5 track in four,
which leaves the tracks between pins for access from inside.

7.3 Top outline
---------------

The die is 675.7 x 205.2 µm (run R12 of the top). Its width is eight
partitions of 80 µm and seven channels of about 5.1 µm, which the placement
grid of 0.432 µm sets. Its height is the partition's 101.5 µm over a spine
of 103.7 µm. The general stores set the spine's height. Their 84 µm of
macro with a 4 µm halo above and below makes 92 µm, the band of TSV port
registers along the south edge takes 8.64 µm, and the rest is left for the
lane logic's outputs and the buffering of the TSV nets. The first estimate,
with a partition 66.5 µm high, was 675 x 171 µm.

The spine is about a quarter used. Its 675.7 x 103.7 = 70,070 µm² hold about
13,200 µm² of SRAM (eight general stores of 1,404 µm², the scalar store of
1,556 µm², the replay log of 375 µm² and the kernel store of 68 µm²) and
about 3,100 µm² of the top's own cells, 23% in all.

Partitions sit flush with the north edge. The 5 µm channels, within the
10 µm limit, carry ``ck_chN`` and ``rst_chN_n`` to the spine and stitch the
power grid. The channel east of partition N holds the test clock mux of
``ck_chN`` for N from 0 to 6, and the channel west of partition 7 holds the
mux of ``ck_ch7`` as well.

7.4 SRAM placement
------------------

Under each partition lie its general store, with its pins (left edge, M4)
facing its lane logic and a 4 µm halo, and its TSV port registers in a band
along the south edge. The scalar store, kernel store, replay log, sequencer
and configuration hub sit at the centre of the spine, under ``channel_3``
and ``channel_4``. TSV pins leave the south edge on M5 and M7 under their
partition, 568 per partition, which is 284 on each layer or one every
282 nm. ``pim_clk``, ``pim_rst_n``, ``pim_status`` and the test ports use
the centre of the south edge.

7.5 Routing layers
------------------

Routing layers are divided between the levels as shown in the following
table.

=========  ==========  =====================================================
Level      Layers      Use
=========  ==========  =====================================================
partition  M1 to M6    signals on M2 to M6, M1 and M2 rails, M5 and M6
                       straps, power pins on M6
top        M2 to M7    signals, over the partitions on M7 only
top        M8, M9      power mesh fed from bumps at a 40 µm pitch, given to
                       sign-off as sources
=========  ==========  =====================================================

The macros obstruct M1 to M4, so the TSV nets cross the general stores on
M5 and M7.

8 Scan, power and size
======================

8.1 Scan
--------

Every functional flop becomes an SDFH scan flop (QN only, so chains invert)
by the project's own script after the floorplan, and chains are stitched by
placement after global placement. A chain holds one clock domain and at
most 600 flops, and no chain ends on a synchronizer's first stage, so that
no scan output is driven from a flop with an asynchronous functional input.
Scan ports stand in the RTL, with outputs tied low until stitching, and are
listed as inserted. Neither level has a clock gate. Both flows keep ICG
cells out of synthesis and repair, so every flop is clocked in every
cycle. A later power change that gates clocks would use ICGx cells with SE
on ``scan_en``, so that shift reaches every flop. The planned chains are
given in the following table.

=========  =======  ===========  =================  ==========
Level      Chains   Domain       Flops (estimate)   Per chain
=========  =======  ===========  =================  ==========
channel    0-9      ``ck_ch``    about 4,500        about 450
channel    10-11    ``pim_clk``  about 1,100        about 550
windsock   96-103   ``ck_chN``   568 per channel    568
windsock   104-111  ``pim_clk``  about 2,400        about 300
=========  =======  ===========  =================  ==========

8.2 Power
---------

The static IR drop of 3% per rail is divided as 1% in the partition and
2% in the top. A partition's rails are fed from the top's mesh through its
M6 pins, so a partition cell sees the top's drop at those pins plus the
partition's own drop, and the two shares add up to the 3% limit. At the
typical 0.7 V supply the shares are 7 mV and 14 mV. IR analysis takes 3 mW
for each of the eight general stores and 1.5 mW for each of the three other
SRAMs, 28.5 mW of macro power in the top.

8.3 Hold buffers and threshold voltage
--------------------------------------

Hold buffers stay under 8% of cell area at each level, about 264 µm² in the
partition and about 250 µm² in the top. The top's budget includes one hold
buffer (HB1xp67, 0.058 µm²) for each of its 1,465 SRAM inputs, about
85 µm². The 1,465 inputs are 138 for each general store (8 address, write
and enable, 128 data), 264 for the scalar store, 53 for the kernel store and
44 for the replay log. SLVT cells are at most 35% of cells at each level,
and LVT is unrestricted.

8.4 Size
--------

The locked ``cells`` figure is a ceiling on the synthesized count at twice
the estimate, because synthesis settings alone move the count by half.
Sign-off allows 1.5 times the locked figure. The outline follows the
measured cell area, not the ceiling. The estimates, locked figures and
sign-off limits are given in the following table.

=====================  ================  ================  ===================
Level                  Estimate (cells)  Locked ``cells``  Allowed by sign-off
=====================  ================  ================  ===================
channel                24,000            48,000            72,000
windsock (own cells)   16,000            32,000            48,000
=====================  ================  ================  ===================

The top's own cells are estimated at about 3,100 µm². The 4,544 TSV port
registers and about 2,400 ``pim_clk`` flops take about 2,500 µm², and about
9,000 other cells take about 600 µm².

8.5 Spare cells
---------------

Each level carries spare cells for a metal-only logic change, about 1% of
its cells, added after global placement so that the floorplan's
utilization stays that of the synthesized logic. They come in groups of 12,
each with its own tie-low cell, on an even grid over the partition's core
and over the top's spine, at least 3 µm from a macro or partition. The mix
of one group is given in the following table.

========================  =====  ==============================================
Cell                      Count  Use
========================  =====  ==============================================
INVx2                     2      inversion, and the select of an AO22 mux
BUFx2                     2      buffering, or a delay on a hold path
NAND2x1, NOR2x1           2, 2   two-input logic
AOI21x1, OAI21x1          1, 1   and-or and or-and terms
AO22x1                    1      two-input multiplexer with an inverter
DFFHQNx1                  1      one more state bit
TIELOx1                   1      holds every input of the group low
========================  =====  ==============================================

The cells are RVT, since they only leak until they are used. Every input of
a group, the flop's clock among them, is held low by its tie cell, so no
spare switches and none is on a clock network. The gates, buffers and tie
cells are kept by dont_touch. The flops are left free, because a
dont_touch flop stops the clock tree builder. A change connects a spare by
its outputs and inputs in metal, and leaves the rest of the group tied.

9 Verification plan
===================

The checks are listed in the following table. Figures that a run measures
are given with the run that made them (section 4.5).

==================================  ==============================================
Check                               Scope
==================================  ==============================================
sequencer model (``make model``)    Murphi model of the sequencer's messages with
                                    two channels: commands, credits, completions,
                                    quiesce windows, replay, kernel end,
                                    ``rst_ch_n`` and ``pim_rst_n``. A message that
                                    a state does not expect is an error. Checks
                                    ownership, order, no ACT to an open bank after
                                    a window, and deadlock.
issue-loop model                    Murphi model of the issue loop cycle by cycle,
(``make model``)                    with its bank table, the grant masking and the
                                    column-blocks-row rule, at two banks and
                                    timing values of 2 and 3.
top testbench                       ``windsock_tb``, self-checking, with a
                                    DRAM-side model that checks every command's
                                    legality, refresh debt at most 8 and refresh
                                    deadlines, and that is not reset with a
                                    channel. Runs: ``+test=workload``,
                                    ``window``, ``last_instruction``,
                                    ``bank_meet``, ``phase``, ``channel_reset``,
                                    ``pim_reset``, ``global_writes``, ``status``,
                                    ``row_ownership``, ``transfer_window`` and
                                    ``reset_mid_restore``.
partition testbench                 ``channel_tb``, the partition alone with a
                                    spine model and the same DRAM-side model.
                                    Runs: ``+test=host``, ``stall``, ``mrw``,
                                    ``refresh``, ``contend``, ``pim``,
                                    ``quiesce``, ``save``, ``scalar``,
                                    ``chreset`` and ``pimreset``.
sign-off                            ``signoff run`` on the partition and the top,
                                    each with a run of its testbench.
four-state simulation               ``make xcheck``, Icarus, no control output
                                    unknown after reset.
depth check                         ``make depth-check``, elaboration with
                                    FIFO_DEPTH 12 must fail.
scan shift simulation               ``scripts/scan_shift.py``, a pattern shifted
                                    through every chain of both levels.
flat timing                         ``scripts/flat_timing.tcl``, both levels
                                    linked, SS and FF, both modes, with the level
                                    mismatch reported.
skew schedule                       ``scripts/skew_schedule.tcl``, routed offsets
                                    against the plan at SS and FF.
clock and size targets              ``scripts/clock_targets.tcl``, at each level:
                                    insertion delay, skew, hold buffer area, SLVT
                                    share and utilization.
floorplan and scan targets          ``scripts/check_floorplan.tcl``: utilization,
                                    keep-outs, pin sides, macro orientation,
                                    chains, routing layers.
==================================  ==============================================

The top testbench checks the issue-cycle equation of the Windsock-PRA
interface, section 8.1, for every host command, and the partition
testbench checks that selected host commands issue in their first legal
cycle. The workload run has all eight channels saving and restoring
general and scalar registers at once and prints the figures of section
4.5. The top's sign-off goals bound ``save_cycles``, ``restore_cycles`` and
``host_latency_cycles`` at 560, 560 and 5. The run also gives the activity
for power. Every test of a reset asserts it alone in mid-kernel and
mid-save traffic and makes an access in the first cycle after it ends.
What the two models leave out is listed in Model checking of the sequencer
protocol and the issue loop, sections 2.3 and 3.3.

10 Risks
========

The known risks are listed in the following table.

=== ======================================  ======================================
No. Risk                                    Handling
=== ======================================  ======================================
1   The issue loop reads, decides and       Logic only, about 900 ps at SS. The
    writes 32 banks in one cycle at SS,     fallback is an output register and a
    with no help from offsets.              latency of 5.
2   SRAM reads across the spine, above all  SRAM clock offsets and late lane
    scalar-store reads into the outer       capture registers, from placed timing
    lanes.                                  (estimate).
3   Offsets push hold onto FIFOs, scan      No offsets on those registers, scan
    chains, SRAM inputs and port registers  order by offset group, one hold buffer
    at FF, and offsets shrink between       per SRAM input, offsets planned at SS
    corners.                                and FF.
4   Save and restore loops against          Skid buffer, depth 8, transfers inside
    FIFO_DEPTH and the 560-cycle limit.     a window, cycle counts in section 4.5,
                                            measured by the workload.
5   The two levels' clock arrivals must     Flat-timing script at both corners.
    match within 20 ps at both corners.
6   Pin density on the partition's south    One pin per four or five tracks on M3
    edge.                                   and M5.
=== ======================================  ======================================
