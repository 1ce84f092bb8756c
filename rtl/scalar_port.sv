// ============================================================================
// scalar_port.sv
// Shared scalar store with per-transfer channel grant
// ============================================================================

module scalar_port
  import windsock_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic [CHANNELS-1:0]                 present,

  input  logic [CHANNELS-1:0]                 xfer_valid,
  input  logic [CHANNELS-1:0][1:0]            xfer_op,
  output logic [CHANNELS-1:0]                 scalar_grant,
  output logic [CHANNELS-1:0]                 scalar_done,

  input  logic [CHANNELS-1:0]                 save_valid,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  save_data,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]   save_tag,

  output logic [CHANNELS-1:0]                 scalar_select,
  output logic [CHANNELS-1:0]                 scalar_ready,
  output logic                                scalar_last,
  output logic [WORD_BITS-1:0]                scalar_word,
  input  logic [CHANNELS-1:0]                 credit_available
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int REG_BITS     = $clog2(SCALAR_REGS);
  localparam int ROW_WORDS    = DATA_BITS / WORD_BITS;
  localparam int WORD_SELECT  = $clog2(ROW_WORDS);
  localparam int ADDRESS_BITS = CHANNEL_BITS + REG_BITS;

  logic [CHANNELS-1:0]                  op_scalar;
  logic [CHANNELS-1:0]                  op_restore;
  logic [CHANNELS-1:0]                  tag_scalar;
  logic [CHANNELS-1:0]                  tag_last;
  logic [CHANNELS-1:0]                  pending_q;
  logic [CHANNELS-1:0]                  pending_restore_q;
  logic [CHANNELS-1:0]                  new_request;
  logic [CHANNELS-1:0]                  arbiter_grant;
  logic                                 grant_now;

  logic [CHANNELS-1:0]                  grant_q;
  logic [CHANNEL_BITS-1:0]              channel_q;
  logic                                 restore_q;
  logic                                 active;
  logic                                 granted_present;
  logic                                 finish;
  logic                                 release_grant;
  logic [CHANNEL_BITS-1:0]              grant_index;
  logic                                 grant_restore;
  logic [CHANNELS-1:0]                  select_q;

  logic                                 save_word_valid;
  logic [WORD_BITS-1:0]                 save_word;
  logic                                 save_word_last;
  logic [REG_BITS+WORD_SELECT-1:0]      word_count_q;
  logic [ROW_WORDS-1:0][WORD_BITS-1:0]  hold_q;
  logic                                 row_write_q;
  logic                                 write_last_q;
  logic [ADDRESS_BITS-1:0]              write_row_q;

  logic [REG_BITS-1:0]                  next_row_q;
  logic                                 reads_done_q;
  logic                                 row_valid_q;
  logic [WORD_SELECT-1:0]               word_index_q;
  logic                                 take;
  logic                                 row_consumed;
  logic                                 read_issue;

  logic                                 store_enable;
  logic                                 store_write;
  logic [ADDRESS_BITS-1:0]              store_address;
  logic [DATA_BITS-1:0]                 store_read_data;

  // ------------------------------------------------------------------
  // Requests and grant
  // ------------------------------------------------------------------

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : field
    assign op_scalar[channel]  = xfer_op[channel][1];
    assign op_restore[channel] = xfer_op[channel][0];
    assign tag_scalar[channel] = save_tag[channel][1];
    assign tag_last[channel]   = save_tag[channel][0];
  end

  // A repeated request from a channel already queued or granted is dropped
  assign new_request = present & xfer_valid & op_scalar & ~grant_q;

  assign active    = |grant_q;
  assign grant_now = ~active & |pending_q;

  round_robin #(
    .WIDTH (CHANNELS)
  ) u_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (pending_q),
    .accept  (grant_now),
    .grant   (arbiter_grant)
  );

  always_comb begin
    grant_index   = '0;
    grant_restore = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (arbiter_grant[channel]) begin
        grant_index   = CHANNEL_BITS'(channel);
        grant_restore = pending_restore_q[channel];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_q         <= '0;
      pending_restore_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!present[channel] || (grant_now && arbiter_grant[channel]))
          pending_q[channel] <= 1'b0;
        else if (new_request[channel] && !pending_q[channel])
          pending_q[channel] <= 1'b1;
        if (new_request[channel] && !pending_q[channel])
          pending_restore_q[channel] <= op_restore[channel];
      end
    end
  end

  assign granted_present = |(grant_q & present);
  assign finish          = (row_write_q & write_last_q) | (take & scalar_last);
  assign release_grant   = active & (finish | ~granted_present);

  always_ff @(posedge clock) begin
    if (!reset_n || release_grant)
      grant_q <= '0;
    else if (grant_now)
      grant_q <= arbiter_grant;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      channel_q <= '0;
      restore_q <= 1'b0;
    end else if (grant_now) begin
      channel_q <= grant_index;
      restore_q <= grant_restore;
    end
  end

  // The lane mux select gets its own flops to keep its fanout off the
  // restore control path
  always_ff @(posedge clock) begin
    if (!reset_n || release_grant)
      select_q <= '0;
    else if (grant_now)
      select_q <= arbiter_grant & {CHANNELS{grant_restore}};
  end

  assign scalar_grant  = grant_q;
  assign scalar_done   = grant_q & {CHANNELS{finish & granted_present}};
  assign scalar_select = select_q;

  // ------------------------------------------------------------------
  // Save words of the granted channel
  // ------------------------------------------------------------------

  always_comb begin
    save_word_valid = 1'b0;
    save_word_last  = 1'b0;
    save_word       = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      save_word_valid = save_word_valid | (grant_q[channel] & save_valid[channel] & tag_scalar[channel]);
      save_word_last  = save_word_last | (grant_q[channel] & tag_last[channel]);
      save_word       = save_word | (save_data[channel] & {WORD_BITS{grant_q[channel]}});
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || grant_now)
      word_count_q <= '0;
    else if (save_word_valid)
      word_count_q <= word_count_q + 1'b1;
  end

  always_ff @(posedge clock) begin
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (save_word_valid && (word_count_q[WORD_SELECT-1:0] == WORD_SELECT'(word)))
        hold_q[word] <= save_word;
    end
  end

  // The row is written from the hold register a cycle after its fourth
  // word, so the spine input never reaches the macro pins directly.
  always_ff @(posedge clock) begin
    if (!reset_n || release_grant) begin
      row_write_q  <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      row_write_q  <= save_word_valid & ((&word_count_q[WORD_SELECT-1:0]) | save_word_last);
      write_last_q <= save_word_valid & save_word_last;
    end
  end

  always_ff @(posedge clock) begin
    if (save_word_valid)
      write_row_q <= {channel_q, word_count_q[REG_BITS+WORD_SELECT-1:WORD_SELECT]};
  end

  // ------------------------------------------------------------------
  // Restore words to the granted lane
  // ------------------------------------------------------------------

  // The lane takes a word on the same terms, from its own credit count
  assign take         = restore_q & row_valid_q & |(grant_q & credit_available);
  assign row_consumed = take & (&word_index_q);
  assign read_issue   = active & restore_q & ~reads_done_q & (~row_valid_q | row_consumed) & ~row_write_q;
  assign scalar_last  = reads_done_q & (&word_index_q);
  assign scalar_ready = grant_q & {CHANNELS{restore_q & row_valid_q}};

  always_ff @(posedge clock) begin
    if (!reset_n || grant_now || release_grant) begin
      next_row_q   <= '0;
      reads_done_q <= 1'b0;
      row_valid_q  <= 1'b0;
      word_index_q <= '0;
    end else begin
      if (read_issue)
        next_row_q <= next_row_q + 1'b1;
      if (read_issue && (&next_row_q))
        reads_done_q <= 1'b1;
      row_valid_q <= read_issue | (row_valid_q & ~row_consumed);
      if (take)
        word_index_q <= word_index_q + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Scalar store
  // ------------------------------------------------------------------

  assign store_enable  = row_write_q | read_issue;
  assign store_write   = row_write_q;
  assign store_address = row_write_q ? write_row_q : {channel_q, next_row_q};

  scalar_store u_store (
    .clock      (clock),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (hold_q),
    .read_data  (store_read_data)
  );

  // The word select sits at the macro and the lane register follows its
  // channel mux, so a read reaches a register in its own cycle.
  assign scalar_word = store_read_data[word_index_q*WORD_BITS +: WORD_BITS];

endmodule
