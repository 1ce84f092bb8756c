// ============================================================================
// windsock_tb.sv
// Self-checking top-level testbench of windsock
// ============================================================================

module windsock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import windsock_model::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int  SAVE_LIMIT  = 560;
  localparam int  RESET_TAIL  = 6;

  // XFER acceptance to busy with the sequencer idle, and a window end to
  // the partition's request, both at the worst phase
  localparam int  XFER_HANDSHAKE = 13;
  localparam int  GRANT_FALL     = 3;

  localparam int  PREA_EARLIEST = 64;
  localparam int  PREA_LATEST   = 76;
  localparam int  STARTUP_DEBT  = 8;
  localparam int  FLOOD_WRITES  = 40;
  localparam int  FLOOD_SPREAD  = 32;

  localparam int  STARTUP_NONE    = 0;
  localparam int  STARTUP_WAIT    = 1;
  localparam int  STARTUP_REFRESH = 2;

  localparam int  TAG_NONE    = 0;
  localparam int  TAG_PROBE   = 1;
  localparam int  TAG_KSTART  = 2;
  localparam int  TAG_MARK    = 3;
  localparam int  TAG_XFER    = 8;

  localparam bit [1:0] DROP_ROW = 2'b01;
  localparam bit [1:0] DROP_COL = 2'b10;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  string test;
  int    seed;
  int    trace;
  real   period;
  bit    worst_phase;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic [7:0]   ck_ch;
  logic [7:0]   rst_ch_n;
  logic         pim_clk;
  logic         pim_rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [111:0] scan_in;
  logic [111:0] scan_out;
  logic [55:0]  host_cmd    [8];
  logic         host_stall  [8];
  logic [7:0]   host_status [8];
  logic [55:0]  tsv_cmd     [8];
  logic [255:0] tsv_rdata   [8];
  logic [255:0] tsv_wdata   [8];
  logic [3:0]   pim_status;

  windsock dut (
    .ck_ch0          (ck_ch[0]),
    .ck_ch1          (ck_ch[1]),
    .ck_ch2          (ck_ch[2]),
    .ck_ch3          (ck_ch[3]),
    .ck_ch4          (ck_ch[4]),
    .ck_ch5          (ck_ch[5]),
    .ck_ch6          (ck_ch[6]),
    .ck_ch7          (ck_ch[7]),
    .rst_ch0_n       (rst_ch_n[0]),
    .rst_ch1_n       (rst_ch_n[1]),
    .rst_ch2_n       (rst_ch_n[2]),
    .rst_ch3_n       (rst_ch_n[3]),
    .rst_ch4_n       (rst_ch_n[4]),
    .rst_ch5_n       (rst_ch_n[5]),
    .rst_ch6_n       (rst_ch_n[6]),
    .rst_ch7_n       (rst_ch_n[7]),
    .pim_clk         (pim_clk),
    .pim_rst_n       (pim_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_cmd_ch0    (host_cmd[0]),
    .host_stall_ch0  (host_stall[0]),
    .host_status_ch0 (host_status[0]),
    .tsv_cmd_ch0     (tsv_cmd[0]),
    .tsv_rdata_ch0   (tsv_rdata[0]),
    .tsv_wdata_ch0   (tsv_wdata[0]),
    .host_cmd_ch1    (host_cmd[1]),
    .host_stall_ch1  (host_stall[1]),
    .host_status_ch1 (host_status[1]),
    .tsv_cmd_ch1     (tsv_cmd[1]),
    .tsv_rdata_ch1   (tsv_rdata[1]),
    .tsv_wdata_ch1   (tsv_wdata[1]),
    .host_cmd_ch2    (host_cmd[2]),
    .host_stall_ch2  (host_stall[2]),
    .host_status_ch2 (host_status[2]),
    .tsv_cmd_ch2     (tsv_cmd[2]),
    .tsv_rdata_ch2   (tsv_rdata[2]),
    .tsv_wdata_ch2   (tsv_wdata[2]),
    .host_cmd_ch3    (host_cmd[3]),
    .host_stall_ch3  (host_stall[3]),
    .host_status_ch3 (host_status[3]),
    .tsv_cmd_ch3     (tsv_cmd[3]),
    .tsv_rdata_ch3   (tsv_rdata[3]),
    .tsv_wdata_ch3   (tsv_wdata[3]),
    .host_cmd_ch4    (host_cmd[4]),
    .host_stall_ch4  (host_stall[4]),
    .host_status_ch4 (host_status[4]),
    .tsv_cmd_ch4     (tsv_cmd[4]),
    .tsv_rdata_ch4   (tsv_rdata[4]),
    .tsv_wdata_ch4   (tsv_wdata[4]),
    .host_cmd_ch5    (host_cmd[5]),
    .host_stall_ch5  (host_stall[5]),
    .host_status_ch5 (host_status[5]),
    .tsv_cmd_ch5     (tsv_cmd[5]),
    .tsv_rdata_ch5   (tsv_rdata[5]),
    .tsv_wdata_ch5   (tsv_wdata[5]),
    .host_cmd_ch6    (host_cmd[6]),
    .host_stall_ch6  (host_stall[6]),
    .host_status_ch6 (host_status[6]),
    .tsv_cmd_ch6     (tsv_cmd[6]),
    .tsv_rdata_ch6   (tsv_rdata[6]),
    .tsv_wdata_ch6   (tsv_wdata[6]),
    .host_cmd_ch7    (host_cmd[7]),
    .host_stall_ch7  (host_stall[7]),
    .host_status_ch7 (host_status[7]),
    .tsv_cmd_ch7     (tsv_cmd[7]),
    .tsv_rdata_ch7   (tsv_rdata[7]),
    .tsv_wdata_ch7   (tsv_wdata[7]),
    .pim_status      (pim_status)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct {
    logic [55:0] cmd;
    bit   [1:0]  drop;
    int          tag;
  } script_t;

  channel_checker model [8];

  longint       cycle        [8];
  longint       pim_cycle;
  bit           started;
  timing_t      timing_now   [8];
  timing_t      timing_next  [8];
  longint       timing_apply [8];
  logic         fill         [8];
  logic [31:0]  fill_seed    [8];
  logic [255:0] dram_general [8][128];
  logic [255:0] dram_scalar  [8][8];
  int           dram_errors  [8];
  logic [31:0]  dram_banks   [8];

  script_t      script       [8][$];
  logic [55:0]  host_next    [8];
  bit           traffic      [8];
  bit           columns      [8];
  bit           closed_page  [8];
  bit           hold_open    [8];
  int           traffic_rate;
  int           bank_limit;
  int           max_open;
  bit           gen_open     [8][32];
  int           close_next   [8];
  int           pair_state   [8];
  int           pairs_sent   [8];
  bit           in_reset     [8];
  int           reset_cycles [8];
  longint       release_cycle [8];
  longint       first_after_reset [8];
  logic [7:0]   status_seen  [8];
  logic [7:0]   window_samples [8];
  int           startup_state [8];
  longint       startup_prea  [8];
  int           startup_refreshes [8][32];
  int           startup_span  [8];
  int           prea_delay    [8];
  longint       stall_fall    [8];
  int           marked_command [8];
  logic         busy_last    [8];
  logic [3:0]   pim_history  [8];
  logic         done_last    [8];

  logic         refresh_on    [8];
  logic [3:0]   urgent_history [8];
  int           refreshes_seen [8][32];
  int           host_refreshes [8][32];
  int           releases      [8];
  longint       flood_end     [8];

  longint       probe_sent    [8];
  int           host_latency  [8];

  int           xfer_op       [8];
  bit           xfer_done_seen [8];
  bit           xfer_finished [8];
  bit           xfer_counted  [8];
  longint       xfer_start_pim [8];
  longint       xfer_busy_pim [8];
  bit           xfer_waiting  [8];
  longint       xfer_sent     [8];
  longint       xfer_sent_stalls [8];
  longint       xfer_accept_pim [8];
  longint       xfer_window_end [8];
  bit           xfer_window_pending [8];
  bit           xfer_in_kernel [8];
  int           window_wait_max;
  int           window_wait_checked;
  int           window_wait_slack;
  longint       window_end_pim;
  int           save_cycles   [8];
  int           restore_cycles [8];
  int           save_max;
  int           restore_max;
  int           latency_max;

  kernel_list_t pending_kernel;
  bit           kernel_armed;
  bit           window_open;
  bit           window_last;
  bit           kernel_running;
  bit           kernel_last;
  int           windows;
  int           windows_in_kernel;
  int           windows_after_kernel;
  logic [3:0]   pim_seen;
  logic [3:0]   pim_last;
  bit           request_seen;
  bit           urgent_in_last;

  // --------------------------------------------------------------------------
  // Failure
  // --------------------------------------------------------------------------

  // $finish lets the calling process run on to its next wait, so nothing
  // after a failure may report a pass or a figure.
  bit failed;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (%.3f ns)", test, message, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic void fail_channel(int n, string message);
    if (!failed)
      $display("BENCH FAIL %s ch%0d cycle %0d: %s (%.3f ns)", test, n, cycle[n], message, $realtime);
    failed = 1;
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // All nine clocks come from one process so that edges at the same time
  // fall in one evaluation, which the worst-phase run relies on.
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    worst_phase = (test == "phase");
    if (!$value$plusargs("trace=%d", trace))
      trace = -1;
  endfunction

  initial begin : clocks
    real next_edge [9];
    real soonest;
    ck_ch    = '0;
    pim_clk  = 1'b0;
    scan_clk = 1'b0;
    read_options();
    for (int i = 0; i < 8; i++)
      next_edge[i] = period / 2.0 + (worst_phase ? 0.0 : 0.061 + 0.131 * i);
    next_edge[8] = period / 2.0;
    forever begin
      soonest = next_edge[0];
      for (int i = 1; i < 9; i++)
        if (next_edge[i] < soonest)
          soonest = next_edge[i];
      #(soonest - $realtime);
      for (int i = 0; i < 9; i++) begin
        if (next_edge[i] <= soonest + 0.0005) begin
          if (i < 8)
            ck_ch[i] = ~ck_ch[i];
          else
            pim_clk = ~pim_clk;
          next_edge[i] += period / 2.0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host model
  // --------------------------------------------------------------------------

  function automatic int pick_bank(int n, bit open);
    int candidates [$];
    for (int b = 0; b < bank_limit; b++)
      if (gen_open[n][b] == open)
        candidates.push_back(b);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int open_count(int n);
    int count = 0;
    for (int b = 0; b < bank_limit; b++)
      count += gen_open[n][b];
    return count;
  endfunction

  function automatic logic [55:0] random_command(int n);
    int pick;
    int bank;
    int other;
    if (pair_state[n] > 0) begin
      bank = pick_bank(n, 0);
      if (bank >= 0) begin
        pair_state[n] = (pair_state[n] == 1) ? 2 : 0;
        if (pair_state[n] == 0)
          pairs_sent[n]++;
        return command(act(bank, $urandom_range(32767)), 28'd0);
      end
      pair_state[n] = 0;
    end
    if (close_next[n] >= 0) begin
      bank = close_next[n];
      close_next[n] = -1;
      if (gen_open[n][bank])
        return command(pre(bank), 28'd0);
    end

    pick = $urandom_range(99);
    if (pick < 30 && open_count(n) < max_open) begin
      bank = pick_bank(n, 0);
      if (bank >= 0)
        return command(act(bank, $urandom_range(32767)), 28'd0);
    end
    if (pick < 62 && columns[n]) begin
      bank = pick_bank(n, 1);
      if (bank >= 0) begin
        if (closed_page[n])
          close_next[n] = bank;
        if (pick < 50)
          return command(28'd0, rd(bank, $urandom_range(127)));
        return command(28'd0, wr(bank, $urandom_range(127)));
      end
    end
    if (pick < 70 && columns[n] && open_count(n) < max_open) begin
      bank  = pick_bank(n, 0);
      other = pick_bank(n, 1);
      if (bank >= 0 && other >= 0) begin
        if (closed_page[n])
          close_next[n] = other;
        return command(act(bank, $urandom_range(32767)), rd(other, $urandom_range(127)));
      end
    end
    if (pick < 85 && !hold_open[n]) begin
      bank = pick_bank(n, 1);
      if (bank >= 0)
        return command(pre(bank), 28'd0);
    end
    if (pick < 91) begin
      bank = pick_bank(n, 0);
      if (bank >= 0)
        return command(refpb(bank), 28'd0);
    end
    if (pick < 97)
      return command(mrw($urandom_range(127), $urandom_range(65535)), 28'd0);
    if (open_count(n) > 0 && !hold_open[n])
      return command(prea(), 28'd0);
    return '0;
  endfunction

  // Effective register values follow the stored-value rules, and a timing
  // change is checked at the looser of old and new for a few cycles because
  // the partition applies it when the MRW reaches its queue head.
  function automatic void register_written(int n, int address, int data);
    timing_t t;
    t = timing_next[n];
    case (address)
      MR_TRCD: t.rcd = stored_timing(data);
      MR_TRP:  t.rp  = stored_timing(data);
      MR_TRAS: t.ras = stored_timing(data);
      MR_TRC:  t.rc  = stored_timing(data);
      MR_TRRD: t.rrd = stored_timing(data);
      MR_TFAW: t.faw = stored_timing(data);
      MR_TCCD: t.ccd = stored_timing(data);
      MR_TWTR: t.wtr = stored_timing(data);
      MR_TRTW: t.rtw = stored_timing(data);
      MR_TRTP: t.rtp = stored_timing(data);
      MR_TWR:  t.wr  = stored_timing(data);
      MR_TRFC: t.rfc = stored_timing(data);
      MR_REFI: t.refi = stored_interval(data);
      MR_RL:   t.rl  = stored_timing(data);
      MR_WL:   t.wl  = stored_timing(data);
      default: return;
    endcase
    timing_next[n] = t;
    timing_now[n].rcd = (t.rcd < timing_now[n].rcd) ? t.rcd : timing_now[n].rcd;
    timing_now[n].rp  = (t.rp  < timing_now[n].rp)  ? t.rp  : timing_now[n].rp;
    timing_now[n].ras = (t.ras < timing_now[n].ras) ? t.ras : timing_now[n].ras;
    timing_now[n].rc  = (t.rc  < timing_now[n].rc)  ? t.rc  : timing_now[n].rc;
    timing_now[n].rrd = (t.rrd < timing_now[n].rrd) ? t.rrd : timing_now[n].rrd;
    timing_now[n].faw = (t.faw < timing_now[n].faw) ? t.faw : timing_now[n].faw;
    timing_now[n].ccd = (t.ccd < timing_now[n].ccd) ? t.ccd : timing_now[n].ccd;
    timing_now[n].wtr = (t.wtr < timing_now[n].wtr) ? t.wtr : timing_now[n].wtr;
    timing_now[n].rtw = (t.rtw < timing_now[n].rtw) ? t.rtw : timing_now[n].rtw;
    timing_now[n].rtp = (t.rtp < timing_now[n].rtp) ? t.rtp : timing_now[n].rtp;
    timing_now[n].wr  = (t.wr  < timing_now[n].wr)  ? t.wr  : timing_now[n].wr;
    timing_now[n].rfc = (t.rfc < timing_now[n].rfc) ? t.rfc : timing_now[n].rfc;
    timing_now[n].refi = t.refi;
    timing_now[n].rl   = t.rl;
    timing_now[n].wl   = t.wl;
    timing_apply[n] = cycle[n] + 12;
    model[n].write_latency  = t.wl;
    model[n].read_latency   = t.rl;
    model[n].meeting_window = t.rfc + 4;
    model[n].break_limit    = t.ras + 8;
    if (t.rtp > t.ras || t.wr > t.ras)
      model[n].break_limit = ((t.rtp > t.wr) ? t.rtp : t.wr) + 8;
  endfunction

  // Bookkeeping for a word the host drives in this cycle
  function automatic void host_issue(int n, script_t item);
    logic [55:0] cmd;
    logic [55:0] kept;
    int          address;
    int          data;
    cmd  = item.cmd;
    kept = cmd;
    if (item.drop[0])
      kept[27:0] = '0;
    if (item.drop[1])
      kept[55:28] = '0;
    if (kept != '0 || item.drop != 2'b00)
      model[n].host_sent(kept, cycle[n], item.drop != 2'b00);
    if (first_after_reset[n] < 0 && cmd != '0)
      first_after_reset[n] = cycle[n];

    case (kept[27:25])
      ROW_ACT:  gen_open[n][kept[24:20]] = 1;
      ROW_PRE:  gen_open[n][kept[24:20]] = 0;
      ROW_PREA: for (int b = 0; b < 32; b++) gen_open[n][b] = 0;
      ROW_REFPB: host_refreshes[n][kept[24:20]]++;
      ROW_MRW: begin
        address = int'(kept[24:17]);
        data    = int'(kept[16:1]);
        register_written(n, address, data);
      end
      default: ;
    endcase

    if (item.tag == TAG_PROBE)
      probe_sent[n] = cycle[n];
    if (item.tag == TAG_MARK)
      marked_command[n] = model[n].command_number - 1;
    if (item.tag == TAG_KSTART && pending_kernel.size() > 0 && !kernel_armed) begin
      kernel_armed = 1;
      for (int m = 0; m < 8; m++)
        if (!in_reset[m])
          model[m].kernel_start(pending_kernel);
    end
    if (item.tag >= TAG_XFER) begin
      xfer_op[n]        = item.tag - TAG_XFER;
      xfer_done_seen[n] = 0;
      xfer_finished[n]  = 0;
      xfer_counted[n]   = 0;
      xfer_start_pim[n] = pim_cycle;
      xfer_busy_pim[n]  = -1;
      xfer_waiting[n]   = 1;
      xfer_sent[n]        = cycle[n];
      xfer_sent_stalls[n] = model[n].stall_total;
      xfer_accept_pim[n]  = -1;
      xfer_in_kernel[n]   = kernel_running;
      model[n].transfer_start(xfer_op[n], dram_general[n], dram_scalar[n]);
    end
  endfunction

  function automatic logic [55:0] host_step(int n, logic stall);
    script_t item;
    if (stall)
      return '0;
    if (script[n].size() > 0) begin
      item = script[n].pop_front();
      host_issue(n, item);
      return item.cmd;
    end
    if (traffic[n] && $urandom_range(99) < traffic_rate) begin
      item.cmd  = random_command(n);
      item.drop = 2'b00;
      item.tag  = TAG_NONE;
      host_issue(n, item);
      return item.cmd;
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Transfer bookkeeping
  // --------------------------------------------------------------------------

  // Save and restore times count from busy, and the window wait before it
  function automatic void transfer_monitor(int n);
    bit save;
    bit general;
    if (xfer_op[n] < 0)
      return;
    save    = (xfer_op[n] == XFER_GENERAL_SAVE || xfer_op[n] == XFER_SCALAR_SAVE);
    general = (xfer_op[n] == XFER_GENERAL_SAVE || xfer_op[n] == XFER_GENERAL_RESTORE);

    if (xfer_waiting[n]) begin
      xfer_in_kernel[n] |= kernel_running;
      if (xfer_accept_pim[n] < 0)
        xfer_accepted(n);
    end

    if (host_status[n][ST_BUSY] && !busy_last[n] && xfer_busy_pim[n] < 0) begin
      xfer_busy_pim[n] = pim_cycle;
      xfer_waiting[n]  = 0;
      model[n].transfer_snapshot(dram_general[n], dram_scalar[n]);
      if (!window_open)
        fail_channel(n, "transfer busy rose with no window open");
      window_wait(n, general);
    end
    if (model[n].xfer_next > 0 && xfer_busy_pim[n] < 0)
      fail_channel(n, "register tap command before transfer busy");

    if (host_status[n][ST_DONE] && !done_last[n] && !xfer_done_seen[n]) begin
      xfer_done_seen[n] = 1;
      if (save) begin
        if (!model[n].transfer_accesses_done())
          fail_channel(n, $sformatf("transfer done after %0d of %0d register reads",
                                    model[n].xfer_next, model[n].xfer_count));
        model[n].transfer_done();
        if (general)
          transfer_time(n, 1, int'(pim_cycle - xfer_busy_pim[n]));
      end
    end

    if (!save && !xfer_counted[n] && model[n].transfer_accesses_done()) begin
      xfer_counted[n] = 1;
      if (general)
        transfer_time(n, 0, int'(pim_cycle - xfer_busy_pim[n]));
    end

    if (xfer_done_seen[n] && model[n].transfer_accesses_done() && model[n].capture_due.size() == 0)
      xfer_finished[n] = 1;
  endfunction

  // The XFER is a partition write, so it is taken at the head of the host
  // queue in the cycle it gets there, 2 + S cycles after it was sent. At
  // this edge stall_total holds the stalls up to two cycles back.
  function automatic void xfer_accepted(int n);
    longint head = cycle[n] - 1;
    if (head - xfer_sent[n] - 2 != model[n].stall_total - xfer_sent_stalls[n])
      return;
    xfer_accept_pim[n]     = xfer_start_pim[n] + (head - xfer_sent[n]);
    xfer_window_end[n]     = window_end_pim;
    xfer_window_pending[n] = window_open;
  endfunction

  // Outside a kernel busy rises at most XFER_HANDSHAKE cycles after the
  // later of the acceptance and GRANT_FALL cycles after the end of a window
  // open at the acceptance. Cycles are counted at the pins, from the XFER on
  // host_cmd to the first cycle of busy. One more cycle is allowed because
  // pim_cycle is read here at ck_chN edges.
  function automatic void window_wait(int n, bit general);
    int delay;
    int stalls;
    int rest;
    int limit;
    delay = int'(xfer_busy_pim[n] - 1 - xfer_start_pim[n]);
    if (general && delay > window_wait_max)
      window_wait_max = delay;
    if (xfer_in_kernel[n])
      return;
    if (xfer_accept_pim[n] < 0)
      fail_channel(n, "transfer busy before its XFER reached the head of the host queue");

    stalls = int'(xfer_accept_pim[n] - xfer_start_pim[n]) - 2;
    rest   = int'(xfer_window_end[n] + GRANT_FALL - xfer_accept_pim[n]);
    if (rest < 0)
      rest = 0;
    limit = 2 + stalls + XFER_HANDSHAKE + rest + 1;
    if (delay > limit)
      fail_channel(n, $sformatf("transfer busy %0d cycles after its XFER, bound %0d (S = %0d, R = %0d)", delay, limit,
                                stalls, rest));
    window_wait_checked++;
    if (limit - delay < window_wait_slack)
      window_wait_slack = limit - delay;
  endfunction

  // The limit holds at the reset RL and WL only
  function automatic void transfer_time(int n, bit save, int span);
    if (save && span > save_cycles[n])
      save_cycles[n] = span;
    if (!save && span > restore_cycles[n])
      restore_cycles[n] = span;
    if (span > SAVE_LIMIT && timing_now[n].rl == 16 && timing_now[n].wl <= 4)
      fail_channel(n, $sformatf("general %s took %0d cycles from busy, limit %0d", save ? "save" : "restore",
                                span, SAVE_LIMIT));
  endfunction

  // --------------------------------------------------------------------------
  // Channel initialization after rst_ch_n
  // --------------------------------------------------------------------------

  function automatic void startup_monitor(int n);
    longint      now;
    int          since;
    logic [27:0] row_half;
    if (startup_state[n] == STARTUP_NONE)
      return;
    now      = cycle[n] - 1;
    since    = int'(cycle[n] - release_cycle[n]);
    row_half = tsv_cmd[n][27:0];

    if (tsv_cmd[n] != '0) begin
      if (startup_state[n] == STARTUP_WAIT) begin
        if (row_half[27:25] != ROW_PREA || tsv_cmd[n][55:28] != '0)
          fail_channel(n, $sformatf("%s | %s after rst_ch_n before the PREA", half_text(1, row_half),
                                    half_text(0, tsv_cmd[n][55:28])));
        if (since < PREA_EARLIEST || since > PREA_LATEST)
          fail_channel(n, $sformatf("PREA %0d cycles after rst_ch_n rose, expected %0d to %0d", since,
                                    PREA_EARLIEST, PREA_LATEST));
        prea_delay[n]    = since;
        startup_prea[n]  = now;
        startup_state[n] = STARTUP_REFRESH;
      end else begin
        if (row_half[27:25] != ROW_REFPB || tsv_cmd[n][55:28] != '0)
          fail_channel(n, $sformatf("%s | %s during the refreshes after rst_ch_n", half_text(1, row_half),
                                    half_text(0, tsv_cmd[n][55:28])));
        if (now - startup_prea[n] < timing_now[n].rp)
          fail_channel(n, $sformatf("REFPB %0d cycles after the start-up PREA, tRP %0d", now - startup_prea[n],
                                    timing_now[n].rp));
        startup_refreshes[n][row_half[24:20]]++;
      end
    end

    if (host_stall[n] === 1'b0) begin
      if (startup_state[n] != STARTUP_REFRESH)
        fail_channel(n, "host_stall fell after rst_ch_n before the PREA");
      for (int b = 0; b < 32; b++)
        if (startup_refreshes[n][b] < STARTUP_DEBT)
          fail_channel(n, $sformatf("host_stall fell after rst_ch_n with %0d refreshes of bank %0d, needs %0d",
                                    startup_refreshes[n][b], b, STARTUP_DEBT));
      startup_span[n]  = since;
      stall_fall[n]    = cycle[n];
      startup_state[n] = STARTUP_NONE;
      model[n].startup_done(cycle[n]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Refresh count
  // --------------------------------------------------------------------------

  // The partition owes a bank one refresh per slot and the whole start-up
  // debt after each release. The DRAM's early slot stream bounds the slots,
  // and the host may add REFPBs of its own.
  function automatic void refresh_seen(int n, int bank, int slots);
    int allowed;
    refreshes_seen[n][bank]++;
    allowed = STARTUP_DEBT * releases[n] + slots + host_refreshes[n][bank] + 2;
    if (refreshes_seen[n][bank] > allowed)
      fail_channel(n, $sformatf("REFPB %0d to bank %0d, at most %0d owed (%0d slots, %0d releases, %0d from the host)",
                                refreshes_seen[n][bank], bank, allowed, slots, releases[n],
                                host_refreshes[n][bank]));
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < 8; n++) begin : lane

    dram_model #(
      .CHANNEL     (n),
      .DRIVE_DELAY (DRIVE_DELAY)
    ) u_dram (
      .clock             (ck_ch[n]),
      .reset_n           (rst_ch_n[n]),
      .tsv_cmd           (tsv_cmd[n]),
      .tsv_wdata         (tsv_wdata[n]),
      .tsv_rdata         (tsv_rdata[n]),
      .t_rcd             (6'(timing_now[n].rcd)),
      .t_rp              (6'(timing_now[n].rp)),
      .t_ras             (6'(timing_now[n].ras)),
      .t_rc              (6'(timing_now[n].rc)),
      .t_rrd             (6'(timing_now[n].rrd)),
      .t_faw             (6'(timing_now[n].faw)),
      .t_ccd             (6'(timing_now[n].ccd)),
      .t_wtr             (6'(timing_now[n].wtr)),
      .t_rtw             (6'(timing_now[n].rtw)),
      .t_rtp             (6'(timing_now[n].rtp)),
      .t_wr              (6'(timing_now[n].wr)),
      .t_rfc             (6'(timing_now[n].rfc)),
      .refresh_interval  (12'(timing_now[n].refi)),
      .read_latency      (6'(timing_now[n].rl)),
      .write_latency     (6'(timing_now[n].wl)),
      .refresh_check     (1'b1),
      .refresh_enable    (refresh_on[n]),
      .fill              (fill[n]),
      .fill_seed         (fill_seed[n]),
      .bank_open         (dram_banks[n]),
      .open_row          (),
      .general_registers (dram_general[n]),
      .scalar_registers  (dram_scalar[n]),
      .read_event        (),
      .read_file         (),
      .read_index        (),
      .write_event       (),
      .write_file        (),
      .write_index       (),
      .write_data        (),
      .cycle             (),
      .errors            (dram_errors[n])
    );

    always @(posedge ck_ch[n]) begin
      string message;
      cycle[n]++;
      window_samples[n] = {window_samples[n][6:0], window_open};

      if (started && tsv_cmd[n][27:25] === ROW_REFPB && !$isunknown(tsv_cmd[n][24:20]))
        refresh_seen(n, int'(tsv_cmd[n][24:20]), u_dram.possible_ticks[tsv_cmd[n][24:20]]);

      if (!rst_ch_n[n]) begin
        in_reset[n] = 1;
        reset_cycles[n]++;
        host_next[n] = '0;
        startup_state[n] = STARTUP_NONE;
        if (started && reset_cycles[n] > 4) begin
          if (host_stall[n] !== 1'b1)
            fail_channel(n, "host_stall not high during rst_ch_n");
          if (host_status[n][ST_PRESENT] !== 1'b0)
            fail_channel(n, "channel reports present during rst_ch_n");
        end

        // Until the reset reaches the issue register the partition runs on,
        // and whatever it issues must still be a whole, expected command.
        if (started && reset_cycles[n] <= RESET_TAIL) begin
          model[n].relaxed = 1;
          message = model[n].observe(tsv_cmd[n], cycle[n], window_open, &pim_history[n], pim_history[n][0]);
          if (message != "")
            fail_channel(n, $sformatf("%s, %0d cycles into rst_ch%0d_n", message, reset_cycles[n], n));
        end
      end else begin
        if (in_reset[n]) begin
          in_reset[n]     = 0;
          reset_cycles[n] = 0;
          releases[n]++;
          release_cycle[n] = cycle[n];
          first_after_reset[n] = -1;
          model[n].reset_link();
          model[n].refresh_restart(cycle[n]);
          refresh_on[n] = 1'b1;
          model[n].kernel_finish();
          model[n].relaxed = 0;
          model[n].write_latency = timing_next[n].wl;
          model[n].read_latency  = timing_next[n].rl;
          for (int b = 0; b < 32; b++) begin
            gen_open[n][b] = 0;
            startup_refreshes[n][b] = 0;
          end
          close_next[n] = -1;
          startup_state[n] = STARTUP_WAIT;
          startup_prea[n]  = -1;
        end

        if (started && $isunknown({host_stall[n], host_status[n]}))
          fail_channel(n, $sformatf("unknown bits on host_stall %b or host_status %b", host_stall[n], host_status[n]));

        if (cycle[n] == timing_apply[n])
          timing_now[n] = timing_next[n];

        pim_history[n] = {pim_history[n][2:0], host_status[n][ST_PIM_MODE]};
        status_seen[n] |= host_status[n];

        if (probe_sent[n] >= 0 && tsv_cmd[n][27:25] == ROW_MRW && tsv_cmd[n][24:17] == 8'h05) begin
          host_latency[n] = int'(cycle[n] - 1 - probe_sent[n]);
          probe_sent[n]   = -1;
        end

        if (trace == n && (tsv_cmd[n] != '0 || host_cmd[n] != '0))
          $display("trace ch%0d %0d: host %s | %s   tsv %s | %s   stall %b status %b", n, cycle[n],
                   half_text(1, host_cmd[n][27:0]), half_text(0, host_cmd[n][55:28]),
                   half_text(1, tsv_cmd[n][27:0]), half_text(0, tsv_cmd[n][55:28]), host_stall[n], host_status[n]);

        startup_monitor(n);

        urgent_history[n] = {urgent_history[n][2:0], host_status[n][ST_URGENT]};
        model[n].refresh_step(cycle[n]);
        refresh_on[n] = model[n].refresh_on;

        model[n].window_settled = (window_samples[n] == 8'hFF);
        model[n].transfer_busy  = host_status[n][ST_BUSY];
        model[n].column_free    = 0;

        // Whether the host column half behind the row half at the head could
        // issue in this cycle. The DRAM model may or may not have counted
        // this edge yet, so every timing is met with a cycle to spare.
        if (model[n].expected.size() > 1 && !model[n].relaxed && model[n].expected[0].is_row &&
            !model[n].expected[1].is_row &&
            model[n].expected[1].command_number == model[n].expected[0].command_number &&
            window_samples[n] == '0 && pim_history[n] == '0 && !host_status[n][ST_BUSY] && urgent_history[n] == '0 &&
            cycle[n] >= timing_apply[n] + 4 && tsv_cmd[n][55:53] == COL_NOP) begin
          logic [27:0] half;
          int          bank;
          longint      now;
          half = model[n].expected[1].half;
          bank = int'(half[24:20]);
          now  = u_dram.cycle;
          model[n].column_free = model[n].dram_open[bank] && model[n].dram_row[bank] == model[n].host_row[bank] &&
                                 now - u_dram.act_time[bank] >= timing_now[n].rcd + 1 &&
                                 now - u_dram.last_col >= timing_now[n].ccd + 1 &&
                                 ((half[27:25] == COL_RD) ? now - u_dram.last_wr >= timing_now[n].wtr + 1
                                                          : now - u_dram.last_rd >= timing_now[n].rtw + 1);
        end
        message = model[n].observe(tsv_cmd[n], cycle[n], window_open, &pim_history[n], pim_history[n][0]);
        if (message != "")
          fail_channel(n, message);
        if (started) begin
          message = model[n].refresh_check(cycle[n], host_status[n][ST_URGENT]);
          if (message == "")
            message = model[n].protocol_check(cycle[n] - 1, host_status[n][ST_PROTOCOL]);
          if (message == "")
            message = model[n].break_watch(cycle[n] - 1, window_open, pim_history[n][0]);
          if (message != "")
            fail_channel(n, message);
        end
        message = model[n].write_capture(cycle[n], tsv_wdata[n]);
        if (message != "")
          fail_channel(n, message);

        if (host_status[n][ST_URGENT] && model[n].first_pimab >= 0 && model[n].kernel_busy())
          urgent_in_last = 1;

        transfer_monitor(n);
        done_last[n] = host_status[n][ST_DONE];
        busy_last[n] = host_status[n][ST_BUSY];
      end

      model[n].stall_seen(host_stall[n]);
      if (!in_reset[n])
        host_next[n] = host_step(n, host_stall[n]);
    end

    always @(posedge ck_ch[n]) begin
      #(DRIVE_DELAY);
      host_cmd[n] = host_next[n];
      if (fill[n] && cycle[n] > 0)
        fill[n] = 1'b0;
    end

  end

  // --------------------------------------------------------------------------
  // PIM side monitor
  // --------------------------------------------------------------------------

  always @(posedge pim_clk) begin
    pim_cycle++;
    if (started && $isunknown(pim_status))
      fail($sformatf("unknown bits on pim_status %b", pim_status));
    if (pim_status[3] === 1'b1)
      fail("pim_status[3] is reserved and must read 0");
    pim_seen |= pim_status;
    if (trace >= 0 && pim_status !== pim_last)
      $display("trace pim %0d: pim_status %b, urgent %b%b%b%b%b%b%b%b", pim_cycle, pim_status,
               host_status[7][7], host_status[6][7], host_status[5][7], host_status[4][7],
               host_status[3][7], host_status[2][7], host_status[1][7], host_status[0][7]);
    pim_last = pim_status;

    window_last    = window_open;
    kernel_last    = kernel_running;
    window_open    = pim_status[1];
    kernel_running = pim_status[0];

    // The grant was low in the cycle before this edge
    if (window_last && !window_open) begin
      window_end_pim = pim_cycle - 1;
      for (int n = 0; n < 8; n++) begin
        if (xfer_window_pending[n])
          xfer_window_end[n] = window_end_pim;
        xfer_window_pending[n] = 0;
      end
    end
    for (int n = 0; n < 8; n++)
      if (host_status[n][ST_URGENT] === 1'b1 && host_status[n][ST_PIM_MODE] === 1'b1)
        request_seen = 1;

    // A window is granted only for a request: a bank urgent in PIM mode
    // since the last window opened, or a waiting XFER. The request stays
    // raised after a refresh break has paid its bank or refresh has been
    // disabled. Count windows only once started: until the reset reaches
    // the sequencer on the third pim_clk edge, pim_status shows its flops'
    // power-up values.
    if (started && window_open && !window_last) begin
      bit transfer_waits = 0;
      for (int n = 0; n < 8; n++)
        transfer_waits |= xfer_waiting[n];
      if (!request_seen && !transfer_waits)
        fail("window opened with no bank urgent in PIM mode since the last window and no waiting XFER");
      request_seen = 0;
      windows++;
      if (kernel_running)
        windows_in_kernel++;
      else if (kernel_armed)
        windows_after_kernel++;
    end

    for (int n = 0; n < 8; n++)
      if (dram_errors[n] > 0)
        fail($sformatf("DRAM model of channel %0d reported %0d errors", n, dram_errors[n]));
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pim_clk);
  endtask

  task automatic send(int n, logic [55:0] cmd, bit [1:0] drop = 2'b00, int tag = TAG_NONE);
    script_t item;
    item.cmd  = cmd;
    item.drop = drop;
    item.tag  = tag;
    script[n].push_back(item);
  endtask

  task automatic write_register(int n, int address, int data, int tag = TAG_NONE);
    send(n, command(mrw(address, data), 28'd0), 2'b00, tag);
  endtask

  task automatic wait_sent(int n, int limit = 2000);
    for (int i = 0; i < limit; i++) begin
      if (script[n].size() == 0)
        return;
      @(posedge ck_ch[n]);
    end
    fail_channel(n, $sformatf("host could not send its commands in %0d cycles (stalled), waiting on tsv_cmd for %s",
                              limit, model[n].expected_text()));
  endtask

  task automatic wait_status(int n, int index, logic value, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge ck_ch[n]);
      if (host_status[n][index] === value)
        return;
    end
    fail_channel(n, $sformatf("host_status[%0d] not %b within %0d cycles: %s", index, value, limit, what));
  endtask

  task automatic wait_pim_status(int index, logic value, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge pim_clk);
      if (pim_status[index] === value)
        return;
    end
    fail($sformatf("pim_status[%0d] not %b within %0d cycles: %s", index, value, limit, what));
  endtask

  task automatic bring_up();
    rst_ch_n  = '0;
    pim_rst_n = 1'b0;
    wait_cycles(12);
    #(DRIVE_DELAY);
    rst_ch_n  = '1;
    pim_rst_n = 1'b1;
    wait_cycles(8);
    started = 1;
    for (int n = 0; n < 8; n++)
      wait_status(n, ST_PRESENT, 1'b1, 300, "channel present after reset");
  endtask

  task automatic program_timing(int n, timing_t t);
    write_register(n, MR_TRCD, t.rcd);
    write_register(n, MR_TRP,  t.rp);
    write_register(n, MR_TRAS, t.ras);
    write_register(n, MR_TRC,  t.rc);
    write_register(n, MR_TRRD, t.rrd);
    write_register(n, MR_TFAW, t.faw);
    write_register(n, MR_TCCD, t.ccd);
    write_register(n, MR_TWTR, t.wtr);
    write_register(n, MR_TRTW, t.rtw);
    write_register(n, MR_TRTP, t.rtp);
    write_register(n, MR_TWR,  t.wr);
    write_register(n, MR_TRFC, t.rfc);
    write_register(n, MR_REFI, t.refi);
    write_register(n, MR_RL,   t.rl);
    write_register(n, MR_WL,   t.wl);
  endtask

  task automatic configure(timing_t t);
    for (int n = 0; n < 8; n++)
      program_timing(n, t);
    for (int n = 0; n < 8; n++)
      wait_sent(n);
    wait_cycles(20);
  endtask

  task automatic load_kernel(int n, kernel_program_t kernel, int entries);
    write_register(n, GR_KADDR, 0);
    for (int e = 0; e < entries; e++) begin
      write_register(n, GR_KDATA0, int'(kernel[e][15:0]));
      write_register(n, GR_KDATA1, int'(kernel[e][31:16]));
      write_register(n, GR_KDATA2, int'(kernel[e][45:32]));
    end
    wait_sent(n, 4000);
    wait_cycles(40);
  endtask

  // Every kernel of the bench is held to the kernel writers' rule first
  function automatic void arm_kernel(kernel_program_t kernel);
    string broken;
    pending_kernel = expand(kernel);
    broken = kernel_rule(pending_kernel);
    if (broken != "")
      fail(broken);
  endfunction

  task automatic start_kernel(int n, kernel_program_t kernel);
    arm_kernel(kernel);
    kernel_armed   = 0;
    write_register(n, GR_KSTART, 0, TAG_KSTART);
    wait_sent(n);
  endtask

  task automatic wait_kernel(int limit, bit allow_abort = 0);
    wait_pim_status(0, 1'b1, 400, "kernel running after KSTART");
    wait_pim_status(0, 1'b0, limit, "kernel finished");
    wait_cycles(40);
    for (int n = 0; n < 8; n++) begin
      if (!in_reset[n] && !model[n].aborted && !allow_abort && !model[n].kernel_complete())
        fail_channel(n, $sformatf("kernel ended with commands missing: %s", model[n].kernel_remaining()));
    end
  endtask

  task automatic finish_kernel();
    for (int n = 0; n < 8; n++)
      model[n].kernel_finish();
    pending_kernel.delete();
  endtask

  task automatic transfer(int n, int op);
    xfer_finished[n] = 0;
    write_register(n, MR_CLEAR, 1 << ST_DONE);
    write_register(n, MR_XFER, op, TAG_XFER + op);
  endtask

  // The limit only guards against a hang. A host command held ahead of the
  // XFER through windows that follow each other delays it by whole windows.
  task automatic wait_transfer(int n, int limit = 3000);
    wait_sent(n);
    for (int i = 0; i < limit; i++) begin
      @(posedge ck_ch[n]);
      if (xfer_finished[n])
        break;
    end
    if (!xfer_finished[n])
      fail_channel(n, $sformatf("transfer %0d not finished in %0d cycles (%0d of %0d accesses, done %0b)",
                                xfer_op[n], limit, model[n].xfer_next, model[n].xfer_count, xfer_done_seen[n]));
    if (xfer_op[n] == XFER_GENERAL_RESTORE) begin
      for (int i = 0; i < 128; i++)
        if (dram_general[n][i] !== model[n].general_image[i])
          fail_channel(n, $sformatf("general register %0d after restore differs from the saved image", i));
    end
    if (xfer_op[n] == XFER_SCALAR_RESTORE) begin
      for (int i = 0; i < 8; i++)
        if (dram_scalar[n][i] !== model[n].scalar_image[i])
          fail_channel(n, $sformatf("scalar register %0d after restore differs from the saved image", i));
    end
    xfer_op[n] = -1;
    model[n].xfer_op = -1;
  endtask

  // A transfer that a reset may refuse either finishes or ends with the PIM
  // reset error flag and busy low, and must never hang.
  task automatic wait_transfer_or_refusal(int n, int limit, output bit refused);
    refused = 0;
    wait_sent(n);
    for (int i = 0; i < limit; i++) begin
      @(posedge ck_ch[n]);
      if (xfer_finished[n])
        break;
      if (host_status[n][ST_PIM_RST] && !host_status[n][ST_BUSY] && i > 40) begin
        refused = 1;
        break;
      end
    end
    if (!xfer_finished[n] && !refused)
      fail_channel(n, "transfer neither finished nor refused");
    if (refused && host_status[n][ST_DONE])
      fail_channel(n, "refused transfer reports done");
    xfer_op[n] = -1;
    xfer_waiting[n] = 0;
    model[n].xfer_op = -1;
  endtask

  task automatic transfer_pair(int n, int first, int second);
    transfer(n, first);
    wait_transfer(n);
    if (second >= 0) begin
      transfer(n, second);
      wait_transfer(n);
    end
  endtask

  // Even channels run one order and odd channels the other, all at once
  task automatic transfer_all(int even_first, int even_second, int odd_first, int odd_second);
    fork
      transfer_pair(0, even_first, even_second);
      transfer_pair(1, odd_first,  odd_second);
      transfer_pair(2, even_first, even_second);
      transfer_pair(3, odd_first,  odd_second);
      transfer_pair(4, even_first, even_second);
      transfer_pair(5, odd_first,  odd_second);
      transfer_pair(6, even_first, even_second);
      transfer_pair(7, odd_first,  odd_second);
    join
  endtask

  task automatic scramble(int n, int value);
    @(posedge ck_ch[n]);
    #(DRIVE_DELAY / 2);
    fill_seed[n] = 32'(value);
    fill[n]      = 1'b1;
    @(posedge ck_ch[n]);
    @(posedge ck_ch[n]);
  endtask

  task automatic clear_status(int n, int mask);
    write_register(n, MR_CLEAR, mask);
    wait_sent(n);
    repeat (8) @(posedge ck_ch[n]);
  endtask

  task automatic set_traffic(bit on, int rate, bit with_columns);
    traffic_rate = rate;
    for (int n = 0; n < 8; n++) begin
      traffic[n] = on;
      columns[n] = with_columns;
    end
  endtask

  task automatic drain(int limit = 3000);
    for (int n = 0; n < 8; n++)
      traffic[n] = 0;
    for (int n = 0; n < 8; n++)
      wait_sent(n, limit);
    for (int i = 0; i < limit; i++) begin
      bit empty = 1;
      @(posedge pim_clk);
      for (int n = 0; n < 8; n++)
        if (model[n].host_pending() > 0)
          empty = 0;
      if (empty)
        return;
    end
    for (int n = 0; n < 8; n++)
      if (model[n].host_pending() > 0)
        fail_channel(n, $sformatf("%0d host halves never issued, next %s", model[n].host_pending(),
                                  model[n].expected_text()));
  endtask

  task automatic pass();
    drain();
    wait_cycles(50);
    for (int n = 0; n < 8; n++)
      if (dram_errors[n] > 0)
        fail($sformatf("DRAM model of channel %0d reported errors", n));
    if (failed)
      return;
    $display("run %s: %0d windows (%0d in a kernel), %0d cycles", test, windows, windows_in_kernel, pim_cycle);
    if (window_wait_checked > 0)
      $display("window wait: %0d transfers within the bound, least slack %0d cycles", window_wait_checked,
               window_wait_slack);
    $display("BENCH PASS");
    $finish;
  endtask

  // Channel reset, falling at an offset into the ck_chN cycle. The bench
  // forgets what the partition loses with it.
  task automatic reset_channel(int n, int low_cycles, real offset = DRIVE_DELAY);
    @(posedge ck_ch[n]);
    #(offset);
    rst_ch_n[n] = 1'b0;
    for (int m = 0; m < 8; m++)
      model[m].kernel_abort();
    model[n].transfer_cut();
    xfer_op[n]     = -1;
    xfer_waiting[n] = 0;
    timing_now[n]  = reset_timing();
    timing_next[n] = reset_timing();
    script[n].delete();
    repeat (low_cycles) @(posedge ck_ch[n]);
    #(DRIVE_DELAY);
    rst_ch_n[n] = 1'b1;
  endtask

  // A reference channel puts the falling edge at an offset from its ck_ch
  task automatic reset_pim(int low_cycles, int reference = -1, real offset = DRIVE_DELAY);
    if (reference < 0)
      @(posedge pim_clk);
    else
      @(posedge ck_ch[reference]);
    #(offset);
    pim_rst_n = 1'b0;
    for (int m = 0; m < 8; m++) begin
      model[m].kernel_abort();
      model[m].transfer_cut();
    end
    repeat (low_cycles) @(posedge pim_clk);
    #(DRIVE_DELAY);
    pim_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Kernels
  // --------------------------------------------------------------------------

  function automatic kernel_program_t blank_kernel();
    kernel_program_t kernel;
    for (int e = 0; e < 32; e++)
      kernel[e] = k_nop();
    return kernel;
  endfunction

  function automatic kernel_program_t workload_kernel();
    kernel_program_t kernel = blank_kernel();
    kernel[0] = k_act('h1234);
    kernel[1] = k_col(1, 0, 31);
    kernel[2] = k_col(2, 120, 15);
    kernel[3] = k_pre();
    kernel[4] = k_act('h0567);
    kernel[5] = k_col(3, 64, 63);
    kernel[6] = k_loop(5, 2);
    kernel[7] = k_pre();
    kernel[8] = k_end();
    return kernel;
  endfunction

  // Two rows per pass and a PRE, so windows land with a row open and closed
  function automatic kernel_program_t window_kernel();
    kernel_program_t kernel = blank_kernel();
    kernel[0] = k_act('h0AAA);
    kernel[1] = k_col(1, 0, 63);
    kernel[2] = k_act('h0BBB);
    kernel[3] = k_col(2, 17, 31);
    kernel[4] = k_pre();
    kernel[5] = k_nop();
    kernel[6] = k_loop(0, 14);
    kernel[7] = k_end();
    return kernel;
  endfunction

  // The ACT is repeated in every pass to keep within 255 commands of it
  function automatic kernel_program_t long_kernel(int row, int passes = 6);
    kernel_program_t kernel = blank_kernel();
    kernel[0] = k_act(row);
    kernel[1] = k_col(1, 0, 127);
    kernel[2] = k_loop(0, passes - 1);
    kernel[3] = k_pre();
    kernel[4] = k_end();
    return kernel;
  endfunction

  // An ACTAB about every 40 cycles, for resets that meet one
  function automatic kernel_program_t actab_kernel();
    kernel_program_t kernel = blank_kernel();
    kernel[0] = k_act('h0E01);
    kernel[1] = k_col(2, 0, 1);
    kernel[2] = k_act('h0E02);
    kernel[3] = k_col(3, 5, 1);
    kernel[4] = k_loop(0, 30);
    kernel[5] = k_pre();
    kernel[6] = k_end();
    return kernel;
  endfunction

  // --------------------------------------------------------------------------
  // Run tasks
  // --------------------------------------------------------------------------

  // Falling edge 2 ps before the next pim_clk edge, seen from ck_chN
  function automatic real before_pim_edge(int n);
    return period - (0.061 + 0.131 * n) - 0.002;
  endfunction

  function automatic timing_t refresh_timing(int refi);
    timing_t t = reset_timing();
    t.refi = refi;
    return t;
  endfunction

  task automatic wait_idle(int n, int limit = 3000);
    wait_sent(n, limit);
    for (int i = 0; i < limit; i++) begin
      if (model[n].host_pending() == 0)
        return;
      @(posedge ck_ch[n]);
    end
    fail_channel(n, $sformatf("host commands never issued, next %s", model[n].expected_text()));
  endtask

  function automatic int delay_of(int n, int number);
    if (!model[n].delays.exists(number))
      fail_channel(n, $sformatf("host command %0d never issued", number));
    return model[n].delays[number];
  endfunction

  task automatic wait_busy(int n, int limit = 2000);
    wait_sent(n);
    for (int i = 0; i < limit; i++) begin
      @(posedge ck_ch[n]);
      if (xfer_busy_pim[n] >= 0)
        return;
    end
    fail_channel(n, "transfer busy never rose");
  endtask

  task automatic wait_accesses(int n, int count, int limit = 2000);
    wait_sent(n);
    for (int i = 0; i < limit; i++) begin
      @(posedge ck_ch[n]);
      if (model[n].xfer_next >= count)
        return;
    end
    fail_channel(n, $sformatf("only %0d register accesses of %0d", model[n].xfer_next, count));
  endtask

  task automatic wait_refused(int n);
    bit refused;
    wait_transfer_or_refusal(n, 1500, refused);
    if (!refused)
      fail_channel(n, "transfer cut by a reset completed");
    clear_status(n, 'hFF);
  endtask

  // A tRC above 63 holds 63, checked on bank 0. Each PRE then follows the
  // command that it waits for in the next host slot, on every bank, so the
  // DRAM model sees it at the first cycle that tRAS, tRTP or tWR allows.
  task automatic timing_edges(int n, int rc, int rrd);
    write_register(n, MR_TRC, 64 + 9 * n);
    send(n, command(act(0, 'h0321), 28'd0));
    send(n, command(pre(0), 28'd0));
    send(n, command(act(0, 'h0322), 28'd0));
    send(n, command(pre(0), 28'd0));
    for (int b = 1; b < 32; b++) begin
      send(n, command(act(b, 'h0321), 28'd0));
      send(n, command(pre(b), 28'd0));
    end
    wait_idle(n, 4000);

    for (int b = 0; b < 32; b++)
      send(n, command(act(b, 'h0323), 28'd0));
    wait_idle(n, 4000);
    repeat (40) @(posedge ck_ch[n]);
    for (int b = 0; b < 32; b++) begin
      send(n, command(28'd0, rd(b, 5)));
      send(n, command(pre(b), 28'd0));
    end
    wait_idle(n, 4000);

    for (int b = 0; b < 32; b++)
      send(n, command(act(b, 'h0324), 28'd0));
    wait_idle(n, 4000);
    repeat (40) @(posedge ck_ch[n]);
    for (int b = 0; b < 32; b++) begin
      send(n, command(28'd0, wr(b, 6)));
      send(n, command(pre(b), 28'd0));
    end
    write_register(n, MR_TRC, rc);
    wait_idle(n, 4000);

    // A tRRD of 20 spaces ACTs in consecutive slots and uses the top bit
    // of the tRRD counter. The write is left to take effect before the
    // first ACT.
    write_register(n, MR_TRRD, 20);
    wait_idle(n);
    repeat (16) @(posedge ck_ch[n]);
    for (int b = 0; b < 4; b++)
      send(n, command(act(b, 'h0325), 28'd0));
    for (int b = 0; b < 4; b++)
      send(n, command(pre(b), 28'd0));
    write_register(n, MR_TRRD, rrd);
    wait_idle(n, 4000);
  endtask

  // pim_rst_n falls as soon as done shows, and the store must already
  // hold the last entry, which the restore then compares
  task automatic save_then_reset(int n, int op);
    transfer(n, op);
    wait_busy(n);
    for (int i = 0; i < 3000 && host_status[n][ST_DONE] !== 1'b1; i++) begin
      @(posedge ck_ch[n]);
      #(DRIVE_DELAY);
    end
    if (host_status[n][ST_DONE] !== 1'b1)
      fail_channel(n, "save never reported done");
    pim_rst_n = 1'b0;
    @(posedge ck_ch[n]);
    #(DRIVE_DELAY);
    if (!xfer_done_seen[n])
      fail_channel(n, "save done not seen by the transfer monitor");
    for (int m = 0; m < 8; m++) begin
      model[m].kernel_abort();
      model[m].transfer_cut();
    end
    wait_cycles(20);
    #(DRIVE_DELAY);
    pim_rst_n = 1'b1;
    xfer_op[n]       = -1;
    xfer_waiting[n]  = 0;
    model[n].xfer_op = -1;
    wait_cycles(60);
    clear_status(n, 'hFF);
  endtask

  task automatic flood_channel(int n, int writes);
    for (int i = 0; i < writes; i++)
      write_register(n, GR_KDATA1, i);
    wait_sent(n, 4000);
    flood_end[n] = pim_cycle;
  endtask

  // Every channel sends global writes back to back, more than the hub can
  // apply. Round-robin merging serves each waiting channel once in eight
  // hub cycles, so the last writes of all channels leave within a few
  // rounds of each other.
  task automatic hub_flood(int writes, int spread_limit);
    longint first;
    longint last;
    for (int n = 0; n < 8; n++)
      traffic[n] = 0;
    for (int n = 0; n < 8; n++)
      wait_idle(n);
    wait_cycles(20);
    fork
      flood_channel(0, writes);
      flood_channel(1, writes);
      flood_channel(2, writes);
      flood_channel(3, writes);
      flood_channel(4, writes);
      flood_channel(5, writes);
      flood_channel(6, writes);
      flood_channel(7, writes);
    join
    first = flood_end[0];
    last  = flood_end[0];
    for (int n = 1; n < 8; n++) begin
      if (flood_end[n] < first)
        first = flood_end[n];
      if (flood_end[n] > last)
        last = flood_end[n];
    end
    $display("hub flood: %0d writes per channel, ends %0d %0d %0d %0d %0d %0d %0d %0d", writes,
             flood_end[0], flood_end[1], flood_end[2], flood_end[3], flood_end[4], flood_end[5],
             flood_end[6], flood_end[7]);
    if (last - first > spread_limit)
      fail($sformatf("global writes of one channel ended %0d cycles after another's, limit %0d", last - first,
                     spread_limit));
  endtask

  // --------------------------------------------------------------------------
  // Refresh and host queue cases
  // --------------------------------------------------------------------------

  task automatic set_policy(int value);
    for (int n = 0; n < 8; n++)
      write_register(n, MR_POLICY, value);
    for (int n = 0; n < 8; n++)
      wait_sent(n);
  endtask

  // Every bank open under the host for long enough to owe at REFI 12
  task automatic open_all_banks(int row);
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 32; b++)
        send(n, command(act(b, row + b), 28'd0));
    for (int n = 0; n < 8; n++)
      wait_idle(n, 4000);
    wait_cycles(500);
  endtask

  task automatic close_all_banks();
    for (int n = 0; n < 8; n++)
      send(n, command(prea(), 28'd0));
    for (int n = 0; n < 8; n++)
      wait_idle(n);
  endtask

  // A window in which refresh is disabled ends once its PREA and its
  // transfer are done, with banks still owing, and host traffic resumes.
  task automatic window_without_refresh(int n, bit policy_first);
    if (policy_first) begin
      set_policy(0);
      wait_cycles(100);
      transfer(n, XFER_GENERAL_SAVE);
      wait_pim_status(1, 1'b1, 400, "window for the save");
    end else begin
      transfer(n, XFER_GENERAL_SAVE);
      wait_pim_status(1, 1'b1, 400, "window for the save");
      set_policy(0);
    end
    wait_pim_status(1, 1'b0, SAVE_LIMIT + 300, "window with refresh disabled closed");
    begin
      int owed = 0;
      for (int m = 0; m < 8; m++)
        owed += model[m].most_owed(0);
      if (owed == 0)
        fail("no bank surely owed a refresh in the window with refresh disabled");
    end
    wait_transfer(n);
    close_all_banks();
    set_policy(1);
  endtask

  // Refresh disabled by every channel once a bank turns urgent in a
  // kernel. The window already requested ends, the kernel resumes and ends,
  // and no window is requested for the debt that is kept.
  task automatic kernel_without_refresh();
    kernel_program_t kernel = blank_kernel();
    int requested;
    kernel[0] = k_act('h0041);
    kernel[1] = k_col(1, 0, 100);
    kernel[2] = k_loop(0, 11);
    kernel[3] = k_pre();
    kernel[4] = k_end();
    load_kernel(0, kernel, 5);
    start_kernel(0, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    begin
      bit urgent = 0;
      for (int i = 0; i < 4000 && !urgent; i++) begin
        @(posedge pim_clk);
        for (int n = 0; n < 8; n++)
          urgent |= (host_status[n][ST_URGENT] === 1'b1);
      end
      if (!urgent)
        fail("no bank turned urgent in the kernel");
    end
    requested = windows_in_kernel + 1;
    set_policy(0);
    wait_kernel(4000);
    if (windows_in_kernel > requested)
      fail($sformatf("%0d windows in the kernel with refresh disabled, at most %0d requested", windows_in_kernel,
                     requested));
    $display("window: refresh disabled in a kernel, %0d windows in it", windows_in_kernel);
    finish_kernel();
    set_policy(1);
  endtask

  // One long COL at tCCD 63 and REFI 12. Refresh breaks keep every bank at
  // or below 8, and once idle every slot has reached the DRAM as a REFPB.
  task automatic long_column(int repeats);
    kernel_program_t kernel = blank_kernel();
    int least_breaks = 1000;
    int most_debt    = 0;
    kernel[0] = k_act(3);
    kernel[1] = k_col(1, 0, repeats);
    kernel[2] = k_pre();
    kernel[3] = k_end();
    load_kernel(0, kernel, 4);
    start_kernel(0, kernel);
    wait_kernel(repeats * 63 + 3000);
    for (int n = 0; n < 8; n++) begin
      if (model[n].breaks < least_breaks)
        least_breaks = model[n].breaks;
      if (model[n].debt_peak > most_debt)
        most_debt = model[n].debt_peak;
    end
    finish_kernel();
    wait_cycles(800);
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 32; b++)
        if (model[n].debt_sure[b] > 1)
          fail_channel(n, $sformatf("bank %0d: %0d accrued refreshes never reached the DRAM", b,
                                    model[n].debt_sure[b]));
    if (least_breaks == 0)
      fail("a channel took no refresh break in the long COL");
    $display("last_instruction: long COL of %0d PIMABs, at least %0d refresh breaks per channel, debt up to %0d",
             repeats + 1, least_breaks, most_debt);
  endtask

  // Channel 3 with every timing met: the two halves of one word issue
  // together, four cycles after the word (S = 0), and the host is never
  // stalled.
  task automatic word_halves(int n);
    logic [55:0] word;
    bit          seen;
    word = command(act(8, 80), rd(7, 5));
    send(n, command(act(7, 70), 28'd0));
    repeat (80)
      send(n, '0);
    send(n, word, 2'b00, TAG_MARK);
    wait_sent(n);
    seen = 0;
    for (int i = 0; i < 12 && !seen; i++) begin
      @(posedge ck_ch[n]);
      if (host_stall[n] !== 1'b0)
        fail_channel(n, "host_stall rose for a word with both halves ready");
      if (tsv_cmd[n][55:28] == word[55:28]) begin
        seen = 1;
        if (tsv_cmd[n][27:0] != word[27:0])
          fail_channel(n, $sformatf("%s | %s on tsv_cmd, expected both halves of the word together",
                                    half_text(1, tsv_cmd[n][27:0]), half_text(0, tsv_cmd[n][55:28])));
      end
    end
    if (!seen)
      fail_channel(n, "column half of the two-half word never issued");
    send(n, command(pre(7), 28'd0));
    send(n, command(pre(8), 28'd0));
    wait_idle(n);
    if (delay_of(n, marked_command[n]) != 0)
      fail_channel(n, $sformatf("two-half word issued %0d cycles late", delay_of(n, marked_command[n])));
  endtask

  // A STATUS clear queued behind a held RD acts at the head, and the
  // erroneous word behind the clear sets the protocol error again.
  task automatic clear_then_error(int n, int rcd);
    write_register(n, MR_TRCD, 40);
    send(n, command(act(4, 1), 28'd0));
    send(n, command(28'd0, rd(4, 2)));
    write_register(n, MR_CLEAR, 1 << ST_PROTOCOL);
    send(n, command({ROW_RSVD, 25'd0}, 28'd0), DROP_ROW);
    repeat (8)
      send(n, '0);
    wait_idle(n);
    repeat (8) @(posedge ck_ch[n]);
    if (host_status[n][ST_PROTOCOL] !== 1'b1)
      fail_channel(n, "protocol error of the word behind a STATUS clear was lost");
    send(n, command(pre(4), 28'd0));
    write_register(n, MR_TRCD, rcd);
    wait_idle(n);
    clear_status(n, 1 << ST_PROTOCOL);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    kernel_program_t kernel;
    configure(reset_timing());

    for (int n = 0; n < 8; n++)
      write_register(n, 'h05, 'h1000 + n, TAG_PROBE);
    wait_cycles(30);
    for (int n = 0; n < 8; n++) begin
      if (host_latency[n] < 0)
        fail_channel(n, "latency probe never reached tsv_cmd");
      if (host_latency[n] > latency_max)
        latency_max = host_latency[n];
    end
    $display("workload: uncontended host latency %0d cycles, worst over channels", latency_max);
    word_halves(3);

    set_traffic(1, 30, 1);
    wait_cycles(150);
    kernel = workload_kernel();
    load_kernel(0, kernel, 9);
    start_kernel(3, kernel);
    wait_kernel(3000);
    finish_kernel();

    // The windows hold the host traffic while registers move
    set_traffic(1, 20, 1);
    wait_cycles(60);
    transfer_all(XFER_GENERAL_SAVE, XFER_SCALAR_SAVE, XFER_SCALAR_SAVE, XFER_GENERAL_SAVE);

    for (int n = 0; n < 8; n++)
      scramble(n, seed * 16 + n + 1);

    transfer_all(XFER_GENERAL_RESTORE, XFER_SCALAR_RESTORE, XFER_SCALAR_RESTORE, XFER_GENERAL_RESTORE);

    set_traffic(1, 40, 1);
    wait_cycles(400);
    drain();
    report_figures();
    pass();
  endtask

  task automatic report_figures();
    if (failed)
      return;
    for (int n = 0; n < 8; n++) begin
      if (save_cycles[n] > save_max)
        save_max = save_cycles[n];
      if (restore_cycles[n] > restore_max)
        restore_max = restore_cycles[n];
    end
    $display("FIGURE save_cycles %0d", save_max);
    $display("FIGURE restore_cycles %0d", restore_max);
    $display("FIGURE window_wait_cycles %0d", window_wait_max);
    if (latency_max >= 0)
      $display("FIGURE host_latency_cycles %0d", latency_max);
  endtask

  task automatic run_window();
    kernel_program_t kernel;
    configure(refresh_timing(12));

    // Refresh disabled before the save and once its window is open
    open_all_banks('h0100);
    window_without_refresh(2, 1);
    open_all_banks('h0200);
    window_without_refresh(0, 0);
    kernel_without_refresh();

    set_traffic(1, 30, 1);
    wait_cycles(200);
    kernel = window_kernel();
    load_kernel(0, kernel, 8);
    start_kernel(0, kernel);
    wait_kernel(9000);
    if (windows_in_kernel == 0)
      fail("no quiesce window opened during the kernel");
    if (model[0].replays == 0)
      fail("no window met an open row, so no replay was checked");
    for (int n = 0; n < 8; n++)
      if (model[n].replays != model[0].replays)
        fail_channel(n, $sformatf("%0d replays, channel 0 had %0d", model[n].replays, model[0].replays));
    $display("window: %0d windows in the kernel, %0d replays, %0d reactivations on ch0",
             windows_in_kernel, model[0].replays, model[0].reactivations);
    finish_kernel();

    // Frequent ACTABs, so that urgent banks meet an ACTAB waiting for
    // every bank to be closed and ready
    kernel = actab_kernel();
    load_kernel(0, kernel, 7);
    start_kernel(0, kernel);
    wait_kernel(8000);
    finish_kernel();
    wait_cycles(300);
    pass();
  endtask

  // A slow COL keeps the last instruction running until a bank turns urgent
  task automatic run_last_instruction();
    timing_t t = refresh_timing(12);
    kernel_program_t kernel = blank_kernel();
    t.ccd = 63;
    configure(t);
    long_column(80);
    windows_in_kernel = 0;
    urgent_in_last    = 0;

    t.ccd = 10;
    configure(t);
    kernel[0] = k_act('h0BBB);
    kernel[1] = k_col(4, 3, 254);
    kernel[2] = k_end();
    kernel[3] = k_act('h7777);
    kernel[4] = k_col(7, 0, 10);
    kernel[5] = k_pre();
    kernel[6] = k_loop(3, 2);
    kernel[7] = k_act('h6666);
    load_kernel(0, kernel, 8);
    wait_cycles(400);
    start_kernel(0, kernel);
    wait_kernel(4000);
    if (!urgent_in_last)
      fail("no bank became urgent during the kernel's last instruction");
    if (windows_in_kernel != 0)
      fail("a window opened inside the kernel's last instruction");
    wait_pim_status(1, 1'b1, 400, "window granted from idle after END");
    wait_cycles(300);
    for (int n = 0; n < 8; n++)
      if (model[n].replays != 0)
        fail_channel(n, "ACTAB replayed after the kernel's last instruction");
    finish_kernel();
    set_traffic(1, 30, 1);
    wait_cycles(300);
    pass();
  endtask

  // The host holds bank 3 open until its refresh is forced, then sends a
  // read (channel 5) or a new row and a read (channel 4) into the refresh.
  task automatic refresh_meets_read(int n, bit new_row);
    int read_number;
    send(n, command(act(3, 20), 28'd0));
    wait_idle(n);
    wait_status(n, ST_URGENT, 1'b1, 3000, "bank 3 urgent while the host holds it open");
    if (new_row) begin
      send(n, command(pre(3), 28'd0));
      send(n, command(act(3, 21), 28'd0));
    end
    send(n, command(28'd0, rd(3, 9)), 2'b00, TAG_MARK);
    wait_idle(n);
    read_number = marked_command[n];
    if (delay_of(n, read_number) == 0)
      fail_channel(n, "read into a forced refresh of its bank was not held");
    $display("bank_meet: ch%0d read into the refresh of its bank held %0d cycles", n, delay_of(n, read_number));

    // The next forced refresh closes bank 3 under the host again. A PREA
    // with no bank open then issues nothing, yet it releases bank 3, so a
    // new ACT of it is no protocol error.
    wait_status(n, ST_URGENT, 1'b1, 3000, "bank 3 urgent again while the host holds it open");
    for (int i = 0; i < 200 && dram_banks[n][3]; i++)
      @(posedge ck_ch[n]);
    if (dram_banks[n][3])
      fail_channel(n, "forced refresh did not close bank 3");
    send(n, command(prea(), 28'd0));
    send(n, command(act(3, 22), 28'd0));
    send(n, command(28'd0, rd(3, 10)));
    wait_idle(n);
    if (host_status[n][ST_PROTOCOL])
      fail_channel(n, "ACT after a PREA with every bank closed flagged as a protocol error");
    send(n, command(pre(3), 28'd0));
    wait_idle(n);
  endtask

  // Reads to bank 3 every tRTP cycles while its refresh turns forced. The
  // refresh PRE would be legal in the cycle of the next read, so the read
  // must wait for it rather than share the cycle or push the PRE back.
  // Bank 3 needs up to four refresh rounds of 32 x REFI cycles to turn
  // urgent, hence the long stream.
  task automatic reads_into_refresh(int n);
    int     reopened = model[n].reactivations;
    int     held     = 0;
    int     column   = 0;
    int     first;
    longint give_up;
    send(n, command(act(3, 30), 28'd0));
    wait_idle(n);
    first   = model[n].command_number;
    give_up = cycle[n] + 5 * 32 * timing_now[n].refi;
    while (model[n].reactivations == reopened && cycle[n] < give_up) begin
      send(n, command(28'd0, rd(3, column)));
      column = (column + 1) % 128;
      repeat (timing_now[n].rtp - 1)
        send(n, '0);
      wait_sent(n);
    end
    wait_idle(n);
    if (model[n].reactivations == reopened)
      fail_channel(n, "read stream never met a forced refresh of its bank");
    for (int c = first; c < model[n].command_number; c++)
      if (model[n].delays.exists(c) && model[n].delays[c] > 0)
        held++;
    if (held == 0)
      fail_channel(n, "no read of the stream waited for the forced refresh");
    $display("bank_meet: ch%0d read stream met a forced refresh, %0d reads held", n, held);
    send(n, command(pre(3), 28'd0));
    wait_idle(n);
  endtask

  task automatic run_bank_meet();
    timing_t t;
    t.rcd = 2; t.rp = 2;  t.ras = 4; t.rc = 6; t.rrd = 0; t.faw = 8;
    t.ccd = 2; t.wtr = 2; t.rtw = 2; t.rtp = 2; t.wr = 2; t.rfc = 4;
    t.refi = 12; t.rl = 16; t.wl = 4;
    configure(t);
    program_timing(4, refresh_timing(12));
    program_timing(5, refresh_timing(12));
    wait_sent(4);
    wait_sent(5);
    bank_limit = 6;
    max_open   = 4;
    // Channels 6 and 7 never close a row, so urgent refreshes must reopen them
    for (int n = 0; n < 8; n++) begin
      closed_page[n] = (n < 4);
      hold_open[n]   = (n >= 6);
    end
    set_traffic(1, 80, 1);
    traffic[1] = 0;
    traffic[4] = 0;
    traffic[5] = 0;
    fork
      reads_into_refresh(1);
      refresh_meets_read(4, 1);
      refresh_meets_read(5, 0);
      for (int round = 0; round < 45; round++) begin
        wait_cycles(60);
        for (int n = 0; n < 8; n++)
          if (pair_state[n] == 0 && traffic[n])
            pair_state[n] = 1;
      end
    join
    begin
      int meetings = 0;
      int pairs = 0;
      int reopened = 0;
      for (int n = 0; n < 8; n++) begin
        meetings += model[n].refresh_meetings;
        pairs    += pairs_sent[n];
        reopened += model[n].reactivations;
      end
      $display("bank_meet: %0d host ACTs met a refresh, %0d ACT pairs, %0d reactivations", meetings, pairs, reopened);
      if (meetings == 0)
        fail("no host ACT met a refresh of its bank");
      if (pairs == 0)
        fail("no ACT pair in consecutive cycles was sent");
      if (model[5].reactivations == 0)
        fail("the read into a forced refresh did not reopen its row");
      if (reopened == 0)
        fail("no transparent reactivation happened");
    end
    pass();
  endtask

  task automatic run_phase();
    configure(reset_timing());
    transfer_all(XFER_GENERAL_SAVE, -1, XFER_GENERAL_SAVE, -1);
    transfer_all(XFER_SCALAR_SAVE, -1, XFER_SCALAR_SAVE, -1);
    for (int n = 0; n < 8; n++)
      scramble(n, seed * 16 + n + 100);
    transfer_all(XFER_GENERAL_RESTORE, -1, XFER_GENERAL_RESTORE, -1);
    transfer_all(XFER_SCALAR_RESTORE, -1, XFER_SCALAR_RESTORE, -1);
    latency_max = -1;
    report_figures();
    pass();
  endtask

  task automatic run_channel_reset();
    timing_t t = refresh_timing(12);
    kernel_program_t kernel;
    configure(t);
    set_traffic(1, 25, 1);

    // Rows open and refresh postponed on channel 0. The DRAM keeps the
    // rows and the debt, so the partition must close and repay them all.
    traffic[0] = 0;
    send(0, command(act(3, 20), 28'd0));
    send(0, command(act(9, 'h155), 28'd0));
    send(0, command(28'd0, rd(3, 4)));
    write_register(0, MR_POLICY, 0);
    wait_idle(0);
    wait_cycles(700);
    reset_channel(0, 12, period - 0.002);
    send(0, command(act(3, 20), 28'd0));
    send(0, command(28'd0, rd(3, 9)));
    program_timing(0, t);
    wait_idle(0);
    if (first_after_reset[0] != stall_fall[0])
      fail_channel(0, $sformatf("first command after rst_ch_n sent in cycle %0d, first slot %0d",
                                first_after_reset[0], stall_fall[0]));
    $display("channel_reset: PREA %0d cycles after rst_ch0_n rose, host_stall low after %0d", prea_delay[0],
             startup_span[0]);
    traffic[0] = 1;

    // Mid-kernel, falling just before a pim_clk edge
    kernel = long_kernel('h0CCC);
    load_kernel(0, kernel, 5);
    start_kernel(0, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    wait_cycles(300);
    // The kernel ends with an abort, and a new one starts without channel 2
    fork
      reset_channel(2, 300, before_pim_edge(2));
      begin
        traffic[0] = 0;
        wait_pim_status(2, 1'b1, 100, "abort seen after rst_ch2_n");
        wait_pim_status(0, 1'b0, 400, "kernel ended after rst_ch2_n");
        for (int n = 0; n < 8; n++)
          if (n != 2)
            wait_status(n, ST_ABORTED, 1'b1, 200, "kernel aborted flag after rst_ch2_n");
        finish_kernel();
        start_kernel(0, kernel);
        wait_pim_status(0, 1'b1, 400, "kernel started while channel 2 is absent");
        if (rst_ch_n[2])
          fail("the kernel did not start while channel 2 was in reset");
        traffic[0] = 1;
      end
    join
    send(2, command(act(9, 'h1357), 28'd0));
    program_timing(2, t);
    wait_status(2, ST_PRESENT, 1'b1, 300, "channel 2 present again");
    wait_sent(2);
    if (first_after_reset[2] != stall_fall[2])
      fail_channel(2, $sformatf("first command after rst_ch_n sent in cycle %0d, first slot %0d",
                                first_after_reset[2], stall_fall[2]));
    wait_kernel(4000);
    finish_kernel();
    for (int n = 0; n < 8; n++)
      clear_status(n, 'hFF);

    // Credits and windows after the reset
    kernel = long_kernel('h0DDD, 10);
    load_kernel(1, kernel, 5);
    start_kernel(1, kernel);
    wait_kernel(6000);
    if (windows_in_kernel == 0)
      fail("no window in the kernel after rst_ch2_n");
    finish_kernel();

    // rst_ch0_n after the kernel. Presence waits for a zero completion
    // count, so channel 0 returns only if the reset cleared its count.
    reset_channel(0, 30);
    wait_status(0, ST_PRESENT, 1'b1, 300, "channel 0 present after a reset that followed a kernel");
    program_timing(0, t);
    wait_sent(0);

    // Mid-save, with the scalar port contended
    set_traffic(1, 20, 0);
    transfer(2, XFER_SCALAR_SAVE);
    transfer(3, XFER_SCALAR_SAVE);
    transfer(5, XFER_GENERAL_SAVE);
    wait_accesses(2, 2);
    reset_channel(2, 40, 0.013);
    wait_transfer(3);
    wait_transfer(5);
    wait_status(2, ST_PRESENT, 1'b1, 300, "channel 2 present after the second reset");
    if (host_status[2][ST_BUSY] || host_status[2][ST_DONE])
      fail_channel(2, "busy or done set after rst_ch_n");

    transfer(6, XFER_GENERAL_SAVE);
    wait_accesses(6, 40);
    reset_channel(6, 40, 0.5 * period + 0.037);
    wait_status(6, ST_PRESENT, 1'b1, 300, "channel 6 present after reset");
    repeat (6) @(posedge ck_ch[6]);
    if (host_status[6][ST_BUSY] || host_status[6][ST_DONE])
      fail_channel(6, "busy or done set after rst_ch_n");
    program_timing(6, t);
    program_timing(2, t);
    wait_sent(6);
    wait_sent(2);

    // Full transfers on the reset channels
    fork
      begin transfer(2, XFER_GENERAL_SAVE); wait_transfer(2); transfer(2, XFER_SCALAR_SAVE); wait_transfer(2); end
      begin transfer(6, XFER_SCALAR_SAVE); wait_transfer(6); transfer(6, XFER_GENERAL_SAVE); wait_transfer(6); end
    join
    scramble(2, seed + 77);
    scramble(6, seed + 78);
    fork
      begin transfer(2, XFER_GENERAL_RESTORE); wait_transfer(2); transfer(2, XFER_SCALAR_RESTORE); wait_transfer(2); end
      begin transfer(6, XFER_SCALAR_RESTORE); wait_transfer(6); transfer(6, XFER_GENERAL_RESTORE); wait_transfer(6); end
    join
    set_traffic(1, 30, 1);
    wait_cycles(200);
    pass();
  endtask

  task automatic run_pim_reset();
    timing_t t = refresh_timing(12);
    kernel_program_t kernel;
    bit refused;
    bit scalar_busy;
    configure(t);
    set_traffic(1, 25, 1);

    // Mid-kernel, falling 3 ps before a ck_ch0 edge among ACTABs
    kernel = actab_kernel();
    load_kernel(0, kernel, 7);
    start_kernel(0, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    wait_cycles(300);
    reset_pim(40, 0, period - 0.003);
    transfer(0, XFER_GENERAL_SAVE);
    write_register(1, GR_KADDR, 0);
    for (int n = 0; n < 8; n++) begin
      wait_status(n, ST_ABORTED, 1'b1, 200, "kernel aborted flag after pim_rst_n in PIM mode");
      wait_status(n, ST_PIM_MODE, 1'b0, 200, "PIM mode left after pim_rst_n");
    end
    wait_transfer_or_refusal(0, 1500, refused);
    $display("pim_reset: transfer in the first cycle after release %s", refused ? "refused" : "completed");
    finish_kernel();
    for (int n = 0; n < 8; n++)
      clear_status(n, 'hFF);

    // Again 1 ps after a ck_ch3 edge
    start_kernel(3, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    wait_cycles(217);
    reset_pim(25, 3, 0.001);
    for (int n = 0; n < 8; n++)
      wait_status(n, ST_PIM_MODE, 1'b0, 200, "PIM mode left after pim_rst_n");
    finish_kernel();
    wait_cycles(100);
    for (int n = 0; n < 8; n++)
      clear_status(n, 'hFF);

    // Mid-save
    set_traffic(1, 20, 0);
    transfer(3, XFER_GENERAL_SAVE);
    transfer(4, XFER_SCALAR_SAVE);
    wait_accesses(3, 30);
    scalar_busy = host_status[4][ST_BUSY];
    reset_pim(40);
    wait_status(3, ST_PIM_RST, 1'b1, 300, "PIM reset error after pim_rst_n in a save");
    if (scalar_busy)
      wait_status(4, ST_PIM_RST, 1'b1, 300, "PIM reset error after pim_rst_n in a scalar save");
    wait_status(3, ST_BUSY, 1'b0, 300, "transfer busy cleared after pim_rst_n");
    wait_status(4, ST_BUSY, 1'b0, 300, "transfer busy cleared after pim_rst_n");
    repeat (10) @(posedge ck_ch[3]);
    if (host_status[3][ST_DONE])
      fail_channel(3, "save cut by pim_rst_n reports done");
    xfer_op[3] = -1;
    xfer_op[4] = -1;
    xfer_waiting[3] = 0;
    xfer_waiting[4] = 0;
    model[3].xfer_op = -1;
    model[4].xfer_op = -1;
    wait_cycles(100);

    fork
      begin transfer(3, XFER_GENERAL_SAVE); wait_transfer(3); end
      begin transfer(4, XFER_SCALAR_SAVE); wait_transfer(4); end
    join
    scramble(3, seed + 33);
    scramble(4, seed + 44);
    fork
      begin transfer(3, XFER_GENERAL_RESTORE); wait_transfer(3); end
      begin transfer(4, XFER_SCALAR_RESTORE); wait_transfer(4); end
    join

    // Forwarded writes, credits and windows after the reset
    set_traffic(1, 25, 1);
    kernel = long_kernel('h0FFF, 10);
    load_kernel(1, kernel, 5);
    start_kernel(1, kernel);
    wait_kernel(6000);
    if (windows_in_kernel == 0)
      fail("no window in the kernel after pim_rst_n");
    finish_kernel();
    pass();
  endtask

  task automatic run_global_writes();
    kernel_program_t kernel = blank_kernel();
    logic [45:0] column_word;
    configure(reset_timing());
    set_traffic(1, 20, 1);

    hub_flood(FLOOD_WRITES, FLOOD_SPREAD);

    column_word = k_col(5, 10, 3);
    write_register(0, GR_KADDR, 0);
    write_register(0, GR_KDATA0, 'h0EEE);
    write_register(0, GR_KDATA1, 0);
    write_register(0, GR_KDATA2, int'(k_act('h0EEE) >> 32));
    for (int e = 1; e < 32; e++) begin
      write_register(0, GR_KDATA0, int'(column_word[15:0]));
      write_register(0, GR_KDATA1, int'(column_word[31:16]));
      write_register(0, GR_KDATA2, int'(column_word[45:32]));
    end
    write_register(0, GR_KADDR, 1);
    wait_sent(0, 4000);
    wait_cycles(60);

    // Each channel's KDATA2 writes the common staging into the next entry,
    // so the result is the same for any order between channels.
    for (int n = 0; n < 8; n++)
      for (int i = 0; i < 3; i++)
        write_register(n, GR_KDATA2, int'(column_word[45:32]));
    for (int n = 0; n < 8; n++)
      wait_sent(n);
    wait_cycles(300);
    write_register(0, GR_KDATA0, int'(k_pre() & 'hFFFF));
    write_register(0, GR_KDATA1, 0);
    write_register(0, GR_KDATA2, int'(k_pre() >> 32));
    write_register(0, GR_KDATA0, 0);
    write_register(0, GR_KDATA1, 0);
    write_register(0, GR_KDATA2, int'(k_end() >> 32));
    wait_sent(0);
    wait_cycles(60);

    kernel[0] = k_act('h0EEE);
    for (int e = 1; e <= 24; e++)
      kernel[e] = column_word;
    kernel[25] = k_pre();
    kernel[26] = k_end();
    // A KSTART held behind host commands in PIM mode would legally start
    // the kernel again after END, so every queue is empty first.
    drain();
    arm_kernel(kernel);
    kernel_armed   = 0;
    for (int n = 0; n < 8; n++)
      write_register(n, GR_KSTART, 0, TAG_KSTART);
    wait_kernel(2000);
    finish_kernel();
    wait_cycles(400);
    if (windows_in_kernel != 0)
      fail("unexpected window at the reset refresh interval");
    pass();
  endtask

  task automatic run_status();
    timing_t t = reset_timing();
    kernel_program_t kernel = blank_kernel();
    bit refused;
    t.rl = 20; t.wl = 7; t.faw = 100; t.rrd = 1; t.refi = 12; t.rfc = 4;
    configure(t);
    clear_then_error(0, t.rcd);
    for (int n = 0; n < 8; n++)
      if (!host_status[n][ST_PRESENT])
        fail_channel(n, "not present after configuration");
    for (int n = 0; n < 8; n++)
      closed_page[n] = (n % 2 == 0);
    set_traffic(1, 15, 1);
    wait_cycles(200);

    // Protocol errors, each dropped and flagged
    traffic[1] = 0;
    wait_cycles(40);
    send(1, command(prea(), 28'd0));
    wait_sent(1);
    begin
      logic [55:0] words [$];
      bit   [1:0]  drops [$];
      words.push_back(command(actab('h0123), 28'd0));                                drops.push_back(DROP_ROW);
      words.push_back(command(28'd0, column_op(COL_PIMAB, 0, 5, 1)));                drops.push_back(DROP_COL);
      words.push_back(command(28'd0, column_op(COL_RRD, 0, 3, 0)));                  drops.push_back(DROP_COL);
      words.push_back(command(28'd0, column_op(COL_RWR, 0, 3, 1)));                  drops.push_back(DROP_COL);
      words.push_back(command({ROW_RSVD, 25'd0}, 28'd0));                            drops.push_back(DROP_ROW);
      words.push_back(command(28'd0, column_op(COL_RSVD, 0, 0, 0)));                 drops.push_back(DROP_COL);
      words.push_back(command(act(20, 'h0444), column_op(COL_PIMAB, 0, 9, 2)));      drops.push_back(DROP_COL);
      words.push_back(command(act(20, 'h0555), 28'd0));                              drops.push_back(DROP_ROW);
      words.push_back(command(refpb(20), 28'd0));                                    drops.push_back(DROP_ROW);
      for (int i = 0; i < words.size(); i++) begin
        send(1, words[i], drops[i]);
        wait_sent(1);
        wait_status(1, ST_PROTOCOL, 1'b1, 20, $sformatf("protocol error for word %0d", i));
        clear_status(1, 1 << ST_PROTOCOL);
        if (host_status[1][ST_PROTOCOL])
          fail_channel(1, "protocol error flag not cleared by STATUS clear");
      end
      send(1, command(pre(20), 28'd0));
      wait_sent(1);
    end
    traffic[1] = 1;

    // Busy, done and an XFER ignored while busy, at RL 20 and WL 7. Host
    // commands held in the window would also hold the second XFER.
    set_traffic(1, 10, 0);
    traffic[2] = 0;
    wait_idle(2);
    transfer(2, XFER_GENERAL_SAVE);
    wait_sent(2);
    wait_status(2, ST_BUSY, 1'b1, 200, "transfer busy after XFER");
    repeat (100) @(posedge ck_ch[2]);
    write_register(2, MR_XFER, XFER_SCALAR_SAVE);
    wait_transfer(2);
    repeat (4) @(posedge ck_ch[2]);
    if (host_status[2][ST_BUSY] || !host_status[2][ST_DONE])
      fail_channel(2, "busy or done wrong after a save");
    transfer(2, XFER_SCALAR_SAVE);
    wait_transfer(2);
    scramble(2, seed + 9);
    transfer(2, XFER_GENERAL_RESTORE);
    wait_transfer(2);
    transfer(2, XFER_SCALAR_RESTORE);
    wait_transfer(2);
    clear_status(2, 1 << ST_DONE);
    if (host_status[2][ST_DONE])
      fail_channel(2, "done not cleared by STATUS clear");

    // Transfers and forwarded writes refused while the link is absent
    @(posedge pim_clk);
    #(DRIVE_DELAY);
    pim_rst_n = 1'b0;
    wait_cycles(10);
    write_register(5, MR_XFER, XFER_GENERAL_SAVE);
    write_register(6, GR_KADDR, 3);
    wait_status(5, ST_PIM_RST, 1'b1, 40, "PIM reset error for an XFER during pim_rst_n");
    wait_status(6, ST_PIM_RST, 1'b1, 40, "PIM reset error for a forwarded write during pim_rst_n");
    wait_cycles(30);
    #(DRIVE_DELAY);
    pim_rst_n = 1'b1;
    wait_cycles(60);
    for (int n = 0; n < 8; n++)
      if (host_status[n][ST_ABORTED])
        fail_channel(n, "kernel aborted flag after pim_rst_n outside PIM mode");
    clear_status(5, 1 << ST_PIM_RST);
    clear_status(6, 1 << ST_PIM_RST);
    if (host_status[5][ST_PIM_RST] || host_status[6][ST_PIM_RST])
      fail("PIM reset error flag not cleared by STATUS clear");

    // A kernel without END wraps from entry 31 to entry 0 until pim_rst_n
    kernel[0] = k_act('h0F0F);
    kernel[1] = k_col(6, 100, 7);
    kernel[2] = k_pre();
    load_kernel(0, kernel, 32);
    start_kernel(0, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    for (int i = 0; i < 3000 && model[0].index < 25; i++)
      @(posedge ck_ch[0]);
    if (model[0].index < 25 || !kernel_running)
      fail("kernel without END did not run on from entry 0");
    reset_pim(20);
    for (int n = 0; n < 8; n++)
      wait_status(n, ST_ABORTED, 1'b1, 200, "kernel aborted flag after pim_rst_n in PIM mode");
    finish_kernel();

    if (!status_seen[0][ST_PRESENT] || !status_seen[0][ST_PIM_MODE])
      fail("present or PIM mode never seen");

    // Timing edges on every channel
    for (int n = 0; n < 8; n++)
      traffic[n] = 0;
    for (int n = 0; n < 8; n++) begin
      wait_idle(n);
      for (int b = 0; b < 32; b++)
        if (gen_open[n][b])
          send(n, command(pre(b), 28'd0));
    end

    // A timing write reaches only the counters loaded after it, so the last
    // ACT of the traffic must be a full tRC old before tRC changes
    for (int n = 0; n < 8; n++)
      wait_idle(n);
    wait_cycles(64);
    fork
      timing_edges(0, t.rc, t.rrd);
      timing_edges(1, t.rc, t.rrd);
      timing_edges(2, t.rc, t.rrd);
      timing_edges(3, t.rc, t.rrd);
      timing_edges(4, t.rc, t.rrd);
      timing_edges(5, t.rc, t.rrd);
      timing_edges(6, t.rc, t.rrd);
      timing_edges(7, t.rc, t.rrd);
    join
    pass();
  endtask

  // Host row 20 in bank 3 against a kernel's row 100. PIMABs outside the
  // kernel's own row must issue nothing, and the host's read must reach
  // row 20 after END and after a window.
  task automatic run_row_ownership();
    kernel_program_t kernel = blank_kernel();
    int read_number [8];
    int reopened [8];
    configure(refresh_timing(12));
    kernel[0] = k_col(1, 0, 3);
    kernel[1] = k_act(100);
    kernel[2] = k_col(2, 8, 63);
    kernel[3] = k_pre();
    kernel[4] = k_col(3, 40, 3);
    kernel[5] = k_act(101);
    kernel[6] = k_col(4, 60, 63);
    kernel[7] = k_end();
    load_kernel(0, kernel, 8);
    for (int n = 0; n < 8; n++)
      send(n, command(act(3, 20), 28'd0));
    for (int n = 0; n < 8; n++)
      wait_idle(n);

    // Host read and activation while the kernel runs
    start_kernel(0, kernel);
    for (int n = 0; n < 8; n++) begin
      wait_status(n, ST_PIM_MODE, 1'b1, 400, "PIM mode after KSTART");
      reopened[n] = model[n].reactivations;
      send(n, command(28'd0, rd(3, 7)), 2'b00, TAG_MARK);
      send(n, command(act(5, 20), 28'd0));
    end
    wait_kernel(3000);
    finish_kernel();
    for (int n = 0; n < 8; n++) begin
      wait_idle(n);
      if (model[n].reactivations == reopened[n])
        fail_channel(n, "host read after END issued without reopening row 20 of bank 3");
      if (delay_of(n, marked_command[n]) == 0)
        fail_channel(n, "host read during a kernel was not held");
    end

    // The window of a save closes the host's rows as well
    for (int n = 0; n < 8; n++)
      reopened[n] = model[n].reactivations;
    transfer(3, XFER_GENERAL_SAVE);
    wait_transfer(3);
    for (int n = 0; n < 8; n++) begin
      send(n, command(28'd0, wr(5, 1)));
      send(n, command(28'd0, rd(3, 2)));
    end
    for (int n = 0; n < 8; n++) begin
      wait_idle(n);
      if (model[n].reactivations < reopened[n] + 2)
        fail_channel(n, "host rows not reopened after a window");
    end
    set_traffic(1, 30, 1);
    wait_cycles(300);
    pass();
  endtask

  // Saves and restores that meet a running kernel and host traffic
  task automatic run_transfer_window();
    kernel_program_t kernel;
    int in_kernel;
    configure(refresh_timing(12));
    set_traffic(1, 30, 1);

    // A host command held in PIM mode would hold the XFER behind it
    traffic[2] = 0;
    traffic[5] = 0;
    wait_idle(2);
    wait_idle(5);
    kernel = long_kernel('h0ABC, 10);
    load_kernel(0, kernel, 5);
    start_kernel(0, kernel);
    wait_pim_status(0, 1'b1, 400, "kernel running");
    wait_cycles(150);

    // New register contents after the XFER, before the window opens
    in_kernel = windows_in_kernel;
    transfer(2, XFER_GENERAL_SAVE);
    transfer(5, XFER_SCALAR_SAVE);
    wait_sent(2);
    scramble(2, seed + 500);
    wait_busy(2);
    if (!kernel_running)
      fail("kernel no longer running when the save started");
    fork
      wait_transfer(2);
      wait_transfer(5);
    join
    if (windows_in_kernel == in_kernel)
      fail("the save ran outside a window of the kernel");

    scramble(2, seed + 501);
    scramble(5, seed + 502);
    fork
      begin transfer(2, XFER_GENERAL_RESTORE); wait_transfer(2); end
      begin transfer(5, XFER_SCALAR_RESTORE); wait_transfer(5); end
    join
    wait_kernel(8000);
    $display("transfer_window: %0d windows in the kernel, %0d replays on ch0", windows_in_kernel, model[0].replays);
    if (model[0].replays == 0)
      fail("no transfer window met an open kernel row");
    finish_kernel();
    pass();
  endtask

  // pim_rst_n and rst_ch_n cut restores at several points, and each next
  // restore must write exactly the saved image from its first word on.
  task automatic run_reset_mid_restore();
    configure(refresh_timing(20));
    set_traffic(1, 20, 1);
    fork
      begin transfer(0, XFER_GENERAL_SAVE); wait_transfer(0); end
      begin transfer(1, XFER_GENERAL_SAVE); wait_transfer(1); end
      begin transfer(2, XFER_SCALAR_SAVE); wait_transfer(2); end
    join
    for (int n = 0; n < 3; n++)
      scramble(n, seed + 600 + n);

    // pim_rst_n with the first words in the skid buffer and the tap
    transfer(0, XFER_GENERAL_RESTORE);
    transfer(2, XFER_SCALAR_RESTORE);
    wait_busy(0);
    repeat (9) @(posedge ck_ch[0]);
    reset_pim(20, 0, 0.5 * period + 0.043);
    wait_refused(0);
    begin
      bit refused;
      wait_transfer_or_refusal(2, 1500, refused);
      clear_status(2, 'hFF);
    end
    wait_cycles(60);
    fork
      begin transfer(0, XFER_GENERAL_RESTORE); wait_transfer(0); end
      begin transfer(2, XFER_SCALAR_RESTORE); wait_transfer(2); end
    join

    // pim_rst_n in the middle of a restore, at each phase of the four
    // words of a register
    for (int phase = 0; phase < 4; phase++) begin
      scramble(0, seed + 610 + phase);
      transfer(0, XFER_GENERAL_RESTORE);
      wait_accesses(0, 37 + 5 * phase);
      repeat (phase) @(posedge ck_ch[0]);
      reset_pim(20, 0, period - 0.003);
      wait_refused(0);
      wait_cycles(60);
      transfer(0, XFER_GENERAL_RESTORE);
      wait_transfer(0);
    end

    // rst_ch_n early and in the middle of a restore
    scramble(0, seed + 620);
    scramble(1, seed + 621);
    transfer(0, XFER_GENERAL_RESTORE);
    transfer(1, XFER_GENERAL_RESTORE);
    fork
      begin
        wait_busy(1);
        repeat (6) @(posedge ck_ch[1]);
        reset_channel(1, 10, before_pim_edge(1));
      end
      begin
        wait_accesses(0, 50);
        reset_channel(0, 20, 0.029);
      end
    join
    program_timing(0, refresh_timing(20));
    program_timing(1, refresh_timing(20));
    wait_idle(0);
    wait_idle(1);
    fork
      begin transfer(0, XFER_GENERAL_RESTORE); wait_transfer(0); end
      begin transfer(1, XFER_GENERAL_RESTORE); wait_transfer(1); end
    join

    // pim_rst_n as soon as a save reports done, scalar and general in turn
    for (int i = 0; i < 4; i++) begin
      int n       = 3 * i % 8;
      int save    = (i % 2 == 0) ? XFER_SCALAR_SAVE : XFER_GENERAL_SAVE;
      int restore = (i % 2 == 0) ? XFER_SCALAR_RESTORE : XFER_GENERAL_RESTORE;
      scramble(n, seed + 630 + i);
      save_then_reset(n, save);
      scramble(n, seed + 640 + i);
      transfer(n, restore);
      wait_transfer(n);
    end
    wait_cycles(200);
    pass();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    read_options();
    void'($urandom(seed));

    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_ch_n  = '0;
    pim_rst_n = 1'b0;
    pim_cycle = 0;
    started   = 0;
    traffic_rate = 0;
    bank_limit   = 32;
    max_open     = 12;
    save_max     = 0;
    restore_max  = 0;
    latency_max  = 0;
    window_wait_max = 0;
    window_wait_checked = 0;
    window_wait_slack   = 1000000;
    window_end_pim      = -1000;
    kernel_armed = 0;
    failed       = 0;
    window_open  = 0;
    window_last  = 0;
    kernel_running = 0;
    kernel_last  = 0;
    windows      = 0;
    windows_in_kernel    = 0;
    windows_after_kernel = 0;
    pim_seen     = '0;
    pim_last     = '0;
    request_seen = 0;
    urgent_in_last = 0;
    for (int n = 0; n < 8; n++) begin
      model[n]        = new(n);
      cycle[n]          = 0;
      timing_now[n]     = reset_timing();
      timing_next[n]    = reset_timing();
      timing_apply[n]   = -1;
      fill[n]           = 1'b0;
      fill_seed[n]      = '0;
      host_cmd[n]       = '0;
      host_next[n]      = '0;
      refresh_on[n]     = 1'b1;
      urgent_history[n] = '0;
      traffic[n]        = 0;
      columns[n]        = 1;
      closed_page[n]    = 0;
      hold_open[n]      = 0;
      close_next[n]     = -1;
      pair_state[n]     = 0;
      pairs_sent[n]     = 0;
      in_reset[n]       = 1;
      reset_cycles[n]   = 0;
      release_cycle[n]  = 0;
      first_after_reset[n] = 0;
      status_seen[n]    = '0;
      pim_history[n]    = '0;
      done_last[n]      = 0;
      probe_sent[n]     = -1;
      host_latency[n]   = -1;
      xfer_op[n]        = -1;
      xfer_done_seen[n] = 0;
      xfer_finished[n]  = 0;
      xfer_counted[n]   = 0;
      xfer_busy_pim[n]  = -1;
      xfer_waiting[n]   = 0;
      xfer_accept_pim[n] = -1;
      xfer_window_pending[n] = 0;
      busy_last[n]      = 0;
      window_samples[n] = '0;
      startup_state[n]  = STARTUP_NONE;
      startup_prea[n]   = -1;
      startup_span[n]   = -1;
      prea_delay[n]     = -1;
      stall_fall[n]     = -1;
      marked_command[n] = -1;
      save_cycles[n]    = 0;
      restore_cycles[n] = 0;
      releases[n]       = 0;
      flood_end[n]      = -1;
      for (int b = 0; b < 32; b++) begin
        gen_open[n][b]       = 0;
        refreshes_seen[n][b] = 0;
        host_refreshes[n][b] = 0;
      end
    end

    bring_up();
    for (int n = 0; n < 8; n++)
      scramble(n, seed * 16 + n + 1000);

    case (test)
      "workload":         run_workload();
      "window":           run_window();
      "last_instruction": run_last_instruction();
      "bank_meet":        run_bank_meet();
      "phase":            run_phase();
      "channel_reset":    run_channel_reset();
      "pim_reset":        run_pim_reset();
      "global_writes":    run_global_writes();
      "status":           run_status();
      "row_ownership":    run_row_ownership();
      "transfer_window":  run_transfer_window();
      "reset_mid_restore": run_reset_mid_restore();
      default:            fail($sformatf("unknown test %s", test));
    endcase
  end

  // Watchdog
  initial begin
    read_options();
    #(period * 30000);
    fail("watchdog: run did not finish in 30000 cycles");
  end

endmodule
