============================
Windsock-PRA design review
============================

1 First review
==============

The architecture was reviewed by working concrete cases through it before
design work began, and each finding in the following table is a case that
failed, with the change that closed it and the run that covers it. Runs
named ``+test=`` belong to the top testbench unless the partition
testbench is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A window opened for one refresh in channel 3 precharges only bank 7
       of channel 3. The logged ACT is then replayed to all eight channels,
       and 255 of 256 banks get an ACT while open.
     - critical
     - A window is granted to all eight channels, and each precharges all
       banks and issues every due or postponed refresh before it releases.
       The row is replayed only if the log shows it open at the stop point.
     - ``make model`` (sequencer model), ``+test=window``
   * - DR-2
     - A quiesce request meets the kernel's last instruction. The sequencer
       reopens a finished row and runs past the kernel's end into stale
       kernel-store entries.
     - high
     - A request that meets the last instruction lets the kernel finish and
       is granted from idle.
     - ``make model`` (sequencer model), ``+test=last_instruction``
   * - DR-3
     - Read returns cannot be held back. A lane that withholds credit while
       eight lanes contend for the single-port scalar store overflows the
       tap's 12 words of buffering. Issuing reads only against reserved
       space allows 3 reads in flight and about 1,150 cycles per save.
     - critical
     - During a general save the lane accepts a word every cycle and never
       withholds credit. The scalar port is granted to one channel for a
       whole scalar transfer before the tap's first read. The save FIFO
       occupancy is bounded and asserted.
     - ``+test=workload`` with all eight channels saving at once, its
       overflow assertion and ``FIGURE save_cycles``, ``+test=save`` and
       ``scalar`` of the partition testbench
   * - DR-4
     - Ready flags registered a cycle ahead miss the current grant. A
       refresh of bank 5 at cycle k and a host ACT to bank 5 at k+1 both
       pass, ACTs to banks 4 and 9 in consecutive cycles break tRRD, and a
       PRE and a RD of one bank pass in one cycle.
     - critical
     - Ready flags are masked with the previous cycle's grants, a column
       grant blocks a row command to its bank in the same cycle, and every
       timing parameter is at least 2 cycles.
     - ``make model`` (issue-loop model), ``+test=bank_meet``,
       ``+test=contend`` of the partition testbench
   * - DR-5
     - The restore credit loop crosses the boundary in about 9 cycles, so
       depth 8 moves 8/9 of a word per cycle and a restore takes
       512 x 9/8 + 12 = 588 cycles, over 560.
     - critical
     - A 4-entry ``pim_clk`` skid buffer at the partition's spine input,
       with a credit loop of 4 cycles, takes the boundary out of the FIFO's
       loop, which is 6 to 8 cycles.
     - ``FIGURE restore_cycles`` of ``+test=workload`` against the goal
       in the top's sign-off run, ``+test=phase``
   * - DR-6
     - A depth of 9 meets 560 cycles, but Gray pointers modulo 18 wrap from
       11001 to 00000, three bits at once, and the synchronizer can return
       a wrong count.
     - high
     - FIFO_DEPTH is 4, 8 or 16 only, checked by an elaboration-time
       assertion in the package.
     - ``make depth-check``, which elaborates FIFO_DEPTH 12 and must fail
   * - DR-7
     - ``rst_ch2_n`` falls mid-kernel. The flushed FIFOs lose commands and
       credits, the completion count restarts while the sent count stays
       ahead, and the next kernel or window waits forever while refresh
       passes its limit. ``pim_rst_n`` alone is the mirror case.
     - critical
     - The link between the top and one partition is one reset unit. The
       top clears the channel's credits, counts, lane and scalar grant while
       it is absent, and presence returns only when everything is flushed
       and zero.
     - ``+test=channel_reset`` and ``pim_reset``, ``+test=chreset`` and
       ``pimreset`` of the partition testbench, ``make model`` (sequencer
       model with both resets)
   * - DR-8
     - With test clock muxes inside the partitions, partition registers
       shift about 250 ps before the top's ``pim_clk`` registers, and
       hundreds of spine paths miss hold at FF in ``shift`` while the top
       passes on a ``func`` Liberty.
     - high
     - Test clock muxes stand only at the top's roots. The partition has no
       ``scan_clk`` port, and its ``shift`` constraints define ``scan_clk``
       on its ``ck_ch`` and ``pim_clk`` pins. Crossing exceptions are
       written on pins.
     - sign-off runs of both levels in ``shift``,
       ``scripts/flat_timing.tcl`` in ``shift`` at FF,
       ``scripts/scan_shift.py``
   * - DR-9
     - Offsets on the issue loop's state gain nothing in a self-loop, and
       the issue register drives ``tsv_cmd``, where port registers must
       stay near the mean arrival.
     - high
     - No offset on the bank state or the issue register. The loop closes
       on logic, about 900 ps at SS, and only the n+2 decode registers may
       go early. The fallback is an output register and a latency of 5.
     - sign-off run of the partition (setup at SS and the clock check on
       port registers), ``+test=host`` of the partition testbench for the
       latency of 4
   * - DR-10
     - Each side of a partition-to-top path got half of the period after
       uncertainty, which leaves nothing for the hierarchy skew or for
       derate on the clock legs that the levels do not share, so about 6,400
       boundary paths can end near -100 ps at the top.
     - high
     - The two levels' clock arrivals match within 20 ps at SS and FF, and
       each side's budget starts at (1111 - 35 - 20 - 30) / 2 = 513 ps.
     - ``scripts/flat_timing.tcl`` at SS and FF, with the level mismatch
       reported
   * - DR-11
     - A -60 ps SRAM clock offset made of cells is about -34 ps at FF, so
       the 50 ps macro hold still needs 26 ps to 46 ps of data delay on
       1,465 SRAM inputs, and a cell-built offset over about 46 ps drifts
       more than 20 ps between corners.
     - medium
     - Every offset has planned values at SS and FF, both checked, and the
       top's hold budget includes one hold buffer per SRAM input.
     - ``scripts/skew_schedule.tcl`` at SS and FF,
       ``scripts/clock_targets.tcl`` (hold buffer area) at each level
   * - DR-12
     - The locked cell counts are twice the estimates (48,000 and 32,000),
       so sign-off's size check passes a netlist far larger than the
       outline holds.
     - medium
     - None. The locked figure is a ceiling, because synthesis settings
       alone move the count by half. The estimates of 24,000 and 16,000
       size the outline and FIFO_DEPTH, and utilization is held to
       62% ± 1% of the measured area after scan replacement.
     - ``scripts/check_floorplan.tcl``, ``scripts/clock_targets.tcl``,
       sign-off runs of both levels

