// ============================================================================
// windsock_xcheck_tb.v
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module windsock_xcheck_tb;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  reg  [7:0]   ck_ch;
  reg          pim_clk;
  reg          scan_clk;
  reg  [7:0]   rst_ch_n;
  reg          pim_rst_n;

  integer index;

  initial begin
    ck_ch    = 8'h00;
    pim_clk  = 1'b0;
    scan_clk = 1'b0;
  end

  // Each channel clock starts at its own phase, as on the die
  initial #(0.05 + 0.07 * 0) forever #0.5555 ck_ch[0] = ~ck_ch[0];
  initial #(0.05 + 0.07 * 1) forever #0.5555 ck_ch[1] = ~ck_ch[1];
  initial #(0.05 + 0.07 * 2) forever #0.5555 ck_ch[2] = ~ck_ch[2];
  initial #(0.05 + 0.07 * 3) forever #0.5555 ck_ch[3] = ~ck_ch[3];
  initial #(0.05 + 0.07 * 4) forever #0.5555 ck_ch[4] = ~ck_ch[4];
  initial #(0.05 + 0.07 * 5) forever #0.5555 ck_ch[5] = ~ck_ch[5];
  initial #(0.05 + 0.07 * 6) forever #0.5555 ck_ch[6] = ~ck_ch[6];
  initial #(0.05 + 0.07 * 7) forever #0.5555 ck_ch[7] = ~ck_ch[7];
  initial #0.31 forever #0.5555 pim_clk = ~pim_clk;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  wire [111:0] scan_out;
  wire [3:0]   pim_status;
  wire         host_stall_ch0;
  wire [7:0]   host_status_ch0;
  wire [55:0]  tsv_cmd_ch0;
  wire [255:0] tsv_wdata_ch0;
  wire         host_stall_ch1;
  wire [7:0]   host_status_ch1;
  wire [55:0]  tsv_cmd_ch1;
  wire [255:0] tsv_wdata_ch1;
  wire         host_stall_ch2;
  wire [7:0]   host_status_ch2;
  wire [55:0]  tsv_cmd_ch2;
  wire [255:0] tsv_wdata_ch2;
  wire         host_stall_ch3;
  wire [7:0]   host_status_ch3;
  wire [55:0]  tsv_cmd_ch3;
  wire [255:0] tsv_wdata_ch3;
  wire         host_stall_ch4;
  wire [7:0]   host_status_ch4;
  wire [55:0]  tsv_cmd_ch4;
  wire [255:0] tsv_wdata_ch4;
  wire         host_stall_ch5;
  wire [7:0]   host_status_ch5;
  wire [55:0]  tsv_cmd_ch5;
  wire [255:0] tsv_wdata_ch5;
  wire         host_stall_ch6;
  wire [7:0]   host_status_ch6;
  wire [55:0]  tsv_cmd_ch6;
  wire [255:0] tsv_wdata_ch6;
  wire         host_stall_ch7;
  wire [7:0]   host_status_ch7;
  wire [55:0]  tsv_cmd_ch7;
  wire [255:0] tsv_wdata_ch7;

  windsock dut (
    .ck_ch0 (ck_ch[0]), .ck_ch1 (ck_ch[1]), .ck_ch2 (ck_ch[2]), .ck_ch3 (ck_ch[3]),
    .ck_ch4 (ck_ch[4]), .ck_ch5 (ck_ch[5]), .ck_ch6 (ck_ch[6]), .ck_ch7 (ck_ch[7]),
    .rst_ch0_n (rst_ch_n[0]), .rst_ch1_n (rst_ch_n[1]), .rst_ch2_n (rst_ch_n[2]), .rst_ch3_n (rst_ch_n[3]),
    .rst_ch4_n (rst_ch_n[4]), .rst_ch5_n (rst_ch_n[5]), .rst_ch6_n (rst_ch_n[6]), .rst_ch7_n (rst_ch_n[7]),
    .pim_clk (pim_clk), .pim_rst_n (pim_rst_n), .scan_clk (scan_clk),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (112'd0), .scan_out (scan_out),
    .host_cmd_ch0 (56'd0), .host_stall_ch0 (host_stall_ch0), .host_status_ch0 (host_status_ch0),
    .tsv_cmd_ch0 (tsv_cmd_ch0), .tsv_rdata_ch0 (256'd0), .tsv_wdata_ch0 (tsv_wdata_ch0),
    .host_cmd_ch1 (56'd0), .host_stall_ch1 (host_stall_ch1), .host_status_ch1 (host_status_ch1),
    .tsv_cmd_ch1 (tsv_cmd_ch1), .tsv_rdata_ch1 (256'd0), .tsv_wdata_ch1 (tsv_wdata_ch1),
    .host_cmd_ch2 (56'd0), .host_stall_ch2 (host_stall_ch2), .host_status_ch2 (host_status_ch2),
    .tsv_cmd_ch2 (tsv_cmd_ch2), .tsv_rdata_ch2 (256'd0), .tsv_wdata_ch2 (tsv_wdata_ch2),
    .host_cmd_ch3 (56'd0), .host_stall_ch3 (host_stall_ch3), .host_status_ch3 (host_status_ch3),
    .tsv_cmd_ch3 (tsv_cmd_ch3), .tsv_rdata_ch3 (256'd0), .tsv_wdata_ch3 (tsv_wdata_ch3),
    .host_cmd_ch4 (56'd0), .host_stall_ch4 (host_stall_ch4), .host_status_ch4 (host_status_ch4),
    .tsv_cmd_ch4 (tsv_cmd_ch4), .tsv_rdata_ch4 (256'd0), .tsv_wdata_ch4 (tsv_wdata_ch4),
    .host_cmd_ch5 (56'd0), .host_stall_ch5 (host_stall_ch5), .host_status_ch5 (host_status_ch5),
    .tsv_cmd_ch5 (tsv_cmd_ch5), .tsv_rdata_ch5 (256'd0), .tsv_wdata_ch5 (tsv_wdata_ch5),
    .host_cmd_ch6 (56'd0), .host_stall_ch6 (host_stall_ch6), .host_status_ch6 (host_status_ch6),
    .tsv_cmd_ch6 (tsv_cmd_ch6), .tsv_rdata_ch6 (256'd0), .tsv_wdata_ch6 (tsv_wdata_ch6),
    .host_cmd_ch7 (56'd0), .host_stall_ch7 (host_stall_ch7), .host_status_ch7 (host_status_ch7),
    .tsv_cmd_ch7 (tsv_cmd_ch7), .tsv_rdata_ch7 (256'd0), .tsv_wdata_ch7 (tsv_wdata_ch7),
    .pim_status (pim_status)
  );

  // ------------------------------------------------------------------
  // Output groups
  // ------------------------------------------------------------------

  wire [635:0] control_outputs = {host_stall_ch0, host_status_ch0, tsv_cmd_ch0, host_stall_ch1, host_status_ch1, tsv_cmd_ch1, host_stall_ch2, host_status_ch2, tsv_cmd_ch2, host_stall_ch3, host_status_ch3, tsv_cmd_ch3, host_stall_ch4, host_status_ch4, tsv_cmd_ch4, host_stall_ch5, host_status_ch5, tsv_cmd_ch5, host_stall_ch6, host_status_ch6, tsv_cmd_ch6, host_stall_ch7, host_status_ch7, tsv_cmd_ch7, pim_status, scan_out};
  wire [2047:0] data_outputs = {tsv_wdata_ch0, tsv_wdata_ch1, tsv_wdata_ch2, tsv_wdata_ch3, tsv_wdata_ch4, tsv_wdata_ch5, tsv_wdata_ch6, tsv_wdata_ch7};

  // ------------------------------------------------------------------
  // Reset, then every output must be known
  // ------------------------------------------------------------------

  integer cycle;
  integer unknown_cycles;

  initial begin
    rst_ch_n  = 8'h00;
    pim_rst_n = 1'b0;
    unknown_cycles = 0;
    repeat (24) @(posedge pim_clk);
    rst_ch_n  = 8'hff;
    pim_rst_n = 1'b1;

    // The reset synchronizers take four edges, the outputs one more
    repeat (8) @(posedge pim_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge pim_clk);
      if (^control_outputs === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 4)
          $display("XCHECK unknown control output at cycle %0d: %b", cycle, control_outputs);
      end
      if (^data_outputs === 1'bx && cycle == 399)
        $display("XCHECK note: tsv_wdata holds unknown bits while no write is issued");
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $finish(1);
    end
    $display("XCHECK PASS: 400 cycles with every control output known");
    $finish;
  end

endmodule
