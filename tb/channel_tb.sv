// ============================================================================
// channel_tb.sv
// Self-checking testbench of the channel partition
// ============================================================================

`timescale 1ns/1ps

module channel_tb;
  import windsock_pkg::*;

  // ==================================================================
  // Run options and clocks
  // ==================================================================

  string   test          = "host";
  int      seed          = 1;
  real     period_ns     = 1.111;
  real     pim_period_ns = 1.111;
  real     pim_phase_ns  = 0.0;
  real     pim_hold_ns   = 0.0;
  realtime hold_start_ns = -1.0e9;
  realtime hold_end_ns   = -1.0e9;
  int      pim_ppm       = 0;
  longint  max_cycles    = 20000;
  bit      trace         = 0;

  logic ck_ch   = 1'b0;
  logic pim_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pim_ppm=%d", pim_ppm));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    pim_phase_ns = period_ns * $urandom_range(999) / 1000.0;
    void'($value$plusargs("pim_phase=%f", pim_phase_ns));
    pim_period_ns = period_ns * (1.0 + pim_ppm / 1.0e6);
    $display("channel_tb: test %s, seed %0d, ck_ch %.4f ns, pim_clk %.4f ns, phase %.4f ns",
             test, seed, period_ns, pim_period_ns, pim_phase_ns);
    fork
      forever #(period_ns / 2.0) ck_ch = ~ck_ch;
      begin
        #(pim_phase_ns);
        forever begin
          #(pim_period_ns / 2.0) pim_clk = ~pim_clk;
          if (!pim_clk && pim_hold_ns > 0.0) begin
            hold_start_ns = $realtime;
            #(pim_hold_ns);
            pim_hold_ns = 0.0;
            hold_end_ns = $realtime;
          end
        end
      end
    join_none
  end

  // ==================================================================
  // Partition register model
  // ==================================================================

  localparam int R_TRCD = 0,  R_TRP  = 1,  R_TRAS = 2,  R_TRC  = 3;
  localparam int R_TRRD = 4,  R_TFAW = 5,  R_TCCD = 6,  R_TWTR = 7;
  localparam int R_TRTW = 8,  R_TRTP = 9,  R_TWR  = 10, R_TRFC = 11;
  localparam int R_REFI = 12, R_RL   = 13, R_WL   = 14, R_POL  = 15;

  int reset_value [16] = '{14, 14, 33, 47, 4, 16, 2, 8, 6, 5, 16, 32, 109, 16, 4, 1};
  int regs        [16];

  function automatic int stored_value(int index, int data);
    if (index == R_POL)
      return data & 1;
    if (index == R_REFI)
      return data < 2 ? 2 : (data > 4095 ? 4095 : data);
    return data < 2 ? 2 : (data > 63 ? 63 : data);
  endfunction

  // ==================================================================
  // Partition and the top's TSV port registers
  // ==================================================================

  logic                      rst_ch_n  = 1'b0;
  logic                      pim_rst_n = 1'b0;
  logic [CHANNEL_CHAINS-1:0] scan_out;

  logic [CMD_BITS-1:0]       host_cmd  = '0;
  logic                      host_stall;
  logic [7:0]                host_status;

  logic [CMD_BITS-1:0]       tsv_cmd;
  logic [DATA_BITS-1:0]      tsv_rdata = '0;
  logic [DATA_BITS-1:0]      tsv_wdata;

  logic [CMD_BITS-1:0]       tsv_cmd_pin   = '0;
  logic [DATA_BITS-1:0]      tsv_rdata_pin;
  logic [DATA_BITS-1:0]      tsv_wdata_pin = '0;

  logic                      spine_cmd_valid;
  logic [SPINE_CMD_BITS-1:0] spine_cmd;
  logic [DONE_BITS-1:0]      spine_done_count;
  logic                      spine_quiesce_req;
  logic                      spine_quiesce_done;
  logic                      spine_quiesce_grant;
  logic                      spine_present;
  logic                      spine_xfer_valid;
  logic [1:0]                spine_xfer_op;
  logic                      spine_scalar_grant;
  logic                      spine_xfer_done;
  logic                      spine_save_valid;
  logic [WORD_BITS-1:0]      spine_save_data;
  logic [TAG_BITS-1:0]       spine_save_tag;
  logic                      spine_restore_valid;
  logic [WORD_BITS-1:0]      spine_restore_data;
  logic [TAG_BITS-1:0]       spine_restore_tag;
  logic                      spine_restore_credit;
  logic                      spine_cfg_valid;
  logic [5:0]                spine_cfg_addr;
  logic [15:0]               spine_cfg_data;
  logic                      spine_cfg_credit;

  channel dut (
    .ck_ch                (ck_ch),
    .rst_ch_n             (rst_ch_n),
    .pim_clk              (pim_clk),
    .pim_rst_n            (pim_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .host_cmd             (host_cmd),
    .host_stall           (host_stall),
    .host_status          (host_status),
    .tsv_cmd              (tsv_cmd),
    .tsv_rdata            (tsv_rdata),
    .tsv_wdata            (tsv_wdata),
    .spine_cmd_valid      (spine_cmd_valid),
    .spine_cmd            (spine_cmd),
    .spine_done_count     (spine_done_count),
    .spine_quiesce_req    (spine_quiesce_req),
    .spine_quiesce_done   (spine_quiesce_done),
    .spine_quiesce_grant  (spine_quiesce_grant),
    .spine_present        (spine_present),
    .spine_xfer_valid     (spine_xfer_valid),
    .spine_xfer_op        (spine_xfer_op),
    .spine_scalar_grant   (spine_scalar_grant),
    .spine_xfer_done      (spine_xfer_done),
    .spine_save_valid     (spine_save_valid),
    .spine_save_data      (spine_save_data),
    .spine_save_tag       (spine_save_tag),
    .spine_restore_valid  (spine_restore_valid),
    .spine_restore_data   (spine_restore_data),
    .spine_restore_tag    (spine_restore_tag),
    .spine_restore_credit (spine_restore_credit),
    .spine_cfg_valid      (spine_cfg_valid),
    .spine_cfg_addr       (spine_cfg_addr),
    .spine_cfg_data       (spine_cfg_data),
    .spine_cfg_credit     (spine_cfg_credit)
  );

  // One ck_ch register each way, as in the top's port stage
  always @(posedge ck_ch) begin
    tsv_cmd_pin   <= tsv_cmd;
    tsv_wdata_pin <= tsv_wdata;
    tsv_rdata     <= tsv_rdata_pin;
  end

  logic [31:0]  dram_bank_open;
  logic [14:0]  dram_open_row [BANKS];
  logic [255:0] dram_general  [GENERAL_REGS];
  logic [255:0] dram_scalar   [SCALAR_REGS];
  logic         dram_read_event, dram_read_file, dram_write_event, dram_write_file;
  logic [6:0]   dram_read_index, dram_write_index;
  logic [255:0] dram_write_data;
  longint       dram_cycle;
  int           dram_errors;
  logic         dram_fill = 1'b0;
  logic         refresh_check = 1'b0;
  logic [5:0]   dram_read_latency;
  logic [5:0]   dram_write_latency;

  dram_model dram (
    .clock             (ck_ch),
    .reset_n           (rst_ch_n),
    .tsv_cmd           (tsv_cmd_pin),
    .tsv_wdata         (tsv_wdata_pin),
    .tsv_rdata         (tsv_rdata_pin),
    .t_rcd             (6'(regs[R_TRCD])),
    .t_rp              (6'(regs[R_TRP])),
    .t_ras             (6'(regs[R_TRAS])),
    .t_rc              (6'(regs[R_TRC])),
    .t_rrd             (6'(regs[R_TRRD])),
    .t_faw             (6'(regs[R_TFAW])),
    .t_ccd             (6'(regs[R_TCCD])),
    .t_wtr             (6'(regs[R_TWTR])),
    .t_rtw             (6'(regs[R_TRTW])),
    .t_rtp             (6'(regs[R_TRTP])),
    .t_wr              (6'(regs[R_TWR])),
    .t_rfc             (6'(regs[R_TRFC])),
    .refresh_interval  (12'(regs[R_REFI])),
    .read_latency      (dram_read_latency),
    .write_latency     (dram_write_latency),
    .refresh_check     (refresh_check),
    .refresh_enable    (regs[R_POL] != 0),
    .fill              (dram_fill),
    .fill_seed         (32'(seed)),
    .bank_open         (dram_bank_open),
    .open_row          (dram_open_row),
    .general_registers (dram_general),
    .scalar_registers  (dram_scalar),
    .read_event        (dram_read_event),
    .read_file         (dram_read_file),
    .read_index        (dram_read_index),
    .write_event       (dram_write_event),
    .write_file        (dram_write_file),
    .write_index       (dram_write_index),
    .write_data        (dram_write_data),
    .cycle             (dram_cycle),
    .errors            (dram_errors)
  );

  spine_model top_side (
    .pim_clk        (pim_clk),
    .cmd_valid      (spine_cmd_valid),
    .cmd            (spine_cmd),
    .done_count     (spine_done_count),
    .present        (spine_present),
    .quiesce_req    (spine_quiesce_req),
    .quiesce_done   (spine_quiesce_done),
    .quiesce_grant  (spine_quiesce_grant),
    .xfer_valid     (spine_xfer_valid),
    .xfer_op        (spine_xfer_op),
    .scalar_grant   (spine_scalar_grant),
    .xfer_done      (spine_xfer_done),
    .save_valid     (spine_save_valid),
    .save_data      (spine_save_data),
    .save_tag       (spine_save_tag),
    .restore_valid  (spine_restore_valid),
    .restore_data   (spine_restore_data),
    .restore_tag    (spine_restore_tag),
    .restore_credit (spine_restore_credit),
    .cfg_valid      (spine_cfg_valid),
    .cfg_addr       (spine_cfg_addr),
    .cfg_data       (spine_cfg_data),
    .cfg_credit     (spine_cfg_credit)
  );

  // ==================================================================
  // Failure reporting and watchdog
  // ==================================================================

  // Loop bounds kept in variables so that the bench's loops stay loops
  int     bank_count     = BANKS;
  int     general_count  = GENERAL_REGS;
  int     image_count    = GENERAL_REGS * 2;
  int     scalar_count   = SCALAR_REGS;
  int     register_count = 16;

  longint cyc      = 0;
  int     errors   = 0;
  bit     checking = 0;
  bit     link_up  = 0;
  longint release_cycle = 0;

  always @(posedge ck_ch) cyc <= cyc + 1;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s, cycle %0d: %s", test, cyc, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s: too many errors", test);
      $finish;
    end
  endtask

  always @(posedge ck_ch)
    if (cyc > max_cycles) begin
      $display("BENCH FAIL: %s: watchdog at cycle %0d", test, cyc);
      $finish;
    end

  task automatic cycles(int count);
    repeat (count) @(posedge ck_ch);
  endtask

  task automatic wait_for(string what, int limit, ref bit condition);
    int waited = 0;
    while (!condition) begin
      @(posedge ck_ch);
      if (++waited > limit) begin
        fail($sformatf("timeout waiting for %s", what));
        return;
      end
    end
  endtask

  // ==================================================================
  // Command words
  // ==================================================================

  function automatic logic [55:0] row_word(logic [2:0] op, int bank, int row);
    logic [55:0] word = '0;
    word[27:25] = op;
    if (op == ROW_ACT || op == ROW_PRE || op == ROW_REFPB)
      word[24:20] = 5'(bank);
    if (op == ROW_ACT || op == ROW_ACTAB)
      word[19:5] = 15'(row);
    return word;
  endfunction

  function automatic logic [55:0] col_word(logic [2:0] op, int bank, int column, int func = 0);
    logic [55:0] word = '0;
    word[55:53] = op;
    if (op == COL_RD || op == COL_WR)
      word[52:48] = 5'(bank);
    word[47:41] = 7'(column);
    word[40:38] = 3'(func);
    return word;
  endfunction

  function automatic logic [55:0] act_word(int bank, int row);
    return row_word(ROW_ACT, bank, row);
  endfunction

  function automatic logic [55:0] pre_word(int bank);
    return row_word(ROW_PRE, bank, 0);
  endfunction

  function automatic logic [55:0] mrw_word(int address, int data);
    logic [55:0] word = '0;
    word[27:25] = ROW_MRW;
    word[24:17] = 8'(address);
    word[16:1]  = 16'(data);
    return word;
  endfunction

  function automatic logic [55:0] rd_word(int bank, int column);
    return col_word(COL_RD, bank, column);
  endfunction

  function automatic logic [55:0] wr_word(int bank, int column);
    return col_word(COL_WR, bank, column);
  endfunction

  // ==================================================================
  // Host driver
  // ==================================================================

  typedef struct {
    logic [55:0] word;
    bit          latency;
    bit          exact;
  } host_word_t;

  host_word_t host_out [$];
  longint     last_host_send  = 0;
  int         stall_cycles    = 0;
  int         host_words      = 0;

  task automatic host_send(logic [55:0] word, bit latency = 0, bit exact = 0);
    host_out.push_back('{word, latency, exact});
  endtask

  always @(posedge ck_ch) begin
    host_word_t next;
    if (host_stall === 1'b1)
      stall_cycles++;
    if (rst_ch_n !== 1'b1 || host_stall !== 1'b0 || host_out.size() == 0)
      host_cmd <= '0;
    else begin
      next = host_out.pop_front();
      host_cmd <= next.word;
      intake(next, cyc + 1);
      if (trace)
        $display("trace %0d: host %h", cyc + 1, next.word);
    end
  end

  // ==================================================================
  // Host view, items and intake
  // ==================================================================

  // Host view, kept both at the generator and at the matched point
  bit          gen_open  [BANKS];
  int          gen_row   [BANKS];
  bit          host_open [BANKS];
  int          host_row  [BANKS];
  bit          reopen    [BANKS];

  typedef struct {
    logic [27:0] half;
    bit          column;
    longint      sent;
    bit          latency;
    bit          exact;
    bit          twin;
    bit          paired;
  } item_t;

  item_t       items [$];
  longint      last_item_issue = 0;
  longint      last_item_sent  = 0;
  longint      last_row_issue  = 0;
  longint      last_col_issue  = 0;
  int          items_issued    = 0;
  int          reopen_acts     = 0;
  int          silent_pres     = 0;
  int          latency_checks  = 0;
  int          exact_checks    = 0;
  int          protocol_drops  = 0;
  int          grant_age       = 0;
  longint      window_issue    = 0;
  int          equation_checks = 0;

  // Stalls counted up to each cycle, for the issue-cycle equation
  longint      stall_prefix [longint];
  longint      stall_total     = 0;

  always @(posedge ck_ch) begin
    if (host_stall === 1'b1)
      stall_total++;
    stall_prefix[cyc] = stall_total;
  end

  // Stalls in the cycles after one cycle up to another. The entry of the
  // current cycle may not be written yet, so its stall is read at the port.
  function automatic longint stalls_between(longint after, longint upto);
    longint through;
    if (upto <= after)
      return 0;
    through = upto < cyc ? stall_prefix[upto] : stall_prefix[cyc - 1] + (host_stall === 1'b1 ? 1 : 0);
    return through - stall_prefix[after];
  endfunction

  // A command sent in cycle n issues in n + 3 + S at the partition. S counts
  // the stall of cycle n as well, because a word sent while host_stall is 1
  // stands behind the held head that the stall reports, and only the gap of
  // cycle n + 1 takes that cycle back.
  function automatic longint host_due(item_t item, longint at);
    return item.sent + 3 + stalls_between(item.sent - 1, at);
  endfunction

  logic [21:0] cfg_expect [$];
  int          cfg_forwarded   = 0;

  // Transfer expectations
  bit          xfer_running    = 0;
  logic [1:0]  xfer_kind       = 0;
  longint      xfer_start      = 0;
  int          rrd_next        = 0;
  int          rwr_next        = 0;
  longint      last_rwr_cycle  = 0;
  longint      last_rrd_cycle  = 0;
  realtime     last_rrd_time   = 0;
  int          lane_waits      = 0;
  int          xfer_refused    = 0;
  int          xfer_words      = 0;
  int          xfer_rl         = 16;
  int          xfer_wl         = 4;

  // A transfer keeps the RL and WL held when its XFER was accepted
  assign dram_read_latency  = 6'(xfer_running ? xfer_rl : regs[R_RL]);
  assign dram_write_latency = 6'(xfer_running ? xfer_wl : regs[R_WL]);

  task automatic intake(host_word_t next, longint sent);
    logic [27:0] row_half = next.word[27:0];
    logic [27:0] col_half = next.word[55:28];
    logic [2:0]  row_op   = row_half[27:25];
    logic [2:0]  col_op   = col_half[27:25];
    bit          twin     = col_op inside {COL_RD, COL_WR};
    bit          paired;
    int          bank;
    int          address;
    int          data;
    bit          dropped  = 0;

    host_words++;
    last_host_send = sent;

    case (row_op)
      ROW_NOP: ;
      ROW_ACT: begin
        bank = row_half[24:20];
        if (gen_view_open(bank)) begin
          dropped = 1;
          protocol_drops++;
        end else
          items.push_back('{row_half, 0, sent, next.latency, next.exact, twin, 0});
      end
      ROW_REFPB: begin
        bank = row_half[24:20];
        if (gen_view_open(bank)) begin
          dropped = 1;
          protocol_drops++;
        end else
          items.push_back('{row_half, 0, sent, next.latency, next.exact, twin, 0});
      end
      ROW_PRE, ROW_PREA:
        items.push_back('{row_half, 0, sent, next.latency, next.exact, twin, 0});
      ROW_MRW: begin
        address = row_half[24:17];
        data    = row_half[16:1];
        if (address < 'h80)
          items.push_back('{row_half, 0, sent, next.latency, next.exact, twin, 0});
        else if (address == MR_XFER) begin
          xfer_words++;
          if (pim_rst_n !== 1'b1)
            xfer_refused++;
          else begin
            xfer_running = 1;
            xfer_kind    = 2'(data);
            xfer_start   = sent;
            xfer_rl      = regs[R_RL];
            xfer_wl      = regs[R_WL];
            rrd_next     = 0;
            rwr_next     = 0;
          end
        end else if (address >= 'hC0) begin
          if (pim_rst_n === 1'b1)
            cfg_expect.push_back({6'(address), 16'(data)});
        end
      end
      default: protocol_drops++;
    endcase

    sent_view_update(row_half, dropped);

    // The column half goes in the cycle its row half leaves unless the row
    // half closes or opens its bank, and is dropped if its bank is closed
    case (col_op)
      COL_NOP: ;
      COL_RD, COL_WR: begin
        bank   = col_half[24:20];
        paired = !(row_op == ROW_PREA || (row_op inside {ROW_ACT, ROW_PRE, ROW_REFPB} && row_half[24:20] == bank));
        if (!gen_view_open(bank))
          protocol_drops++;
        else
          items.push_back('{col_half, 1, sent, next.latency && paired, next.exact && paired, 0, paired});
      end
      default: protocol_drops++;
    endcase
  endtask

  // View at the host's own send point, used to spot deliberate errors
  bit sent_open [BANKS];

  function automatic bit gen_view_open(int bank);
    return sent_open[bank];
  endfunction

  task automatic sent_view_update(logic [27:0] row_half, bit dropped);
    case (row_half[27:25])
      ROW_ACT:  if (!dropped) sent_open[row_half[24:20]] = 1;
      ROW_PRE:  sent_open[row_half[24:20]] = 0;
      ROW_PREA: for (int b = 0; b < bank_count; b++) sent_open[b] = 0;
      default: ;
    endcase
  endtask

  // ==================================================================
  // DRAM-side model
  // ==================================================================

  localparam longint LONG_AGO = -100000;

  bit          dram_open   [BANKS];
  int          dram_row    [BANKS];
  longint      last_act    [BANKS];
  longint      last_pre    [BANKS];
  longint      last_rd     [BANKS];
  longint      last_wr     [BANKS];
  longint      last_ref    [BANKS];
  longint      act_history [$];
  longint      last_act_any, last_col, last_rd_any, last_wr_any, last_rrd;

  int          command_count [string];

  task automatic dram_reset();
    for (int b = 0; b < bank_count; b++) begin
      dram_open[b] = 0;
      dram_row[b]  = 0;
      last_act[b]  = LONG_AGO;
      last_pre[b]  = LONG_AGO;
      last_rd[b]   = LONG_AGO;
      last_wr[b]   = LONG_AGO;
      last_ref[b]  = LONG_AGO;
    end
    act_history.delete();
    last_act_any = LONG_AGO;
    last_col     = LONG_AGO;
    last_rd_any  = LONG_AGO;
    last_wr_any  = LONG_AGO;
    last_rrd     = LONG_AGO;
  endtask

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic bit any_open();
    for (int b = 0; b < bank_count; b++)
      if (dram_open[b])
        return 1;
    return 0;
  endfunction

  function automatic bit all_open();
    for (int b = 0; b < bank_count; b++)
      if (!dram_open[b])
        return 0;
    return 1;
  endfunction

  function automatic longint faw_limit();
    if (act_history.size() < 4)
      return LONG_AGO;
    return act_history[act_history.size() - 4] + regs[R_TFAW];
  endfunction

  // Earliest legal cycle of a command from the history so far
  function automatic longint row_earliest(logic [27:0] half);
    int     bank = half[24:20];
    longint due  = LONG_AGO;
    case (half[27:25])
      ROW_ACT: begin
        due = latest(due, last_pre[bank] + regs[R_TRP]);
        due = latest(due, last_act[bank] + regs[R_TRC]);
        due = latest(due, last_ref[bank] + regs[R_TRFC]);
        due = latest(due, last_act_any + regs[R_TRRD]);
        due = latest(due, faw_limit());
      end
      ROW_ACTAB: begin
        for (int b = 0; b < bank_count; b++) begin
          due = latest(due, last_pre[b] + regs[R_TRP]);
          due = latest(due, last_act[b] + regs[R_TRC]);
          due = latest(due, last_ref[b] + regs[R_TRFC]);
        end
        due = latest(due, last_act_any + regs[R_TRRD]);
        due = latest(due, faw_limit());
      end
      ROW_PRE: begin
        due = latest(due, last_act[bank] + regs[R_TRAS]);
        due = latest(due, last_rd[bank] + regs[R_TRTP]);
        due = latest(due, last_wr[bank] + regs[R_TWR]);
      end
      ROW_PREA:
        for (int b = 0; b < bank_count; b++)
          if (dram_open[b]) begin
            due = latest(due, last_act[b] + regs[R_TRAS]);
            due = latest(due, last_rd[b] + regs[R_TRTP]);
            due = latest(due, last_wr[b] + regs[R_TWR]);
          end
      ROW_REFPB: begin
        due = latest(due, last_pre[bank] + regs[R_TRP]);
        due = latest(due, last_ref[bank] + regs[R_TRFC]);
      end
      default: ;
    endcase
    return due;
  endfunction

  function automatic longint col_earliest(logic [27:0] half);
    int     bank = half[24:20];
    longint due  = last_col + regs[R_TCCD];
    case (half[27:25])
      COL_RD: begin
        due = latest(due, last_act[bank] + regs[R_TRCD]);
        due = latest(due, last_wr_any + regs[R_TWTR]);
      end
      COL_WR: begin
        due = latest(due, last_act[bank] + regs[R_TRCD]);
        due = latest(due, last_rd_any + regs[R_TRTW]);
      end
      COL_PIMAB: begin
        for (int b = 0; b < bank_count; b++)
          due = latest(due, last_act[b] + regs[R_TRCD]);
        due = latest(due, last_wr_any + regs[R_TWTR]);
      end
      COL_RRD: begin
        due = latest(due, last_rrd + 4);
        due = latest(due, last_wr_any + regs[R_TWTR]);
      end
      COL_RWR:
        due = latest(due, last_rd_any + regs[R_TRTW]);
      default: ;
    endcase
    return due;
  endfunction

  function automatic string row_name(logic [2:0] op);
    case (op)
      ROW_ACT:   return "ACT";
      ROW_PRE:   return "PRE";
      ROW_PREA:  return "PREA";
      ROW_REFPB: return "REFPB";
      ROW_MRW:   return "MRW";
      ROW_ACTAB: return "ACTAB";
      default:   return "reserved row op";
    endcase
  endfunction

  function automatic string col_name(logic [2:0] op);
    case (op)
      COL_RD:    return "RD";
      COL_WR:    return "WR";
      COL_PIMAB: return "PIMAB";
      COL_RRD:   return "RRD";
      COL_RWR:   return "RWR";
      default:   return "reserved column op";
    endcase
  endfunction

  task automatic dram_row_check(logic [27:0] half);
    int bank = half[24:20];
    string name = row_name(half[27:25]);
    if (cyc < row_earliest(half))
      fail($sformatf("%s bank %0d at %0d, earliest legal %0d", name, bank, cyc, row_earliest(half)));
    case (half[27:25])
      ROW_ACT:   if (dram_open[bank]) fail($sformatf("ACT to open bank %0d", bank));
      ROW_ACTAB: if (any_open()) fail("ACTAB with a bank open");
      ROW_PRE:   if (!dram_open[bank]) fail($sformatf("PRE to closed bank %0d", bank));
      ROW_REFPB: if (dram_open[bank]) fail($sformatf("REFPB to open bank %0d", bank));
      ROW_MRW:   if (half[24:17] >= 'h80) fail($sformatf("MRW %02h reached tsv_cmd", half[24:17]));
      ROW_PREA, ROW_NOP: ;
      default:   fail($sformatf("reserved row op %0d issued", half[27:25]));
    endcase
    if (half[27:25] != ROW_NOP)
      command_count[name]++;
  endtask

  task automatic dram_row_update(logic [27:0] half);
    int bank = half[24:20];
    case (half[27:25])
      ROW_ACT: begin
        dram_open[bank] = 1;
        dram_row[bank]  = half[19:5];
        last_act[bank]  = cyc;
        last_act_any    = cyc;
        act_history.push_back(cyc);
      end
      ROW_ACTAB: begin
        for (int b = 0; b < bank_count; b++) begin
          dram_open[b] = 1;
          dram_row[b]  = half[19:5];
          last_act[b]  = cyc;
        end
        last_act_any = cyc;
        act_history.push_back(cyc);
      end
      ROW_PRE: begin
        dram_open[bank] = 0;
        last_pre[bank]  = cyc;
      end
      ROW_PREA:
        for (int b = 0; b < bank_count; b++)
          if (dram_open[b]) begin
            dram_open[b] = 0;
            last_pre[b]  = cyc;
          end
      ROW_REFPB:
        last_ref[bank] = cyc;
      default: ;
    endcase
    if (act_history.size() > 4)
      void'(act_history.pop_front());
  endtask

  task automatic dram_col_check(logic [27:0] half, logic [27:0] row_half);
    int bank = half[24:20];
    string name = col_name(half[27:25]);
    if (half[27:25] == COL_NOP)
      return;
    command_count[name]++;
    if (cyc < col_earliest(half))
      fail($sformatf("%s bank %0d at %0d, earliest legal %0d", name, bank, cyc, col_earliest(half)));
    case (half[27:25])
      COL_RD, COL_WR: begin
        if (!dram_open[bank])
          fail($sformatf("%s to closed bank %0d", name, bank));
        if (row_half[27:25] inside {ROW_ACT, ROW_PRE, ROW_REFPB} && row_half[24:20] == bank)
          fail($sformatf("%s row and column command to bank %0d in one cycle", row_name(row_half[27:25]), bank));
        if (row_half[27:25] inside {ROW_PREA, ROW_ACTAB})
          fail($sformatf("%s together with %s", name, row_name(row_half[27:25])));
      end
      COL_PIMAB: begin
        if (!all_open())
          fail("PIMAB with a bank closed");
        if (row_half[27:25] inside {ROW_ACT, ROW_PRE, ROW_PREA, ROW_REFPB, ROW_ACTAB})
          fail($sformatf("PIMAB together with %s", row_name(row_half[27:25])));
      end
      COL_RRD, COL_RWR: ;
      default: fail($sformatf("reserved column op %0d issued", half[27:25]));
    endcase
  endtask

  task automatic dram_col_update(logic [27:0] half);
    int bank = half[24:20];
    case (half[27:25])
      COL_RD:    begin last_rd[bank] = cyc; last_rd_any = cyc; end
      COL_WR:    begin last_wr[bank] = cyc; last_wr_any = cyc; end
      COL_PIMAB: begin
        for (int b = 0; b < bank_count; b++)
          last_rd[b] = cyc;
        last_rd_any = cyc;
      end
      COL_RRD:   begin last_rrd = cyc; last_rd_any = cyc; end
      COL_RWR:   last_wr_any = cyc;
      default: ;
    endcase
    if (half[27:25] != COL_NOP)
      last_col = cyc;
  endtask

  // ==================================================================
  // Refresh debt model
  // ==================================================================

  int          owed [BANKS];
  bit          refresh_armed  = 0;
  bit          refresh_synced = 0;
  bit          refresh_strict = 1;
  bit          first_bank_zero = 0;
  bit          sync_candidate  = 0;
  int          init_refs [BANKS];
  longint      next_tick      = 0;
  int          next_bank      = 0;
  int          max_owed_seen  = 0;
  int          urgent_seen    = 0;
  longint      refresh_log [$];
  int          refresh_bank_log [$];
  bit          refresh_on     = 1;
  int          policy_age     = 0;
  bit          limit_reported = 0;

  function automatic int max_owed();
    int value = 0;
    for (int b = 0; b < bank_count; b++)
      if (owed[b] > value)
        value = owed[b];
    return value;
  endfunction

  // Initialization refreshes every bank 8 times, so the model starts again
  // only once the link is up.
  task automatic refresh_reset();
    for (int b = 0; b < bank_count; b++) begin
      owed[b]      = 0;
      init_refs[b] = 0;
    end
    refresh_synced  = 0;
    refresh_armed   = 0;
    refresh_strict  = 0;
    sync_candidate  = 0;
    first_bank_zero = 1;
    refresh_on      = 1;
  endtask

  // With refresh disabled no slot accrues and the debt is kept. The model
  // stops when the POLICY write is sent, a cycle or two ahead of the
  // partition, so it may miss a slot but never counts one too many.
  task automatic refresh_tick();
    bit over = 0;
    policy_age = refresh_on ? 0 : policy_age + 1;
    if (refresh_synced && refresh_on && cyc == next_tick) begin
      owed[next_bank]++;
      next_bank = (next_bank + 1) % BANKS;
      next_tick = cyc + regs[R_REFI];
    end
    if (max_owed() > max_owed_seen)
      max_owed_seen = max_owed();
    for (int b = 0; b < bank_count; b++)
      if (owed[b] > OWED_MAX) begin
        if (!limit_reported)
          fail($sformatf("bank %0d owes %0d refreshes", b, owed[b]));
        over = 1;
      end
    limit_reported = over;
  endtask

  task automatic refresh_done(int bank, bit by_host);
    refresh_log.push_back(cyc);
    refresh_bank_log.push_back(bank);
    if (by_host) begin
      if (owed[bank] > 0)
        owed[bank]--;
      return;
    end
    if (policy_age > 6)
      fail($sformatf("refresh of bank %0d with refresh disabled", bank));
    if (first_bank_zero && bank != 0)
      fail($sformatf("first refresh after reset went to bank %0d", bank));
    first_bank_zero = 0;
    if (!link_up)
      init_refs[bank]++;

    // The first refresh after arming can still pay old debt, so the tick
    // phase is taken from the second one.
    if (!refresh_synced && refresh_armed && !sync_candidate) begin
      sync_candidate = 1;
      return;
    end
    if (!refresh_synced && refresh_armed) begin
      refresh_synced = 1;
      owed[bank]++;
      next_bank = (bank + 1) % BANKS;
      next_tick = cyc + regs[R_REFI];
    end
    if (refresh_synced && refresh_strict && owed[bank] <= 0)
      fail($sformatf("refresh of bank %0d, which owes nothing", bank));
    owed[bank]--;
  endtask

  // ==================================================================
  // Scoreboard
  // ==================================================================

  typedef struct {
    logic [19:0] word;
    bit          optional;
  } pim_item_t;

  pim_item_t   pim_expect [$];
  int          pim_matched     = 0;
  bit          pim_active      = 0;
  longint      pim_flush_until = 0;
  int          kernel_aborts   = 0;
  int          ends_matched    = 0;
  int          actab_matched   = 0;
  int          pimab_matched   = 0;
  int          kernel_row      = 0;
  bit          in_break        = 0;
  int          breaks          = 0;
  int          break_owed_max  = 0;

  function automatic bit skippable(item_t item);
    if (item.column)
      return 0;
    if (item.half[27:25] == ROW_PRE)
      return reopen[item.half[24:20]] && !dram_open[item.half[24:20]];
    return 0;
  endfunction

  task automatic host_view_apply(logic [27:0] half);
    int bank = half[24:20];
    case (half[27:25])
      ROW_ACT: begin host_open[bank] = 1; host_row[bank] = half[19:5]; reopen[bank] = 0; end
      ROW_PRE: begin host_open[bank] = 0; reopen[bank] = 0; end
      ROW_PREA:
        for (int b = 0; b < bank_count; b++) begin
          host_open[b] = 0;
          reopen[b]    = 0;
        end
      default: ;
    endcase
  endtask

  // A PREA with every bank closed can be dropped, but only a later host
  // command shows that it was, so it is skipped on demand.
  task automatic skip_silent(bit with_prea = 0);
    while (items.size() != 0 && (skippable(items[0])
           || (with_prea && !items[0].column && items[0].half[27:25] == ROW_PREA && !any_open()))) begin
      host_view_apply(items[0].half);
      silent_pres++;
      void'(items.pop_front());
    end
  endtask

  // The partition closes banks that the host holds open
  task automatic mark_closed(int bank);
    if (host_open[bank])
      reopen[bank] = 1;
  endtask

  function automatic string head_text();
    if (items.size() == 0)
      return "no host command waiting";
    return $sformatf("waiting for host %s %h sent at %0d", items[0].column ? col_name(items[0].half[27:25])
                     : row_name(items[0].half[27:25]), items[0].half, items[0].sent);
  endfunction

  task automatic take_item(item_t item, longint earliest);
    string  name = item.column ? col_name(item.half[27:25]) : row_name(item.half[27:25]);
    longint expected;
    if (pim_active)
      fail($sformatf("host command %s issued in PIM mode", name));
    if (item.latency) begin
      latency_checks++;
      if (cyc - item.sent != 3)
        fail($sformatf("host %s latency %0d cycles, expected 3 (4 at the top's pins)", name, cyc - item.sent));
    end
    if (item.exact) begin
      exact_checks++;
      expected = latest(item.sent + 3, latest(earliest, last_item_issue + 1));
      if (item.paired && item.sent == last_item_sent)
        expected = latest(item.sent + 3, latest(earliest, last_item_issue));
      if (cyc != expected)
        fail($sformatf("host %s issued at %0d, first legal cycle %0d", name, cyc, expected));
    end

    // Issue cycle from the stall equation, which a row half may beat
    expected = host_due(item, cyc);
    equation_checks++;
    if (item.twin ? cyc > expected : cyc != expected)
      fail($sformatf("host %s sent at %0d issued at %0d, the stall count gives %0d", name, item.sent, cyc,
                     expected));

    if (spine_quiesce_grant === 1'b1 && grant_age > 4 && spine_quiesce_done !== 1'b1 && window_issue == 0)
      window_issue = cyc;
    last_item_issue = cyc;
    last_item_sent  = item.sent;
    if (item.column)
      last_col_issue = cyc;
    else
      last_row_issue = cyc;
    items_issued++;
  endtask

  // A refresh PRE or REFPB of the bank that the waiting host command names
  // is told apart by the stall count, which has not yet reached the host's.
  // A row half that shares its word with a column half may go early.
  function automatic bit host_turn(item_t item);
    return item.twin || host_due(item, cyc) == cyc;
  endfunction

  task automatic match_row(logic [27:0] half);
    int     bank     = half[24:20];
    longint earliest = row_earliest(half);
    bit     pim_ok;

    skip_silent(half[27:25] inside {ROW_ACT, ROW_PRE, ROW_REFPB, ROW_MRW});
    case (half[27:25])
      ROW_NOP: ;

      ROW_ACT: begin
        if (host_open[bank]) begin
          if (!reopen[bank])
            fail($sformatf("ACT to bank %0d, which the host holds open", bank));
          else if (half[19:5] != 15'(host_row[bank]))
            fail($sformatf("re-activation of bank %0d row %0h, host row %0h", bank, half[19:5], host_row[bank]));
          else if (items.size() == 0 || !items[0].column || items[0].half[24:20] != bank)
            fail($sformatf("re-activation of bank %0d with no column command waiting", bank));
          reopen[bank] = 0;
          reopen_acts++;
        end else if (items.size() != 0 && !items[0].column && items[0].half == half) begin
          take_item(items.pop_front(), earliest);
          host_view_apply(half);
        end else
          fail($sformatf("unexpected ACT bank %0d row %0h, %s", bank, half[19:5], head_text()));
      end

      ROW_PRE: begin
        if (items.size() != 0 && !items[0].column && items[0].half == half && host_turn(items[0])) begin
          take_item(items.pop_front(), earliest);
          host_view_apply(half);
        end else if (!host_open[bank] || reopen[bank])
          fail($sformatf("unexpected PRE bank %0d, %s", bank, head_text()));
        else begin
          if (refresh_synced && owed[bank] < OWED_URGENT - 1)
            fail($sformatf("refresh PRE of bank %0d owing only %0d", bank, owed[bank]));
          mark_closed(bank);
        end
      end

      ROW_PREA: begin
        pim_ok = 0;
        if (!link_up)
          pim_ok = 1;
        else if (pim_expect.size() != 0 && pim_expect[0].word[19:18] inside {SPINE_PREAB, SPINE_END}) begin
          pim_take();
          pim_ok = 1;
        end else if (pim_expect.size() != 0 && pim_expect[0].word[19:18] == SPINE_ACTAB) begin
          if (!any_open())
            fail("PREA before ACTAB with every bank closed");
          pim_ok = 1;
        end else if (top_side.quiesce_grant || spine_quiesce_done || cyc < pim_flush_until)
          pim_ok = 1;
        else if (pim_active && !in_break && all_open() && dram_row[0] == kernel_row) begin
          break_begin();
          pim_ok = 1;
        end
        if (pim_ok)
          for (int b = 0; b < bank_count; b++)
            if (dram_open[b])
              mark_closed(b);
        if (!pim_ok) begin
          if (items.size() != 0 && !items[0].column && items[0].half == half) begin
            take_item(items.pop_front(), earliest);
            host_view_apply(half);
          end else
            fail($sformatf("unexpected PREA, %s", head_text()));
        end
      end

      ROW_REFPB: begin
        if (items.size() != 0 && !items[0].column && items[0].half == half && host_turn(items[0])) begin
          take_item(items.pop_front(), earliest);
          refresh_done(bank, 1);
        end else
          refresh_done(bank, 0);
      end

      ROW_MRW: begin
        if (items.size() != 0 && !items[0].column && items[0].half == half)
          take_item(items.pop_front(), earliest);
        else
          fail($sformatf("unexpected MRW %02h, %s", half[24:17], head_text()));
      end

      ROW_ACTAB: begin
        if (in_break && (pim_expect.size() == 0 || pim_expect[0].word[19:18] != SPINE_ACTAB))
          break_end(half[19:5]);
        else begin
          pim_drop_optional(SPINE_ACTAB, {5'b0, half[19:5]});
          if (pim_expect.size() == 0 || pim_expect[0].word[19:18] != SPINE_ACTAB)
            fail("unexpected ACTAB");
          else begin
            if (pim_expect[0].word[14:0] != half[19:5])
              fail($sformatf("ACTAB row %0h, sent %0h", half[19:5], pim_expect[0].word[14:0]));
            kernel_row = half[19:5];
            actab_matched++;
            pim_take();
          end
        end
      end

      default: ;
    endcase
  endtask

  task automatic match_col(logic [27:0] half);
    int     bank     = half[24:20];
    longint earliest = col_earliest(half);
    case (half[27:25])
      COL_NOP: ;

      COL_RD, COL_WR: begin
        skip_silent(1);
        if (items.size() != 0 && items[0].column && items[0].half == half) begin
          if (dram_row[bank] != host_row[bank] || !host_open[bank])
            fail($sformatf("%s bank %0d hits row %0h, host opened %0h", col_name(half[27:25]),
                           bank, dram_row[bank], host_row[bank]));
          take_item(items.pop_front(), earliest);
        end else
          fail($sformatf("unexpected %s bank %0d column %0d, %s", col_name(half[27:25]), bank, half[19:13], head_text()));
      end

      COL_PIMAB: begin
        if (in_break)
          fail("PIMAB inside a refresh break, before the kernel's row was opened again");
        if (dram_row[0] != kernel_row)
          fail($sformatf("PIMAB on row %0h, the kernel's row is %0h", dram_row[0], kernel_row));
        pim_drop_optional(SPINE_PIMAB, {8'b0, half[19:13], half[12:10]});
        if (pim_expect.size() == 0 || pim_expect[0].word[19:18] != SPINE_PIMAB)
          fail("unexpected PIMAB");
        else begin
          if (pim_expect[0].word[9:0] != {half[19:13], half[12:10]})
            fail($sformatf("PIMAB column %0d op %0d, sent column %0d op %0d", half[19:13], half[12:10],
                           pim_expect[0].word[9:3], pim_expect[0].word[2:0]));
          pimab_matched++;
          pim_take();
        end
      end

      COL_RRD: tap_read(half);
      COL_RWR: tap_write(half);
      default: ;
    endcase
  endtask

  localparam int BREAK_DEBT = 6;

  // Refresh break. A PREA that closes the kernel's row under its PIMAB must
  // come from a debt of BREAK_DEBT, and the break reopens that row only once
  // every owed refresh has issued. The model may trail the partition by one
  // slot, so each bound allows one refresh.
  task automatic break_begin();
    if (!refresh_on)
      fail("refresh break with refresh disabled");
    else if (refresh_synced && max_owed() < BREAK_DEBT - 1)
      fail($sformatf("refresh break with at most %0d refreshes owed", max_owed()));
    if (max_owed() > break_owed_max)
      break_owed_max = max_owed();
    in_break = 1;
    breaks++;
  endtask

  task automatic break_end(logic [14:0] row);
    if (row != 15'(kernel_row))
      fail($sformatf("ACTAB of a refresh break opens row %0h, the kernel's row is %0h", row, kernel_row));
    if (refresh_synced && refresh_on && max_owed() > 1)
      fail($sformatf("refresh break reopened the kernel's row with a bank owing %0d", max_owed()));
    in_break = 0;
  endtask

  // PIM expectations
  task automatic pim_take();
    pim_item_t item = pim_expect.pop_front();
    pim_matched++;
    if (item.word[19:18] != SPINE_PIMAB)
      in_break = 0;
    pim_active = !item.optional;
    if (item.word[19:18] == SPINE_END) begin
      pim_active = 0;
      ends_matched++;
      if (item.word[0])
        kernel_aborts++;
    end
  endtask

  task automatic pim_drop_optional(logic [1:0] kind, logic [17:0] payload);
    while (pim_expect.size() != 0 && pim_expect[0].optional
           && !(pim_expect[0].word[19:18] == kind && pim_expect[0].word[17:0] == payload))
      void'(pim_expect.pop_front());
  endtask

  task automatic pim_silent();
    while (pim_expect.size() != 0 && !pim_expect[0].optional
           && pim_expect[0].word[19:18] inside {SPINE_PREAB, SPINE_END} && !any_open())
      pim_take();
  endtask

  // Tap accesses
  task automatic tap_read(logic [27:0] half);
    bit scalar = half[12:10] == REGFILE_SCALAR;
    int limit  = scalar ? SCALAR_REGS : GENERAL_REGS;
    if (!xfer_running || xfer_kind[0] || xfer_kind[1] != scalar)
      fail($sformatf("RRD of register %0d with no matching save", half[19:13]));
    else if (half[19:13] != 7'(rrd_next) || rrd_next >= limit)
      fail($sformatf("RRD of register %0d, expected %0d", half[19:13], rrd_next));
    if (scalar && !top_side.scalar_grant)
      fail("scalar RRD before the scalar port grant");
    if (half[12:10] > REGFILE_SCALAR)
      fail($sformatf("RRD of register file %0d", half[12:10]));
    if (host_status[ST_XFER_BUSY] !== 1'b1 && rrd_next > 2)
      fail("status shows no transfer during a save");
    // While pim_clk is held and for 64 cycles after, the lane drains nothing
    // or catches up, so the tap may wait for room, but never reads faster.
    if (rrd_next > 0 && cyc - last_rrd_cycle > latest(4, regs[R_TCCD]) &&
        $realtime >= hold_start_ns && last_rrd_time <= hold_end_ns + 64 * period_ns)
      lane_waits++;
    else if (rrd_next > 0 && cyc - last_rrd_cycle != latest(4, regs[R_TCCD]))
      fail($sformatf("RRD %0d cycles after the previous one, the tap issues one every %0d", cyc - last_rrd_cycle,
                     latest(4, regs[R_TCCD])));
    rrd_next++;
    last_rrd_cycle = cyc;
    last_rrd_time  = $realtime;
  endtask

  task automatic tap_write(logic [27:0] half);
    bit scalar = half[12:10] == REGFILE_SCALAR;
    int limit  = scalar ? SCALAR_REGS : GENERAL_REGS;
    if (!xfer_running || !xfer_kind[0] || xfer_kind[1] != scalar)
      fail($sformatf("RWR of register %0d with no matching restore", half[19:13]));
    else if (half[19:13] != 7'(rwr_next) || rwr_next >= limit)
      fail($sformatf("RWR of register %0d, expected %0d", half[19:13], rwr_next));
    if (half[12:10] > REGFILE_SCALAR)
      fail($sformatf("RWR of register file %0d", half[12:10]));
    if (rwr_next > 0 && cyc - last_rwr_cycle < (xfer_wl > 4 ? xfer_wl : 4))
      fail($sformatf("RWR %0d cycles after the previous one", cyc - last_rwr_cycle));
    rwr_next++;
    last_rwr_cycle = cyc;
  endtask

  // ------------------------------------------------------------------
  // Per-cycle evaluation of the issue register
  // ------------------------------------------------------------------

  int reset_age      = 0;
  bit init_prea_seen = 0;

  // A host command waiting at the head although the DRAM would take it. A
  // forced refresh of its bank holds it until the refresh PRE meets tRAS,
  // about 20 cycles at the reset values.
  localparam int LEGAL_WAIT_LIMIT = 40;

  int legal_wait     = 0;
  int legal_wait_max = 0;

  function automatic bit head_legal();
    logic [27:0] half;
    logic [27:0] reopen_act = '0;
    int          bank;
    if (items.size() == 0 || cyc < items[0].sent + 3 || host_due(items[0], cyc - 1) != cyc)
      return 0;
    half = items[0].half;
    bank = half[24:20];
    if (items[0].column) begin
      reopen_act[27:25] = ROW_ACT;
      reopen_act[24:20] = 5'(bank);
      if (reopen[bank])
        return !dram_open[bank] && cyc >= row_earliest(reopen_act);
      return dram_open[bank] && cyc >= col_earliest(half);
    end
    case (half[27:25])
      ROW_ACT, ROW_REFPB: return !dram_open[bank] && cyc >= row_earliest(half);
      default:            return cyc >= row_earliest(half);
    endcase
  endfunction

  always @(posedge ck_ch) begin
    logic [27:0] row_half;
    logic [27:0] col_half;
    bit          legal;
    int          issued_before;

    // Commands still leaving the top after pim_rst_n fell may be flushed
    while (top_side.sent_log.size() != 0)
      pim_expect.push_back('{top_side.sent_log.pop_front(), pim_rst_n !== 1'b1});

    if (rst_ch_n !== 1'b1) begin
      pim_expect.delete();
      init_prea_seen = 0;
      release_cycle = cyc + 1;
      reset_age++;
      if (trace)
        $display("trace %0d: reset %0d, tsv_cmd %h, host_stall %b, at %t", cyc, reset_age, tsv_cmd, host_stall, $realtime);
      if (reset_age > 3 && checking) begin
        if (tsv_cmd[27:25] !== ROW_NOP || tsv_cmd[55:53] !== COL_NOP)
          fail($sformatf("command %h on tsv_cmd %0d cycles into rst_ch_n", tsv_cmd, reset_age));
        if (host_stall !== 1'b1)
          fail($sformatf("host_stall low %0d cycles into rst_ch_n", reset_age));
        if (host_status !== 8'h00 || tsv_wdata !== '0)
          fail($sformatf("host_status %b or tsv_wdata not at reset value %0d cycles into rst_ch_n", host_status,
                         reset_age));
      end
    end else if (checking) begin
      reset_age = 0;
      row_half  = tsv_cmd[27:0];
      col_half  = tsv_cmd[55:28];
      if ($isunknown(tsv_cmd))
        fail("tsv_cmd unknown");
      else begin
        if (!link_up && (row_half[27:25] != ROW_NOP || col_half[27:25] != COL_NOP)) begin
          if (cyc < release_cycle + 64)
            fail($sformatf("%s %0d cycles after rst_ch_n rose, before the 64-cycle wait",
                           row_name(row_half[27:25]), cyc - release_cycle));
          if (!init_prea_seen && row_half[27:25] != ROW_PREA)
            fail($sformatf("%s before the PREA of initialization", row_name(row_half[27:25])));
          if (row_half[27:25] == ROW_PREA)
            init_prea_seen = 1;
        end
        if (trace && tsv_cmd != '0)
          $display("trace %0d: %s %h / %s %h, %0d waiting", cyc, row_name(row_half[27:25]), row_half,
                   col_name(col_half[27:25]), col_half, items.size());
        refresh_tick();
        pim_silent();
        skip_silent();

        // A window ends a refresh break, and done shows that it opened
        if (spine_quiesce_done === 1'b1)
          in_break = 0;

        legal         = head_legal() && host_status[ST_PIM_MODE] !== 1'b1;
        issued_before = items_issued;
        dram_row_check(row_half);
        dram_col_check(col_half, row_half);
        match_row(row_half);
        dram_row_update(row_half);
        match_col(col_half);
        dram_col_update(col_half);
        legal_wait = legal && items_issued == issued_before ? legal_wait + 1 : 0;
        if (legal_wait > legal_wait_max)
          legal_wait_max = legal_wait;
      end
    end
  end

  logic [7:0] traced_status = '0;
  logic       traced_present = 0;

  always @(posedge ck_ch)
    if (trace && (host_status !== traced_status || spine_present !== traced_present)) begin
      $display("trace %0d: status %b, spine_present %b, host_stall %b", cyc, host_status, spine_present, host_stall);
      traced_status  = host_status;
      traced_present = spine_present;
    end

  // Configuration words seen by the hub
  always @(posedge ck_ch) begin
    logic [21:0] seen;
    while (top_side.cfg_log.size() != 0) begin
      seen = top_side.cfg_log.pop_front();
      cfg_forwarded++;
      if (cfg_expect.size() == 0)
        fail($sformatf("unexpected configuration word %02h = %04h", seen[21:16], seen[15:0]));
      else if (cfg_expect[0] != seen) begin
        fail($sformatf("configuration word %02h = %04h, expected %02h = %04h", seen[21:16], seen[15:0],
                       cfg_expect[0][21:16], cfg_expect[0][15:0]));
        void'(cfg_expect.pop_front());
      end else
        void'(cfg_expect.pop_front());
    end
  end

  // ==================================================================
  // Status, stall and presence checks
  // ==================================================================

  int     urgent_age  = 0;
  bit     disabled_urgent = 0;
  int     owed_recent = 0;
  int     idle_age    = 0;
  int     absent_age  = 0;
  int     busy_rises  = 0;
  bit     busy_before = 0;

  always @(posedge ck_ch) begin
    if (rst_ch_n === 1'b1 && checking && !$isunknown(host_status)) begin

      // Refresh urgency
      owed_recent = owed_recent > 0 ? owed_recent - 1 : 0;
      if (max_owed() >= OWED_URGENT - 1)
        owed_recent = 4;
      if (host_status[ST_URGENT]) begin
        urgent_seen++;
        if (refresh_synced && owed_recent == 0)
          fail("refresh urgent shown with no bank owing 4");
      end
      if (refresh_synced && refresh_on && max_owed() >= OWED_URGENT && !host_status[ST_URGENT])
        urgent_age++;
      else
        urgent_age = 0;
      if (urgent_age == 4)
        fail("a bank owes 4 refreshes and refresh urgent is low");
      if (policy_age > 6 && host_status[ST_URGENT] && !disabled_urgent) begin
        fail($sformatf("refresh urgent shown with refresh disabled, a bank owing %0d", max_owed()));
        disabled_urgent = 1;
      end
      if (refresh_on)
        disabled_urgent = 0;

      // Idle stall
      if (host_out.size() == 0 && items.size() == 0 && cfg_expect.size() == 0 && !pim_active
          && cyc - last_host_send > 8 && !pim_busy())
        idle_age++;
      else
        idle_age = 0;
      if (idle_age > 4 && link_up && host_stall !== 1'b0)
        fail("host_stall high with an empty queue");

      // Presence
      if (pim_rst_n !== 1'b1)
        absent_age++;
      else
        absent_age = 0;
      if (absent_age > 6 && host_status[ST_PRESENT] !== 1'b0)
        fail("present shown while pim_rst_n is low");

      // Transfers started
      if (host_status[ST_XFER_BUSY] && !busy_before)
        busy_rises++;
      busy_before = host_status[ST_XFER_BUSY];
    end
  end

  function automatic bit pim_busy();
    return pim_expect.size() != 0 || top_side.pending.size() != 0 || top_side.quiesce_grant;
  endfunction

  // ==================================================================
  // Common test steps
  // ==================================================================

  task automatic clear_views();
    for (int b = 0; b < bank_count; b++) begin
      gen_open[b]  = 0;
      gen_row[b]   = 0;
      host_open[b] = 0;
      host_row[b]  = 0;
      reopen[b]    = 0;
      sent_open[b] = 0;
    end
    items.delete();
    host_out.delete();
    pim_expect.delete();
    cfg_expect.delete();
    pim_active   = 0;
    in_break     = 0;
    xfer_running = 0;
    last_item_issue = 0;
  endtask

  task automatic wait_link();
    int waited = 0;
    link_up = 0;
    while (!(host_stall === 1'b0 && spine_present === 1'b1 && host_status[ST_PRESENT] === 1'b1)) begin
      @(posedge ck_ch);
      if (++waited > 800) begin
        fail("link not up 800 cycles after reset");
        return;
      end
    end
    link_up = 1;

    // Initialization pays the 8 refreshes owed at reset, and at most one
    // slot per bank on top, because it ends well inside 32 intervals.
    for (int b = 0; b < bank_count; b++)
      if (init_refs[b] < OWED_MAX || init_refs[b] > OWED_MAX + 1)
        fail($sformatf("bank %0d refreshed %0d times before host_stall fell", b, init_refs[b]));
    $display("channel_tb: link up %0d cycles after rst_ch_n rose", cyc - release_cycle);
  endtask

  task automatic start_run();
    for (int i = 0; i < register_count; i++)
      regs[i] = reset_value[i];
    clear_views();
    dram_reset();
    rst_ch_n  = 1'b0;
    pim_rst_n = 1'b0;
    dram_fill = 1'b1;
    cycles(2);
    dram_fill = 1'b0;
    cycles(10);
    #(period_ns * 0.3);
    pim_rst_n = 1'b1;
    cycles($urandom_range(3));
    #(period_ns * 0.6);
    rst_ch_n = 1'b1;
    refresh_reset();
    checking      = 1;
    refresh_check = 1;
    wait_link();
    resync_refresh(60);
  endtask

  // Host queue empty and every host command issued
  task automatic drain_host(int limit = 3000);
    int waited = 0;
    while (host_out.size() != 0 || items.size() != 0) begin
      @(posedge ck_ch);
      if (waited > 40)
        skip_silent(1);
      if (++waited > limit) begin
        fail($sformatf("%0d host commands never issued", items.size() + host_out.size()));
        return;
      end
    end
  endtask

  task automatic drain_pim(int limit = 4000);
    int waited = 0;
    while (!top_side.drained() || pim_expect.size() != 0) begin
      @(posedge ck_ch);
      if (++waited > limit) begin
        fail($sformatf("all-bank commands outstanding: %0d queued, %0d sent, %0d completed, %0d unmatched",
                       top_side.pending.size(), top_side.sent_total, top_side.completed, pim_expect.size()));
        return;
      end
    end
  endtask

  // Write a partition register while the channel is quiet
  task automatic write_register(int index, int data);
    drain_host();
    host_send(mrw_word('h80 + index, data));
    cycles(8);
    regs[index] = stored_value(index, data);
    if (index == R_REFI) begin
      refresh_armed  = 0;
      refresh_synced = 0;
    end
  endtask

  // Restart the refresh model once every debt has been paid
  task automatic resync_refresh(int quiet = 400);
    refresh_strict = 0;
    refresh_synced = 0;
    refresh_armed  = 0;
    drain_host();
    cycles(quiet);
    for (int b = 0; b < bank_count; b++)
      owed[b] = 0;
    sync_candidate = 0;
    refresh_armed  = 1;
    refresh_strict = 1;
  endtask

  task automatic set_timing(int trcd, int trp, int tras, int trc, int trrd, int tfaw,
                            int tccd, int twtr, int trtw, int trtp, int twr, int trfc);
    int values [12] = '{trcd, trp, tras, trc, trrd, tfaw, tccd, twtr, trtw, trtp, twr, trfc};
    foreach (values[i])
      write_register(i, values[i]);
  endtask

  task automatic quiet(int count);
    drain_host();
    cycles(count);
  endtask

  // ------------------------------------------------------------------
  // Random host traffic
  // ------------------------------------------------------------------

  function automatic int pick_bank(bit want_open);
    int candidates [$];
    for (int b = 0; b < bank_count; b++)
      if (gen_open[b] == want_open)
        candidates.push_back(b);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic logic [55:0] random_command();
    int          choice = $urandom_range(99);
    int          bank;
    int          other;
    logic [55:0] word = '0;

    if (choice < 30) begin
      bank = pick_bank(0);
      if (bank >= 0) begin
        word = act_word(bank, $urandom());
        gen_open[bank] = 1;
        gen_row[bank]  = word[19:5];
        if ($urandom_range(3) == 0)
          word |= rd_word(bank, $urandom());
      end
    end else if (choice < 72) begin
      bank = pick_bank(1);
      if (bank >= 0) begin
        word = $urandom_range(2) == 0 ? wr_word(bank, $urandom()) : rd_word(bank, $urandom());
        other = pick_bank(1);
        if ($urandom_range(4) == 0 && other >= 0 && other != bank) begin
          word |= pre_word(other);
          gen_open[other] = 0;
        end
      end
    end else if (choice < 92) begin
      bank = pick_bank(1);
      if (bank >= 0) begin
        word = pre_word(bank);
        gen_open[bank] = 0;
      end
    end else if (choice < 95) begin
      word = row_word(ROW_PREA, 0, 0);
      for (int b = 0; b < bank_count; b++)
        gen_open[b] = 0;
    end else if (choice < 98) begin
      bank = pick_bank(0);
      if (bank >= 0)
        word = row_word(ROW_REFPB, bank, 0);
    end else
      word = mrw_word($urandom_range('h7F), $urandom());
    return word;
  endfunction

  task automatic random_traffic(int count, int max_gap);
    logic [55:0] word;
    for (int i = 0; i < count; i++) begin
      word = random_command();
      if (word != '0)
        host_send(word);
      if (max_gap > 0)
        host_send('0);
      while (host_out.size() > 4)
        @(posedge ck_ch);
      if (max_gap > 1)
        cycles($urandom_range(max_gap - 1));
    end
  endtask

  task automatic close_all();
    host_send(row_word(ROW_PREA, 0, 0));
    for (int b = 0; b < bank_count; b++)
      gen_open[b] = 0;
    drain_host();
  endtask

  // Two commands, the second right behind the first, checked for the first legal cycle
  task automatic pair(logic [55:0] first, logic [55:0] second, int settle = 70);
    quiet(settle);
    host_send(first, 1, 0);
    host_send(second, 0, 1);
    drain_host();
  endtask

  // ------------------------------------------------------------------
  // Status tasks
  // ------------------------------------------------------------------

  task automatic expect_status(int bit_index, bit value, string what, int limit = 12);
    int waited = 0;
    while (host_status[bit_index] !== value) begin
      @(posedge ck_ch);
      if (++waited > limit) begin
        fail($sformatf("status bit %0d (%s) not %0d", bit_index, what, value));
        return;
      end
    end
  endtask

  task automatic clear_status(int mask);
    host_send(mrw_word(MR_CLEAR, mask));
    cycles(8);
  endtask

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------

  int save_cycles    = 0;
  int restore_cycles = 0;

  task automatic start_transfer(int kind);
    host_send(mrw_word(MR_XFER, kind));
  endtask

  task automatic run_transfer(int kind, bit timed, int limit = 3000);
    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    if (kind[0])
      load_image(kind[1]);
    start_transfer(kind);
    finish_transfer(kind, timed, limit);
  endtask

  // A general restore left running part way through a register
  task automatic start_cut_restore();
    int target = xfer_words + 1;
    int cut    = 20 + $urandom_range(20);
    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    load_image(0);
    start_transfer(XFER_GENERAL_RESTORE);
    while (xfer_words < target)
      @(posedge ck_ch);
    while (rwr_next < cut)
      @(posedge ck_ch);
    cycles($urandom_range(3));
  endtask

  // RL or WL written while a transfer runs, which keeps the values it began with
  task automatic change_latency(int kind, int index, int value);
    int old    = regs[index];
    int target = xfer_words + 1;
    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    if (kind[0])
      load_image(kind[1]);
    start_transfer(kind);
    while (xfer_words < target)
      @(posedge ck_ch);
    while (rrd_next + rwr_next < 24)
      @(posedge ck_ch);
    write_register(index, value);
    finish_transfer(kind, 0);
    write_register(index, old);
  endtask

  // pim_clk held low for some cycles in mid-save. The lane takes no words,
  // so the save FIFO fills, the reads already in flight land in the tap's
  // buffer, and the tap must wait for room; the store image must still
  // match the DRAM.
  task automatic held_lane_save(int held_cycles);
    int target = xfer_words + 1;
    int waits  = lane_waits;
    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    start_transfer(XFER_GENERAL_SAVE);
    while (xfer_words < target)
      @(posedge ck_ch);
    while (rrd_next < 40)
      @(posedge ck_ch);
    pim_hold_ns = held_cycles * pim_period_ns;
    finish_transfer(XFER_GENERAL_SAVE, 0);
    if (held_cycles > 100 && lane_waits == waits)
      fail($sformatf("lane held %0d cycles, and the tap never waited for room", held_cycles));
    $display("channel_tb: lane held %0d cycles, the tap waited for room %0d times", held_cycles, lane_waits - waits);
  endtask

  task automatic finish_transfer(int kind, bit timed, int limit = 3000);
    longint start;
    int     waited = 0;
    bit     scalar = kind[1];
    int     regs_count = scalar ? SCALAR_REGS : GENERAL_REGS;
    int     target = xfer_words;

    for (int i = 0; i < host_out.size(); i++)
      if (host_out[i].word[27:25] == ROW_MRW && host_out[i].word[24:17] == MR_XFER)
        target++;
    while (xfer_words < target)
      @(posedge ck_ch);
    start = xfer_start;
    expect_status(ST_XFER_BUSY, 1, "transfer busy", 400);
    if (host_status[ST_XFER_BUSY] !== 1'b1) begin
      xfer_running = 0;
      return;
    end

    while (host_status[ST_XFER_DONE] !== 1'b1) begin
      @(posedge ck_ch);
      if (++waited > limit) begin
        fail($sformatf("transfer %0d not done: %0d reads, %0d writes", kind, rrd_next, rwr_next));
        return;
      end
    end
    cycles(3);
    if (host_status[ST_XFER_BUSY] !== 1'b0)
      fail("transfer busy still shown three cycles after done");
    if (top_side.xfer_requests != busy_rises)
      fail($sformatf("%0d transfer requests on the spine for %0d transfers", top_side.xfer_requests, busy_rises));
    if (!kind[0]) begin
      save_cycles = int'(cyc - start);
      if (rrd_next != regs_count)
        fail($sformatf("save done after %0d reads", rrd_next));
      if (timed && !scalar && save_cycles > 560)
        fail($sformatf("save took %0d cycles, limit 560", save_cycles));
      $display("channel_tb: %s save in %0d cycles", scalar ? "scalar" : "general", save_cycles);
    end else begin
      restore_cycles = int'(last_rwr_cycle + 1 - start);
      if (rwr_next != regs_count)
        fail($sformatf("restore done after %0d writes", rwr_next));
      if (timed && !scalar && restore_cycles > 560)
        fail($sformatf("restore took %0d cycles to the last RWR, limit 560", restore_cycles));
      $display("channel_tb: %s restore in %0d cycles", scalar ? "scalar" : "general", restore_cycles);
    end
    xfer_running = 0;
    cycles(xfer_wl + 4);
    check_image(scalar);
    if (kind[0] && top_side.restore_credits != SKID_DEPTH)
      fail($sformatf("lane holds %0d restore credits after a restore, expected %0d",
                     top_side.restore_credits, SKID_DEPTH));
  endtask

  task automatic load_image(bit scalar);
    if (scalar)
      for (int i = 0; i < scalar_count; i++)
        top_side.scalar_image[i] = {8{$urandom()}};
    else
      for (int i = 0; i < image_count; i++)
        top_side.general_image[i] = {4{$urandom()}};
  endtask

  task automatic check_image(bit scalar);
    int bad = 0;
    if (scalar) begin
      for (int i = 0; i < scalar_count; i++)
        if (dram_scalar[i] !== top_side.scalar_image[i])
          bad++;
    end else
      for (int i = 0; i < general_count; i++)
        if (dram_general[i] !== {top_side.general_image[2*i+1], top_side.general_image[2*i]})
          bad++;
    if (bad != 0)
      fail($sformatf("%0d %s registers differ between the DRAM and the store image",
                     bad, scalar ? "scalar" : "general"));
  endtask

  // ------------------------------------------------------------------
  // Kernels
  // ------------------------------------------------------------------

  task automatic kernel(int groups, int repeats, bit finish, bit abort = 0, int columns = 1);
    for (int g = 0; g < groups; g++) begin
      top_side.push_act($urandom());
      for (int c = 0; c < columns; c++)
        top_side.push_col($urandom(), $urandom(), repeats);
      top_side.push_pre();
    end
    if (finish)
      top_side.push_end(abort);
  endtask

  // Host rows opened before a kernel and re-opened after it
  task automatic open_host_banks(int count);
    int bank;
    for (int i = 0; i < count; i++) begin
      bank = pick_bank(0);
      host_send(act_word(bank, $urandom()));
      gen_open[bank] = 1;
    end
    drain_host();
  endtask

  task automatic host_pre(int bank);
    host_send(pre_word(bank));
    gen_open[bank] = 0;
  endtask

  task automatic touch_open_banks();
    for (int b = 0; b < bank_count; b++)
      if (gen_open[b])
        host_send(rd_word(b, $urandom()));
  endtask

  // ==================================================================
  // Spine-side checks
  // ==================================================================

  int      absent_pim_age = 0;
  bit      req_before     = 0;
  bit      done_before    = 0;
  int      done_rises     = 0;
  realtime reset_fall     = -1;
  realtime last_pim_edge  = -1;
  bit      reset_on_edge  = 0;

  always @(negedge rst_ch_n or negedge pim_rst_n)
    reset_fall = $realtime;

  function automatic bit spine_outputs_reset();
    return {spine_done_count, spine_quiesce_req, spine_quiesce_done, spine_present, spine_xfer_valid,
            spine_xfer_op, spine_save_valid, spine_save_data, spine_save_tag, spine_restore_credit,
            spine_cfg_valid, spine_cfg_addr, spine_cfg_data} === '0;
  endfunction

  always @(posedge pim_clk) begin
    if (checking) begin
      if (rst_ch_n !== 1'b1 || pim_rst_n !== 1'b1)
        absent_pim_age++;
      else
        absent_pim_age = 0;
      if (absent_pim_age > 6 && spine_present !== 1'b0)
        fail("spine_present high while a reset is asserted");

      // Every pim_clk output takes its reset value at the third edge after
      // either reset falls. A fall on an edge may count that edge or not.
      if (absent_pim_age == 0)
        reset_on_edge = 0;
      else if (reset_fall == $realtime || reset_fall == last_pim_edge)
        reset_on_edge = 1;
      last_pim_edge = $realtime;
      if (absent_pim_age > (reset_on_edge ? 4 : 3) && !spine_outputs_reset())
        fail($sformatf("spine outputs not at their reset values %0d pim_clk edges into a reset", absent_pim_age));

      if (spine_present === 1'b1) begin
        if (spine_quiesce_req && !req_before && refresh_synced && !xfer_running
            && max_owed() < OWED_URGENT - 1)
          fail($sformatf("quiesce request with no transfer and at most %0d refreshes owed", max_owed()));
        if (spine_quiesce_req && !req_before && !xfer_running && policy_age > 6)
          fail($sformatf("quiesce request with no transfer and refresh disabled, a bank owing %0d", max_owed()));
        // Host commands wait for the end of a window, which the done flag
        // shows a few cycles late.
        if (spine_quiesce_done && !done_before) begin
          done_rises++;
          if (window_issue != 0 && cyc - window_issue > 6)
            fail($sformatf("host command issued at %0d inside a window", window_issue));
          window_issue = 0;
          if (refresh_synced && refresh_on && max_owed() > 1)
            fail($sformatf("quiesce done with a bank owing %0d", max_owed()));
        end
      end
      grant_age   = spine_quiesce_grant === 1'b1 ? grant_age + 1 : 0;
      req_before  = spine_quiesce_req === 1'b1;
      done_before = spine_quiesce_done === 1'b1;
    end
  end

  // ==================================================================
  // Resets in mid-traffic
  // ==================================================================

  bit traffic_on = 1;

  task automatic background_traffic(int count, int max_gap);
    logic [55:0] word;
    for (int i = 0; i < count && traffic_on; i++) begin
      word = random_command();
      if (word != '0)
        host_send(word);
      while (host_out.size() > 3 && traffic_on)
        @(posedge ck_ch);
      cycles(1 + $urandom_range(max_gap));
    end
  endtask

  task automatic channel_reset(int length);
    traffic_on = 0;
    @(posedge ck_ch);
    #(period_ns * 0.4);
    rst_ch_n = 1'b0;
    if (trace)
      $display("trace %0d: rst_ch_n low at %t", cyc, $realtime);
    clear_views();
    cycles(length);
    if (spine_present !== 1'b0)
      fail("spine_present still high in channel reset");
    for (int i = 0; i < register_count; i++)
      regs[i] = reset_value[i];
    dram_reset();
    refresh_reset();
    link_up = 0;
    if (host_status[6:3] !== 4'b0000)
      fail($sformatf("sticky status %b survived rst_ch_n", host_status[6:3]));
    #(period_ns * 0.3);
    rst_ch_n = 1'b1;
  endtask

  task automatic pim_reset_begin();
    @(posedge pim_clk);
    #(period_ns * 0.45);
    pim_rst_n = 1'b0;
    foreach (pim_expect[i])
      pim_expect[i].optional = 1;
    pim_active      = 0;
    in_break        = 0;
    pim_flush_until = 64'h7fff_ffff_ffff;
  endtask

  task automatic pim_reset_end();
    #(period_ns * 0.2);
    pim_rst_n = 1'b1;
    pim_flush_until = cyc + 40;
  endtask

  // Flushed commands never arrive
  always @(posedge pim_clk)
    if (spine_present === 1'b1 && pim_rst_n === 1'b1 && cyc > pim_flush_until)
      while (pim_expect.size() != 0 && pim_expect[0].optional)
        void'(pim_expect.pop_front());

  // ==================================================================
  // Runs
  // ==================================================================

  // Quiet until the first refresh after reset fixes the tick phase
  task automatic wait_refresh_sync(int limit);
    int waited = 0;
    while (!refresh_synced) begin
      @(posedge ck_ch);
      if (++waited > limit) begin
        fail("no refresh after the refresh interval");
        return;
      end
    end
  endtask

  task automatic set_refi(int value);
    int old = regs[R_REFI];
    write_register(R_REFI, value);
    resync_refresh(200);
    wait_refresh_sync(old + 2 * regs[R_REFI] + 300);
  endtask

  task automatic check_refresh_rhythm(int count);
    int first = refresh_log.size();
    int waited = 0;
    while (refresh_log.size() < first + count + 1) begin
      @(posedge ck_ch);
      if (++waited > (count + 2) * regs[R_REFI] + 50) begin
        fail("refresh rhythm stopped");
        return;
      end
    end
    for (int i = first + 1; i <= first + count; i++) begin
      if (refresh_log[i] - refresh_log[i-1] != regs[R_REFI])
        fail($sformatf("idle refreshes %0d cycles apart, REFI %0d", refresh_log[i] - refresh_log[i-1], regs[R_REFI]));
      if (refresh_bank_log[i] != (refresh_bank_log[i-1] + 1) % BANKS)
        fail($sformatf("refresh of bank %0d after bank %0d", refresh_bank_log[i], refresh_bank_log[i-1]));
    end
  endtask

  // Timing rules, each command issued in its first legal cycle
  typedef struct {
    logic [55:0] word;
    bit          first;
  } step_t;

  step_t timing_steps [$];

  task automatic add_step(logic [55:0] word, bit first);
    timing_steps.push_back('{word, first});
  endtask

  task automatic build_timing_steps();
    logic [55:0] prea = row_word(ROW_PREA, 0, 0);
    timing_steps.delete();
    add_step(act_word(1, 'h0123), 1);  add_step(rd_word(1, 5), 0);
    add_step(wr_word(1, 6), 1);        add_step(rd_word(1, 7), 0);
    add_step(rd_word(1, 8), 1);        add_step(wr_word(1, 9), 0);
    add_step(rd_word(1, 10), 1);       add_step(rd_word(1, 11), 0);
    add_step(wr_word(1, 12), 1);       add_step(wr_word(1, 13), 0);
    add_step(rd_word(1, 14), 1);       add_step(pre_word(1), 0);
    add_step(act_word(1, 'h7abc), 1);  add_step(pre_word(1), 0);
    add_step(act_word(2, 'h0002), 1);  add_step(act_word(3, 'h0003), 0);
    add_step(wr_word(2, 1), 1);        add_step(pre_word(2), 0);
    add_step(pre_word(3), 1);          add_step(act_word(3, 'h4003), 0);
    add_step(wr_word(3, 2) | act_word(4, 'h0444), 1);  add_step(rd_word(4, 3), 0);
    add_step(act_word(5, 'h0555), 1);  add_step(pre_word(5), 0);  add_step(act_word(5, 'h1555), 0);
    add_step(pre_word(5), 1);          add_step(row_word(ROW_REFPB, 5, 0), 0);
    add_step(row_word(ROW_REFPB, 6, 0), 1);  add_step(act_word(6, 'h0666), 0);
    for (int b = 10; b < 15; b++)
      add_step(act_word(b, b), b == 10);
    add_step(prea, 1);                 add_step(act_word(10, 'h2010), 0);
    add_step(prea, 1);
  endtask

  task automatic timing_pairs();
    int settle = 8;
    for (int i = 0; i < 12; i++)
      if (regs[i] + 8 > settle)
        settle = regs[i] + 8;
    build_timing_steps();
    foreach (timing_steps[i]) begin
      if (timing_steps[i].first)
        quiet(settle);
      host_send(timing_steps[i].word, timing_steps[i].first, !timing_steps[i].first);
    end
    drain_host();
    for (int b = 0; b < bank_count; b++)
      gen_open[b] = 0;
  endtask

  // ------------------------------------------------------------------
  // Word halves
  // ------------------------------------------------------------------

  // Wait for a refresh and then out its tRFCpb, so that the next slot is
  // most of an interval away and no REFPB meets the word under test
  task automatic refresh_gap();
    int logged = refresh_log.size();
    int waited = 0;
    while (refresh_log.size() == logged && waited < regs[R_REFI] + 40) begin
      @(posedge ck_ch);
      waited++;
    end
    cycles(regs[R_TRFC] + 2);
  endtask

  // One word alone in the queue. Its column half is expected at n + column
  // (0 when it is dropped), with the given stalls and protocol error.
  task automatic word_halves(string what, logic [55:0] word, int column, int stalls, bit error);
    int     target;
    longint sent;
    longint held;
    longint col_before = last_col_issue;

    refresh_gap();
    if (host_status[ST_PROTOCOL] !== 1'b0)
      clear_status(1 << ST_PROTOCOL);
    target = host_words + host_out.size() + 1;
    host_send(word, 1);
    while (host_words < target)
      @(posedge ck_ch);
    sent = last_host_send;
    drain_host();
    cycles(10);

    held = stalls_between(sent - 1, cyc - 1);
    if (held != stalls)
      fail($sformatf("%s: host_stall high for %0d cycles, expected %0d", what, held, stalls));
    if ((word[27:25] inside {ROW_ACT, ROW_PRE, ROW_PREA} || (word[27:25] == ROW_MRW && !word[24])) &&
        last_row_issue != sent + 3)
      fail($sformatf("%s: row half at n+%0d, expected n+3 (n+4 at the top's pins)", what, last_row_issue - sent));
    if (column == 0 && last_col_issue != col_before)
      fail($sformatf("%s: column half issued at n+%0d, expected it dropped", what, last_col_issue - sent));
    if (column != 0 && last_col_issue != sent + column)
      fail($sformatf("%s: column half at n+%0d, expected n+%0d", what,
                     last_col_issue > col_before ? last_col_issue - sent : -1, column));
    if (host_status[ST_PROTOCOL] !== error)
      fail($sformatf("%s: protocol error %b, expected %b", what, host_status[ST_PROTOCOL], error));
    if (error)
      clear_status(1 << ST_PROTOCOL);
  endtask

  task automatic halves_together();
    int trcd = regs[R_TRCD];

    // Together, at n+4 at the top's pins and with no stall
    host_send(act_word(7, 70));
    gen_open[7] = 1;
    quiet(80);
    word_halves("ACT bank 8 with RD bank 7", act_word(8, 80) | rd_word(7, 5), 3, 0, 0);
    gen_open[8] = 1;
    word_halves("PRE bank 8 with WR bank 7", pre_word(8) | wr_word(7, 6), 3, 0, 0);
    gen_open[8] = 0;
    word_halves("DRAM MRW with RD bank 7", mrw_word('h21, 'h0c0c) | rd_word(7, 7), 3, 0, 0);
    word_halves("partition MRW with RD bank 7", mrw_word(MR_REFI, regs[R_REFI]) | rd_word(7, 8), 3, 0, 0);
    word_halves("ACT bank 9 with RD to closed bank 10", act_word(9, 90) | rd_word(10, 9), 0, 0, 1);
    gen_open[9] = 1;

    // Split, the column half a cycle after its row half
    word_halves("REFPB to open bank 7 with RD bank 7", row_word(ROW_REFPB, 7, 0) | rd_word(7, 10), 4, 1, 1);
    word_halves("PRE bank 9 with RD bank 9", pre_word(9) | rd_word(9, 11), 0, 1, 1);
    gen_open[9] = 0;
    word_halves("ACT bank 9 with RD bank 9", act_word(9, 91) | rd_word(9, 12), 3 + trcd, trcd, 0);
    gen_open[9] = 1;
    word_halves("PREA with RD bank 7", row_word(ROW_PREA, 0, 0) | rd_word(7, 13), 0, 1, 1);
    for (int b = 0; b < bank_count; b++)
      gen_open[b] = 0;
  endtask

  task automatic run_host();
    halves_together();
    write_register(R_REFI, 4095);
    quiet(150);

    // Uncontended latency
    host_send(act_word(3, 'h1234), 1);          quiet(60);
    host_send(rd_word(3, 17), 1);               quiet(30);
    host_send(wr_word(3, 18), 1);               quiet(30);
    host_send(pre_word(3), 1);                  quiet(30);
    host_send(row_word(ROW_REFPB, 3, 0), 1);    quiet(60);
    host_send(mrw_word('h12, 'h3456), 1);       quiet(20);
    host_send(act_word(6, 'h0006), 1);          quiet(60);
    host_send(act_word(7, 'h0007) | wr_word(6, 99), 1); quiet(60);
    host_send(row_word(ROW_PREA, 0, 0), 1);     quiet(20);
    $display("channel_tb: %0d latency checks, uncontended host latency 3 cycles, 4 at the top's pins",
             latency_checks);

    timing_pairs();

    // Random traffic
    random_traffic(300, 4);
    random_traffic(300, 0);
    close_all();

    // Protocol errors
    protocol_errors();
  endtask

  task automatic protocol_errors();
    logic [55:0] bad [$];
    bad.push_back(row_word(ROW_ACTAB, 0, 'h0101));
    bad.push_back(row_word(3'd7, 0, 0));
    bad.push_back(col_word(COL_PIMAB, 0, 3, 2));
    bad.push_back(col_word(COL_RRD, 0, 4, 0));
    bad.push_back(col_word(COL_RWR, 0, 5, 1));
    bad.push_back(col_word(3'd6, 2, 6));
    bad.push_back(col_word(3'd7, 2, 7));
    foreach (bad[i]) begin
      quiet(4);
      if (host_status[ST_PROTOCOL] !== 1'b0)
        fail("protocol error set before the bad command");
      host_send(bad[i]);
      drain_host();
      expect_status(ST_PROTOCOL, 1, "protocol error");
      cycles(4);
      clear_status(1 << ST_PROTOCOL);
      expect_status(ST_PROTOCOL, 0, "protocol error clear");
    end

    // ACT to a bank the host holds open
    host_send(act_word(9, 'h0909));
    gen_open[9] = 1;
    drain_host();
    cycles(regs[R_TRCD] + 4);
    host_send(act_word(9, 'h0a0a));
    drain_host();
    expect_status(ST_PROTOCOL, 1, "protocol error on ACT to an open bank");
    host_send(rd_word(9, 1));
    drain_host();
    clear_status(1 << ST_PROTOCOL);
    expect_status(ST_PROTOCOL, 0, "protocol error clear");
    close_all();

    clear_then_error();
  endtask

  // A STATUS clear acts at the head, in order with the errors of the words
  // around it. An RD held for tRCD keeps the clear queued while a reserved
  // opcode enters the port behind it.
  task automatic clear_then_error();
    int     trcd = regs[R_TRCD];
    longint rise = 0;

    quiet(8);
    if (host_status[ST_PROTOCOL] !== 1'b0)
      fail("protocol error set before the STATUS clear sequence");
    host_send(mrw_word(MR_TRCD, 40));
    host_send(act_word(4, 1));
    host_send(rd_word(4, 2));
    host_send(mrw_word(MR_CLEAR, 1 << ST_PROTOCOL));
    host_send(row_word(3'd7, 0, 0));
    regs[R_TRCD] = 40;
    gen_open[4]  = 1;
    while (host_out.size() != 0 || items.size() != 0) begin
      @(posedge ck_ch);
      if (host_status[ST_PROTOCOL] !== 1'b0) begin
        fail("protocol error shown before the STATUS clear ahead of its word reached the head");
        break;
      end
    end
    drain_host();
    cycles(6);
    if (host_status[ST_PROTOCOL] !== 1'b1)
      fail("protocol error of the word behind a STATUS clear is lost");
    write_register(R_TRCD, trcd);

    // A bad word held at the head for tRP raises its error when it leaves
    clear_status(1 << ST_PROTOCOL);
    host_pre(4);
    host_send(act_word(4, 3) | col_word(3'd6, 0, 2));
    gen_open[4] = 1;
    for (int i = 0; i < 40 && rise == 0; i++) begin
      @(posedge ck_ch);
      if (host_status[ST_PROTOCOL] === 1'b1)
        rise = cyc;
    end
    drain_host();
    if (rise == 0)
      fail("no protocol error for a bad word held at the head");
    else if (rise < last_row_issue)
      fail($sformatf("protocol error shown %0d cycles before its held word left the head", last_row_issue - rise));

    // The clear and the error in one word, so set wins
    if (host_status[ST_PROTOCOL] !== 1'b1) begin
      host_send(row_word(3'd7, 0, 0));
      expect_status(ST_PROTOCOL, 1, "protocol error");
    end
    host_send(mrw_word(MR_CLEAR, 1 << ST_PROTOCOL) | col_word(3'd7, 0, 1));
    for (int i = 0; i < 10; i++) begin
      @(posedge ck_ch);
      if (host_status[ST_PROTOCOL] !== 1'b1) begin
        fail("a STATUS clear erased the protocol error of its own word");
        break;
      end
    end

    host_pre(4);
    drain_host();
    clear_status(1 << ST_PROTOCOL);
    expect_status(ST_PROTOCOL, 0, "protocol error clear");
  endtask

  task automatic run_stall();
    int stall_before;

    // Slow column commands back up the queue
    write_register(R_TCCD, 20);
    open_host_banks(4);
    stall_before = stall_cycles;
    for (int i = 0; i < 40; i++)
      host_send(rd_word(pick_bank(1), i));
    drain_host();
    if (stall_cycles == stall_before)
      fail("host_stall never rose with a full queue");
    write_register(R_TCCD, 2);

    // Dense random traffic
    random_traffic(400, 0);
    close_all();

    // Commands held in PIM mode
    open_host_banks(3);
    stall_before = stall_cycles;
    kernel(4, 12, 1);
    wait (actab_matched > 0);
    for (int i = 0; i < 24; i++)
      host_send(rd_word(pick_bank(1), i));
    drain_pim();
    drain_host();
    if (stall_cycles == stall_before)
      fail("host_stall never rose while commands were held in PIM mode");
    if (reopen_acts == 0)
      fail("no re-activation after the kernel");
    close_all();

    // Forwarded writes against a hub that holds its credits
    top_side.cfg_hold = 1;
    stall_before = stall_cycles;
    open_host_banks(2);
    for (int i = 0; i < 12; i++) begin
      host_send(mrw_word('hC0 + i, 'h1000 + i));
      host_send(rd_word(pick_bank(1), i));
    end
    cycles(200);
    if (cfg_forwarded > CFG_CREDITS)
      fail($sformatf("%0d configuration words sent on %0d credits", cfg_forwarded, CFG_CREDITS));
    if (stall_cycles == stall_before)
      fail("host_stall never rose behind a full configuration FIFO");
    top_side.cfg_hold = 0;
    drain_host();
    cycles(60);
    if (cfg_expect.size() != 0)
      fail($sformatf("%0d forwarded writes lost", cfg_expect.size()));
    close_all();
  endtask

  // Every bank, in random order, with tRP alone holding back its next ACT
  task automatic precharge_sweep(int trp);
    int order [$];
    int old = regs[R_TRP];
    write_register(R_TRP, trp);
    for (int b = 0; b < bank_count; b++) begin
      host_send(act_word(b, 'h300 + b));
      gen_open[b] = 1;
      order.push_back(b);
    end
    order.shuffle();
    foreach (order[i])
      pair(pre_word(order[i]), act_word(order[i], 'h600 + order[i]), i == 0 ? regs[R_TRAS] + 4 : 4);
    close_all();
    write_register(R_TRP, old);
  endtask

  task automatic run_mrw();
    int wide_values [12] = '{'h100, 64, 'h7F, 'hFFFF, 40, 200, 70, 63, 'h3F, 'h1000, 99, 'h8000};
    int values      [12];

    write_register(R_REFI, 4095);
    quiet(150);

    // DRAM mode registers pass through
    host_send(mrw_word('h00, 'hBEEF), 1);
    host_send(mrw_word('h7F, 'h1234), 1);
    quiet(10);
    host_send(mrw_word('h35, 'h00FF));
    host_send(mrw_word('h80 + 16'h20, 'h5555));
    host_send(mrw_word('hBF, 'hAAAA));
    host_send(mrw_word('h92, 'h0001));
    quiet(10);

    // Global registers go to the hub
    top_side.cfg_delay_max = 12;
    host_send(mrw_word('hC0, 'h0003));
    host_send(mrw_word('hC4, 'hFFFF));
    host_send(mrw_word('hFF, 'h8001));
    for (int i = 0; i < 12; i++)
      host_send(mrw_word('hC0 + $urandom_range(63), $urandom()));
    drain_host();
    cycles(150);
    if (cfg_expect.size() != 0)
      fail($sformatf("%0d forwarded writes missing", cfg_expect.size()));
    top_side.cfg_delay_max = 1;

    precharge_sweep(40);

    // Timing registers, including the clamps at 2 and 63
    for (int set = 0; set < 4; set++) begin
      for (int i = 0; i < 12; i++)
        case (set)
          0: values[i] = 0;
          1: values[i] = 1;
          2: values[i] = 2 + $urandom_range(i == R_TRC || i == R_TRAS ? 30 : 10);
          default: values[i] = wide_values[i];
        endcase
      foreach (values[i])
        write_register(i, values[i]);
      timing_pairs();
      if (set == 2) begin
        random_traffic(120, 0);
        close_all();
      end
    end
  endtask

  // POLICY bit 0. The model stops at the send, a few cycles ahead of the
  // partition, so a refresh of the last slot may still follow and the
  // model is no longer strict. After an enable it takes a new slot phase.
  task automatic set_policy(bit enable);
    drain_host();
    refresh_on     = enable;
    refresh_strict = 0;
    if (enable) begin
      refresh_synced = 0;
      refresh_armed  = 0;
    end
    host_send(mrw_word(MR_POLICY, enable));
    cycles(8);
    regs[R_POL] = enable;
  endtask

  // A window granted while the partition waits must end once its PREA and
  // any transfer are done
  task automatic window_ends(string what, int grant_limit, int end_limit);
    int waited = 0;
    while (top_side.quiesce_grant !== 1'b1) begin
      @(posedge ck_ch);
      if (++waited > grant_limit) begin
        fail($sformatf("%s: no grant %0d cycles after the request", what, grant_limit));
        return;
      end
    end
    waited = 0;
    while (top_side.quiesce_grant === 1'b1) begin
      @(posedge ck_ch);
      if (++waited > end_limit) begin
        fail($sformatf("%s never ended: no done %0d cycles after the grant, %0d REFPBs since", what, end_limit,
                       refresh_log.size() - disabled_refreshes));
        return;
      end
    end
  endtask

  // Refresh disabled while banks owe. A kernel requests a window at the
  // urgent level and refresh is disabled before the grant. That window and
  // a transfer's window must end with no REFPB, no further request may
  // follow, and once refresh is enabled again the kept debt is paid.
  int disabled_refreshes = 0;

  task automatic disabled_with_debt();
    int tccd = regs[R_TCCD];
    int kept [BANKS];
    int paid [BANKS];
    int first;
    int most = 0;

    max_cycles += 20000;
    write_register(R_TCCD, 20);
    open_host_banks(4);
    kernel(3, 100, 1);
    expect_status(ST_URGENT, 1, "refresh urgent in a long kernel", 3000);
    set_policy(0);
    disabled_refreshes = refresh_log.size();
    for (int b = 0; b < bank_count; b++)
      if (owed[b] > most)
        most = owed[b];
    if (most < OWED_URGENT - 1)
      fail($sformatf("refresh disabled with at most %0d refreshes owed", most));
    window_ends("window of a kernel with refresh disabled", 2500, 400);
    drain_pim(8000);
    touch_open_banks();
    drain_host();
    write_register(R_TCCD, tccd);

    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    start_transfer(XFER_GENERAL_SAVE);
    fork
      finish_transfer(XFER_GENERAL_SAVE, 0);
      window_ends("window of a save with refresh disabled", 100, 1500);
    join
    touch_open_banks();
    close_all();
    if (refresh_log.size() != disabled_refreshes)
      fail($sformatf("%0d REFPBs with refresh disabled", refresh_log.size() - disabled_refreshes));

    // The kept debt is paid once refresh is enabled
    for (int b = 0; b < bank_count; b++) begin
      kept[b] = owed[b];
      paid[b] = 0;
    end
    first = refresh_log.size();
    set_policy(1);
    cycles(400);
    for (int i = first; i < refresh_log.size(); i++)
      paid[refresh_bank_log[i]]++;
    for (int b = 0; b < bank_count; b++)
      if (paid[b] < kept[b])
        fail($sformatf("bank %0d kept %0d refreshes with refresh disabled, %0d issued after enable", b, kept[b],
                       paid[b]));
    resync_refresh(100);
    wait_refresh_sync(100);
    $display("channel_tb: refresh disabled at a debt of %0d, DRAM-side debt %0d after enable", most,
             dram.max_debt());
    dram.paid_check(2);

    disabled_in_break();
  endtask

  // Refresh disabled inside a refresh break. The break must reopen the
  // kernel's row without the refreshes it was due to pay, and the debt of
  // 6 that it leaves may start no other break until refresh is enabled.
  task automatic disabled_in_break();
    int tccd          = regs[R_TCCD];
    int breaks_before = breaks;
    int pimabs_before = pimab_matched;
    int waited        = 0;
    int most          = 0;

    write_register(R_TCCD, 63);
    top_side.push_act('h0024);
    top_side.push_col(0, 2, 120);
    top_side.push_pre();
    top_side.push_end(0);
    while (breaks == breaks_before && waited < 5000) begin
      @(posedge ck_ch);
      waited++;
    end
    if (breaks == breaks_before)
      fail("no refresh break 5,000 cycles into a COL at tCCD 63");
    most = max_owed();
    set_policy(0);
    disabled_refreshes = refresh_log.size();
    drain_pim(8000);
    if (pimab_matched != pimabs_before + 120)
      fail($sformatf("%0d of 120 PIMABs issued", pimab_matched - pimabs_before));
    if (breaks != breaks_before + 1)
      fail($sformatf("%0d refresh breaks after refresh was disabled", breaks - breaks_before - 1));
    write_register(R_TCCD, tccd);
    quiet(100);
    if (refresh_log.size() > disabled_refreshes + 1)
      fail($sformatf("%0d REFPBs with refresh disabled", refresh_log.size() - disabled_refreshes));
    set_policy(1);
    resync_refresh(400);
    wait_refresh_sync(100);
    $display("channel_tb: refresh disabled in a break at a debt of %0d, DRAM-side debt %0d after enable", most,
             dram.max_debt());
    dram.paid_check(2);
  endtask

  task automatic run_refresh();
    int held [$];
    int bank;
    int logged;

    check_refresh_rhythm(3);
    set_refi(12);
    check_refresh_rhythm(12);

    // Banks held open reach the urgent level
    for (int b = 0; b < 8; b++) begin
      host_send(act_word(b, 'h100 + b));
      gen_open[b] = 1;
    end
    drain_host();
    for (int t = 0; t < 230; t++) begin
      bank = $urandom_range(7);
      case ($urandom_range(9))
        0: begin
          host_send(pre_word(bank));
          host_send(row_word(ROW_REFPB, bank, 0));
          host_send(act_word(bank, $urandom()));
        end
        1: begin
          host_send(pre_word(bank));
          host_send(act_word(bank, $urandom()));
        end
        default: host_send(rd_word(bank, t));
      endcase
      cycles(6 + $urandom_range(6));
    end
    close_all();
    if (urgent_seen == 0)
      fail("refresh urgent never shown");
    if (reopen_acts == 0)
      fail("no re-activation after an urgent refresh");

    // Refresh disabled, once every debt is paid
    quiet(300);
    set_policy(0);
    logged = refresh_log.size();
    cycles(200);
    if (refresh_log.size() != logged)
      fail($sformatf("%0d refreshes with refresh disabled", refresh_log.size() - logged));
    set_policy(1);
    resync_refresh(400);
    wait_refresh_sync(100);

    disabled_with_debt();

    // Interval below the floor, idle only since REFI under 12 is unsupported
    set_refi(1);
    check_refresh_rhythm(16);
    set_refi(12);
    random_traffic(100, 2);
    close_all();
  endtask

  task automatic run_contend();
    write_register(R_REFI, 4095);
    set_timing(2 + $urandom_range(2), 2 + $urandom_range(2), 3 + $urandom_range(3), 5 + $urandom_range(5),
               2, 8 + $urandom_range(2), 2, 2 + $urandom_range(2), 2 + $urandom_range(2),
               2 + $urandom_range(1), 2 + $urandom_range(2), 2 + $urandom_range(4));
    quiet(150);

    // Consecutive ACTs and a column command beside a row command
    pair(act_word(4, 'h0004), act_word(9, 'h0009));
    pair(rd_word(4, 1), pre_word(4) | rd_word(9, 2));
    pair(rd_word(9, 3), pre_word(9));
    close_all();

    set_refi(12);
    random_traffic(700, 0);
    close_all();
    random_traffic(300, 2);
    close_all();
  endtask

  task automatic run_pim();
    int start_aborts;
    int actabs_before;
    int reopens_before;

    write_register(R_REFI, 4095);
    quiet(150);

    // Kernel over open host rows
    open_host_banks(3);
    touch_open_banks();
    drain_host();
    top_side.push_act('h1111);
    top_side.push_col(5, 2, 5);
    top_side.push_pre();
    top_side.push_act('h2222);
    top_side.push_col(124, 1, 10);
    top_side.push_pre();
    top_side.push_pre();
    top_side.push_end(0);
    wait (actab_matched > 0);
    cycles(4);
    if (host_status[ST_PIM_MODE] !== 1'b1)
      fail("PIM mode not shown during a kernel");
    touch_open_banks();
    host_pre(pick_bank(1));
    drain_pim();
    drain_host();
    cycles(6);
    if (host_status[ST_PIM_MODE] !== 1'b0)
      fail("PIM mode still shown after END");
    if (reopen_acts < 3)
      fail($sformatf("%0d re-activations after the kernel, 3 banks were open", reopen_acts));
    touch_open_banks();
    close_all();

    // END with a row open, then an aborted kernel
    top_side.push_act('h0333);
    top_side.push_col(3, 3, 3);
    top_side.push_end(0);
    drain_pim();
    start_aborts = kernel_aborts;
    top_side.push_act('h0444);
    top_side.push_col(9, 4, 2);
    top_side.push_end(1);
    drain_pim();
    expect_status(ST_ABORTED, 1, "kernel aborted");
    if (kernel_aborts != start_aborts + 1)
      fail("aborted END not seen");

    // A gap after a PREAB keeps PIM mode until the real END
    open_host_banks(2);
    actabs_before = actab_matched;
    top_side.push_act('h0888);
    top_side.push_col(2, 1, 4);
    top_side.push_pre();
    wait (actab_matched > actabs_before);
    touch_open_banks();
    drain_pim();
    cycles(40);
    if (host_status[ST_PIM_MODE] !== 1'b1)
      fail("PIM mode left before END");
    top_side.push_act('h0999);
    top_side.push_col(8, 2, 4);
    top_side.push_end(0);
    drain_pim();
    drain_host();
    if (actab_matched != actabs_before + 2)
      fail("second ACTAB of the kernel not issued");
    close_all();

    // Every bank held by the host, closed by a kernel and re-opened
    reopens_before = reopen_acts;
    for (int b = 0; b < bank_count; b++) begin
      host_send(act_word(b, 'h1000 + 97 * b));
      gen_open[b] = 1;
    end
    drain_host();
    kernel(1, 3, 1);
    drain_pim();
    touch_open_banks();
    drain_host();
    if (reopen_acts != reopens_before + BANKS)
      fail($sformatf("%0d re-activations after the kernel, %0d banks were open", reopen_acts - reopens_before,
                     BANKS));
    close_all();

    // Command FIFO full
    write_register(R_TCCD, 9);
    top_side.push_act('h0555);
    top_side.push_col(0, 5, 24);
    top_side.push_pre();
    top_side.push_end(0);
    drain_pim();
    if (top_side.max_outstanding < FIFO_DEPTH)
      fail($sformatf("command FIFO never filled (%0d outstanding)", top_side.max_outstanding));
    write_register(R_TCCD, 2);

    // PREAB and END with every bank closed
    close_all();
    top_side.push_pre();
    top_side.push_act('h0666);
    top_side.push_col(1, 1, 1);
    top_side.push_pre();
    top_side.push_pre();
    top_side.push_end(0);
    top_side.push_end(0);
    drain_pim();

    // Sticky bits cleared one at a time
    run_transfer(XFER_SCALAR_SAVE, 0);
    host_send(col_word(COL_RRD, 0, 1, 0));
    drain_host();
    expect_status(ST_PROTOCOL, 1, "protocol error");
    if (host_status[6:3] !== 4'b1101)
      fail($sformatf("sticky status %b, expected 1101", host_status[6:3]));
    clear_status(1 << ST_PROTOCOL);
    if (host_status[6:3] !== 4'b0101)
      fail($sformatf("sticky status %b after clearing bit 6", host_status[6:3]));
    clear_status(1 << ST_ABORTED);
    if (host_status[6:3] !== 4'b0001)
      fail($sformatf("sticky status %b after clearing bit 5", host_status[6:3]));
    clear_status(1 << ST_XFER_DONE);
    if (host_status[6:3] !== 4'b0000)
      fail($sformatf("sticky status %b after clearing bit 3", host_status[6:3]));

    protocol_errors();
  endtask

  task automatic run_quiesce();
    int replays_before;
    int windows_before;

    // Long rows at the smallest supported REFI, with a transfer mid-kernel
    set_refi(12);
    open_host_banks(2);
    kernel(6, 60, 1, 0, 3);
    wait (actab_matched > 0);
    touch_open_banks();
    wait (pimab_matched > 200);
    run_transfer(XFER_SCALAR_SAVE, 0, 6000);
    drain_pim(8000);
    drain_host();
    if (top_side.windows < 1)
      fail("no quiesce window in a long kernel");
    if (top_side.replays == 0)
      fail("no ACTAB replayed after a window");
    if (done_rises != top_side.windows)
      fail($sformatf("%0d windows granted, %0d done", top_side.windows, done_rises));
    $display("channel_tb: %0d windows and %0d replays in the kernel", top_side.windows, top_side.replays);

    // A request that meets the kernel's last instruction
    replays_before = top_side.replays;
    windows_before = top_side.windows;
    top_side.push_act('h0777);
    top_side.push_col(1, 6, 6);
    while (top_side.pending.size() != 0)
      @(posedge pim_clk);
    top_side.auto_grant = 0;
    if (host_status[ST_XFER_DONE])
      clear_status(1 << ST_XFER_DONE);
    start_transfer(XFER_SCALAR_SAVE);
    wait (spine_quiesce_req === 1'b1);
    top_side.push_end(0);
    top_side.auto_grant = 1;
    finish_transfer(XFER_SCALAR_SAVE, 0);
    drain_pim();
    if (top_side.idle_windows == 0)
      fail("END did not go ahead of the window");
    if (top_side.replays != replays_before)
      fail("row replayed after the kernel's END");
    if (top_side.windows != windows_before + 1)
      fail("no window after the kernel's END");
    touch_open_banks();
    close_all();

    break_meets_window();
    long_column(63, regs[R_TRTP]);
    long_column(20, 63);
  endtask

  // A kernel that leaves its row open with nothing queued reaches a debt of
  // 6 while the spine holds its grant back. A window granted inside the
  // refresh break ends it, so the row comes back through the spine's
  // replayed ACTAB alone. A tRFCpb of 2 lets an ACTAB of the break itself
  // go before the replay reaches the partition.
  task automatic break_meets_window();
    int trfc           = regs[R_TRFC];
    int breaks_before  = breaks;
    int replays_before = top_side.replays;
    int actabs_before  = actab_matched;
    int waited         = 0;

    max_cycles += 6000;
    write_register(R_TRFC, 2);
    top_side.auto_grant = 0;
    top_side.push_act('h0055);
    top_side.push_col(0, 1, 4);
    while (breaks == breaks_before && waited < 4000) begin
      @(posedge ck_ch);
      waited++;
    end
    top_side.auto_grant = 1;
    if (breaks == breaks_before)
      fail("no refresh break with the kernel's row open and the grant held back");
    waited = 0;
    while (top_side.replays == replays_before && waited < 1000) begin
      @(posedge ck_ch);
      waited++;
    end
    if (top_side.replays == replays_before)
      fail("no window inside a refresh break");
    top_side.push_col(8, 1, 2);
    top_side.push_pre();
    top_side.push_end(0);
    drain_pim();
    if (actab_matched != actabs_before + 2)
      fail($sformatf("%0d ACTABs for a kernel and one replay", actab_matched - actabs_before));
    write_register(R_TRFC, trfc);
  endtask

  // One COL of 255 PIMABs at REFI 12 lasts 16,065 cycles at tCCD 63, far
  // beyond the margin of a window, which opens only between instructions.
  // Refresh breaks must keep every debt within the limit, and every slot
  // that accrued must reach the DRAM. At tCCD 20 under a tRTP of 63 the
  // break's PREA can go only because the PIMABs stop.
  task automatic long_column(int tccd, int trtp);
    int tccd_before   = regs[R_TCCD];
    int trtp_before   = regs[R_TRTP];
    int breaks_before = breaks;
    int pimabs_before = pimab_matched;

    max_cycles += 255 * tccd + 10000;
    write_register(R_TCCD, tccd);
    write_register(R_TRTP, trtp);
    top_side.push_act('h0003);
    top_side.push_col(0, 1, 255);
    top_side.push_pre();
    top_side.push_end(0);
    drain_pim(255 * tccd + 8000);
    if (pimab_matched != pimabs_before + 255)
      fail($sformatf("%0d of 255 PIMABs issued", pimab_matched - pimabs_before));
    if (breaks == breaks_before)
      fail($sformatf("no refresh break in a COL of %0d cycles", 255 * tccd));
    $display("channel_tb: 255 PIMABs at tCCD %0d and tRTP %0d with %0d refresh breaks", tccd, trtp,
             breaks - breaks_before);
    write_register(R_TCCD, tccd_before);
    write_register(R_TRTP, trtp_before);

    // The DRAM side alone judges what was lost
    refresh_strict = 0;
    refresh_synced = 0;
    refresh_armed  = 0;
    quiet(600);
    $display("channel_tb: DRAM-side debt %0d after the kernel", dram.max_debt());
    dram.paid_check(2);
    resync_refresh(60);
    wait_refresh_sync(200);
  endtask

  task automatic run_save();
    bit traffic;
    traffic = $test$plusargs("traffic");

    run_transfer(XFER_GENERAL_SAVE, 1);
    run_transfer(XFER_GENERAL_RESTORE, 1);
    run_transfer(XFER_GENERAL_SAVE, 1);
    clear_status(1 << ST_XFER_DONE);
    expect_status(ST_XFER_DONE, 0, "transfer done clear");

    // Restore with gaps in the lane, then a save under host traffic
    top_side.restore_gap_pct = 40;
    run_transfer(XFER_GENERAL_RESTORE, 0);
    top_side.restore_gap_pct = 0;
    fork
      background_traffic(150, 3);
    join_none
    run_transfer(XFER_GENERAL_SAVE, 0);
    traffic_on = 0;
    cycles(2);
    traffic_on = 1;
    close_all();

    // Reads paced by tCCD above 4, with gaps between their words
    write_register(R_TCCD, 9);
    run_transfer(XFER_GENERAL_SAVE, 0);
    write_register(R_TCCD, 2);

    // Lane stalled part way through a save, briefly and for 300 cycles
    held_lane_save(8);
    held_lane_save(300);

    // Latencies written under a running transfer
    change_latency(XFER_GENERAL_SAVE, R_RL, 24);
    change_latency(XFER_GENERAL_RESTORE, R_WL, 9);
    change_latency(XFER_GENERAL_RESTORE, R_WL, 2);
  endtask

  task automatic run_scalar();
    run_transfer(XFER_SCALAR_SAVE, 0);
    run_transfer(XFER_SCALAR_RESTORE, 0);
    write_register(R_RL, 1);
    write_register(R_WL, 0);
    run_transfer(XFER_SCALAR_SAVE, 0);
    run_transfer(XFER_SCALAR_RESTORE, 0);
    write_register(R_RL, 'h50);
    write_register(R_WL, 'h7F);
    top_side.scalar_delay_max = 4;
    run_transfer(XFER_SCALAR_SAVE, 0);
    run_transfer(XFER_SCALAR_RESTORE, 0);
    write_register(R_RL, 3 + $urandom_range(20));
    write_register(R_WL, 3 + $urandom_range(20));
    top_side.scalar_delay_max = 100;
    run_transfer(XFER_SCALAR_RESTORE, 0);
    run_transfer(XFER_SCALAR_SAVE, 0);
    run_transfer(XFER_GENERAL_SAVE, 0);
  endtask

  task automatic run_chreset();
    set_refi(12);

    // Mid-kernel and mid-traffic
    open_host_banks(4);
    kernel(12, 8, 1);
    wait (pimab_matched > 10);
    channel_reset(40);
    host_send(act_word(2, 'h0202));
    gen_open[2] = 1;
    top_side.preload.push_back('{top_side.actab_word('h0abc), 1'b1});
    top_side.preload.push_back('{top_side.pimab_word(7, 1), 1'b1});
    top_side.preload.push_back('{top_side.end_word(0), 1'b1});
    wait_link();
    drain_pim();
    drain_host();
    traffic_on = 1;
    resync_refresh(60);
    wait_refresh_sync(400);
    touch_open_banks();
    close_all();

    // Mid-save, with a scalar save in the first cycle after release
    start_transfer(XFER_GENERAL_SAVE);
    wait (rrd_next >= 40);
    channel_reset(30);
    host_send(mrw_word(MR_XFER, XFER_SCALAR_SAVE));
    finish_transfer(XFER_SCALAR_SAVE, 0);
    resync_refresh(60);
    wait_refresh_sync(400);
    run_transfer(XFER_GENERAL_SAVE, 1);

    // Mid-restore, then a restore that must be exact
    start_cut_restore();
    channel_reset(30);
    wait_link();
    resync_refresh(60);
    wait_refresh_sync(400);
    run_transfer(XFER_GENERAL_RESTORE, 1);
  endtask

  task automatic run_pimreset();
    int issued;
    int refused;

    set_refi(12);

    // Mid-kernel, with host traffic running through the reset
    open_host_banks(3);
    kernel(12, 8, 1);
    wait (pimab_matched > 10);
    touch_open_banks();
    pim_reset_begin();
    cycles(10);
    issued         = items_issued;
    legal_wait_max = 0;
    fork
      background_traffic(60, 2);
    join_none
    refused = xfer_refused;
    host_send(mrw_word(MR_XFER, XFER_GENERAL_SAVE));
    host_send(mrw_word('hC2, 'h1234));
    cycles(120);
    expect_status(ST_PIM_RESET, 1, "PIM reset error");
    expect_status(ST_ABORTED, 1, "kernel aborted by pim_rst_n");
    if (host_status[ST_PRESENT] !== 1'b0 || host_status[ST_PIM_MODE] !== 1'b0)
      fail($sformatf("status %b during pim_rst_n", host_status));
    $display("channel_tb: %0d host commands in pim_rst_n, longest wait of a legal command %0d cycles",
             items_issued - issued, legal_wait_max);
    if (items_issued == issued || legal_wait_max > LEGAL_WAIT_LIMIT)
      fail($sformatf("host traffic stopped during pim_rst_n: %0d commands issued, a legal one waited %0d cycles",
                     items_issued - issued, legal_wait_max));
    if (xfer_refused != refused + 1)
      fail("refused transfer not recorded");
    traffic_on = 0;
    drain_host();
    traffic_on = 1;

    top_side.preload.push_back('{top_side.actab_word('h0def), 1'b1});
    top_side.preload.push_back('{top_side.pimab_word(3, 3), 1'b1});
    top_side.preload.push_back('{top_side.preab_word(), 1'b1});
    top_side.preload.push_back('{top_side.end_word(0), 1'b1});
    pim_reset_end();
    while (host_status[ST_PRESENT] !== 1'b1)
      @(posedge ck_ch);
    host_send(mrw_word('hC3, 'h4321));
    drain_pim();
    drain_host();
    touch_open_banks();
    close_all();
    run_transfer(XFER_SCALAR_SAVE, 0);
    clear_status(1 << ST_PIM_RESET);
    expect_status(ST_PIM_RESET, 0, "PIM reset error clear");

    // Mid-save
    start_transfer(XFER_GENERAL_SAVE);
    wait (rrd_next >= 40);
    pim_reset_begin();
    cycles(12);
    xfer_running = 0;
    cycles(40);
    expect_status(ST_PIM_RESET, 1, "PIM reset error after a save");
    pim_reset_end();
    while (host_status[ST_PRESENT] !== 1'b1)
      @(posedge ck_ch);
    run_transfer(XFER_GENERAL_SAVE, 1);
    run_transfer(XFER_GENERAL_RESTORE, 0);

    // Mid-restore, then a restore that must be exact
    clear_status(1 << ST_PIM_RESET);
    start_cut_restore();
    pim_reset_begin();
    cycles(12);
    xfer_running = 0;
    cycles(40);
    expect_status(ST_PIM_RESET, 1, "PIM reset error after a restore");
    pim_reset_end();
    while (host_status[ST_PRESENT] !== 1'b1)
      @(posedge ck_ch);
    run_transfer(XFER_GENERAL_RESTORE, 1);
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  task automatic finish_run();
    drain_host();
    drain_pim();
    cycles(50);
    if (items.size() != 0)
      fail($sformatf("%0d host commands never issued", items.size()));
    if (cfg_expect.size() != 0)
      fail($sformatf("%0d forwarded writes never reached the hub", cfg_expect.size()));
    $display("channel_tb: %0d host words, %0d host commands issued, %0d re-activations, %0d silent PREs",
             host_words, items_issued, reopen_acts, silent_pres);
    $display("channel_tb: %0d latency, %0d first-legal-cycle and %0d stall-count checks, %0d protocol drops",
             latency_checks, exact_checks, equation_checks, protocol_drops);
    $display("channel_tb: max owed %0d, %0d refresh breaks, a break began at a debt of at most %0d", max_owed_seen,
             breaks, break_owed_max);
    $display("channel_tb: %0d all-bank commands matched, %0d windows, %0d replays, %0d forwarded writes",
             pim_matched, top_side.windows, top_side.replays, cfg_forwarded);
    foreach (command_count[name])
      $display("channel_tb:   %-6s %0d", name, command_count[name]);
    if (errors == 0 && top_side.errors == 0 && dram_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d bench, %0d spine and %0d DRAM errors", test, errors, top_side.errors,
               dram_errors);
    $finish;
  endtask

  initial begin
    @(posedge ck_ch);
    start_run();
    wait_refresh_sync(300);
    case (test)
      "host":     run_host();
      "stall":    run_stall();
      "mrw":      run_mrw();
      "refresh":  run_refresh();
      "contend":  run_contend();
      "pim":      run_pim();
      "quiesce":  run_quiesce();
      "save":     run_save();
      "scalar":   run_scalar();
      "chreset":  run_chreset();
      "pimreset": run_pimreset();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
