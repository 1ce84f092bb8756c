// ============================================================================
// spine_stage.sv
// Spine launch registers and pim_clk side handshakes
// ============================================================================

module spine_stage
  import windsock_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,

  input  logic [DONE_BITS-1:0]          done_gray,
  input  logic                          quiesce_request,
  input  logic                          quiesce_done,
  input  logic                          link_flag,
  input  logic                          xfer_toggle,
  input  logic [1:0]                    xfer_op,

  input  logic                          save_empty,
  input  logic [TAG_BITS+WORD_BITS-1:0] save_data,
  output logic                          save_pop,

  input  logic                          config_empty,
  input  logic [21:0]                   config_data,
  output logic                          config_pop,

  input  logic                          restore_credit,
  input  logic                          skid_empty,
  output logic                          lane_done_toggle,

  input  logic                          spine_cfg_credit,
  input  logic                          spine_xfer_done,

  output logic [DONE_BITS-1:0]          spine_done_count,
  output logic                          spine_quiesce_req,
  output logic                          spine_quiesce_done,
  output logic                          spine_present,
  output logic                          spine_xfer_valid,
  output logic [1:0]                    spine_xfer_op,
  output logic                          spine_save_valid,
  output logic [WORD_BITS-1:0]          spine_save_data,
  output logic [TAG_BITS-1:0]           spine_save_tag,
  output logic                          spine_restore_credit,
  output logic                          spine_cfg_valid,
  output logic [5:0]                    spine_cfg_addr,
  output logic [15:0]                   spine_cfg_data
);

  // ------------------------------------------------------------------
  // Synchronizers from ck_ch
  // ------------------------------------------------------------------

  logic [DONE_BITS-1:0] done_seen;
  logic                 request_seen;
  logic                 done_level_seen;
  logic                 link_seen;
  logic                 toggle_seen;

  for (genvar i = 0; i < DONE_BITS; i++) begin : g_done_sync
    sync_cell u_sync (
      .clock    (clock),
      .data_in  (done_gray[i]),
      .data_out (done_seen[i])
    );
  end

  sync_cell u_request_sync (
    .clock    (clock),
    .data_in  (quiesce_request),
    .data_out (request_seen)
  );

  sync_cell u_done_sync (
    .clock    (clock),
    .data_in  (quiesce_done),
    .data_out (done_level_seen)
  );

  sync_cell u_link_sync (
    .clock    (clock),
    .data_in  (link_flag),
    .data_out (link_seen)
  );

  sync_cell u_toggle_sync (
    .clock    (clock),
    .data_in  (xfer_toggle),
    .data_out (toggle_seen)
  );

  // ------------------------------------------------------------------
  // Configuration credits
  // ------------------------------------------------------------------

  logic [1:0] config_credit_q;

  assign config_pop = !config_empty && config_credit_q != '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_credit_q <= 2'(CFG_CREDITS);
    end else begin
      config_credit_q <= config_credit_q - 2'(config_pop) + 2'(spine_cfg_credit);
    end
  end

  // ------------------------------------------------------------------
  // Launch registers
  // ------------------------------------------------------------------

  logic toggle_last_q;
  logic launch_idle;
  logic link_idle;

  assign save_pop = !save_empty;

  assign launch_idle = ~spine_xfer_valid & ~spine_save_valid & ~spine_restore_credit & ~spine_cfg_valid;
  assign link_idle   = done_seen == '0 & ~request_seen & ~done_level_seen & skid_empty & launch_idle;

  // The toggle edge detector follows the toggle through reset, because a
  // pim_rst_n alone leaves the ck_ch side toggle where it was. Presence rises
  // only from zero counts and an idle handshake, because the top restarts
  // its own counts on that edge, and only with nothing left in flight.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      toggle_last_q        <= toggle_seen;
      lane_done_toggle     <= 1'b0;
      spine_done_count     <= '0;
      spine_quiesce_req    <= 1'b0;
      spine_quiesce_done   <= 1'b0;
      spine_present        <= 1'b0;
      spine_xfer_valid     <= 1'b0;
      spine_xfer_op        <= '0;
      spine_save_valid     <= 1'b0;
      spine_save_data      <= '0;
      spine_save_tag       <= '0;
      spine_restore_credit <= 1'b0;
      spine_cfg_valid      <= 1'b0;
      spine_cfg_addr       <= '0;
      spine_cfg_data       <= '0;
    end else begin
      toggle_last_q        <= toggle_seen;
      lane_done_toggle     <= lane_done_toggle ^ spine_xfer_done;
      spine_done_count     <= done_seen;
      spine_quiesce_req    <= request_seen;
      spine_quiesce_done   <= done_level_seen;
      spine_present        <= link_seen & (spine_present | link_idle);
      spine_xfer_valid     <= toggle_seen ^ toggle_last_q;
      spine_restore_credit <= restore_credit;
      spine_save_valid     <= !save_empty;
      spine_cfg_valid      <= config_pop;
      if (toggle_seen != toggle_last_q) begin
        spine_xfer_op <= xfer_op;
      end
      if (!save_empty) begin
        spine_save_data <= save_data[WORD_BITS-1:0];
        spine_save_tag  <= save_data[TAG_BITS+WORD_BITS-1:WORD_BITS];
      end
      if (config_pop) begin
        spine_cfg_addr <= config_data[21:16];
        spine_cfg_data <= config_data[15:0];
      end
    end
  end

endmodule
