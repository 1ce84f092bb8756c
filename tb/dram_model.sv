// ============================================================================
// dram_model.sv
// DRAM-side command checker and PIM registers, one channel
// ============================================================================

module dram_model #(
  parameter int  CHANNEL     = 0,
  parameter real DRIVE_DELAY = 0.1
) (
  input  logic          clock,
  input  logic          reset_n,

  input  logic [55:0]   tsv_cmd,
  input  logic [255:0]  tsv_wdata,
  output logic [255:0]  tsv_rdata,

  input  logic [5:0]    t_rcd,
  input  logic [5:0]    t_rp,
  input  logic [5:0]    t_ras,
  input  logic [5:0]    t_rc,
  input  logic [5:0]    t_rrd,
  input  logic [5:0]    t_faw,
  input  logic [5:0]    t_ccd,
  input  logic [5:0]    t_wtr,
  input  logic [5:0]    t_rtw,
  input  logic [5:0]    t_rtp,
  input  logic [5:0]    t_wr,
  input  logic [5:0]    t_rfc,
  input  logic [11:0]   refresh_interval,
  input  logic [5:0]    read_latency,
  input  logic [5:0]    write_latency,
  input  logic          refresh_check,
  input  logic          refresh_enable,

  input  logic          fill,
  input  logic [31:0]   fill_seed,

  output logic [31:0]   bank_open,
  output logic [14:0]   open_row [32],
  output logic [255:0]  general_registers [128],
  output logic [255:0]  scalar_registers [8],

  output logic          read_event,
  output logic          read_file,
  output logic [6:0]    read_index,
  output logic          write_event,
  output logic          write_file,
  output logic [6:0]    write_index,
  output logic [255:0]  write_data,

  output longint        cycle,
  output int            errors
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------

  localparam logic [2:0] ROW_NOP   = 3'd0;
  localparam logic [2:0] ROW_ACT   = 3'd1;
  localparam logic [2:0] ROW_PRE   = 3'd2;
  localparam logic [2:0] ROW_PREA  = 3'd3;
  localparam logic [2:0] ROW_REFPB = 3'd4;
  localparam logic [2:0] ROW_MRW   = 3'd5;
  localparam logic [2:0] ROW_ACTAB = 3'd6;

  localparam logic [2:0] COL_NOP   = 3'd0;
  localparam logic [2:0] COL_RD    = 3'd1;
  localparam logic [2:0] COL_WR    = 3'd2;
  localparam logic [2:0] COL_PIMAB = 3'd3;
  localparam logic [2:0] COL_RRD   = 3'd4;
  localparam logic [2:0] COL_RWR   = 3'd5;

  localparam longint NEVER          = -100000;
  localparam int     OWED_LIMIT     = 8;
  localparam int     REFRESH_SLACK  = 8;
  localparam int     RESET_NOP_WAIT = 4;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  longint act_time  [32];
  longint pre_time  [32];
  longint rd_time   [32];
  longint wr_time   [32];
  longint ref_time  [32];
  longint act_history [4];
  longint last_act;
  longint last_col;
  longint last_rd;
  longint last_wr;

  typedef struct {
    longint        due;
    logic          file;
    logic [6:0]    index;
  } access_t;

  access_t read_queue  [$];
  access_t write_queue [$];

  int     possible_ticks [32];
  int     certain_ticks  [32];
  int     refreshes      [32];
  int     early_bank;
  int     late_bank;
  longint early_next;
  longint late_next;
  int     interval;
  logic   debt_reported [32];
  logic   slots_paused;

  logic   reset_seen;
  logic   reset_acted;
  logic   running;
  logic   slots_on;
  int     reset_cycles;
  int     run_cycles;
  logic   prea_owed;
  logic   wdata_written;
  logic [255:0] wdata_last;

  logic [255:0] rdata_next;

  // --------------------------------------------------------------------------
  // Register pattern and rule checks
  // --------------------------------------------------------------------------

  function automatic logic [255:0] pattern(logic [31:0] seed, int file, int index);
    logic [31:0] state;
    logic [255:0] value;
    state = seed ^ (32'h9E37_79B9 * (index + 1)) ^ ((file != 0) ? 32'h5BD1_E995 : 32'h0);
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value[word*32 +: 32] = state;
    end
    return value;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL dram ch%0d cycle %0d (%.3f ns): %s", CHANNEL, cycle, $realtime, message);
    errors++;
  endtask

  task automatic need(longint since, logic [5:0] limit, string rule, int bank);
    if (cycle - since < longint'(limit)) begin
      if (bank < 0)
        fail($sformatf("%s violated: %0d cycles, needs %0d", rule, cycle - since, limit));
      else
        fail($sformatf("%s violated on bank %0d: %0d cycles, needs %0d", rule, bank, cycle - since, limit));
    end
  endtask

  task automatic clear_debt();
    for (int b = 0; b < 32; b++) begin
      possible_ticks[b] = 0;
      certain_ticks[b]  = 0;
      refreshes[b]      = 0;
      debt_reported[b]  = 1'b0;
    end
  endtask

  task automatic clear_state();
    bank_open  = '0;
    for (int b = 0; b < 32; b++) begin
      act_time[b]       = NEVER;
      pre_time[b]       = NEVER;
      rd_time[b]        = NEVER;
      wr_time[b]        = NEVER;
      ref_time[b]       = NEVER;
      open_row[b]       = '0;
    end
    clear_debt();
    for (int i = 0; i < 4; i++)
      act_history[i] = NEVER;
    last_act = NEVER;
    last_col = NEVER;
    last_rd  = NEVER;
    last_wr  = NEVER;
    read_queue.delete();
    write_queue.delete();
  endtask

  // --------------------------------------------------------------------------
  // Row commands
  // --------------------------------------------------------------------------

  task automatic activate_checks(int bank);
    need(pre_time[bank], t_rp,  "tRP",    bank);
    need(act_time[bank], t_rc,  "tRC",    bank);
    need(ref_time[bank], t_rfc, "tRFCpb", bank);
  endtask

  task automatic count_activate();
    need(last_act, t_rrd, "tRRD", -1);
    if (cycle - act_history[3] < longint'(t_faw))
      fail($sformatf("tFAW violated: fifth ACT %0d cycles after the first, needs %0d",
                     cycle - act_history[3], t_faw));
    act_history[3] = act_history[2];
    act_history[2] = act_history[1];
    act_history[1] = act_history[0];
    act_history[0] = cycle;
    last_act = cycle;
  endtask

  task automatic precharge(int bank);
    need(act_time[bank], t_ras, "tRAS", bank);
    need(rd_time[bank],  t_rtp, "tRTP", bank);
    need(wr_time[bank],  t_wr,  "tWR",  bank);
    bank_open[bank] = 1'b0;
    pre_time[bank]  = cycle;
  endtask

  task automatic refresh(int bank);
    if (bank_open[bank])
      fail($sformatf("REFPB to open bank %0d", bank));
    need(pre_time[bank], t_rp,  "tRP before REFPB",    bank);
    need(ref_time[bank], t_rfc, "tRFCpb before REFPB", bank);
    ref_time[bank] = cycle;
    if (refreshes[bank] < possible_ticks[bank])
      refreshes[bank]++;
  endtask

  task automatic row_command(logic [27:0] row_half);
    logic [2:0]  op;
    int          bank;
    logic [14:0] row;
    op   = row_half[27:25];
    bank = int'(row_half[24:20]);
    row  = row_half[19:5];

    case (op)
      ROW_NOP: begin
        if (row_half[24:0] != '0)
          fail($sformatf("row NOP with nonzero fields %h", row_half));
      end

      ROW_ACT: begin
        if (row_half[4:0] != '0)
          fail($sformatf("ACT with nonzero low bits %h", row_half));
        if (bank_open[bank])
          fail($sformatf("ACT to open bank %0d (row %h open, ACT row %h)", bank, open_row[bank], row));
        activate_checks(bank);
        count_activate();
        bank_open[bank] = 1'b1;
        open_row[bank]  = row;
        act_time[bank]  = cycle;
      end

      ROW_ACTAB: begin
        if (row_half[24:20] != '0 || row_half[4:0] != '0)
          fail($sformatf("ACTAB with nonzero bank or low bits %h", row_half));
        if (bank_open != '0)
          fail($sformatf("ACTAB with banks open %h", bank_open));
        for (int b = 0; b < 32; b++)
          activate_checks(b);
        count_activate();
        bank_open = '1;
        for (int b = 0; b < 32; b++) begin
          open_row[b] = row;
          act_time[b] = cycle;
        end
      end

      ROW_PRE: begin
        if (row_half[19:0] != '0)
          fail($sformatf("PRE with nonzero low bits %h", row_half));
        if (bank_open[bank])
          precharge(bank);
      end

      ROW_PREA: begin
        if (row_half[24:0] != '0)
          fail($sformatf("PREA with nonzero fields %h", row_half));
        for (int b = 0; b < 32; b++)
          if (bank_open[b])
            precharge(b);
      end

      ROW_REFPB: begin
        if (row_half[19:0] != '0)
          fail($sformatf("REFPB with nonzero low bits %h", row_half));
        refresh(bank);
      end

      ROW_MRW: begin
        if (row_half[0] != 1'b0)
          fail($sformatf("MRW with nonzero bit 0 %h", row_half));
        if (row_half[24])
          fail($sformatf("MRW to controller address %h reached the DRAM", row_half[24:17]));
      end

      default:
        fail($sformatf("reserved row opcode %0d", op));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Column commands
  // --------------------------------------------------------------------------

  task automatic column_command(logic [27:0] col_half);
    logic [2:0] op;
    int         bank;
    logic [6:0] index;
    logic [2:0] file;
    op    = col_half[27:25];
    bank  = int'(col_half[24:20]);
    index = col_half[19:13];
    file  = col_half[12:10];

    // A read is RD, PIMAB or RRD and a write is WR or RWR
    if (op != COL_NOP)
      need(last_col, t_ccd, "tCCD", -1);
    if (op == COL_RD || op == COL_PIMAB || op == COL_RRD)
      need(last_wr, t_wtr, "tWTR", -1);
    if (op == COL_WR || op == COL_RWR)
      need(last_rd, t_rtw, "tRTW", -1);

    case (op)
      COL_NOP: ;

      COL_RD, COL_WR: begin
        if (!bank_open[bank])
          fail($sformatf("%s to closed bank %0d", op == COL_RD ? "RD" : "WR", bank));
        need(act_time[bank], t_rcd, "tRCD", bank);
        if (op == COL_RD)
          rd_time[bank] = cycle;
        else
          wr_time[bank] = cycle;
      end

      COL_PIMAB: begin
        if (bank_open != '1)
          fail($sformatf("PIMAB with banks closed %h", ~bank_open));
        for (int b = 0; b < 32; b++) begin
          need(act_time[b], t_rcd, "tRCD before PIMAB", b);
          rd_time[b] = cycle;
        end
      end

      COL_RRD, COL_RWR: begin
        if (file > 3'd1)
          fail($sformatf("register access to file %0d", file));
        else if (file == 3'd1 && index > 7'd7)
          fail($sformatf("scalar register index %0d out of range", index));
        else if (op == COL_RRD) begin
          foreach (read_queue[i])
            if (read_queue[i].due == cycle + longint'(read_latency))
              fail("two register reads return in one cycle");
          read_queue.push_back('{cycle + longint'(read_latency), file[0], index});
        end else begin
          write_queue.push_back('{cycle + longint'(write_latency), file[0], index});
        end
      end

      default:
        fail($sformatf("reserved column opcode %0d", op));
    endcase

    if (op != COL_NOP)
      last_col = cycle;
    if (op == COL_RD || op == COL_PIMAB || op == COL_RRD)
      last_rd = cycle;
    if (op == COL_WR || op == COL_RWR)
      last_wr = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Refresh debt
  // --------------------------------------------------------------------------

  // Every slot of refresh_interval cycles makes the next bank owe one refresh.
  // The partition's slot phase is not visible, so two slot streams bound it:
  // the early one may count a slot first, the late one counts it surely.
  // A refresh counts while the early stream says the bank may owe, and the
  // limit is checked against the late stream.
  task automatic refresh_slots();
    // With refresh disabled the host owns refresh and no slot accrues. On
    // enable both streams restart as they do on a release.
    if (!refresh_enable) begin
      slots_paused = 1'b1;
      return;
    end
    if (slots_paused) begin
      slots_paused = 1'b0;
      early_next   = cycle + 1;
      late_next    = cycle + interval + REFRESH_SLACK;
    end

    if (int'(refresh_interval) != interval) begin
      interval = int'(refresh_interval);
      if (early_next > cycle + 1)
        early_next = cycle + 1;
      if (late_next < cycle + interval + REFRESH_SLACK)
        late_next = cycle + interval + REFRESH_SLACK;
    end

    while (early_next <= cycle) begin
      possible_ticks[early_bank]++;
      early_bank = (early_bank + 1) % 32;
      early_next += interval;
    end

    while (late_next <= cycle) begin
      certain_ticks[late_bank]++;
      late_bank = (late_bank + 1) % 32;
      late_next += interval;
    end
  endtask

  task automatic debt_check();
    for (int b = 0; b < 32; b++) begin
      if (refresh_check && !debt_reported[b] && certain_ticks[b] - refreshes[b] > OWED_LIMIT) begin
        fail($sformatf("bank %0d owes %0d refreshes, limit %0d", b, certain_ticks[b] - refreshes[b], OWED_LIMIT));
        debt_reported[b] = 1'b1;
      end
    end
  endtask

  // Every slot that surely accrued must reach the DRAM as a REFPB. Once the
  // partition has had time to pay, a bank still owing more than the slack
  // has lost refreshes.
  task automatic paid_check(int slack);
    for (int b = 0; b < 32; b++)
      if (certain_ticks[b] - refreshes[b] > slack)
        fail($sformatf("bank %0d: %0d refreshes accrued, %0d issued, %0d never reached the DRAM", b,
                       certain_ticks[b], refreshes[b], certain_ticks[b] - refreshes[b]));
  endtask

  function automatic int max_debt();
    int value = 0;
    for (int b = 0; b < 32; b++)
      if (certain_ticks[b] - refreshes[b] > value)
        value = certain_ticks[b] - refreshes[b];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Register returns and captures
  // --------------------------------------------------------------------------

  task automatic register_traffic();
    read_event  <= 1'b0;
    write_event <= 1'b0;
    wdata_written = 1'b0;

    while (write_queue.size() > 0 && write_queue[0].due <= cycle) begin
      access_t access = write_queue.pop_front();
      if (access.file)
        scalar_registers[access.index[2:0]] = tsv_wdata;
      else
        general_registers[access.index] = tsv_wdata;
      write_event  <= 1'b1;
      write_file   <= access.file;
      write_index  <= access.index;
      write_data   <= tsv_wdata;
      wdata_written = 1'b1;
    end

    rdata_next = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < read_queue.size(); i++) begin
      if (read_queue[i].due == cycle + 1) begin
        rdata_next = read_queue[i].file ? scalar_registers[read_queue[i].index[2:0]]
                                        : general_registers[read_queue[i].index];
        read_event <= 1'b1;
        read_file  <= read_queue[i].file;
        read_index <= read_queue[i].index;
      end
    end
    while (read_queue.size() > 0 && read_queue[0].due <= cycle + 1)
      void'(read_queue.pop_front());
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------

  initial begin
    cycle        = 0;
    errors       = 0;
    reset_seen   = 1'b0;
    reset_acted  = 1'b0;
    running      = 1'b0;
    slots_on     = 1'b0;
    slots_paused = 1'b0;
    reset_cycles = 0;
    run_cycles   = 0;
    prea_owed    = 1'b0;
    wdata_last   = '0;
    interval     = 109;
    read_event   = 1'b0;
    write_event  = 1'b0;
    write_file   = 1'b0;
    write_index  = '0;
    write_data   = '0;
    read_file    = 1'b0;
    read_index   = '0;
    tsv_rdata    = '0;
    rdata_next   = '0;
    clear_state();
    for (int i = 0; i < 128; i++)
      general_registers[i] = pattern(32'(CHANNEL), 0, i);
    for (int i = 0; i < 8; i++)
      scalar_registers[i] = pattern(32'(CHANNEL), 1, i);
  end

  always @(posedge clock) begin
    cycle++;

    if (fill) begin
      for (int i = 0; i < 128; i++)
        general_registers[i] = pattern(fill_seed, 0, i);
      for (int i = 0; i < 8; i++)
        scalar_registers[i] = pattern(fill_seed, 1, i);
    end

    // The partition restarts its slot round at bank 0 on every release, so
    // both streams restart there. The counts carry over.
    if (reset_n && !running && reset_seen) begin
      running      = 1'b1;
      run_cycles   = 0;
      interval     = int'(refresh_interval);
      early_bank   = 0;
      late_bank    = 0;
      early_next   = cycle;
      late_next    = cycle + interval + REFRESH_SLACK;
      slots_on     = 1'b1;
    end

    if (!reset_n) begin
      reset_seen = 1'b1;
      running    = 1'b0;
      prea_owed  = 1'b1;
      reset_cycles++;
      if (reset_cycles > RESET_NOP_WAIT)
        reset_acted = 1'b1;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end

    // The DRAM keeps its rows and its refresh debt through a controller
    // reset, so commands are checked in reset as well and the debt is
    // never cleared. Commands may still issue until the reset reaches the
    // issue register. Before the first reset has reached it, the issue
    // register holds whatever the flops woke up with, so nothing is judged.
    if (slots_on)
      refresh_slots();

    if (!reset_n && reset_cycles > RESET_NOP_WAIT) begin
      if (tsv_cmd != '0)
        fail($sformatf("tsv_cmd %h during reset, expected NOP", tsv_cmd));
    end else if (reset_acted) begin
      if ($isunknown(tsv_cmd))
        fail($sformatf("unknown bits on tsv_cmd %h", tsv_cmd));

      if (running && prea_owed && tsv_cmd != '0) begin
        if (tsv_cmd[27:25] != ROW_PREA || tsv_cmd[55:53] != COL_NOP)
          fail($sformatf("first command after reset is %h, expected PREA", tsv_cmd));
        prea_owed = 1'b0;
      end

      begin
        logic [27:0] row_half;
        logic [27:0] col_half;
        logic [31:0] row_banks;
        logic [31:0] col_banks;
        row_half  = tsv_cmd[27:0];
        col_half  = tsv_cmd[55:28];
        row_banks = '0;
        col_banks = '0;
        case (row_half[27:25])
          ROW_ACT, ROW_PRE, ROW_REFPB: row_banks[row_half[24:20]] = 1'b1;
          ROW_PREA, ROW_ACTAB:         row_banks = '1;
          default: ;
        endcase
        case (col_half[27:25])
          COL_RD, COL_WR: col_banks[col_half[24:20]] = 1'b1;
          COL_PIMAB:      col_banks = '1;
          default: ;
        endcase
        if ((row_banks & col_banks) != '0)
          fail($sformatf("row and column command to one bank in one cycle: %h", tsv_cmd));

        row_command(row_half);
        column_command(col_half);
      end
    end

    register_traffic();
    if (running && run_cycles > RESET_NOP_WAIT + 4 && !wdata_written && tsv_wdata !== wdata_last)
      fail("tsv_wdata changed outside the data cycle of an RWR");
    if (slots_on)
      debt_check();
    wdata_last = tsv_wdata;
  end

  always @(posedge clock) begin
    #(DRIVE_DELAY);
    tsv_rdata = rdata_next;
  end

endmodule