2 Second review
===============

A second review of the architecture worked six more cases through it, and
each of them failed as the architecture then stood. The following table
gives each case with the change that closed it and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The host opens row 20 in bank 3, and a kernel precharges the bank
       and opens row 100 before the host's read issues. The read names no
       row, finds the bank open and returns row 100 while every DRAM rule
       holds. Had a refresh closed the bank, the read would wait at the
       queue head for good. A host ACT during a kernel likewise puts its
       row under the next PIMAB.
     - critical
     - Host commands are held in PIM mode and during a window, an ACTAB is
       preceded by a PREA, and the host's row is re-activated before its
       next column command. A host command that waits in PIM mode waits
       until END, and a PIMAB without a kernel row completes without a
       command.
     - ``+test=row_ownership``
   * - DR-14
     - A read waits in the queue behind a refresh of its bank while the
       queue is not full, so ``host_stall`` stays low and the read issues
       many cycles late. The controller, with no other feedback, samples
       the data at the uncontended time and takes the wrong data.
     - critical
     - Every cycle on ``host_cmd`` is a slot, and ``host_stall`` is 1 for
       exactly one cycle per cycle in which the head is held. The queue
       only absorbs the stall's delay, and a command sent in cycle n
       reaches ``tsv_cmd_chN`` in cycle n + 4 + S.
     - ``+test=bank_meet``, and every top testbench run through the
       issue-cycle check on each host command, ``+test=stall`` of the
       partition testbench
   * - DR-15
     - ``rst_ch0_n`` pulses while bank 3 has row 20 open and 8 refreshes
       owed. The DRAM keeps both, but the partition forgets them. The host
       then activates the open bank, and the scheduler may postpone bank 3
       by 8 more intervals, 16 behind against a limit of 8, which a checker
       reset with the channel does not see.
     - critical
     - After the reset the partition keeps ``host_stall`` high, waits 64
       cycles, issues PREA, waits tRP and starts every bank with 8
       refreshes owed, which it issues before it takes host traffic. The
       testbench's DRAM-side model is not reset with the channel.
     - ``+test=channel_reset``
   * - DR-16
     - ``pim_rst_n`` falls just before a ``ck_ch0`` edge while an ACTAB
       sits in the command FIFO. The asynchronous output of the reset
       synchronizer lands in the setup window of running flops, so the
       issue register takes the ACTAB while the bank state sees a flushed
       FIFO, or ``rst_ch0_n`` clears only some bits of ``tsv_cmd``. Neither
       zero-delay simulation nor static timing shows it.
     - high
     - The synchronizer's output passes through two more plain flops of the
       receiving clock, and logic uses only the last one, for assertion and
       release, so every flop of a domain sees the reset at the same edge.
     - ``+test=channel_reset`` and ``pim_reset``
   * - DR-17
     - Channel 2 saves while a kernel runs. The tap's 128 reads take about
       512 cycles while PIMABs keep changing the registers, so the image
       mixes old and new values. Host column commands also take tap slots,
       and with one read every 4 cycles already filling the link, six lost
       slots cost 24 cycles against a margin of under 20.
     - critical
     - A save or restore runs inside a window. The sequencer stops at an
       instruction boundary and drains every channel, and the transferring
       channel takes no PIM command until its last tap command. Host
       commands are held in every channel for the whole window, so the tap
       issues one command every 4 cycles. The cycle counts start at busy.
     - ``+test=transfer_window``
   * - DR-18
     - ``pim_rst_n`` pulses after the tap has taken two of a register's
       four restore words. The partition clears only its counts and
       quiesce state, so the next restore completes the old register and
       every later register is shifted by 128 bits. After ``rst_ch0_n`` the
       ``pim_clk`` skid buffer keeps up to four old words, which enter the
       FIFO once the channel reports itself present.
     - high
     - Either reset also clears the skid buffer, the ``spine_stage`` valid
       bits and the tap's transfer state, and the partition ignores returns
       of reads issued before the reset. The channel is present only when
       all of these are empty.
     - ``+test=reset_mid_restore``

