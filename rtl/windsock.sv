// ============================================================================
// windsock.sv
// Eight channel partitions and the shared spine
// ============================================================================

module windsock
  import windsock_pkg::*;
(
  input  logic                   ck_ch0,
  input  logic                   ck_ch1,
  input  logic                   ck_ch2,
  input  logic                   ck_ch3,
  input  logic                   ck_ch4,
  input  logic                   ck_ch5,
  input  logic                   ck_ch6,
  input  logic                   ck_ch7,
  input  logic                   rst_ch0_n,
  input  logic                   rst_ch1_n,
  input  logic                   rst_ch2_n,
  input  logic                   rst_ch3_n,
  input  logic                   rst_ch4_n,
  input  logic                   rst_ch5_n,
  input  logic                   rst_ch6_n,
  input  logic                   rst_ch7_n,
  input  logic                   pim_clk,
  input  logic                   pim_rst_n,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // Chains of the top's own flops are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]  scan_out,

  input  logic [CMD_BITS-1:0]    host_cmd_ch0,
  output logic                   host_stall_ch0,
  output logic [7:0]             host_status_ch0,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch0,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch0,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch0,

  input  logic [CMD_BITS-1:0]    host_cmd_ch1,
  output logic                   host_stall_ch1,
  output logic [7:0]             host_status_ch1,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch1,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch1,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch1,

  input  logic [CMD_BITS-1:0]    host_cmd_ch2,
  output logic                   host_stall_ch2,
  output logic [7:0]             host_status_ch2,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch2,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch2,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch2,

  input  logic [CMD_BITS-1:0]    host_cmd_ch3,
  output logic                   host_stall_ch3,
  output logic [7:0]             host_status_ch3,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch3,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch3,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch3,

  input  logic [CMD_BITS-1:0]    host_cmd_ch4,
  output logic                   host_stall_ch4,
  output logic [7:0]             host_status_ch4,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch4,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch4,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch4,

  input  logic [CMD_BITS-1:0]    host_cmd_ch5,
  output logic                   host_stall_ch5,
  output logic [7:0]             host_status_ch5,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch5,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch5,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch5,

  input  logic [CMD_BITS-1:0]    host_cmd_ch6,
  output logic                   host_stall_ch6,
  output logic [7:0]             host_status_ch6,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch6,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch6,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch6,

  input  logic [CMD_BITS-1:0]    host_cmd_ch7,
  output logic                   host_stall_ch7,
  output logic [7:0]             host_status_ch7,
  output logic [CMD_BITS-1:0]    tsv_cmd_ch7,
  input  logic [DATA_BITS-1:0]   tsv_rdata_ch7,
  output logic [DATA_BITS-1:0]   tsv_wdata_ch7,

  output logic [3:0]             pim_status
);

  // ------------------------------------------------------------------
  // Per-channel nets
  // ------------------------------------------------------------------

  logic [CHANNELS-1:0]                       ck_ch_pin;
  logic [CHANNELS-1:0]                       rst_ch_pin_n;
  logic [CHANNELS-1:0]                       ck_ch_root;
  logic [CHANNELS-1:0]                       rst_ch_sync_n;
  logic                                      pim_root;
  logic                                      pim_reset_n;

  logic [CHANNELS-1:0][CMD_BITS-1:0]         channel_tsv_cmd;
  logic [CHANNELS-1:0][DATA_BITS-1:0]        channel_tsv_rdata;
  logic [CHANNELS-1:0][DATA_BITS-1:0]        channel_tsv_wdata;
  logic [CHANNELS-1:0][CMD_BITS-1:0]         tsv_cmd;
  logic [CHANNELS-1:0][DATA_BITS-1:0]        tsv_rdata;
  logic [CHANNELS-1:0][DATA_BITS-1:0]        tsv_wdata;

  logic [CHANNELS-1:0]                       spine_cmd_valid;
  logic [SPINE_CMD_BITS-1:0]                 spine_cmd;
  logic [CHANNELS-1:0][DONE_BITS-1:0]        spine_done_count;
  logic [CHANNELS-1:0]                       spine_quiesce_req;
  logic [CHANNELS-1:0]                       spine_quiesce_done;
  logic                                      spine_quiesce_grant;
  logic [CHANNELS-1:0]                       spine_present;
  logic [CHANNELS-1:0]                       spine_xfer_valid;
  logic [CHANNELS-1:0][1:0]                  spine_xfer_op;
  logic [CHANNELS-1:0]                       spine_scalar_grant;
  logic [CHANNELS-1:0]                       spine_xfer_done;
  logic [CHANNELS-1:0]                       spine_save_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]        spine_save_data;
  logic [CHANNELS-1:0][TAG_BITS-1:0]         spine_save_tag;
  logic [CHANNELS-1:0]                       spine_restore_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]        spine_restore_data;
  logic [CHANNELS-1:0][TAG_BITS-1:0]         spine_restore_tag;
  logic [CHANNELS-1:0]                       spine_restore_credit;
  logic [CHANNELS-1:0]                       spine_cfg_valid;
  logic [CHANNELS-1:0][5:0]                  spine_cfg_addr;
  logic [CHANNELS-1:0][15:0]                 spine_cfg_data;
  logic [CHANNELS-1:0]                       spine_cfg_credit;

  logic                                      kernel_write;
  logic [4:0]                                kernel_address;
  logic [KERNEL_BITS-1:0]                    kernel_data;
  logic                                      kernel_start;

  // ------------------------------------------------------------------
  // Port bundling
  // ------------------------------------------------------------------

  assign ck_ch_pin[0] = ck_ch0;
  assign ck_ch_pin[1] = ck_ch1;
  assign ck_ch_pin[2] = ck_ch2;
  assign ck_ch_pin[3] = ck_ch3;
  assign ck_ch_pin[4] = ck_ch4;
  assign ck_ch_pin[5] = ck_ch5;
  assign ck_ch_pin[6] = ck_ch6;
  assign ck_ch_pin[7] = ck_ch7;

  assign rst_ch_pin_n[0] = rst_ch0_n;
  assign rst_ch_pin_n[1] = rst_ch1_n;
  assign rst_ch_pin_n[2] = rst_ch2_n;
  assign rst_ch_pin_n[3] = rst_ch3_n;
  assign rst_ch_pin_n[4] = rst_ch4_n;
  assign rst_ch_pin_n[5] = rst_ch5_n;
  assign rst_ch_pin_n[6] = rst_ch6_n;
  assign rst_ch_pin_n[7] = rst_ch7_n;

  assign tsv_rdata[0] = tsv_rdata_ch0;
  assign tsv_rdata[1] = tsv_rdata_ch1;
  assign tsv_rdata[2] = tsv_rdata_ch2;
  assign tsv_rdata[3] = tsv_rdata_ch3;
  assign tsv_rdata[4] = tsv_rdata_ch4;
  assign tsv_rdata[5] = tsv_rdata_ch5;
  assign tsv_rdata[6] = tsv_rdata_ch6;
  assign tsv_rdata[7] = tsv_rdata_ch7;

  assign tsv_cmd_ch0 = tsv_cmd[0];
  assign tsv_cmd_ch1 = tsv_cmd[1];
  assign tsv_cmd_ch2 = tsv_cmd[2];
  assign tsv_cmd_ch3 = tsv_cmd[3];
  assign tsv_cmd_ch4 = tsv_cmd[4];
  assign tsv_cmd_ch5 = tsv_cmd[5];
  assign tsv_cmd_ch6 = tsv_cmd[6];
  assign tsv_cmd_ch7 = tsv_cmd[7];

  assign tsv_wdata_ch0 = tsv_wdata[0];
  assign tsv_wdata_ch1 = tsv_wdata[1];
  assign tsv_wdata_ch2 = tsv_wdata[2];
  assign tsv_wdata_ch3 = tsv_wdata[3];
  assign tsv_wdata_ch4 = tsv_wdata[4];
  assign tsv_wdata_ch5 = tsv_wdata[5];
  assign tsv_wdata_ch6 = tsv_wdata[6];
  assign tsv_wdata_ch7 = tsv_wdata[7];

  // ------------------------------------------------------------------
  // Clock roots and reset synchronizers
  // ------------------------------------------------------------------

  clock_mux u_pim_clock_mux (
    .functional_clock (pim_clk),
    .test_clock       (scan_clk),
    .select_test      (test_mode),
    .clock_out        (pim_root)
  );

  reset_sync u_pim_reset_sync (
    .clock       (pim_root),
    .reset_in_n  (pim_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pim_reset_n)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_root

    clock_mux u_clock_mux (
      .functional_clock (ck_ch_pin[channel]),
      .test_clock       (scan_clk),
      .select_test      (test_mode),
      .clock_out        (ck_ch_root[channel])
    );

    reset_sync u_reset_sync (
      .clock       (ck_ch_root[channel]),
      .reset_in_n  (rst_ch_pin_n[channel]),
      .test_mode   (test_mode),
      .reset_out_n (rst_ch_sync_n[channel])
    );

    tsv_port_stage u_tsv_port_stage (
      .clock              (ck_ch_root[channel]),
      .reset_n            (rst_ch_sync_n[channel]),
      .channel_command    (channel_tsv_cmd[channel]),
      .tsv_command        (tsv_cmd[channel]),
      .tsv_read_data      (tsv_rdata[channel]),
      .channel_read_data  (channel_tsv_rdata[channel]),
      .channel_write_data (channel_tsv_wdata[channel]),
      .tsv_write_data     (tsv_wdata[channel])
    );

  end

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------

  channel channel_0 (
    .ck_ch                (ck_ch_root[0]),
    .rst_ch_n             (rst_ch0_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:0]),
    .scan_out             (scan_out[11:0]),
    .host_cmd             (host_cmd_ch0),
    .host_stall           (host_stall_ch0),
    .host_status          (host_status_ch0),
    .tsv_cmd              (channel_tsv_cmd[0]),
    .tsv_rdata            (channel_tsv_rdata[0]),
    .tsv_wdata            (channel_tsv_wdata[0]),
    .spine_cmd_valid      (spine_cmd_valid[0]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[0]),
    .spine_quiesce_req    (spine_quiesce_req[0]),
    .spine_quiesce_done   (spine_quiesce_done[0]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[0]),
    .spine_xfer_valid     (spine_xfer_valid[0]),
    .spine_xfer_op        (spine_xfer_op[0]),
    .spine_scalar_grant   (spine_scalar_grant[0]),
    .spine_xfer_done      (spine_xfer_done[0]),
    .spine_save_valid     (spine_save_valid[0]),
    .spine_save_data      (spine_save_data[0]),
    .spine_save_tag       (spine_save_tag[0]),
    .spine_restore_valid  (spine_restore_valid[0]),
    .spine_restore_data   (spine_restore_data[0]),
    .spine_restore_tag    (spine_restore_tag[0]),
    .spine_restore_credit (spine_restore_credit[0]),
    .spine_cfg_valid      (spine_cfg_valid[0]),
    .spine_cfg_addr       (spine_cfg_addr[0]),
    .spine_cfg_data       (spine_cfg_data[0]),
    .spine_cfg_credit     (spine_cfg_credit[0])
  );

  channel channel_1 (
    .ck_ch                (ck_ch_root[1]),
    .rst_ch_n             (rst_ch1_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:12]),
    .scan_out             (scan_out[23:12]),
    .host_cmd             (host_cmd_ch1),
    .host_stall           (host_stall_ch1),
    .host_status          (host_status_ch1),
    .tsv_cmd              (channel_tsv_cmd[1]),
    .tsv_rdata            (channel_tsv_rdata[1]),
    .tsv_wdata            (channel_tsv_wdata[1]),
    .spine_cmd_valid      (spine_cmd_valid[1]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[1]),
    .spine_quiesce_req    (spine_quiesce_req[1]),
    .spine_quiesce_done   (spine_quiesce_done[1]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[1]),
    .spine_xfer_valid     (spine_xfer_valid[1]),
    .spine_xfer_op        (spine_xfer_op[1]),
    .spine_scalar_grant   (spine_scalar_grant[1]),
    .spine_xfer_done      (spine_xfer_done[1]),
    .spine_save_valid     (spine_save_valid[1]),
    .spine_save_data      (spine_save_data[1]),
    .spine_save_tag       (spine_save_tag[1]),
    .spine_restore_valid  (spine_restore_valid[1]),
    .spine_restore_data   (spine_restore_data[1]),
    .spine_restore_tag    (spine_restore_tag[1]),
    .spine_restore_credit (spine_restore_credit[1]),
    .spine_cfg_valid      (spine_cfg_valid[1]),
    .spine_cfg_addr       (spine_cfg_addr[1]),
    .spine_cfg_data       (spine_cfg_data[1]),
    .spine_cfg_credit     (spine_cfg_credit[1])
  );

  channel channel_2 (
    .ck_ch                (ck_ch_root[2]),
    .rst_ch_n             (rst_ch2_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[35:24]),
    .scan_out             (scan_out[35:24]),
    .host_cmd             (host_cmd_ch2),
    .host_stall           (host_stall_ch2),
    .host_status          (host_status_ch2),
    .tsv_cmd              (channel_tsv_cmd[2]),
    .tsv_rdata            (channel_tsv_rdata[2]),
    .tsv_wdata            (channel_tsv_wdata[2]),
    .spine_cmd_valid      (spine_cmd_valid[2]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[2]),
    .spine_quiesce_req    (spine_quiesce_req[2]),
    .spine_quiesce_done   (spine_quiesce_done[2]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[2]),
    .spine_xfer_valid     (spine_xfer_valid[2]),
    .spine_xfer_op        (spine_xfer_op[2]),
    .spine_scalar_grant   (spine_scalar_grant[2]),
    .spine_xfer_done      (spine_xfer_done[2]),
    .spine_save_valid     (spine_save_valid[2]),
    .spine_save_data      (spine_save_data[2]),
    .spine_save_tag       (spine_save_tag[2]),
    .spine_restore_valid  (spine_restore_valid[2]),
    .spine_restore_data   (spine_restore_data[2]),
    .spine_restore_tag    (spine_restore_tag[2]),
    .spine_restore_credit (spine_restore_credit[2]),
    .spine_cfg_valid      (spine_cfg_valid[2]),
    .spine_cfg_addr       (spine_cfg_addr[2]),
    .spine_cfg_data       (spine_cfg_data[2]),
    .spine_cfg_credit     (spine_cfg_credit[2])
  );

  channel channel_3 (
    .ck_ch                (ck_ch_root[3]),
    .rst_ch_n             (rst_ch3_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[47:36]),
    .scan_out             (scan_out[47:36]),
    .host_cmd             (host_cmd_ch3),
    .host_stall           (host_stall_ch3),
    .host_status          (host_status_ch3),
    .tsv_cmd              (channel_tsv_cmd[3]),
    .tsv_rdata            (channel_tsv_rdata[3]),
    .tsv_wdata            (channel_tsv_wdata[3]),
    .spine_cmd_valid      (spine_cmd_valid[3]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[3]),
    .spine_quiesce_req    (spine_quiesce_req[3]),
    .spine_quiesce_done   (spine_quiesce_done[3]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[3]),
    .spine_xfer_valid     (spine_xfer_valid[3]),
    .spine_xfer_op        (spine_xfer_op[3]),
    .spine_scalar_grant   (spine_scalar_grant[3]),
    .spine_xfer_done      (spine_xfer_done[3]),
    .spine_save_valid     (spine_save_valid[3]),
    .spine_save_data      (spine_save_data[3]),
    .spine_save_tag       (spine_save_tag[3]),
    .spine_restore_valid  (spine_restore_valid[3]),
    .spine_restore_data   (spine_restore_data[3]),
    .spine_restore_tag    (spine_restore_tag[3]),
    .spine_restore_credit (spine_restore_credit[3]),
    .spine_cfg_valid      (spine_cfg_valid[3]),
    .spine_cfg_addr       (spine_cfg_addr[3]),
    .spine_cfg_data       (spine_cfg_data[3]),
    .spine_cfg_credit     (spine_cfg_credit[3])
  );

  channel channel_4 (
    .ck_ch                (ck_ch_root[4]),
    .rst_ch_n             (rst_ch4_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[59:48]),
    .scan_out             (scan_out[59:48]),
    .host_cmd             (host_cmd_ch4),
    .host_stall           (host_stall_ch4),
    .host_status          (host_status_ch4),
    .tsv_cmd              (channel_tsv_cmd[4]),
    .tsv_rdata            (channel_tsv_rdata[4]),
    .tsv_wdata            (channel_tsv_wdata[4]),
    .spine_cmd_valid      (spine_cmd_valid[4]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[4]),
    .spine_quiesce_req    (spine_quiesce_req[4]),
    .spine_quiesce_done   (spine_quiesce_done[4]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[4]),
    .spine_xfer_valid     (spine_xfer_valid[4]),
    .spine_xfer_op        (spine_xfer_op[4]),
    .spine_scalar_grant   (spine_scalar_grant[4]),
    .spine_xfer_done      (spine_xfer_done[4]),
    .spine_save_valid     (spine_save_valid[4]),
    .spine_save_data      (spine_save_data[4]),
    .spine_save_tag       (spine_save_tag[4]),
    .spine_restore_valid  (spine_restore_valid[4]),
    .spine_restore_data   (spine_restore_data[4]),
    .spine_restore_tag    (spine_restore_tag[4]),
    .spine_restore_credit (spine_restore_credit[4]),
    .spine_cfg_valid      (spine_cfg_valid[4]),
    .spine_cfg_addr       (spine_cfg_addr[4]),
    .spine_cfg_data       (spine_cfg_data[4]),
    .spine_cfg_credit     (spine_cfg_credit[4])
  );

  channel channel_5 (
    .ck_ch                (ck_ch_root[5]),
    .rst_ch_n             (rst_ch5_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[71:60]),
    .scan_out             (scan_out[71:60]),
    .host_cmd             (host_cmd_ch5),
    .host_stall           (host_stall_ch5),
    .host_status          (host_status_ch5),
    .tsv_cmd              (channel_tsv_cmd[5]),
    .tsv_rdata            (channel_tsv_rdata[5]),
    .tsv_wdata            (channel_tsv_wdata[5]),
    .spine_cmd_valid      (spine_cmd_valid[5]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[5]),
    .spine_quiesce_req    (spine_quiesce_req[5]),
    .spine_quiesce_done   (spine_quiesce_done[5]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[5]),
    .spine_xfer_valid     (spine_xfer_valid[5]),
    .spine_xfer_op        (spine_xfer_op[5]),
    .spine_scalar_grant   (spine_scalar_grant[5]),
    .spine_xfer_done      (spine_xfer_done[5]),
    .spine_save_valid     (spine_save_valid[5]),
    .spine_save_data      (spine_save_data[5]),
    .spine_save_tag       (spine_save_tag[5]),
    .spine_restore_valid  (spine_restore_valid[5]),
    .spine_restore_data   (spine_restore_data[5]),
    .spine_restore_tag    (spine_restore_tag[5]),
    .spine_restore_credit (spine_restore_credit[5]),
    .spine_cfg_valid      (spine_cfg_valid[5]),
    .spine_cfg_addr       (spine_cfg_addr[5]),
    .spine_cfg_data       (spine_cfg_data[5]),
    .spine_cfg_credit     (spine_cfg_credit[5])
  );

  channel channel_6 (
    .ck_ch                (ck_ch_root[6]),
    .rst_ch_n             (rst_ch6_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[83:72]),
    .scan_out             (scan_out[83:72]),
    .host_cmd             (host_cmd_ch6),
    .host_stall           (host_stall_ch6),
    .host_status          (host_status_ch6),
    .tsv_cmd              (channel_tsv_cmd[6]),
    .tsv_rdata            (channel_tsv_rdata[6]),
    .tsv_wdata            (channel_tsv_wdata[6]),
    .spine_cmd_valid      (spine_cmd_valid[6]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[6]),
    .spine_quiesce_req    (spine_quiesce_req[6]),
    .spine_quiesce_done   (spine_quiesce_done[6]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[6]),
    .spine_xfer_valid     (spine_xfer_valid[6]),
    .spine_xfer_op        (spine_xfer_op[6]),
    .spine_scalar_grant   (spine_scalar_grant[6]),
    .spine_xfer_done      (spine_xfer_done[6]),
    .spine_save_valid     (spine_save_valid[6]),
    .spine_save_data      (spine_save_data[6]),
    .spine_save_tag       (spine_save_tag[6]),
    .spine_restore_valid  (spine_restore_valid[6]),
    .spine_restore_data   (spine_restore_data[6]),
    .spine_restore_tag    (spine_restore_tag[6]),
    .spine_restore_credit (spine_restore_credit[6]),
    .spine_cfg_valid      (spine_cfg_valid[6]),
    .spine_cfg_addr       (spine_cfg_addr[6]),
    .spine_cfg_data       (spine_cfg_data[6]),
    .spine_cfg_credit     (spine_cfg_credit[6])
  );

  channel channel_7 (
    .ck_ch                (ck_ch_root[7]),
    .rst_ch_n             (rst_ch7_n),
    .pim_clk              (pim_root),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[95:84]),
    .scan_out             (scan_out[95:84]),
    .host_cmd             (host_cmd_ch7),
    .host_stall           (host_stall_ch7),
    .host_status          (host_status_ch7),
    .tsv_cmd              (channel_tsv_cmd[7]),
    .tsv_rdata            (channel_tsv_rdata[7]),
    .tsv_wdata            (channel_tsv_wdata[7]),
    .spine_cmd_valid      (spine_cmd_valid[7]),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count[7]),
    .spine_quiesce_req    (spine_quiesce_req[7]),
    .spine_quiesce_done   (spine_quiesce_done[7]),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present[7]),
    .spine_xfer_valid     (spine_xfer_valid[7]),
    .spine_xfer_op        (spine_xfer_op[7]),
    .spine_scalar_grant   (spine_scalar_grant[7]),
    .spine_xfer_done      (spine_xfer_done[7]),
    .spine_save_valid     (spine_save_valid[7]),
    .spine_save_data      (spine_save_data[7]),
    .spine_save_tag       (spine_save_tag[7]),
    .spine_restore_valid  (spine_restore_valid[7]),
    .spine_restore_data   (spine_restore_data[7]),
    .spine_restore_tag    (spine_restore_tag[7]),
    .spine_restore_credit (spine_restore_credit[7]),
    .spine_cfg_valid      (spine_cfg_valid[7]),
    .spine_cfg_addr       (spine_cfg_addr[7]),
    .spine_cfg_data       (spine_cfg_data[7]),
    .spine_cfg_credit     (spine_cfg_credit[7])
  );

  // Top chain outputs stay low until stitching
  assign scan_out[SCAN_PORTS-1:CHANNELS*CHANNEL_CHAINS] = '0;

  // ------------------------------------------------------------------
  // Spine units
  // ------------------------------------------------------------------

  config_hub u_config_hub (
    .clock          (pim_root),
    .reset_n        (pim_reset_n),
    .present        (spine_present),
    .cfg_valid      (spine_cfg_valid),
    .cfg_address    (spine_cfg_addr),
    .cfg_data       (spine_cfg_data),
    .cfg_credit     (spine_cfg_credit),
    .kernel_write   (kernel_write),
    .kernel_address (kernel_address),
    .kernel_data    (kernel_data),
    .kernel_start   (kernel_start)
  );

  pim_sequencer u_pim_sequencer (
    .clock           (pim_root),
    .reset_n         (pim_reset_n),
    .kernel_write    (kernel_write),
    .kernel_address  (kernel_address),
    .kernel_data     (kernel_data),
    .kernel_start    (kernel_start),
    .present         (spine_present),
    .done_count      (spine_done_count),
    .quiesce_request (spine_quiesce_req),
    .quiesce_done    (spine_quiesce_done),
    .command_valid   (spine_cmd_valid),
    .command         (spine_cmd),
    .quiesce_grant   (spine_quiesce_grant),
    .status          (pim_status)
  );

  save_engine u_save_engine (
    .clock          (pim_root),
    .reset_n        (pim_reset_n),
    .present        (spine_present),
    .xfer_valid     (spine_xfer_valid),
    .xfer_op        (spine_xfer_op),
    .xfer_done      (spine_xfer_done),
    .scalar_grant   (spine_scalar_grant),
    .save_valid     (spine_save_valid),
    .save_data      (spine_save_data),
    .save_tag       (spine_save_tag),
    .restore_valid  (spine_restore_valid),
    .restore_data   (spine_restore_data),
    .restore_tag    (spine_restore_tag),
    .restore_credit (spine_restore_credit)
  );

endmodule
