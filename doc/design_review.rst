============================
Windsock-PRA design review
============================

The architecture was reviewed by working concrete cases through it before
design work began, and each finding in the following table is a case that
failed, with the change that closed it and the run that covers it.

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
     - ``make model`` (sequencer model), ``+test=window_mid_kernel``
   * - DR-2
     - A quiesce request meets the kernel's last instruction. The sequencer
       reopens a finished row and runs past the kernel's end into stale
       kernel-store entries.
     - high
     - A request that meets the last instruction lets the kernel finish and
       is granted from idle.
     - ``make model`` (sequencer model), ``+test=window_last_instruction``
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
       overflow assertion and ``FIGURE save_cycles``
   * - DR-4
     - Ready flags registered a cycle ahead miss the current grant. A
       refresh of bank 5 at cycle k and a host ACT to bank 5 at k+1 both
       pass, ACTs to banks 4 and 9 in consecutive cycles break tRRD, and a
       PRE and a RD of one bank pass in one cycle.
     - critical
     - Ready flags are masked with the previous cycle's grants, a column
       grant blocks a row command to its bank in the same cycle, and every
       timing parameter is at least 2 cycles.
     - ``make model`` (issue-loop model), ``+test=bank_conflict``
   * - DR-5
     - The restore credit loop crosses the boundary in about 9 cycles, so
       depth 8 moves 8/9 of a word per cycle and a restore takes
       512 x 9/8 + 12 = 588 cycles, over 560.
     - critical
     - A 4-entry ``pim_clk`` skid buffer at the partition's spine input,
       with a credit loop of 4 cycles, takes the boundary out of the FIFO's
       loop, which is 6 to 8 cycles.
     - ``FIGURE restore_cycles`` of ``+test=workload`` against the goal in
       ``signoff run signoff/windsock.toml``, ``+test=restore_worst_phase``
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
     - ``+test=channel_reset``, ``+test=pim_reset``, ``make model``
       (sequencer model with both resets)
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
     - ``signoff run signoff/channel.toml`` and ``signoff/windsock.toml`` in
       ``shift``, ``scripts/flat_timing.tcl`` in ``shift`` at FF
   * - DR-9
     - Offsets on the issue loop's state gain nothing in a self-loop, and
       the issue register drives ``tsv_cmd``, where port registers must
       stay near the mean arrival.
     - high
     - No offset on the bank state or the issue register. The loop closes
       on logic, about 900 ps at SS, and only the n+2 decode registers may
       go early. The fallback is an output register and a latency of 5.
     - ``signoff run signoff/channel.toml`` (setup at SS and the clock check
       on port registers), ``tb channel_tb`` for the latency of 4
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
     - ``scripts/skew_schedule.py`` at SS and FF, ``scripts/hold_area.py``
       at each level
   * - DR-12
     - The locked cell counts are twice the estimates (48,000 and 32,000),
       so sign-off's size check passes a netlist far larger than the
       outline holds.
     - medium
     - None. The locked figure is a ceiling, because synthesis settings
       alone move the count by half. The estimates of 24,000 and 16,000
       size the outline and FIFO_DEPTH, and the floorplan check holds
       utilization to 62% of the measured area.
     - first synthesis cell counts against 24,000 and 16,000,
       ``scripts/check_floorplan.py``
