// ============================================================================
// save_lane.sv
// General-register save and restore of one channel
// ============================================================================

module save_lane
  import windsock_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 present,

  input  logic                 xfer_valid,
  input  logic [1:0]           xfer_op,
  output logic                 xfer_done,

  input  logic                 save_valid,
  input  logic [WORD_BITS-1:0] save_data,
  input  logic [TAG_BITS-1:0]  save_tag,

  output logic                 restore_valid,
  output logic [WORD_BITS-1:0] restore_data,
  output logic [TAG_BITS-1:0]  restore_tag,
  input  logic                 restore_credit,

  input  logic                 scalar_select,
  input  logic                 scalar_ready,
  input  logic                 scalar_last,
  input  logic [WORD_BITS-1:0] scalar_word,
  output logic                 credit_available,
  input  logic                 scalar_done
);

  localparam int ENTRY_BITS  = $clog2(GENERAL_REGS * 2);
  localparam int COUNT_BITS  = ENTRY_BITS + 1;
  localparam int CREDIT_BITS = $clog2(SKID_DEPTH + 1);
  localparam int ENTRY_WIDTH = 2 * WORD_BITS;

  logic                    store_enable;
  logic                    store_write;
  logic [ENTRY_BITS-1:0]   store_address;
  logic [ENTRY_WIDTH-1:0]  store_write_data;
  logic [ENTRY_WIDTH-1:0]  store_read_data;

  logic [COUNT_BITS-1:0]   save_count_q;
  logic [WORD_BITS-1:0]    low_word_q;
  logic                    save_take;
  logic                    save_last;
  logic                    save_write;
  logic                    save_start;

  logic                    restore_active_q;
  logic [ENTRY_BITS-1:0]   next_entry_q;
  logic                    reads_done_q;
  logic                    entry_valid_q;
  logic                    word_index_q;
  logic [CREDIT_BITS-1:0]  credit_q;
  logic                    credit_ok;
  logic                    restore_start;
  logic                    general_send;
  logic                    general_last;
  logic                    entry_consumed;
  logic                    read_issue;
  logic                    word_sent;
  logic                    scalar_take;
  logic [WORD_BITS-1:0]    general_word;

  // ------------------------------------------------------------------
  // Save
  // ------------------------------------------------------------------

  // Words arrive at most one a cycle and are never refused
  assign save_take  = present & save_valid & ~save_tag[1];
  assign save_last  = save_take & save_tag[0];
  assign save_write = save_take & save_count_q[0];
  assign save_start = present & xfer_valid & (xfer_op == XFER_GENERAL_SAVE);

  always_ff @(posedge clock) begin
    if (!reset_n || !present)
      save_count_q <= '0;
    else if (save_start || save_last)
      save_count_q <= '0;
    else if (save_take)
      save_count_q <= save_count_q + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (save_take && !save_count_q[0])
      low_word_q <= save_data;
  end

  // ------------------------------------------------------------------
  // Restore
  // ------------------------------------------------------------------

  assign restore_start    = present & xfer_valid & (xfer_op == XFER_GENERAL_RESTORE) & ~restore_active_q;
  assign credit_ok        = (credit_q != '0);
  assign general_send     = restore_active_q & entry_valid_q & credit_ok;
  assign general_last     = reads_done_q & word_index_q;
  assign entry_consumed   = general_send & word_index_q;
  assign scalar_take      = scalar_ready & credit_ok;
  assign credit_available = credit_ok;
  assign word_sent        = general_send | scalar_take;

  // The macro output holds while enable is low, so it doubles as the
  // entry buffer. The next read is issued as the second word leaves.
  assign read_issue = restore_active_q & ~reads_done_q & (~entry_valid_q | entry_consumed) & ~save_write;

  always_ff @(posedge clock) begin
    if (!reset_n || !present) begin
      restore_active_q <= 1'b0;
      next_entry_q     <= '0;
      reads_done_q     <= 1'b0;
      entry_valid_q    <= 1'b0;
      word_index_q     <= 1'b0;
    end else if (restore_start) begin
      restore_active_q <= 1'b1;
      next_entry_q     <= '0;
      reads_done_q     <= 1'b0;
      entry_valid_q    <= 1'b0;
      word_index_q     <= 1'b0;
    end else begin
      if (general_send && general_last)
        restore_active_q <= 1'b0;
      if (read_issue)
        next_entry_q <= next_entry_q + 1'b1;
      if (read_issue && (&next_entry_q))
        reads_done_q <= 1'b1;
      entry_valid_q <= read_issue | (entry_valid_q & ~entry_consumed);
      if (general_send)
        word_index_q <= ~word_index_q;
    end
  end

  // Skid-buffer credits
  always_ff @(posedge clock) begin
    if (!reset_n || !present)
      credit_q <= CREDIT_BITS'(SKID_DEPTH);
    else
      credit_q <= credit_q - CREDIT_BITS'(word_sent) + CREDIT_BITS'(restore_credit);
  end

  // ------------------------------------------------------------------
  // General store
  // ------------------------------------------------------------------

  assign store_enable     = save_write | read_issue;
  assign store_write      = save_write;
  assign store_address    = save_write ? save_count_q[COUNT_BITS-1:1] : next_entry_q;
  assign store_write_data = {save_data, low_word_q};

  general_store u_store (
    .clock      (clock),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // ------------------------------------------------------------------
  // Restore launch registers
  // ------------------------------------------------------------------

  // Store reads land here through the word and channel mux alone
  assign general_word = word_index_q ? store_read_data[ENTRY_WIDTH-1:WORD_BITS] : store_read_data[WORD_BITS-1:0];

  always_ff @(posedge clock) begin
    if (!reset_n)
      restore_valid <= 1'b0;
    else
      restore_valid <= present & word_sent;
  end

  always_ff @(posedge clock) begin
    restore_data <= scalar_select ? scalar_word : general_word;
    restore_tag  <= scalar_select ? {1'b1, scalar_last} : {1'b0, general_last};
  end

  // ------------------------------------------------------------------
  // Transfer done
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n)
      xfer_done <= 1'b0;
    else
      xfer_done <= present & (save_last | (general_send & general_last) | scalar_done);
  end

endmodule