3 Later changes
===============

One change to the architecture was made during the design. It is given in
the following table with its reason and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 33 25

   * - Id
     - Change
     - Reason
     - Covered by
   * - DR-19
     - The top's sequencer takes ``spine_quiesce_req`` and
       ``spine_quiesce_done`` through one register, although the top
       otherwise captures every spine input directly in logic.
     - The request and done flags of eight partitions cross the spine
       before the sequencer combines them, and the register takes that
       distance off the sequencer's logic. Both are levels of a four-phase
       handshake, so the register adds one cycle of latency and changes no
       outcome.
     - ``+test=window``, ``+test=last_instruction``

4 Findings measured on the routed top
=====================================

The routed tops were measured against the two findings whose limits only
the routed levels show. Both are missed in R26 and stand in the pending
list:

* DR-10: the two levels' registers lie 24.5 to 51.9 ps apart at SS and
  4.3 to 34.6 ps at FF against 20 ps (``make flat-timing``), the
  partition's always later. In R22 they lay up to 50.0 ps apart.
* DR-11: the SRAM clock offsets came out at -24.6 to -52.6 ps at SS and
  -7.3 to -46.1 ps at FF against -60 and -35 ps planned (``make
  skew-schedule``), 3 of 11 within 20 ps. In R25 none was. The hold-buffer
  share, 4.37% of the cell area, is within 8% (``make
  clock-targets-windsock``).

5 Closure findings
==================

