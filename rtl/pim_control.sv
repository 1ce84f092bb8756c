// ============================================================================
// pim_control.sv
// All-bank command intake, completion count, quiesce handshake
// ============================================================================

module pim_control
  import windsock_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       pim_reset,

  input  logic                       command_empty,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SPINE_CMD_BITS-1:0]  command_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       command_pop,

  output logic                       pim_mode,
  output logic                       pim_actab,
  output logic                       pim_pimab,
  output logic                       pim_preab,
  output logic                       pim_end,
  output logic [ROW_BITS-1:0]        pim_row,
  output logic [COL_BITS-1:0]        pim_column,
  output logic [2:0]                 pim_function,
  input  logic                       pim_done,

  input  logic                       urgent,
  input  logic                       any_owed,
  input  logic [BANKS-1:0]           bank_open,
  output logic                       window,
  output logic                       window_active,
  output logic                       host_hold,
  output logic                       column_hold,

  input  logic                       transfer_pending,
  input  logic                       transfer_release,
  input  logic                       transfer_hold,

  input  logic                       spine_quiesce_grant,
  output logic                       quiesce_request,
  output logic                       quiesce_done,
  output logic [DONE_BITS-1:0]       done_gray,

  output logic                       aborted
);

  // ------------------------------------------------------------------
  // Command head
  // ------------------------------------------------------------------

  logic       head_actab_q;
  logic       head_pimab_q;
  logic       head_preab_q;
  logic       head_end_q;
  logic       head_abort_q;
  logic       head_valid;
  logic       closing_q;
  logic       pim_mode_q;
  logic       head_load;
  logic [1:0] next_kind;

  assign head_valid = head_actab_q | head_pimab_q | head_preab_q | head_end_q;
  assign next_kind  = command_data[SPINE_CMD_BITS-1:SPINE_CMD_BITS-2];

  assign head_load   = ~pim_reset & ~closing_q & ~transfer_hold & ~command_empty & (~head_valid | pim_done);
  assign command_pop = head_load;

  assign pim_mode  = pim_mode_q;
  assign pim_actab = head_actab_q;
  assign pim_pimab = head_pimab_q;
  assign pim_preab = head_preab_q;
  assign pim_end   = head_end_q | closing_q;

  // A pim_rst_n that finds the partition in PIM mode closes the banks like
  // an END, because the flushed FIFO can no longer deliver one.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_actab_q <= 1'b0;
      head_pimab_q <= 1'b0;
      head_preab_q <= 1'b0;
      head_end_q   <= 1'b0;
      head_abort_q <= 1'b0;
      pim_row      <= '0;
      pim_column   <= '0;
      pim_function <= '0;
      pim_mode_q   <= 1'b0;
      closing_q    <= 1'b0;
    end else begin
      if (pim_reset) begin
        head_actab_q <= 1'b0;
        head_pimab_q <= 1'b0;
        head_preab_q <= 1'b0;
        head_end_q   <= 1'b0;
      end else if (head_load) begin
        head_actab_q <= next_kind == SPINE_ACTAB;
        head_pimab_q <= next_kind == SPINE_PIMAB;
        head_preab_q <= next_kind == SPINE_PREAB;
        head_end_q   <= next_kind == SPINE_END;
        head_abort_q <= command_data[0];
        pim_row      <= command_data[ROW_BITS-1:0];
        pim_column   <= command_data[9:3];
        pim_function <= command_data[2:0];
      end else if (pim_done) begin
        head_actab_q <= 1'b0;
        head_pimab_q <= 1'b0;
        head_preab_q <= 1'b0;
        head_end_q   <= 1'b0;
      end

      if (pim_reset && pim_mode_q && !closing_q) begin
        closing_q <= 1'b1;
      end else if (closing_q && pim_done) begin
        closing_q <= 1'b0;
      end

      if (head_load) begin
        pim_mode_q <= 1'b1;
      end else if (pim_end && pim_done) begin
        pim_mode_q <= 1'b0;
      end
    end
  end

  assign aborted = (head_end_q & head_abort_q & pim_done) | (pim_reset & pim_mode_q & ~closing_q);

  // ------------------------------------------------------------------
  // Completion count
  // ------------------------------------------------------------------

  logic [DONE_BITS-1:0] done_count_q;
  logic [DONE_BITS-1:0] done_count_next;

  assign done_count_next = done_count_q + DONE_BITS'(pim_done & head_valid);

  always_ff @(posedge clock) begin
    if (!reset_n || pim_reset) begin
      done_count_q <= '0;
      done_gray    <= '0;
    end else begin
      done_count_q <= done_count_next;
      done_gray    <= done_count_next ^ (done_count_next >> 1);
    end
  end

  // ------------------------------------------------------------------
  // Quiesce window
  // ------------------------------------------------------------------

  // The request and done levels cross to pim_clk, so each is a flop of
  // its own rather than a decode of a state register. A grant opens the
  // window here whether or not this partition asked for it. A transfer
  // asks for a window too, and keeps it after the precharge and refresh
  // work until the tap lets it go.
  logic request_q;
  logic window_q;
  logic flushed_q;
  logic done_q;
  logic grant_seen;
  logic window_open;
  logic work_done;
  logic window_close;

  assign window_open  = ~window_q & ~done_q & grant_seen;
  assign work_done    = window_q & ~any_owed & bank_open == '0;
  assign window_close = window_q & (flushed_q | work_done) & transfer_release;

  sync_cell u_grant_sync (
    .clock    (clock),
    .data_in  (spine_quiesce_grant),
    .data_out (grant_seen)
  );

  always_ff @(posedge clock) begin
    if (!reset_n || pim_reset) begin
      request_q <= 1'b0;
      window_q  <= 1'b0;
      flushed_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      if (!request_q && !window_q && !done_q && ((pim_mode_q && urgent) || transfer_pending)) begin
        request_q <= 1'b1;
      end else if (window_close) begin
        request_q <= 1'b0;
      end

      if (window_open) begin
        window_q <= 1'b1;
      end else if (window_close) begin
        window_q <= 1'b0;
      end

      if (window_close) begin
        flushed_q <= 1'b0;
      end else if (work_done) begin
        flushed_q <= 1'b1;
      end

      if (window_close) begin
        done_q <= 1'b1;
      end else if (done_q && !grant_seen) begin
        done_q <= 1'b0;
      end
    end
  end

  // Host commands wait until the grant falls, which may be long after this
  // partition is done when another channel runs a transfer. Refresh stays
  // forced for as long, so the wait leaves no debt behind it.
  assign quiesce_request = request_q;
  assign quiesce_done    = done_q;
  assign window          = window_q | done_q;
  assign window_active   = window_q | window_open;
  assign host_hold       = pim_mode_q | window_q | done_q;
  assign column_hold     = pim_mode_q | window_q | done_q | transfer_hold;

endmodule
