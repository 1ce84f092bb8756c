// ============================================================================
// channel.sv
// Channel partition of Windsock-PRA
// ============================================================================

module channel
  import windsock_pkg::*;
(
  input  logic                        ck_ch,
  input  logic                        rst_ch_n,
  input  logic                        pim_clk,
  input  logic                        pim_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [CHANNEL_CHAINS-1:0]   scan_in,
  output logic [CHANNEL_CHAINS-1:0]   scan_out,

  input  logic [CMD_BITS-1:0]         host_cmd,
  output logic                        host_stall,
  output logic [7:0]                  host_status,

  output logic [CMD_BITS-1:0]         tsv_cmd,
  input  logic [DATA_BITS-1:0]        tsv_rdata,
  output logic [DATA_BITS-1:0]        tsv_wdata,

  input  logic                        spine_cmd_valid,
  input  logic [SPINE_CMD_BITS-1:0]   spine_cmd,
  output logic [DONE_BITS-1:0]        spine_done_count,
  output logic                        spine_quiesce_req,
  output logic                        spine_quiesce_done,
  input  logic                        spine_quiesce_grant,
  output logic                        spine_present,
  output logic                        spine_xfer_valid,
  output logic [1:0]                  spine_xfer_op,
  input  logic                        spine_scalar_grant,
  input  logic                        spine_xfer_done,
  output logic                        spine_save_valid,
  output logic [WORD_BITS-1:0]        spine_save_data,
  output logic [TAG_BITS-1:0]         spine_save_tag,
  input  logic                        spine_restore_valid,
  input  logic [WORD_BITS-1:0]        spine_restore_data,
  input  logic [TAG_BITS-1:0]         spine_restore_tag,
  output logic                        spine_restore_credit,
  output logic                        spine_cfg_valid,
  output logic [5:0]                  spine_cfg_addr,
  output logic [15:0]                 spine_cfg_data,
  input  logic                        spine_cfg_credit
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // The restore word count comes from the transfer op, so the tag is not
  // kept. Scan inputs are only connected once chains exist.
  logic unused;
  assign unused = ^{scan_en, scan_in, spine_restore_tag};

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic channel_reset_n;
  logic pim_seen_reset_n;
  logic pim_side_reset_n;
  logic channel_seen_reset_n;
  logic link_reset_ch_n;
  logic link_reset_pim_n;
  logic pim_reset;

  reset_sync u_channel_reset (
    .clock       (ck_ch),
    .reset_in_n  (rst_ch_n),
    .test_mode   (test_mode),
    .reset_out_n (channel_reset_n)
  );

  reset_sync u_pim_seen_reset (
    .clock       (ck_ch),
    .reset_in_n  (pim_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pim_seen_reset_n)
  );

  reset_sync u_pim_side_reset (
    .clock       (pim_clk),
    .reset_in_n  (pim_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pim_side_reset_n)
  );

  reset_sync u_channel_seen_reset (
    .clock       (pim_clk),
    .reset_in_n  (rst_ch_n),
    .test_mode   (test_mode),
    .reset_out_n (channel_seen_reset_n)
  );

  // Each link half is flushed while either reset is asserted
  assign link_reset_ch_n  = channel_reset_n & pim_seen_reset_n;
  assign link_reset_pim_n = pim_side_reset_n & channel_seen_reset_n;
  assign pim_reset        = ~pim_seen_reset_n;

  // ------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------

  logic [TIMER_BITS-1:0]         trcd_load;
  logic [TIMER_BITS-1:0]         trp_load;
  logic [TIMER_BITS-1:0]         tras_load;
  logic [TIMER_BITS-1:0]         trc_load;
  logic [TIMER_BITS-1:0]         trrd_load;
  logic [TIMER_BITS-1:0]         tfaw_load;
  logic [TIMER_BITS-1:0]         tccd_load;
  logic [TIMER_BITS-1:0]         twtr_load;
  logic [TIMER_BITS-1:0]         trtw_load;
  logic [TIMER_BITS-1:0]         trtp_load;
  logic [TIMER_BITS-1:0]         twr_load;
  logic [TIMER_BITS-1:0]         trfc_load;
  logic [REFI_BITS-1:0]          refi_load;
  logic [TIMER_BITS-1:0]         read_latency;
  logic [TIMER_BITS-1:0]         write_latency;
  logic                          refresh_enable;

  logic                          mode_write;
  logic [7:0]                    mode_address;
  logic [15:0]                   mode_data;
  logic                          port_protocol_error;
  logic                          head_row_act;
  logic                          head_row_pre;
  logic                          head_row_prea;
  logic                          head_row_refpb;
  logic                          head_row_mrw;
  logic                          head_row_local;
  logic [BANKS-1:0]              head_row_bank;
  logic [HALF_BITS-1:0]          head_row_word;
  logic                          head_col_rd;
  logic                          head_col_wr;
  logic [BANKS-1:0]              head_col_bank;
  logic [HALF_BITS-1:0]          head_col_word;
  logic                          row_done;
  logic                          col_done;
  logic                          loop_protocol_error;

  logic                          pim_mode;
  logic                          pim_actab;
  logic                          pim_pimab;
  logic                          pim_preab;
  logic                          pim_end;
  logic [ROW_BITS-1:0]           pim_row;
  logic [COL_BITS-1:0]           pim_column;
  logic [2:0]                    pim_function;
  logic                          pim_done;
  logic                          window;
  logic                          window_active;
  logic                          host_hold;
  logic                          column_hold;
  logic                          quiesce_request;
  logic                          quiesce_done;
  logic [DONE_BITS-1:0]          done_gray;
  logic                          aborted;

  logic                          refresh_valid;
  logic                          refresh_force;
  logic [BANKS-1:0]              refresh_target;
  logic [BANK_BITS-1:0]          refresh_index;
  logic [BANKS-1:0]              refresh_done;
  logic                          refresh_urgent;
  logic                          refresh_critical;
  logic                          pim_break;
  logic [BANKS-1:0]              bank_urgent;
  logic                          any_owed;
  logic                          startup;
  logic [BANKS-1:0]              bank_open;
  logic [BANKS-1:0]              bank_reopen;
  logic [BANKS-1:0]              bank_act_ready;
  logic [BANKS-1:0]              bank_pre_ready;

  logic                          transfer_request;
  logic [1:0]                    transfer_op;
  logic                          transfer_begin;
  logic                          transfer_busy;
  logic                          transfer_done;
  logic                          transfer_error;
  logic                          transfer_pending;
  logic                          transfer_release;
  logic                          transfer_hold;
  logic                          tap_read;
  logic                          tap_write;
  logic [HALF_BITS-1:0]          tap_word;
  logic                          tap_granted;
  logic                          xfer_toggle;
  logic [1:0]                    xfer_op;
  logic                          lane_done_toggle;

  logic                          link_up;
  logic                          link_flag;
  logic                          forward_open;
  logic                          forward_full;
  logic                          forward_valid;
  logic [21:0]                   forward_word;

  logic                          command_empty;
  logic [SPINE_CMD_BITS-1:0]     command_data;
  logic                          command_pop;
  logic                          save_valid;
  logic [TAG_BITS+WORD_BITS-1:0] save_word;
  logic                          save_full;
  logic [$clog2(FIFO_DEPTH):0]   save_count;
  logic                          save_empty;
  logic [TAG_BITS+WORD_BITS-1:0] save_data;
  logic                          save_pop;
  logic                          restore_empty;
  logic [WORD_BITS-1:0]          restore_data;
  logic                          restore_pop;
  logic                          skid_valid;
  logic [WORD_BITS-1:0]          skid_data;
  logic                          restore_full;
  logic                          restore_credit;
  logic                          skid_empty;
  logic                          config_empty;
  logic [21:0]                   config_data;
  logic                          config_pop;

  // ------------------------------------------------------------------
  // ck_ch units
  // ------------------------------------------------------------------

  host_port u_host_port (
    .clock          (ck_ch),
    .reset_n        (channel_reset_n),
    .host_cmd       (host_cmd),
    .host_stall     (host_stall),
    .host_hold      (host_hold),
    .startup        (startup),
    .forward_full   (forward_full),
    .forward_open   (forward_open),
    .mode_write     (mode_write),
    .mode_address   (mode_address),
    .mode_data      (mode_data),
    .protocol_error (port_protocol_error),
    .head_row_act   (head_row_act),
    .head_row_pre   (head_row_pre),
    .head_row_prea  (head_row_prea),
    .head_row_refpb (head_row_refpb),
    .head_row_mrw   (head_row_mrw),
    .head_row_local (head_row_local),
    .head_row_bank  (head_row_bank),
    .head_row_word  (head_row_word),
    .head_col_rd    (head_col_rd),
    .head_col_wr    (head_col_wr),
    .head_col_bank  (head_col_bank),
    .head_col_word  (head_col_word),
    .row_done       (row_done),
    .col_done       (col_done)
  );

  issue_loop u_issue_loop (
    .clock          (ck_ch),
    .reset_n        (channel_reset_n),
    .trcd_load      (trcd_load),
    .trp_load       (trp_load),
    .tras_load      (tras_load),
    .trc_load       (trc_load),
    .trrd_load      (trrd_load),
    .tfaw_load      (tfaw_load),
    .tccd_load      (tccd_load),
    .twtr_load      (twtr_load),
    .trtw_load      (trtw_load),
    .trtp_load      (trtp_load),
    .twr_load       (twr_load),
    .trfc_load      (trfc_load),
    .host_hold      (host_hold),
    .column_hold    (column_hold),
    .host_row_act   (head_row_act),
    .host_row_pre   (head_row_pre),
    .host_row_prea  (head_row_prea),
    .host_row_refpb (head_row_refpb),
    .host_row_mrw   (head_row_mrw),
    .host_row_local (head_row_local),
    .host_row_local_done (mode_write),
    .host_row_bank  (head_row_bank),
    .host_row_word  (head_row_word),
    .host_col_rd    (head_col_rd),
    .host_col_wr    (head_col_wr),
    .host_col_bank  (head_col_bank),
    .host_col_word  (head_col_word),
    .host_row_done  (row_done),
    .host_col_done  (col_done),
    .host_error     (loop_protocol_error),
    .pim_mode       (pim_mode),
    .pim_actab      (pim_actab),
    .pim_pimab      (pim_pimab),
    .pim_preab      (pim_preab),
    .pim_end        (pim_end),
    .pim_row        (pim_row),
    .pim_column     (pim_column),
    .pim_function   (pim_function),
    .window         (window),
    .pim_done       (pim_done),
    .refresh_valid  (refresh_valid),
    .refresh_force  (refresh_force),
    .refresh_target (refresh_target),
    .refresh_index  (refresh_index),
    .bank_urgent    (bank_urgent),
    .refresh_critical (refresh_critical),
    .refresh_owed   (any_owed),
    .pim_break      (pim_break),
    .refresh_done   (refresh_done),
    .tap_read       (tap_read),
    .tap_write      (tap_write),
    .tap_word       (tap_word),
    .tap_granted    (tap_granted),
    .bank_open      (bank_open),
    .bank_reopen    (bank_reopen),
    .bank_act_ready (bank_act_ready),
    .bank_pre_ready (bank_pre_ready),
    .tsv_cmd        (tsv_cmd)
  );

  refresh_scheduler u_refresh_scheduler (
    .clock          (ck_ch),
    .reset_n        (channel_reset_n),
    .refi_load      (refi_load),
    .refresh_enable (refresh_enable),
    .pim_mode       (pim_mode),
    .pim_actab      (pim_actab),
    .window         (window),
    .pim_break      (pim_break),
    .host_hold      (host_hold),
    .bank_open      (bank_open),
    .bank_reopen    (bank_reopen),
    .bank_act_ready (bank_act_ready),
    .bank_pre_ready (bank_pre_ready),
    .refresh_done   (refresh_done),
    .target_valid   (refresh_valid),
    .target_force   (refresh_force),
    .target         (refresh_target),
    .target_index   (refresh_index),
    .bank_urgent    (bank_urgent),
    .urgent         (refresh_urgent),
    .critical       (refresh_critical),
    .any_owed       (any_owed),
    .startup        (startup)
  );

  pim_control u_pim_control (
    .clock               (ck_ch),
    .reset_n             (channel_reset_n),
    .pim_reset           (pim_reset),
    .command_empty       (command_empty),
    .command_data        (command_data),
    .command_pop         (command_pop),
    .pim_mode            (pim_mode),
    .pim_actab           (pim_actab),
    .pim_pimab           (pim_pimab),
    .pim_preab           (pim_preab),
    .pim_end             (pim_end),
    .pim_row             (pim_row),
    .pim_column          (pim_column),
    .pim_function        (pim_function),
    .pim_done            (pim_done),
    .urgent              (refresh_urgent),
    .any_owed            (any_owed),
    .bank_open           (bank_open),
    .window              (window),
    .window_active       (window_active),
    .host_hold           (host_hold),
    .column_hold         (column_hold),
    .transfer_pending    (transfer_pending),
    .transfer_release    (transfer_release),
    .transfer_hold       (transfer_hold),
    .spine_quiesce_grant (spine_quiesce_grant),
    .quiesce_request     (quiesce_request),
    .quiesce_done        (quiesce_done),
    .done_gray           (done_gray),
    .aborted             (aborted)
  );

  register_tap u_register_tap (
    .clock              (ck_ch),
    .reset_n            (channel_reset_n),
    .pim_reset          (pim_reset),
    .link_up            (link_up),
    .transfer_request   (transfer_request),
    .transfer_op        (transfer_op),
    .transfer_begin     (transfer_begin),
    .transfer_busy      (transfer_busy),
    .transfer_done      (transfer_done),
    .pim_error          (transfer_error),
    .window_active      (window_active),
    .transfer_pending   (transfer_pending),
    .transfer_release   (transfer_release),
    .transfer_hold      (transfer_hold),
    .read_latency       (read_latency),
    .write_latency      (write_latency),
    .read_request       (tap_read),
    .write_request      (tap_write),
    .column_word        (tap_word),
    .granted            (tap_granted),
    .tsv_rdata          (tsv_rdata),
    .tsv_wdata          (tsv_wdata),
    .save_valid         (save_valid),
    .save_word          (save_word),
    .save_full          (save_full),
    .save_count         (save_count),
    .restore_empty      (restore_empty),
    .restore_data       (restore_data),
    .restore_pop        (restore_pop),
    .xfer_toggle        (xfer_toggle),
    .xfer_op            (xfer_op),
    .spine_scalar_grant (spine_scalar_grant),
    .lane_done_toggle   (lane_done_toggle)
  );

  channel_config u_channel_config (
    .clock            (ck_ch),
    .reset_n          (channel_reset_n),
    .mode_write       (mode_write),
    .mode_address     (mode_address),
    .mode_data        (mode_data),
    .trcd_load        (trcd_load),
    .trp_load         (trp_load),
    .tras_load        (tras_load),
    .trc_load         (trc_load),
    .trrd_load        (trrd_load),
    .tfaw_load        (tfaw_load),
    .tccd_load        (tccd_load),
    .twtr_load        (twtr_load),
    .trtw_load        (trtw_load),
    .trtp_load        (trtp_load),
    .twr_load         (twr_load),
    .trfc_load        (trfc_load),
    .refi_load        (refi_load),
    .read_latency     (read_latency),
    .write_latency    (write_latency),
    .refresh_enable   (refresh_enable),
    .transfer_request (transfer_request),
    .transfer_op      (transfer_op),
    .pim_reset        (pim_reset),
    .spine_present    (spine_present),
    .link_up          (link_up),
    .link_flag        (link_flag),
    .forward_open     (forward_open),
    .forward_valid    (forward_valid),
    .forward_word     (forward_word),
    .pim_mode         (pim_mode),
    .transfer_busy    (transfer_busy),
    .transfer_begin   (transfer_begin),
    .transfer_done    (transfer_done),
    .pim_error        (transfer_error),
    .aborted          (aborted),
    .protocol_error   (port_protocol_error | loop_protocol_error),
    .refresh_urgent   (refresh_urgent),
    .host_status      (host_status)
  );

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  async_fifo #(
    .WIDTH (SPINE_CMD_BITS)
  ) u_command_fifo (
    .write_clock   (pim_clk),
    .write_reset_n (link_reset_pim_n),
    .write_valid   (spine_cmd_valid & spine_present),
    .write_data    (spine_cmd),
    .write_full    (),
    .write_count   (),
    .read_clock    (ck_ch),
    .read_reset_n  (link_reset_ch_n),
    .read_pop      (command_pop),
    .read_empty    (command_empty),
    .read_data     (command_data)
  );

  async_fifo #(
    .WIDTH (TAG_BITS + WORD_BITS)
  ) u_save_fifo (
    .write_clock   (ck_ch),
    .write_reset_n (link_reset_ch_n),
    .write_valid   (save_valid),
    .write_data    (save_word),
    .write_full    (save_full),
    .write_count   (save_count),
    .read_clock    (pim_clk),
    .read_reset_n  (link_reset_pim_n),
    .read_pop      (save_pop),
    .read_empty    (save_empty),
    .read_data     (save_data)
  );

  restore_skid u_restore_skid (
    .clock               (pim_clk),
    .reset_n             (link_reset_pim_n),
    .spine_restore_valid (spine_restore_valid & spine_present),
    .spine_restore_data  (spine_restore_data),
    .credit_return       (restore_credit),
    .empty               (skid_empty),
    .fifo_full           (restore_full),
    .fifo_valid          (skid_valid),
    .fifo_data           (skid_data)
  );

  async_fifo #(
    .WIDTH (WORD_BITS)
  ) u_restore_fifo (
    .write_clock   (pim_clk),
    .write_reset_n (link_reset_pim_n),
    .write_valid   (skid_valid),
    .write_data    (skid_data),
    .write_full    (restore_full),
    .write_count   (),
    .read_clock    (ck_ch),
    .read_reset_n  (link_reset_ch_n),
    .read_pop      (restore_pop),
    .read_empty    (restore_empty),
    .read_data     (restore_data)
  );

  async_fifo #(
    .DEPTH (CONFIG_DEPTH),
    .WIDTH (22)
  ) u_config_fifo (
    .write_clock   (ck_ch),
    .write_reset_n (link_reset_ch_n),
    .write_valid   (forward_valid),
    .write_data    (forward_word),
    .write_full    (forward_full),
    .write_count   (),
    .read_clock    (pim_clk),
    .read_reset_n  (link_reset_pim_n),
    .read_pop      (config_pop),
    .read_empty    (config_empty),
    .read_data     (config_data)
  );

  // ------------------------------------------------------------------
  // pim_clk launch
  // ------------------------------------------------------------------

  spine_stage u_spine_stage (
    .clock                (pim_clk),
    .reset_n              (link_reset_pim_n),
    .done_gray            (done_gray),
    .quiesce_request      (quiesce_request),
    .quiesce_done         (quiesce_done),
    .link_flag            (link_flag),
    .xfer_toggle          (xfer_toggle),
    .xfer_op              (xfer_op),
    .save_empty           (save_empty),
    .save_data            (save_data),
    .save_pop             (save_pop),
    .config_empty         (config_empty),
    .config_data          (config_data),
    .config_pop           (config_pop),
    .restore_credit       (restore_credit),
    .skid_empty           (skid_empty),
    .lane_done_toggle     (lane_done_toggle),
    .spine_cfg_credit     (spine_cfg_credit & spine_present),
    .spine_xfer_done      (spine_xfer_done & spine_present),
    .spine_done_count     (spine_done_count),
    .spine_quiesce_req    (spine_quiesce_req),
    .spine_quiesce_done   (spine_quiesce_done),
    .spine_present        (spine_present),
    .spine_xfer_valid     (spine_xfer_valid),
    .spine_xfer_op        (spine_xfer_op),
    .spine_save_valid     (spine_save_valid),
    .spine_save_data      (spine_save_data),
    .spine_save_tag       (spine_save_tag),
    .spine_restore_credit (spine_restore_credit),
    .spine_cfg_valid      (spine_cfg_valid),
    .spine_cfg_addr       (spine_cfg_addr),
    .spine_cfg_data       (spine_cfg_data)
  );

endmodule