A review of the routed top R24 and R25, read from the committed excerpts,
records and scripts, gave the findings in the following table. Each has a
fix, or the reason for none, and the run or test that shows it, with its
result in run R27 (the top after its two-round ECO, E5) on the partition
R12. CL-25 and CL-26 were found while the integration notes were read
from the routed top R31.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Finding
     - Fix
     - Covered by, result
   * - CL-1
     - The SRAM clocks came down the partitions' serial trunk, so the
       farther SRAMs came later, and no trim at the tree stage held all
       eleven within 20 ps of plan. FF hold at the SRAM write data was
       -41.3 ps at 824 endpoints (R24).
     - Each SRAM takes its clock from the register-tree node or trunk
       buffer whose lead covers the chain's measured delay, through a tap
       buffer, delay cells and a driver beside the macro. The chains and
       the partitions' ``pim_clk`` pads are set again on global-route
       parasitics.
     - sign-off slack on R27 after the ECO: FF hold +4.1 ps in both modes, no miss; the ECO trimmed 25 chains on the routed database (SRAMs up to 38 ps late before it); skew schedule in section 4 and the run record of partition R12 and top R27
   * - CL-2
     - Flat timing never finished after R22, and the levels' ``pim_clk``
       registers lay up to 50 ps apart.
     - ``scripts/flat_timing.tcl`` times the whole flat design per mode
       and corner under a time limit. The top's partition targets come
       from the partition's views. Flat timing found the transfer op
       crossing without its bound and hold exception (136 ps short), which
       the partition's crossing constraints now carry.
     - ``make flat-timing`` on R27: see the run record of partition R12 and top R27; the views now give the insertion with the top's driver at the pin (R12: 165.2 and 106.7 ps at SS, against 145.7 and 94.2 ps from an ideal edge), and the ECO sets the partition pins to it on the routed database
   * - CL-3
     - Setup -3.6 ps from ``channel_7/spine_save_tag[1]`` to the scalar
       port. The partition drove its spine outputs through a minimum
       inverter and buffer, because their budget (513 ps) was loose, and
       the top merges the eight channels ahead of the hold register.
     - The partition keeps 150 ps from its clock to the spine output
       pins, so they leave a register at the pin. The clock to output of
       ``spine_save_tag[1]`` in the partition's slow Liberty fell from 304
       ps (R9) to 212 ps (R11). The merge ahead of the hold register stays.
       A register stage per channel at the scalar port would cost 536 flops
       and a cycle, and a trial of it failed the top testbench's status
       test, so it was not taken further.
     - sign-off slack: setup met in both modes at every corner (R26); the path from ``channel_7`` no longer appears among the worst
   * - CL-4
     - Shift hold -182.4 ps at the TSV read-data inputs: the shift SDC
       counted the ports from the mean over every register.
     - Each channel's ports count from its own registers behind its root
       mux, and the host and TSV inputs are false paths in shift, since no
       flop captures D with SE at 1 (``make scan-capture``, which fails
       with SE at 0). The SDC checks every endpoint.
     - sign-off slack, shift mode: met at every corner on R27; the ECO times shift hold in a session of its own and buffered the four scan inputs (-59.2 ps before)
   * - CL-5
     - Clock slew 90 ps at TT (limit 60) on a save lane's leaf net that
       spread over 103 um.
     - The tree is built with clusters of 16 within 20 um and a clock
       transition limit of 60 ps at SS.
     - sign-off clocks on R27: every item passes, the TT slew among them; the tree stage buffered three registers on branch nets and the ECO three leaf pins over 65 ps at SS (68.1 ps at TT before). The whole run's verdict lists clocks as failed only because the pending row was still present when the run read the list; ``signoff run --only clocks`` after its removal is in the run record
   * - CL-6
     - IR drop 4.45% (VDD) and 2.67% (VSS) at the kernel store.
     - Every SRAM has its own M5 straps, and M8 runs at half the M9 step
       (run record of the top's IR drop).
     - sign-off ir on R27: pass (1.85% at most), with SRAM straps of 0.216 um
   * - CL-7
     - 565 ports met logic without a buffer.
     - Ports that meet logic get a buffer of their own beside the port.
       The ports wired only to partition pins stay unbuffered at the top.
     - sign-off electrical on R27: the 13 ports that meet top logic have a buffer, put in by the ECO; the 556 ports wired only to partition pins (the host ports by abutment, scan ports of ``channel_3`` and ``channel_4`` by a routed wire) are a 'tool:' row, each behind a single buffer inside the partition or unread (``make port-buffers``: 556 ports, 0 failed; its fixture fails on an unbuffered pin)
   * - CL-8
     - The scripted ECO legalized and rerouted far more than it changed.
     - Unchanged cells are locked, and only changed nets are rerouted
       (run record of the top's ECO).
     - ECO on R27 (E4, E5): 0 unchanged cells moved, 0 markers in each round; FF hold -26.3 to +5.1 ps, setup +13.4 to +72.4 ps at SS; sign-off equivalence, RTL comparison, LVS and routing pass on the result
   * - CL-9
     - R24 and R25 were flow variants beside make's stage targets, and a
       hook change redid no stage.
     - Each top stage has a stamp keyed on the content of every hook,
       setting section and view that it reads.
     - release 1.0 (R16, R32): one unbroken ``make signoff`` from an empty build folder at aab8302 built both levels to GDS, the top's three ECO rounds included, ran both sign-offs and every own check, and ended with exit status 0; it repeated R15 and R31 byte for byte (run record of release 1.0). The first release run (R13, R28) had stopped in the top ECO's second round on a cell name the first round had used (run record of the first release run)
   * - CL-10
     - Func hold -11.5 ps at SS from ``scan_in[47]`` to ``channel_3``.
     - Hold is repaired again after the clock chains are trimmed at global
       routing.
     - sign-off slack on R27: no hold miss in either mode at any corner
   * - CL-11
     - The register tap's room check left out the reads in flight, so a
       lane stopped for more than about 12 cycles lost words.
     - The check counts the reads in flight, the buffer has six lines, and
       the tap asserts its bounds. The partition testbench holds the lane
       for 300 cycles in mid-save; with the old check it fails on the
       reservation assertion.
     - partition testbench ``test=save``: pass (R11 sign-off bench)
   * - CL-12
     - The top's picture showed only metal stripes.
     - ``scripts/layout_picture.py`` draws the floorplan from the
       database: partitions, SRAMs by role, TSV bands, the spine and the
       clock roots.
     - ``runs/windsock.png``
   * - CL-13
     - The die-area goals (8,200 and 141,100 um2) were set at the frozen
       RTL. The six-line tap buffer of CL-11 adds 768 flops a partition.
     - None. At 62% utilization the partition is 80 x 112.32 um
       (8,985.6 um2) and the die 680.832 x 216 um (147,059.7 um2).
     - sign-off goals: open on R12 and R27 and on every run since, listed
       in the pending list; trial A1 (ABC's area script) gives
       8,899.2 um2, trial A2 (the three-line buffer) 8,078.4 um2 with
       7 of 12 partition bench runs failing on the tap's pace, and trial
       A3 (every buffer taken out of A1's netlist) at least 8,510.4 um2
       (run record of the die-area trials A1 to A3)
   * - CL-14
     - The top's gate-level runs stopped at the tap's bound assertions,
       because the partition RTL they simulate starts from random register
       contents and the synchronized reset read 1 before any reset had
       acted (R26, 0 of 24 runs).
     - The assertions are judged once a reset of four cycles has ended,
       and sit with their reset-run counter under ``ifndef SYNTHESIS``.
     - sign-off gatesim: 24 of 24 runs pass on R12 and on R27
   * - CL-15
     - The wait from an XFER write to busy had no stated bound.
     - The specification (section 4.5) gives the wait as 15 + S + R cycles
       outside a kernel, with S the host stall count and R the rest of a
       window that other channels hold, and the top testbench fails a run
       whose transfer waits longer.
     - top testbench, every run: pass, with at least 3 cycles to spare
       (longest wait 622 cycles in sign-off's run, almost all S); a copy
       with the bound lowered by four cycles fails ``+test=phase``
   * - CL-16
     - The ECO's first port buffers moved each ``pim_status`` output onto
       a new net, and the netlist writer merged the net of the port's name
       with the port, so each buffer drove its own input (E3: sign-off
       ``equiv``, ``rtl`` and ``structure`` failed).
     - An output keeps the net of its name, and its driver and loads move
       to the buffer's input net.
     - sign-off equiv, rtl and structure: pass on R27 after E5
   * - CL-17
     - Flat timing on R27 put each partition's ``ck_ch`` registers 10 to
       23 ps ahead of the top's TSV port registers at SS, while the top's
       own timing set each partition pin to its target within 7 ps.
     - The views took the partition's insertion with the top's BUFx4 at
       the pin, and STA puts that driver's delay (22.2 ps on ``ck_ch``,
       10.3 ps on ``pim_clk`` at SS) on the arc from the port into the
       partition, so the top counted it twice. The views now subtract the
       arrival at the port's first cells: on R12, 142.9 and 96.4 ps at SS,
       86.7 and 57.4 ps at FF, against flat figures of about 148 and 100 ps
       at SS.
     - ``make flat-timing`` on R28 with R13: at SS the partitions' ``ck_ch`` registers lie within 1.4 to 15.7 ps of the top's on seven partitions; ``channel_4``, whose pin took a delay cell in the ECO's second round, is 28.2 ps late and open (run record of release 1.0)
   * - CL-18
     - Flat hold -16.4 ps (func SS) and -13.4 ps (func FF) from the TSV
       read-data inputs to the TSV port registers, which the top's
       sign-off met with +4.1 ps.
     - Read flat, ``at_mean_arrival ck_chN`` ranked the partition's
       registers with the top's and took a reference register inside the
       partition, which moved every TSV and host port budget. The top's
       SDC now takes the reference over the top's registers alone
       (``top_mean_arrival``), which in the top's own timing is
       ``at_mean_arrival`` itself. On R27 the flat func SS hold is then
       +4.1 ps, equal to the top's sign-off.
     - ``make flat-timing`` on R27 (func SS, +4.1 ps) and on R28: the TSV input hold is met in flat timing; the one flat hold miss left (-9.9 ps at SS) is on ``channel_4``'s host inputs, under CL-17
   * - CL-19
     - Flat shift timing reported level mismatches of up to 70.8 ps,
       comparing each partition's boundary registers with every top
       register on ``scan_clk``.
     - In shift each register takes ``scan_clk`` through the root mux of
       its functional clock, and the partition's Liberty is timed from
       its pin in both modes. The script groups the registers by the root
       port whose fan-out reaches each clock pin, and fails a register that
       no root reaches. On R27 the shift FF groups give the functional
       figures (at most 22.4 ps, on ``ck_ch3``).
     - ``make flat-timing`` in shift on R27 (at most 22.4 ps at FF) and on R28 (at most 20.0 ps at FF; 28.2 ps at SS on ``channel_4`` only)
   * - CL-20
     - Flat timing on R28 put ``channel_4``'s ``ck_ch`` registers 28.2 ps
       after the top's TSV port registers at SS (limit 20 ps), after the
       ECO had put one delay cell between the pin's driver and the pin
       for a 10.5 ps shortfall. The views take the partition's insertion
       with a BUFx4 at the pin, and behind a delay cell placed at the pin
       the partition saw a weaker driver at the end of a wire that
       legalization chose.
     - The pin keeps its BUFx4 driver. Delay cells of a ``ck_ch`` pin go
       ahead of that driver at the tree stage and in the ECO, and a new
       ECO cell ahead of a ``pim_clk`` pin stands beside the pin's present
       driver instead of inside the partition's outline.
     - ``make flat-timing`` on R29 with R14: every ``ck_ch`` match within 16.0 ps at SS and FF, flat hold +4.0 ps at SS (run record of the closure run)
   * - CL-21
     - One signal driver over the Liberty slew limit at SS in R28's
       sign-off, ``_25242_/Y`` (INVx1 on ``spine_restore_data[408]``),
       339.8 ps against 320 ps. The flow meets the limit on global-route
       parasitics, and the routed spine wire is longer.
     - The ECO resizes every signal driver over 90% of the limit (288 ps)
       within its family and threshold voltage, to the smallest cell that
       brings it under that mark. R29's first round resized seven (for
       example ``_25461_`` INVx1 to INVx2, 313.0 to 175.9 ps).
     - sign-off electrical on R29: the slew items of both modes and
       corners pass
   * - CL-22
     - The ECO stage of R29 stopped twice. The slew pass first reused the
       name of the placement snapshot, so every cell counted as changed
       and every net was routed again, which left nets unrouted. Then a
       pin without access point (DRT-1231) was read from the router's
       line by a lazy match that took only its first letter.
     - The slew pass has its own variable, a round that counts over 5% of
       the cells as changed stops, and the DRT-1231 pin is read whole.
       The first round's retry after DRT-1231 ended with 242 markers,
       which the second round's routing cleared.
     - R29's ECO: 160 and 258 changed cells, 0 unchanged cells moved,
       0 markers after the second round (run record of the closure run).
       The 5% stop on a bad input, a first round on R37's routed
       database with a hold margin of 15 ps: stopped at 4,884 changed
       cells (run record of R18 and R37, section 8)
   * - CL-23
     - The east end of the ``pim_clk`` tree missed its targets at FF in
       R29: ``channel_7``'s registers 30.8 ps from the top's in flat
       timing, and the lane 6 and lane 7 stores 26.4 and 34.3 ps from
       plan. In R29's routed database 98 ps of the 362 ps from the root
       to ``channel_7``'s pin at SS, and 97 of 248 ps at FF, was wire
       delay, which does not shrink at the fast corner as a cell's does,
       on a trunk with one BUFx16f a partition (85 um) and a 100 um rise
       from the root. No count of delay cells could meet both corners,
       and the two stores hung on that trunk for its lead at SS alone.
     - The partitions' trunk is repeated at most every 50 um (eight
       repeaters), as the tree builder spaced its own trunk (41 to 48
       um in R29). An SRAM's clock node must lead its chain and two
       delay cells at both corners.
     - R31 (run record of R31): at global route each partition pin's FF
       error less its SS error lies between -9.8 and +17.5 ps (R29: up
       to +22.6 ps, at ``channel_7``); ``make flat-timing`` on R31 with
       R15: every ``pim_clk`` match within 18.7 ps (``channel_7`` 12.7 ps,
       R29 30.8 ps); ``make skew-schedule``: all 11 SRAMs within 18.0 ps
       of plan at SS and FF (lane 7 13.6 ps at FF, R29 34.3 ps)
   * - CL-24
     - The ECO stage ran exactly two rounds, and a round that ended with
       markers left them to the next round or to sign-off. R31's second
       round put one delay cell on an SRAM clock, whose new net carried
       no parasitics while hold was repaired, and ended at -5.4 ps hold
       at FF (59 endpoints under the 5 ps margin).
     - Rounds go on while the last one's extracted result has a setup or
       hold slack under zero in either corner, four rounds at most, and
       the stage is keyed on the flow's make file as well. A route that
       ends with markers is routed again, twice at most.
     - R31's restarted ECO: three rounds, the third ending at +5.0 ps
       hold at FF and +5.2 ps at SS, and sign-off hold +5.1 ps at FF; no
       round ended with markers, so the route-again pass has not run
       (run record of R31)
   * - CL-25
     - The top's LEF view of R32 gave VDD and VSS as short stubs on M1,
       M2, M6 and M8 where the grid meets the die's east and west edges,
       and no pin on M9, where the bumps land.
     - A hook after the power grid makes each M9 strap a pin of its net,
       34 for VDD and 34 for VSS, in the database and so in every view.
     - R34's LEF view: 34 VDD and 34 VSS ports on M9; R34's placement and
       routing are those of R32 (run record of release 1.0.1)
   * - CL-26
     - The top's 520 host ports end at y = 216.001 um, 1 nm past the
       216 um outline, in the database, the GDS and the LEF view.
     - None in the release. The final stage makes each abutting port one
       database unit longer than its partition pin, outward, because
       extraction stops on a port that lies wholly inside a partition pin
       (ODB-0420, R23), and any metal further inside meets the
       partition's obstruction. Trial R36 placed the partitions one M4
       track below the edge instead, which ended every port at the edge,
       and was reverted.
     - R36: routed clean and extracted, with the release's sign-off
       verdict, but flat timing missed the ``pim_clk`` level match
       (21.9 ps at SS, 20.9 ps at FF) and flat hold at SS (-2.2 ps),
       which R34 met (run record of R35 and R36). Release 1.0.2 placed
       the partitions so again, and R40's host ports all lie inside the
       outline (RV-1, section 6)

6 Review of release 1.0.1
=========================

Release 1.0.1 (partition R17, top R34) was reviewed from its committed
records, excerpts, pictures, constraints and scripts, and no flow was run
for the review. Each finding in the following table gives the case that
fails, the change that answers it, and the run or test that shows the
result in release 1.0.2's third run (partition R23, top R44).

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Finding
     - Fix
     - Covered by, result
   * - RV-1
     - The top's 520 host pins end at y = 216.001 um, 1 nm past the
       216 um outline, in the database, the GDS and the LEF view
       (CL-26). A chip's abstract check flags every pin that leaves the
       macro's boundary.
     - The partitions stand one M4 track (48 nm) below the north edge,
       as in R36, so that each abutting port runs from the die's edge
       to the south end of its partition pin, and the final stage no
       longer lengthens the ports. ``make pins-inside`` checks every pin
       shape of both levels' LEF and DEF, and every shape of their GDS,
       against the outline.
     - ``make pins-inside-fixture`` (in CI): passes on a macro whose pins end
       at its edges and fails on one whose pin ends one database unit
       past the outline in its LEF, its DEF and its GDS. ``make
       pins-inside`` on release 1.0.2's third run: PASS on both levels
       (partition R23, 899 pin shapes; top R44 after its ECO, 7,250 pin
       shapes, every GDS layer inside). The top's core ends two rows
       below the north edge, and the partitions one M4 track below it.
       Closed
   * - RV-2
     - The ECO trims a clock pin in whole delay cells of 10 to 19 ps
       against an 8 ps tolerance and takes no account of the last
       round, so the ``pim_clk`` level match (18.7 ps at FF in R34) and
       the kernel store (18.0 ps from plan at SS) sit near the 20 ps
       limit, and R36's 48 nm change of the floorplan took the match to
       21.9 ps and flat hold at SS to -2.2 ps.
     - After the whole-cell trim, each chain that kept its cells is set
       finer by the size of the cell that drives its pin and of its last
       delay cell, from eight buffers (BUFx2 to BUFx8, LVT and RVT),
       whichever leaves the worse of SS and FF nearest target. The cells
       chosen stay in the database for the next round, and a round that
       changed a chain by whole cells starts another.
     - R44's ECO (E45 to E48): 24 chains trimmed by whole cells in the
       first round and two or three pins set finer in each later round.
       ``make flat-timing`` on R44: every level clock match within 19.8
       ps at SS and 15.8 ps at FF; ``make skew-schedule``: all 11 SRAMs
       within 12.3 ps of plan; ``make clock-targets-windsock``:
       ``pim_clk`` insertion 559.2 ps at SS. The match of ``ck_ch2`` at
       19.8 ps, the partition's registers late, leaves flat hold at SS
       -16.2 ps on the host ports into ``channel_2``, which the trim does
       not weigh. Open
   * - RV-3
     - The SRAM leads do not scale with the corners as the plan's -60 ps
       at SS and -35 ps at FF do (kernel store -42.0 / -43.9 ps, lane
       stores -73.1 to -48.9 ps at SS), because part of each lead is
       wire or the register tree's delay line at its root, so one trim
       cannot fit both corners.
     - Not changed in this release. The fine trim of RV-2 sets each SRAM
       chain's driver and last cell at the worse corner. Building each
       lead from a node of the register tree and cells of the same kind
       needs a change of the tree stage and a full top run of its own.
     - Not closed. ``make skew-schedule`` on R44 gives the kernel store
       -48.9 / -46.9 ps, the replay log -45.7 / -47.0 ps and the scalar
       store -48.2 / -47.3 ps at SS / FF against -60 / -35 ps, within
       20 ps but not with the plan's ratio
   * - RV-4
     - Neither level has spare cells, so a late logic fix cannot be made
       in metal alone.
     - Groups of 12 spare cells and a tie cell, about 1% of each level's
       cells, are placed after global placement on an even grid over the
       partition's core and the top's spine (specification, section
       8.5; integration notes, section 3.4).
     - R23: 372 spares in 31 groups (1.01% of its cells), and its
       sign-off passes structure, equivalence, LVS and IR with them. R44:
       336 spares in 28 groups (1.00%). The own floorplan check fails on
       a level whose spares are on no supply net, as R20's were (744
       supply pins)
   * - RV-5
     - 34 scan ports of ``channel_3`` and ``channel_4`` reach their
       partition pins by a routed wire across the spine with no buffer
       at the top's port, and the port-buffer 'tool:' row counted them
       with the abutting host ports.
     - The ECO gives every port that is wired to a partition pin by a
       route, rather than by abutment, a BUFx4 at the port, as it does
       for ports that meet top logic.
     - R44's first ECO round (E45): a BUFx4 at each of the 48 ports wired
       by a route, and a second BUFx4 beside the partition pin of the 24
       that a pin drives from over 50 um away (``scan_out[36]`` to
       ``[59]``, up to 175 um). Sign-off of R44 after its ECO: slew passes
       at every pin but the port buffer of ``scan_out[50]``, 328.6 ps at
       SS against 320 ps behind its repeater 174.9 um away, which stands
       in the pending list. The port-buffer item counts the 520 abutting
       host ports alone (``make port-buffers`` passes). Open
   * - RV-6
     - The ECO's route-again pass for a detailed route that ends with
       markers has never run.
     - ``make windsock-eco-route-again`` runs one ECO round on the routed
       database with its first detailed route stopped early, so that the
       pass must run, and fails unless it ends with no marker.
     - Not run to its end. The test names the full iteration count for
       the router's later calls, since the router keeps the last
       ``-droute_end_iter`` it was given. R42's first ECO round ended with
       95 markers beside its new cells, packed against locked neighbours,
       which two passes did not remove. Since commit 6cee8bf new cells
       are legalized with a free site on either side, and from the second
       pass the changed cells at a marker are legalized again with two.
       R44's four ECO rounds each ended their route with no marker (E45:
       276 new or resized cells), so the pass did not run on a real
       input. Open
   * - RV-7
     - The partition's picture showed only metal.
     - ``scripts/layout_picture.py`` draws the partition from its routed
       database as it draws the top: register regions by RTL unit, pins
       by interface and side, the clock root buffers and the spare
       groups.
     - ``runs/channel.png``, drawn from R23's routed database: 16 units,
       seven pin families, the roots ``clkbuf_0_ck_ch`` and
       ``clkbuf_0_pim_clk``, 31 spare groups. The script refuses a
       partition database without units, pins, a root on each clock
       port or spare cells
   * - RV-8
     - The specification said that clock gates use ICGx with SE on
       ``scan_en``, but both flows forbid ICG cells and neither level has
       a clock gate, so every flop is clocked in every cycle.
     - The specification (section 8.1) says that neither level has a
       clock gate. The README gives sign-off's power of each level and
       its split by group, from sign-off's own power report, as the
       baseline for a later power change.
     - R23: 12.24 mW at TT on the workload, of which registers 7.87, clock
       tree 4.05 and logic 0.31 mW, and 0.026 mW leakage (sign-off's
       power report). R44: 178.37 mW, of which macros 154.48, registers
       9.60, logic 8.27 and clock tree 6.02 mW, and 1.45 mW leakage
