// ============================================================================
// register_tap.sv
// PIM register save and restore through the TSV port
// ============================================================================

module register_tap
  import windsock_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          pim_reset,
  input  logic                          link_up,

  input  logic                          transfer_request,
  input  logic [1:0]                    transfer_op,
  output logic                          transfer_begin,
  output logic                          transfer_busy,
  output logic                          transfer_done,
  output logic                          pim_error,

  input  logic                          window_active,
  output logic                          transfer_pending,
  output logic                          transfer_release,
  output logic                          transfer_hold,

  input  logic [TIMER_BITS-1:0]         read_latency,
  input  logic [TIMER_BITS-1:0]         write_latency,

  output logic                          read_request,
  output logic                          write_request,
  output logic [HALF_BITS-1:0]          column_word,
  input  logic                          granted,

  input  logic [DATA_BITS-1:0]          tsv_rdata,
  output logic [DATA_BITS-1:0]          tsv_wdata,

  output logic                          save_valid,
  output logic [TAG_BITS+WORD_BITS-1:0] save_word,
  input  logic                          save_full,
  input  logic [$clog2(FIFO_DEPTH):0]   save_count,

  input  logic                          restore_empty,
  input  logic [WORD_BITS-1:0]          restore_data,
  output logic                          restore_pop,

  output logic                          xfer_toggle,
  output logic [1:0]                    xfer_op,
  input  logic                          spine_scalar_grant,
  input  logic                          lane_done_toggle
);

  localparam int WORDS_PER_LINE = DATA_BITS / WORD_BITS;
  localparam int BUFFER_WORDS   = TAP_LINES * WORDS_PER_LINE;
  localparam int LINE_BITS      = $clog2(TAP_LINES);
  localparam int BUFFER_BITS    = $clog2(BUFFER_WORDS + 1);
  localparam int FLIGHT_BITS    = $clog2((BUFFER_WORDS + FIFO_DEPTH) / WORDS_PER_LINE + 1);
  localparam int RETURN_STAGES  = 65;
  localparam int WRITE_STAGES   = 62;

  // ------------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------------

  logic                  waiting_q;
  logic                  active_q;
  logic [1:0]            op_q;
  logic [7:0]            issue_left_q;
  logic [6:0]            index_q;
  logic                  lane_done_q;
  logic                  scalar_granted_q;
  logic [TIMER_BITS-1:0] read_latency_q;
  logic [TIMER_BITS-1:0] write_latency_q;
  logic                  scalar;
  logic                  restore;
  logic                  accept;
  logic                  start;
  logic                  refused;
  logic                  abort;
  logic                  finished;
  logic                  scalar_ready;
  logic                  lane_done_seen;
  logic                  lane_done_last_q;
  logic                  lane_done_event;
  logic                  scalar_grant_seen;

  assign scalar  = op_q[1];
  assign restore = op_q[0];

  // An accepted XFER starts in the window the partition is already in,
  // because that window cannot close while a transfer waits. Otherwise it
  // waits for the next one.
  assign accept   = transfer_request & ~waiting_q & ~active_q & link_up & ~pim_reset;
  assign refused  = transfer_request & ~waiting_q & ~active_q & ~(link_up & ~pim_reset);
  assign abort    = (waiting_q | active_q) & pim_reset;
  assign start    = waiting_q & window_active & ~pim_reset;

  assign transfer_begin   = accept;
  assign transfer_busy    = start | active_q;
  assign transfer_pending = waiting_q;
  assign transfer_release = ~waiting_q & ~(active_q & (restore ? issue_left_q != '0 : ~lane_done_q));
  assign transfer_hold    = active_q & issue_left_q != '0;
  assign pim_error        = refused | abort;
  assign xfer_op          = op_q;

  sync_cell u_lane_done_sync (
    .clock    (clock),
    .data_in  (lane_done_toggle),
    .data_out (lane_done_seen)
  );

  sync_cell u_scalar_grant_sync (
    .clock    (clock),
    .data_in  (spine_scalar_grant),
    .data_out (scalar_grant_seen)
  );

  // The top drops the scalar grant with its done pulse, while the last
  // restore words are still on their way here, so the grant is kept once
  // seen.
  assign scalar_ready = ~scalar | scalar_granted_q | scalar_grant_seen;

  // A save ends when the lane has written its last entry, a restore when
  // the data of its last RWR is on tsv_wdata.
  assign lane_done_event = lane_done_seen ^ lane_done_last_q;
  assign transfer_done   = active_q & finished & (restore | lane_done_q | lane_done_event) & ~pim_reset;

  // The op is held from acceptance to the end. The pim_clk side samples it
  // once it sees the toggle.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      waiting_q        <= 1'b0;
      active_q         <= 1'b0;
      op_q             <= '0;
      lane_done_q      <= 1'b0;
      scalar_granted_q <= 1'b0;
      lane_done_last_q <= 1'b0;
      xfer_toggle      <= 1'b0;
      read_latency_q   <= '0;
      write_latency_q  <= '0;
    end else begin
      lane_done_last_q <= lane_done_seen;

      if (accept) begin
        waiting_q       <= 1'b1;
        op_q            <= transfer_op;
        read_latency_q  <= read_latency;
        write_latency_q <= write_latency;
      end else if (abort || start) begin
        waiting_q <= 1'b0;
      end

      if (start) begin
        active_q         <= 1'b1;
        lane_done_q      <= 1'b0;
        scalar_granted_q <= 1'b0;
        xfer_toggle      <= ~xfer_toggle;
      end else if (abort || transfer_done) begin
        active_q <= 1'b0;
      end else begin
        if (lane_done_event) begin
          lane_done_q <= 1'b1;
        end
        if (scalar_grant_seen) begin
          scalar_granted_q <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Register commands
  // ------------------------------------------------------------------

  logic                    gap_q;
  logic [1:0]              gap_count_q;
  logic                    space_ready_q;
  logic                    pending_busy_q;
  logic                    assembly_full_q;
  logic [WRITE_STAGES-1:0] write_pipe_q;
  logic                    read_grant;
  logic                    write_grant;

  assign read_request  = active_q & ~restore & ~pim_reset & issue_left_q != '0 & gap_q & space_ready_q &
                         scalar_ready;
  assign write_request = active_q & restore & ~pim_reset & issue_left_q != '0 & assembly_full_q &
                         (~pending_busy_q | write_pipe_q[0]);

  assign read_grant  = granted & ~restore;
  assign write_grant = granted & restore;

  always_comb begin
    column_word = '0;
    column_word[COL_OP_LSB-HALF_BITS +: 3]          = restore ? COL_RWR : COL_RRD;
    column_word[COL_ADDR_LSB-HALF_BITS +: COL_BITS] = index_q;
    column_word[COL_FUNC_LSB-HALF_BITS +: 3]        = scalar ? REGFILE_SCALAR : REGFILE_GENERAL;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || pim_reset) begin
      issue_left_q <= '0;
      index_q      <= '0;
      gap_count_q  <= '0;
      gap_q        <= 1'b1;
    end else begin
      if (start) begin
        issue_left_q <= scalar ? 8'(SCALAR_REGS) : 8'(GENERAL_REGS);
        index_q      <= '0;
      end else if (granted) begin
        issue_left_q <= issue_left_q - 1'b1;
        index_q      <= index_q + 1'b1;
      end

      // At most one read every TAP_READ_GAP cycles
      if (read_grant) begin
        gap_count_q <= 2'(TAP_READ_GAP - 1);
      end else if (gap_count_q != '0) begin
        gap_count_q <= gap_count_q - 1'b1;
      end
      gap_q <= ~read_grant & gap_count_q <= 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Save returns
  // ------------------------------------------------------------------

  // An RRD on the partition's tsv_cmd in cycle t is on the top's pins in
  // t+1, its data on the top's tsv_rdata pins in t+1+RL, and here in t+2+RL.
  // A token enters at stage RL+1 in t+1 and reaches stage 0 in that cycle.
  logic                       read_issued_q;
  logic [RETURN_STAGES-1:0]   return_pipe_q;
  logic [RETURN_STAGES-1:0]   return_entry;
  logic [DATA_BITS-1:0]       lines_q [TAP_LINES];
  logic [LINE_BITS-1:0]       line_write_q;
  logic [LINE_BITS-1:0]       line_read_q;
  logic [1:0]                 word_q;
  logic [BUFFER_BITS-1:0]     buffered_q;
  logic [FLIGHT_BITS-1:0]     in_flight_q;
  logic [9:0]                 push_left_q;
  logic                       capture;
  logic                       push;
  logic [WORD_BITS-1:0]       push_data;
  logic [7:0]                 reserved;

  assign return_entry = RETURN_STAGES'(1) << ((TIMER_BITS+1)'(read_latency_q) + 1'b1);
  assign capture      = return_pipe_q[0];
  assign push         = active_q & ~restore & buffered_q != '0 & ~save_full;
  assign push_data    = lines_q[line_read_q][word_q*WORD_BITS +: WORD_BITS];

  assign save_valid = push;
  assign save_word  = {scalar, push_left_q == 10'd1, push_data};

  // A read is issued only if its line, every line still in flight and every
  // buffered word fit in the tap's buffer and the save FIFO's free room
  // together, so a lane that stops taking words loses nothing. The grant of
  // this cycle is counted too, since in_flight_q takes it a cycle later.
  assign reserved = 8'(buffered_q) + 8'(save_count) +
                    8'(WORDS_PER_LINE) * (8'(in_flight_q) + 8'(read_grant) + 8'd1);

  always_ff @(posedge clock) begin
    if (capture) begin
      lines_q[line_write_q] <= tsv_rdata;
    end
  end

  // Returns of reads issued before a reset of either side are dropped
  always_ff @(posedge clock) begin
    if (!reset_n || pim_reset) begin
      read_issued_q <= 1'b0;
      return_pipe_q <= '0;
      in_flight_q   <= '0;
      line_write_q  <= '0;
      line_read_q   <= '0;
      word_q        <= '0;
      buffered_q    <= '0;
      push_left_q   <= '0;
      space_ready_q <= 1'b1;
    end else begin
      read_issued_q <= read_grant;
      return_pipe_q <= (return_pipe_q >> 1) | (read_issued_q ? return_entry : '0);
      space_ready_q <= (reserved <= 8'(BUFFER_WORDS + FIFO_DEPTH));
      in_flight_q   <= in_flight_q + FLIGHT_BITS'(read_grant) - FLIGHT_BITS'(capture);

      if (capture) begin
        line_write_q <= (line_write_q == LINE_BITS'(TAP_LINES - 1)) ? '0 : line_write_q + 1'b1;
      end

      if (push) begin
        word_q <= word_q + 1'b1;
        if (word_q == 2'(WORDS_PER_LINE - 1)) begin
          line_read_q <= (line_read_q == LINE_BITS'(TAP_LINES - 1)) ? '0 : line_read_q + 1'b1;
        end
      end

      buffered_q <= buffered_q + (capture ? BUFFER_BITS'(WORDS_PER_LINE) : '0) - BUFFER_BITS'(push);

      if (start) begin
        push_left_q <= scalar ? 10'(SCALAR_REGS * WORDS_PER_LINE) : 10'(GENERAL_REGS * WORDS_PER_LINE);
      end else if (push) begin
        push_left_q <= push_left_q - 1'b1;
      end
    end
  end

  // Tap bounds of the specification (section 4.4). Synthesis ignores them
  // and the benches stop on a miss. They hold once a reset of four cycles
  // has ended, since a gate-level run's reset synchronizers start from
  // random contents.
`ifndef SYNTHESIS
  logic [2:0] reset_run_q = '0;
  logic       bounds_armed_q = 1'b0;

  always_ff @(posedge clock) begin
    reset_run_q <= reset_n ? 3'd0 : reset_run_q + 3'(reset_run_q != 3'd4);
    if (reset_n && reset_run_q == 3'd4) bounds_armed_q <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (bounds_armed_q && reset_n && !pim_reset) begin
      assert (buffered_q <= BUFFER_BITS'(BUFFER_WORDS))
        else $error("register_tap: %0d words buffered, room for %0d", buffered_q, BUFFER_WORDS);
      assert (!capture || 8'(buffered_q) + 8'(WORDS_PER_LINE) - 8'(push) <= 8'(BUFFER_WORDS))
        else $error("register_tap: a returned line overruns the buffer");
      assert (save_count <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH))
        else $error("register_tap: save FIFO count %0d over its depth", save_count);
      assert (8'(buffered_q) + 8'(save_count) + 8'(WORDS_PER_LINE) * 8'(in_flight_q) <=
              8'(BUFFER_WORDS + FIFO_DEPTH))
        else $error("register_tap: %0d reads in flight without room", in_flight_q);
    end
  end
`endif

  // ------------------------------------------------------------------
  // Restore writes
  // ------------------------------------------------------------------

  // An RWR on the partition's tsv_cmd in cycle t needs its data on the top's
  // tsv_wdata pins in t+1+WL, so tsv_wdata here loads at the end of t+WL-1.
  logic                    write_issued_q;
  logic [WRITE_STAGES-1:0] write_entry;
  logic [DATA_BITS-1:0]    assembly_q;
  logic [1:0]              assembly_word_q;
  logic [DATA_BITS-1:0]    pending_q;
  logic [9:0]              pop_left_q;

  assign write_entry = WRITE_STAGES'(1) << (write_latency_q - TIMER_BITS'(2));
  assign restore_pop = active_q & restore & pop_left_q != '0 & ~restore_empty & scalar_ready &
                       (~assembly_full_q | write_grant);

  // Each word slot is written under its own compare. Yosys (read_slang)
  // misreads an indexed part-select on the left-hand side here.
  always_ff @(posedge clock) begin
    for (int word = 0; word < WORDS_PER_LINE; word++) begin
      if (restore_pop && assembly_word_q == 2'(word)) begin
        assembly_q[word*WORD_BITS +: WORD_BITS] <= restore_data;
      end
    end
    if (write_grant) begin
      pending_q <= assembly_q;
    end
  end

  // An RWR already on tsv_cmd owes the DRAM its data WL cycles later, so
  // the data stage runs on through a pim_rst_n and only rst_ch_n clears it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_issued_q <= 1'b0;
      write_pipe_q   <= '0;
      pending_busy_q <= 1'b0;
    end else begin
      write_issued_q <= write_grant;
      write_pipe_q   <= (write_pipe_q >> 1) | (write_issued_q ? write_entry : '0);

      if (write_grant) begin
        pending_busy_q <= 1'b1;
      end else if (write_pipe_q[0]) begin
        pending_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || pim_reset) begin
      assembly_word_q <= '0;
      assembly_full_q <= 1'b0;
      pop_left_q      <= '0;
    end else begin
      if (restore_pop) begin
        assembly_word_q <= assembly_word_q + 1'b1;
      end

      if (restore_pop && assembly_word_q == 2'(WORDS_PER_LINE - 1)) begin
        assembly_full_q <= 1'b1;
      end else if (write_grant) begin
        assembly_full_q <= 1'b0;
      end

      if (start) begin
        pop_left_q <= scalar ? 10'(SCALAR_REGS * WORDS_PER_LINE) : 10'(GENERAL_REGS * WORDS_PER_LINE);
      end else if (restore_pop) begin
        pop_left_q <= pop_left_q - 1'b1;
      end
    end
  end

  // tsv_wdata holds its value between writes, through a pim_rst_n too
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tsv_wdata <= '0;
    end else if (write_pipe_q[0]) begin
      tsv_wdata <= pending_q;
    end
  end

  assign finished = restore ? (issue_left_q == '0 & ~pending_busy_q) : (push_left_q == '0);

endmodule
