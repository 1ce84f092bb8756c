// ============================================================================
// windsock_model.sv
// Transaction-level reference model of the Windsock-PRA top
// ============================================================================

package windsock_model;

  // --------------------------------------------------------------------------
  // Command word
  // --------------------------------------------------------------------------

  localparam logic [2:0] ROW_NOP   = 3'd0;
  localparam logic [2:0] ROW_ACT   = 3'd1;
  localparam logic [2:0] ROW_PRE   = 3'd2;
  localparam logic [2:0] ROW_PREA  = 3'd3;
  localparam logic [2:0] ROW_REFPB = 3'd4;
  localparam logic [2:0] ROW_MRW   = 3'd5;
  localparam logic [2:0] ROW_ACTAB = 3'd6;
  localparam logic [2:0] ROW_RSVD  = 3'd7;

  localparam logic [2:0] COL_NOP   = 3'd0;
  localparam logic [2:0] COL_RD    = 3'd1;
  localparam logic [2:0] COL_WR    = 3'd2;
  localparam logic [2:0] COL_PIMAB = 3'd3;
  localparam logic [2:0] COL_RRD   = 3'd4;
  localparam logic [2:0] COL_RWR   = 3'd5;
  localparam logic [2:0] COL_RSVD  = 3'd6;

  function automatic logic [27:0] act(int bank, int row);
    return {ROW_ACT, 5'(bank), 15'(row), 5'd0};
  endfunction

  function automatic logic [27:0] pre(int bank);
    return {ROW_PRE, 5'(bank), 20'd0};
  endfunction

  function automatic logic [27:0] prea();
    return {ROW_PREA, 25'd0};
  endfunction

  function automatic logic [27:0] refpb(int bank);
    return {ROW_REFPB, 5'(bank), 20'd0};
  endfunction

  function automatic logic [27:0] mrw(int address, int data);
    return {ROW_MRW, 8'(address), 16'(data), 1'b0};
  endfunction

  function automatic logic [27:0] actab(int row);
    return {ROW_ACTAB, 5'd0, 15'(row), 5'd0};
  endfunction

  function automatic logic [27:0] rd(int bank, int column);
    return {COL_RD, 5'(bank), 7'(column), 3'd0, 10'd0};
  endfunction

  function automatic logic [27:0] wr(int bank, int column);
    return {COL_WR, 5'(bank), 7'(column), 3'd0, 10'd0};
  endfunction

  function automatic logic [27:0] column_op(logic [2:0] op, int bank, int index, int func);
    return {op, 5'(bank), 7'(index), 3'(func), 10'd0};
  endfunction

  function automatic logic [55:0] command(logic [27:0] row_half, logic [27:0] col_half);
    return {col_half, row_half};
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam int MR_TRCD   = 'h80;
  localparam int MR_TRP    = 'h81;
  localparam int MR_TRAS   = 'h82;
  localparam int MR_TRC    = 'h83;
  localparam int MR_TRRD   = 'h84;
  localparam int MR_TFAW   = 'h85;
  localparam int MR_TCCD   = 'h86;
  localparam int MR_TWTR   = 'h87;
  localparam int MR_TRTW   = 'h88;
  localparam int MR_TRTP   = 'h89;
  localparam int MR_TWR    = 'h8A;
  localparam int MR_TRFC   = 'h8B;
  localparam int MR_REFI   = 'h8C;
  localparam int MR_RL     = 'h8D;
  localparam int MR_WL     = 'h8E;
  localparam int MR_POLICY = 'h8F;
  localparam int MR_XFER   = 'h90;
  localparam int MR_CLEAR  = 'h91;

  localparam int GR_KADDR  = 'hC0;
  localparam int GR_KDATA0 = 'hC1;
  localparam int GR_KDATA1 = 'hC2;
  localparam int GR_KDATA2 = 'hC3;
  localparam int GR_KSTART = 'hC4;

  localparam int XFER_GENERAL_SAVE    = 0;
  localparam int XFER_GENERAL_RESTORE = 1;
  localparam int XFER_SCALAR_SAVE     = 2;
  localparam int XFER_SCALAR_RESTORE  = 3;

  localparam int ST_PRESENT  = 0;
  localparam int ST_PIM_MODE = 1;
  localparam int ST_BUSY     = 2;
  localparam int ST_DONE     = 3;
  localparam int ST_PIM_RST  = 4;
  localparam int ST_ABORTED  = 5;
  localparam int ST_PROTOCOL = 6;
  localparam int ST_URGENT   = 7;

  typedef struct {
    int rcd, rp, ras, rc, rrd, faw, ccd, wtr, rtw, rtp, wr, rfc;
    int refi, rl, wl;
  } timing_t;

  function automatic timing_t reset_timing();
    timing_t t;
    t.rcd = 14; t.rp  = 14; t.ras = 33; t.rc  = 47;
    t.rrd = 4;  t.faw = 16; t.ccd = 2;  t.wtr = 8;
    t.rtw = 6;  t.rtp = 5;  t.wr  = 16; t.rfc = 32;
    t.refi = 109; t.rl = 16; t.wl = 4;
    return t;
  endfunction

  // Values a partition register holds after a write of data
  function automatic int stored_timing(int data);
    if (data < 2)  return 2;
    if (data > 63) return 63;
    return data;
  endfunction

  function automatic int stored_interval(int data);
    if ((data & 'hFFF) < 2) return 2;
    return data & 'hFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Kernel instructions and their all-bank expansion
  // --------------------------------------------------------------------------

  localparam logic [2:0] KOP_END  = 3'd0;
  localparam logic [2:0] KOP_ACT  = 3'd1;
  localparam logic [2:0] KOP_COL  = 3'd2;
  localparam logic [2:0] KOP_PRE  = 3'd3;
  localparam logic [2:0] KOP_LOOP = 3'd4;
  localparam logic [2:0] KOP_NOP  = 3'd5;

  function automatic logic [45:0] k_end();
    return {KOP_END, 43'd0};
  endfunction

  function automatic logic [45:0] k_act(int row);
    return {KOP_ACT, 28'd0, 15'(row)};
  endfunction

  function automatic logic [45:0] k_col(int op, int first, int repeats);
    return {KOP_COL, 16'd0, 3'(op), 1'b0, 8'(repeats), 8'd0, 7'(first)};
  endfunction

  function automatic logic [45:0] k_pre();
    return {KOP_PRE, 43'd0};
  endfunction

  function automatic logic [45:0] k_loop(int target, int count);
    return {KOP_LOOP, 30'd0, 8'(count), 5'(target)};
  endfunction

  function automatic logic [45:0] k_nop();
    return {KOP_NOP, 43'd0};
  endfunction

  typedef enum int {K_ACTAB, K_PIMAB, K_PREAB, K_END} kernel_kind_t;

  typedef struct {
    kernel_kind_t kind;
    int           row;
    int           column;
    int           op;
    bit           first;
    bit           silent;
    int           entry;
  } kernel_item_t;

  typedef logic [45:0] kernel_program_t [32];
  typedef kernel_item_t kernel_list_t [$];

  function automatic string item_text(kernel_item_t item);
    case (item.kind)
      K_ACTAB: return $sformatf("ACTAB row %h (entry %0d)", item.row, item.entry);
      K_PIMAB: return $sformatf("PIMAB column %0d op %0d (entry %0d)", item.column, item.op, item.entry);
      K_PREAB: return $sformatf("PREAB (entry %0d)", item.entry);
      default: return $sformatf("END (entry %0d)", item.entry);
    endcase
  endfunction

  // A LOOP re-arms its count when it falls through, so an outer loop can
  // run an inner one again. A PIMAB with no row of the kernel open
  // completes without a DRAM command and is marked silent.
  function automatic kernel_list_t expand(kernel_program_t kernel);
    kernel_list_t list;
    int pc;
    int left [32];
    bit row_open;
    for (int i = 0; i < 32; i++)
      left[i] = -1;
    pc = 0;
    row_open = 0;
    while (list.size() < 20000) begin
      logic [45:0]  word;
      kernel_item_t item;
      word       = kernel[pc];
      item.entry = pc;
      item.row   = 0;
      item.column = 0;
      item.op    = 0;
      item.first = 0;
      item.silent = 0;
      case (word[45:43])
        KOP_END: begin
          item.kind = K_END;
          list.push_back(item);
          return list;
        end
        KOP_ACT: begin
          item.kind = K_ACTAB;
          item.row  = int'(word[14:0]);
          list.push_back(item);
          row_open = 1;
          pc++;
        end
        KOP_COL: begin
          item.kind   = K_PIMAB;
          item.op     = int'(word[26:24]);
          item.silent = !row_open;
          for (int r = 0; r <= int'(word[22:15]); r++) begin
            item.column = (int'(word[6:0]) + r) % 128;
            item.first  = (r == 0);
            list.push_back(item);
          end
          pc++;
        end
        KOP_PRE: begin
          item.kind = K_PREAB;
          list.push_back(item);
          row_open = 0;
          pc++;
        end
        KOP_LOOP: begin
          if (left[pc] < 0)
            left[pc] = int'(word[12:5]);
          if (left[pc] > 0) begin
            left[pc]--;
            pc = int'(word[4:0]);
          end else begin
            left[pc] = -1;
            pc++;
          end
        end
        default:
          pc++;
      endcase
      pc = pc % 32;
    end
    return list;
  endfunction

  // A window can resume a kernel only while the ACTAB of its open row is in
  // the 256-entry replay log, so a kernel may send at most 255 commands
  // after an ACT before its next ACT, PRE or END (interface, section 5).
  localparam int KERNEL_COMMANDS_AFTER_ACT = 255;

  function automatic string kernel_rule(kernel_list_t list);
    int after_act = -1;
    foreach (list[i]) begin
      if (list[i].kind inside {K_ACTAB, K_PREAB, K_END}) begin
        after_act = (list[i].kind == K_ACTAB) ? 0 : -1;
        continue;
      end
      if (after_act >= 0)
        after_act++;
      if (after_act > KERNEL_COMMANDS_AFTER_ACT)
        return $sformatf("kernel sends %0d commands after the ACTAB of entry %0d, at most %0d are allowed",
                         after_act, list[i].entry, KERNEL_COMMANDS_AFTER_ACT);
    end
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Host command halves expected on tsv_cmd
  // --------------------------------------------------------------------------

  typedef struct {
    bit          is_row;
    bit          last;
    logic [27:0] half;
    int          command_number;
    longint      sent;
    longint      stalls;
  } host_item_t;

  function automatic string half_text(bit is_row, logic [27:0] half);
    if (is_row) begin
      case (half[27:25])
        ROW_NOP:   return "NOP";
        ROW_ACT:   return $sformatf("ACT bank %0d row %h", half[24:20], half[19:5]);
        ROW_PRE:   return $sformatf("PRE bank %0d", half[24:20]);
        ROW_PREA:  return "PREA";
        ROW_REFPB: return $sformatf("REFPB bank %0d", half[24:20]);
        ROW_MRW:   return $sformatf("MRW %h data %h", half[24:17], half[16:1]);
        ROW_ACTAB: return $sformatf("ACTAB row %h", half[19:5]);
        default:   return $sformatf("row op %0d", half[27:25]);
      endcase
    end
    case (half[27:25])
      COL_NOP:   return "NOP";
      COL_RD:    return $sformatf("RD bank %0d column %0d", half[24:20], half[19:13]);
      COL_WR:    return $sformatf("WR bank %0d column %0d", half[24:20], half[19:13]);
      COL_PIMAB: return $sformatf("PIMAB column %0d op %0d", half[19:13], half[12:10]);
      COL_RRD:   return $sformatf("RRD file %0d index %0d", half[12:10], half[19:13]);
      COL_RWR:   return $sformatf("RWR file %0d index %0d", half[12:10], half[19:13]);
      default:   return $sformatf("column op %0d", half[27:25]);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Refresh debt and the head of the host queue
  // --------------------------------------------------------------------------

  localparam int OWED_URGENT   = 4;
  localparam int OWED_BREAK    = 6;
  localparam int OWED_MAX      = 8;
  localparam int SLOT_SLACK    = 8;
  localparam int STATUS_SETTLE = 4;

  // A partition write or a word with a protocol error, acting at the head
  typedef struct {
    int     address;
    int     data;
    bit     error;
    longint sent;
    longint stalls;
  } head_event_t;

  // --------------------------------------------------------------------------
  // Channel checker
  // --------------------------------------------------------------------------

  class channel_checker;

    int channel;

    // Host stream
    host_item_t   expected [$];
    int           command_number;
    bit           host_open [32];
    int           host_row  [32];
    bit           refresh_close [32];
    longint       refresh_time  [32];
    int           refresh_meetings;
    int           reactivations;
    int           meeting_window;

    // Two-half words
    int           pair_number;
    longint       pair_row_cycle;
    bit           pair_together;

    // Issue-cycle equation
    longint       stall_total;
    bit           relaxed;
    int           delays [int];
    int           delayed;
    int           longest_delay;

    // Window state and column readiness, set by the bench every cycle
    bit           window_settled;
    bit           transfer_busy;
    bit           column_free;

    // Bank state seen on tsv_cmd
    bit           dram_open [32];
    int           dram_row  [32];
    bit           kernel_rows;

    // Refresh debt bounds. The partition's slot phase is not visible, so an
    // early and a late slot stream bound it, as in the DRAM model, and each
    // bank's debt lies between debt_low and debt_high. debt_sure is the low
    // bound without the limit of 8, which the partition may reach only in
    // its start-up.
    bit           refresh_on;
    longint       policy_cycle;
    int           refi;
    longint       early_next;
    longint       late_next;
    int           early_bank;
    int           late_bank;
    int           debt_high [32];
    int           debt_low  [32];
    int           debt_sure [32];
    int           debt_peak;
    bit           starting;
    int           low_urgent_run;
    int           high_calm_run;
    longint       late_skip;
    longint       break_wait;
    int           break_limit;

    // Head of the host queue
    head_event_t  head_events [$];
    bit           protocol_flag;
    longint       protocol_cycle;

    // Kernel
    kernel_item_t items [$];
    int           index;
    bit           active;
    bit           aborted;
    bit           row_open;
    int           row;
    bit           replay_owed;
    int           replays;
    int           breaks;
    bit           break_open;
    bit           break_window;
    bit           reopen_maybe;
    int           maybe_index;
    int           window_preas;
    longint       first_pimab;
    longint       last_pimab;

    // Register transfers
    int           xfer_op;
    int           xfer_next;
    int           xfer_count;
    bit           xfer_cut;
    longint       last_rrd;
    longint       last_rwr;
    int           rrd_gap_min;
    int           rwr_gap_max;
    logic [255:0] general_image [128];
    logic [255:0] scalar_image  [8];
    logic [255:0] pending_image [128];
    bit           general_valid;
    bit           scalar_valid;
    int           write_latency;
    int           read_latency;
    longint       capture_due [$];
    int           capture_file [$];
    int           capture_index [$];
    int           restored;

    function new(int channel);
      this.channel = channel;
      command_number     = 0;
      xfer_op      = -1;
      general_valid = 0;
      scalar_valid  = 0;
      write_latency = 4;
      read_latency  = 16;
      meeting_window = 36;
      stall_total    = 0;
      relaxed        = 0;
      delayed        = 0;
      longest_delay  = 0;
      window_settled = 0;
      transfer_busy  = 0;
      column_free    = 0;
      debt_peak      = 0;
      break_limit    = 41;
      refi           = 109;
      reset_link();
      active       = 0;
      aborted      = 0;
      items.delete();
    endfunction

    // Channel reset: the partition forgets its queue, bank table and transfer
    function void reset_link();
      expected.delete();
      for (int b = 0; b < 32; b++) begin
        host_open[b]     = 0;
        host_row[b]      = 0;
        dram_open[b]     = 0;
        dram_row[b]      = 0;
        refresh_close[b] = 0;
        refresh_time[b]  = -100000;
      end
      kernel_rows = 0;
      replay_owed = 0;
      break_open  = 0;
      reopen_maybe = 0;
      row_open    = 0;
      pair_number = -1;
      head_events.delete();
      protocol_flag  = 0;
      protocol_cycle = -1000;
      xfer_op     = -1;
      xfer_cut    = 0;
      capture_due.delete();
      capture_file.delete();
      capture_index.delete();
      write_latency = 4;
      read_latency  = 16;
    endfunction

    // ------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------

    function void host_sent(logic [55:0] cmd, longint cycle, bit error = 0);
      host_item_t  item;
      head_event_t event_item;
      logic [27:0] row_half;
      logic [27:0] col_half;
      row_half = cmd[27:0];
      col_half = cmd[55:28];
      item.command_number = command_number;
      item.sent     = cycle;
      item.stalls   = stall_total;
      if (error || (row_half[27:25] == ROW_MRW && row_half[24])) begin
        event_item.address = (row_half[27:25] == ROW_MRW && row_half[24]) ? int'(row_half[24:17]) : -1;
        event_item.data    = int'(row_half[16:1]);
        event_item.error   = error;
        event_item.sent    = cycle;
        event_item.stalls  = stall_total;
        head_events.push_back(event_item);
      end
      if (row_half[27:25] != ROW_NOP && !(row_half[27:25] == ROW_MRW && row_half[24])) begin
        item.is_row = 1;
        item.last   = (col_half[27:25] == COL_NOP);
        item.half   = row_half;
        expected.push_back(item);
      end
      if (col_half[27:25] != COL_NOP) begin
        item.is_row = 0;
        item.last   = 1;
        item.half   = col_half;
        expected.push_back(item);
      end
      command_number++;
    endfunction

    function int host_pending();
      return expected.size();
    endfunction

    // ------------------------------------------------------------------
    // Issue-cycle equation
    // ------------------------------------------------------------------

    // A command sent in cycle n issues on tsv_cmd_chN in cycle n + 4 + S,
    // where S counts the cycles m with n <= m <= issue - 1 in which
    // host_stall was 1. The send cycle n counts, because a stall in cycle n
    // reports a hold in cycle n - 1, which still delays the slot sent in n.
    // stall_total holds the stall cycles up to the cycle before the one
    // being observed.
    function void stall_seen(logic stall);
      if (stall === 1'b1)
        stall_total++;
    endfunction

    function longint due(host_item_t item);
      return item.sent + 4 + (stall_total - item.stalls);
    endfunction

    function string host_issued(longint now);
      host_item_t item;
      int         delay;
      item = expected.pop_front();
      host_apply(item);
      if (!item.last)
        return "";
      delay = int'(stall_total - item.stalls);
      delays[item.command_number] = delay;
      if (delay > 0)
        delayed++;
      if (delay > longest_delay)
        longest_delay = delay;
      if (!relaxed && due(item) != now)
        return $sformatf("host command %0d (%s) sent in cycle %0d issued in cycle %0d, the equation gives %0d (S = %0d)",
                         item.command_number, half_text(item.is_row, item.half), item.sent, now, due(item), delay);
      return "";
    endfunction

    function string overdue(longint now);
      if (relaxed)
        return "";
      foreach (expected[i]) begin
        if (expected[i].last) begin
          if (due(expected[i]) <= now)
            return $sformatf("host command %0d (%s) sent in cycle %0d not issued in cycle %0d as the equation gives (S = %0d)",
                             expected[i].command_number, half_text(expected[i].is_row, expected[i].half),
                             expected[i].sent, due(expected[i]), stall_total - expected[i].stalls);
          break;
        end
      end
      return "";
    endfunction

    // Apply a consumed host half to the host view
    function void host_apply(host_item_t item);
      if (!item.is_row)
        return;
      case (item.half[27:25])
        ROW_ACT: begin
          host_open[item.half[24:20]] = 1;
          host_row[item.half[24:20]]  = int'(item.half[19:5]);
        end
        ROW_PRE:  host_open[item.half[24:20]] = 0;
        ROW_PREA: for (int b = 0; b < 32; b++) host_open[b] = 0;
        default: ;
      endcase
    endfunction

    // Host halves the partition completes without a DRAM command
    function void skip_silent();
      while (expected.size() > 0 && expected[0].is_row) begin
        logic [27:0] half;
        bit          any_open;
        half = expected[0].half;
        any_open = 0;
        for (int b = 0; b < 32; b++)
          any_open |= dram_open[b];
        if (half[27:25] == ROW_PRE && !dram_open[half[24:20]] && host_open[half[24:20]])
          host_apply(expected.pop_front());
        else if (half[27:25] == ROW_PREA && !any_open)
          host_apply(expected.pop_front());
        else
          break;
      end
    endfunction

    function bit next_is(int offset, bit is_row, logic [27:0] half);
      if (expected.size() <= offset)
        return 0;
      return expected[offset].is_row == is_row && expected[offset].half == half;
    endfunction

    // First expected column half and whether its command is at the head
    function bit reopen_allowed(int bank);
      foreach (expected[i])
        if (!expected[i].is_row)
          return expected[i].command_number == expected[0].command_number && int'(expected[i].half[24:20]) == bank;
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // Head of the host queue
    // ------------------------------------------------------------------

    // Partition writes and protocol errors act when their word leaves the
    // head, 2 + S cycles after it was sent. A STATUS clear and an error in
    // one word leave the error set.
    function void head_step(longint head);
      while (head_events.size() > 0 &&
             head - head_events[0].sent - 2 >= stall_total - head_events[0].stalls) begin
        head_event_t event_item;
        event_item = head_events.pop_front();
        if (event_item.address == MR_POLICY)
          policy_written(head, event_item.data[0]);
        if (event_item.address == MR_REFI)
          interval_written(head, stored_interval(event_item.data));
        if (event_item.address == MR_CLEAR && event_item.data[ST_PROTOCOL] && protocol_flag) begin
          protocol_flag  = 0;
          protocol_cycle = head;
        end
        if (event_item.error && !protocol_flag) begin
          protocol_flag  = 1;
          protocol_cycle = head;
        end
      end
    endfunction

    function string protocol_check(longint now, logic flag);
      if (now - protocol_cycle <= STATUS_SETTLE || flag === protocol_flag)
        return "";
      if (protocol_flag)
        return "protocol error flag not set after the erroneous word left the head of the host queue";
      return "protocol error flag set with no erroneous word past the head since the last STATUS clear";
    endfunction

    // ------------------------------------------------------------------
    // Refresh debt
    // ------------------------------------------------------------------

    // The partition leaves reset owing the limit on every bank and restarts
    // its slot round at bank 0 with refresh enabled at REFI 109.
    function void refresh_restart(longint cycle);
      refi           = 109;
      refresh_on     = 1;
      policy_cycle   = cycle;
      early_bank     = 0;
      late_bank      = 0;
      early_next     = cycle;
      late_next      = cycle + refi + SLOT_SLACK;
      starting       = 1;
      late_skip      = cycle;
      low_urgent_run = 0;
      high_calm_run  = 0;
      break_wait     = -1;
      for (int b = 0; b < 32; b++) begin
        debt_high[b] = OWED_MAX;
        debt_low[b]  = OWED_MAX;
        debt_sure[b] = OWED_MAX;
      end
    endfunction

    // Start-up ends a few cycles after the last bank has paid, so a bank
    // owes at most one slot then. The late stream still carries slots that
    // the start-up may have absorbed at the limit, and they are not counted.
    function void startup_done(longint cycle);
      starting  = 0;
      late_skip = cycle + refi + SLOT_SLACK + 4;
      for (int b = 0; b < 32; b++) begin
        if (debt_high[b] > 1)
          debt_high[b] = 1;
        debt_sure[b] = debt_low[b];
      end
    endfunction

    // With refresh disabled no slot accrues and the debt is kept. On enable
    // the early stream may count at once and the late one a full interval on.
    function void policy_written(longint head, bit enable);
      if (enable && !refresh_on) begin
        early_next = head + 1;
        late_next  = head + refi + SLOT_SLACK;
      end
      if (enable != refresh_on)
        policy_cycle = head;
      refresh_on = enable;
    endfunction

    // A new interval is loaded at the next slot
    function void interval_written(longint head, int value);
      refi = value;
      if (late_next < head + value + 2)
        late_next = head + value + 2;
    endfunction

    function void slot_step(longint cycle);
      if (!refresh_on)
        return;
      while (early_next <= cycle) begin
        debt_high[early_bank]++;
        early_bank = (early_bank + 1) % 32;
        early_next += refi;
      end
      while (late_next <= cycle) begin
        if (!starting && cycle >= late_skip) begin
          if (debt_low[late_bank] < OWED_MAX)
            debt_low[late_bank]++;
          debt_sure[late_bank]++;
          if (debt_sure[late_bank] > debt_peak)
            debt_peak = debt_sure[late_bank];
        end
        late_bank = (late_bank + 1) % 32;
        late_next += refi;
      end
    endfunction

    // A partition REFPB pays a bank that owes. A host REFPB pays only if the
    // bank owes, so each bound moves only as far as it surely may. The low
    // bounds are not held at zero, because a slot that the late stream has
    // yet to count may be the one being paid.
    function void refresh_paid(int bank, bit host);
      bit surely = !host || debt_low[bank] > 0;
      bit maybe  = !host || debt_high[bank] > 0;
      if (surely)
        debt_high[bank]--;
      if (maybe) begin
        debt_low[bank]--;
        debt_sure[bank]--;
      end
    endfunction

    function int most_owed(bit high);
      int value = 0;
      for (int b = 0; b < 32; b++) begin
        if (high && debt_high[b] > value)
          value = (debt_high[b] > OWED_MAX) ? OWED_MAX : debt_high[b];
        if (!high && debt_low[b] > value)
          value = debt_low[b];
      end
      return value;
    endfunction

    function bit refresh_settled(longint now);
      return now - policy_cycle > STATUS_SETTLE;
    endfunction

    function void refresh_step(longint cycle);
      slot_step(cycle);
      head_step(cycle - 1);
    endfunction

    // host_status[7] against the debt, once the REFPB of this cycle is paid.
    // With refresh disabled the debt counts as none.
    function string refresh_check(longint cycle, logic urgent);
      longint now = cycle - 1;
      for (int b = 0; b < 32; b++)
        if (!starting && debt_sure[b] > OWED_MAX)
          return $sformatf("bank %0d owes %0d refreshes, more than %0d, so refreshes were lost", b, debt_sure[b],
                           OWED_MAX);
      if (!refresh_settled(now))
        return "";
      if (!refresh_on) begin
        low_urgent_run = 0;
        high_calm_run  = 0;
        if (urgent === 1'b1)
          return "host_status[7] urgent with refresh disabled";
        return "";
      end
      low_urgent_run = (most_owed(0) >= OWED_URGENT) ? low_urgent_run + 1 : 0;
      high_calm_run  = (most_owed(1) <  OWED_URGENT) ? high_calm_run + 1 : 0;
      if (low_urgent_run > STATUS_SETTLE && urgent !== 1'b1)
        return $sformatf("host_status[7] not urgent while a bank owes at least %0d", most_owed(0));
      if (high_calm_run > STATUS_SETTLE && urgent !== 1'b0)
        return $sformatf("host_status[7] urgent while every bank owes at most %0d", most_owed(1));
      return "";
    endfunction

    // A bank that owes OWED_BREAK with the kernel's row open, outside a
    // window, must see the break's PREA once tRAS, tRTP and tWR allow.
    function string break_watch(longint now, bit window, bit pim_now);
      if (!(kernel_rows && pim_now && !window && refresh_on && refresh_settled(now) &&
            most_owed(0) >= OWED_BREAK)) begin
        break_wait = -1;
        return "";
      end
      if (break_wait < 0)
        break_wait = now;
      if (now - break_wait > break_limit)
        return $sformatf("a bank owes %0d with the kernel's row open and no refresh break for %0d cycles",
                         most_owed(0), now - break_wait);
      return "";
    endfunction

    function bit break_possible();
      return refresh_on && kernel_rows && row_open && !aborted && most_owed(1) >= OWED_BREAK;
    endfunction

    // Refreshes before the ACTAB that ends a break leave no bank owing, and
    // a slot may have come since.
    function string break_paid();
      for (int b = 0; b < 32; b++)
        if (debt_low[b] > 1)
          return $sformatf("refresh break reopened row %h with bank %0d owing %0d", row, b, debt_low[b]);
      return "";
    endfunction

    function void reopened();
      if (break_open && !break_window)
        breaks++;
      else
        replays++;
      break_open   = 0;
      break_window = 0;
    endfunction

    // ------------------------------------------------------------------
    // Kernel side
    // ------------------------------------------------------------------

    function void kernel_start(kernel_list_t list);
      items        = list;
      index        = 0;
      active       = 1;
      aborted      = 0;
      row_open     = 0;
      replay_owed  = 0;
      replays      = 0;
      breaks       = 0;
      break_open   = 0;
      break_window = 0;
      reopen_maybe = 0;
      window_preas = 0;
      first_pimab  = -1;
      last_pimab   = -1;
    endfunction

    function void kernel_abort();
      aborted = 1;
    endfunction

    function int next_hard();
      for (int j = index; j < items.size(); j++)
        if (items[j].kind == K_ACTAB || (items[j].kind == K_PIMAB && !items[j].silent))
          return j;
      return -1;
    endfunction

    // Started on this channel with commands or its row still to come
    function bit kernel_busy();
      return active && !aborted && index > 0 && (next_hard() >= 0 || kernel_rows);
    endfunction

    function void kernel_finish();
      active = 0;
    endfunction

    function bit kernel_complete();
      return !active || next_hard() < 0;
    endfunction

    function string kernel_remaining();
      int j;
      j = next_hard();
      if (j < 0)
        return "nothing";
      return $sformatf("%0d of %0d items, next %s", items.size() - j, items.size(), item_text(items[j]));
    endfunction

    function void pass_to(int j);
      for (int k = index; k < j; k++)
        if (items[k].kind == K_PREAB || items[k].kind == K_END)
          row_open = 0;
      index = j + 1;
    endfunction

    function string kernel_actab(int r);
      int j;
      if (!active)
        return $sformatf("ACTAB row %h with no kernel running", r);
      if (replay_owed) begin
        if (r == row) begin
          replay_owed = 0;
          if (break_open && !break_window)
            kernel_actab = break_paid();
          reopened();
          return kernel_actab;
        end
        return $sformatf("ACTAB row %h after a %s, expected row %h again", r,
                         break_open ? "refresh break" : "window", row);
      end

      // The PREA before a PREAB or END was the kernel's own unless the
      // kernel's row opens again, which a break or a window replay does.
      if (reopen_maybe) begin
        reopen_maybe = 0;
        j = maybe_index + 1;
        while (j < items.size() && !(items[j].kind == K_ACTAB || (items[j].kind == K_PIMAB && !items[j].silent)))
          j++;
        if (r == row && !(j < items.size() && items[j].kind == K_ACTAB && items[j].row == r)) begin
          if (break_open && !break_window)
            kernel_actab = break_paid();
          reopened();
          return kernel_actab;
        end
        break_open   = 0;
        break_window = 0;
        index    = maybe_index + 1;
        row_open = 0;
      end
      j = next_hard();
      if (j < 0)
        return $sformatf("ACTAB row %h after the kernel's END", r);
      if (items[j].kind != K_ACTAB || items[j].row != r)
        return $sformatf("ACTAB row %h, expected %s", r, item_text(items[j]));
      pass_to(j);
      row_open = 1;
      row      = r;
      return "";
    endfunction

    function string kernel_pimab(int column, int op, longint cycle);
      int j;
      if (!active)
        return $sformatf("PIMAB column %0d with no kernel running", column);
      if (replay_owed)
        return $sformatf("PIMAB column %0d after a window before the replay of row %h", column, row);
      j = next_hard();
      if (j < 0)
        return $sformatf("PIMAB column %0d after the kernel's END", column);
      if (items[j].kind != K_PIMAB || items[j].column != column || items[j].op != op)
        return $sformatf("PIMAB column %0d op %0d, expected %s", column, op, item_text(items[j]));
      pass_to(j);
      if (first_pimab < 0)
        first_pimab = cycle;
      last_pimab = cycle;
      return "";
    endfunction

    function string kernel_prea(bit window);
      int j;
      if (!active)
        return "";
      if (window) begin
        window_preas++;
        if (row_open && !aborted) begin
          j = next_hard();
          if (j >= 0 && items[j].kind == K_PIMAB && !items[j].first)
            return $sformatf("window inside the repeats of the COL at entry %0d", items[j].entry);
          replay_owed = 1;
        end
        return "";
      end
      j = index;
      while (j < items.size() && items[j].kind == K_PIMAB && items[j].silent)
        j++;
      if (j < items.size() && (items[j].kind == K_PREAB || items[j].kind == K_END)) begin
        if (break_possible()) begin
          reopen_maybe = 1;
          maybe_index  = j;
          break_open   = 1;
          break_window = 0;
          return "";
        end
        index = j + 1;
        row_open = 0;
        return "";
      end
      if (aborted || j >= items.size())
        return "";
      if (items[j].kind == K_ACTAB)
        return "";

      // A refresh break holds the PIMAB at the head
      if (!row_open || !refresh_on)
        return $sformatf("PREA outside a window before %s", item_text(items[j]));
      if (most_owed(1) < OWED_BREAK)
        return $sformatf("PREA outside a window before %s while every bank owes at most %0d", item_text(items[j]),
                         most_owed(1));
      replay_owed  = 1;
      break_open   = 1;
      break_window = 0;
      return "";
    endfunction

    // ------------------------------------------------------------------
    // Register transfers
    // ------------------------------------------------------------------

    function void transfer_start(int op, logic [255:0] general [128], logic [255:0] scalar [8]);
      xfer_op     = op;
      xfer_next   = 0;
      xfer_cut    = 0;
      last_rrd    = -100000;
      last_rwr    = -100000;
      rrd_gap_min = 1000;
      rwr_gap_max = 0;
      restored    = 0;
      xfer_count  = (op == XFER_GENERAL_SAVE || op == XFER_GENERAL_RESTORE) ? 128 : 8;
      if (op == XFER_GENERAL_SAVE)
        for (int i = 0; i < 128; i++)
          pending_image[i] = general[i];
      if (op == XFER_SCALAR_SAVE)
        for (int i = 0; i < 8; i++)
          pending_image[i] = scalar[i];
    endfunction

    // A save reads the registers as they are when the window opens
    function void transfer_snapshot(logic [255:0] general [128], logic [255:0] scalar [8]);
      if (xfer_op == XFER_GENERAL_SAVE)
        for (int i = 0; i < 128; i++)
          pending_image[i] = general[i];
      if (xfer_op == XFER_SCALAR_SAVE)
        for (int i = 0; i < 8; i++)
          pending_image[i] = scalar[i];
    endfunction

    // A reset may cut a running transfer short. Later accesses must still
    // be in order, but the registers a cut restore writes are undefined, so
    // the data of its writes still in flight is not compared.
    function void transfer_cut();
      xfer_cut = 1;
      capture_due.delete();
      capture_file.delete();
      capture_index.delete();
    endfunction

    function void transfer_done();
      if (xfer_op == XFER_GENERAL_SAVE && xfer_next == 128 && !xfer_cut) begin
        for (int i = 0; i < 128; i++)
          general_image[i] = pending_image[i];
        general_valid = 1;
      end
      if (xfer_op == XFER_SCALAR_SAVE && xfer_next == 8 && !xfer_cut) begin
        for (int i = 0; i < 8; i++)
          scalar_image[i] = pending_image[i];
        scalar_valid = 1;
      end
    endfunction

    function bit transfer_accesses_done();
      return xfer_op >= 0 && xfer_next >= xfer_count;
    endfunction

    function string register_access(logic [2:0] op, int file, int index, longint cycle);
      bit scalar;
      bit save;
      int wanted_file;
      if (xfer_op < 0)
        return $sformatf("%s with no transfer requested", op == COL_RRD ? "RRD" : "RWR");
      save        = (xfer_op == XFER_GENERAL_SAVE || xfer_op == XFER_SCALAR_SAVE);
      scalar      = (xfer_op == XFER_SCALAR_SAVE || xfer_op == XFER_SCALAR_RESTORE);
      wanted_file = scalar ? 1 : 0;
      if ((op == COL_RRD) != save)
        return $sformatf("%s during a %s", op == COL_RRD ? "RRD" : "RWR", save ? "save" : "restore");
      if (file != wanted_file)
        return $sformatf("register access to file %0d during a %s transfer", file, scalar ? "scalar" : "general");
      if (xfer_next >= xfer_count)
        return $sformatf("register access %0d beyond the %0d of the transfer", index, xfer_count);
      if (index != xfer_next)
        return $sformatf("register access to index %0d, expected %0d", index, xfer_next);
      xfer_next++;
      if (op == COL_RRD) begin
        // The tap's buffer and the save FIFO hold the reads in flight of an
        // RL up to 16 at one read every 4 cycles. Above that the tap may wait
        // for room, but it never reads faster.
        if (xfer_next > 1 && (cycle - last_rrd < 4 || (cycle - last_rrd != 4 && read_latency <= 16)))
          return $sformatf("RRD %0d cycles after the previous one at RL %0d, the window leaves the tap one every 4",
                           cycle - last_rrd, read_latency);
        if (cycle - last_rrd < rrd_gap_min)
          rrd_gap_min = int'(cycle - last_rrd);
        last_rrd = cycle;
      end else begin
        if (xfer_next > 1 && cycle - last_rwr > rwr_gap_max)
          rwr_gap_max = int'(cycle - last_rwr);
        if (scalar ? !scalar_valid : !general_valid)
          return "restore with no completed save to compare";
        last_rwr = cycle;
        if (!xfer_cut) begin
          capture_due.push_back(cycle + write_latency);
          capture_file.push_back(file);
          capture_index.push_back(index);
        end
      end
      return "";
    endfunction

    // tsv_wdata as sampled in this cycle
    function string write_capture(longint cycle, logic [255:0] wdata);
      while (capture_due.size() > 0 && capture_due[0] <= cycle) begin
        longint       due;
        int           file;
        int           index;
        logic [255:0] image;
        due   = capture_due.pop_front();
        file  = capture_file.pop_front();
        index = capture_index.pop_front();
        image = file ? scalar_image[index] : general_image[index];
        if (due != cycle)
          return "write capture bookkeeping out of step";
        if (wdata !== image)
          return $sformatf("RWR file %0d index %0d wrote %h, saved image %h", file, index, wdata, image);
        restored++;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------
    // One cycle of tsv_cmd
    // ------------------------------------------------------------------

    function string expected_text();
      string text;
      if (expected.size() == 0)
        return "nothing";
      text = half_text(expected[0].is_row, expected[0].half);
      for (int i = 1; i < expected.size() && i < 4; i++)
        text = {text, ", then ", half_text(expected[i].is_row, expected[i].half)};
      return $sformatf("%s (host command %0d sent in cycle %0d)", text, expected[0].command_number, expected[0].sent);
    endfunction

    function string host_check(logic [55:0] cmd, bit pim_mode, bit is_row);
      if (pim_mode)
        return $sformatf("host command %h issued in PIM mode", cmd);
      if (kernel_rows)
        return $sformatf("host command %h issued while the kernel's row is open", cmd);
      if (window_settled && !is_row)
        return $sformatf("host column command %h issued during a window", cmd);
      if (window_settled && !transfer_busy)
        return $sformatf("host row command %h issued during a window", cmd);
      return "";
    endfunction

    function string row_half_seen(logic [55:0] cmd, longint cycle, bit window, bit pim_mode, bit pim_now);
      logic [27:0] half;
      logic [2:0]  op;
      int          bank;
      bit          host;
      longint      now;
      string       message;
      half = cmd[27:0];
      op   = half[27:25];
      bank = int'(half[24:20]);
      now  = cycle - 1;
      host = (op != ROW_NOP) && next_is(0, 1, half);

      // The last half of a host command issues exactly in its computed
      // cycle, so a matching PREA or REFPB in another cycle is the
      // partition's own. A row half with a column half behind it has no
      // cycle of its own, and PREA and REFPB around a kernel are then taken
      // as the partition's.
      if (host && !relaxed && expected[0].last)
        host = (due(expected[0]) == now);
      else if (host && (op == ROW_PREA || op == ROW_REFPB) && (pim_mode || (pim_now && kernel_busy())))
        host = 0;

      if (host) begin
        message = host_check(cmd, pim_mode, 1);
        if (message != "")
          return message;
      end

      // A break issues only REFPBs between its PREA and its ACTAB
      if (break_open && !break_window && !(op inside {ROW_NOP, ROW_REFPB, ROW_ACTAB}))
        return $sformatf("%s during a refresh break", half_text(1, half));

      case (op)
        ROW_NOP: ;
        ROW_ACT: begin
          if (refresh_close[bank])
            return $sformatf("bank %0d closed for refresh and reopened without REFPB", bank);
          if (!host) begin
            if (!(host_open[bank] && !dram_open[bank] && host_row[bank] == int'(half[19:5])
                  && reopen_allowed(bank)))
              return $sformatf("unexpected %s, expected %s", half_text(1, half), expected_text());
            message = host_check(cmd, pim_mode, 1);
            if (message != "")
              return message;
            reactivations++;
          end else if (cycle - refresh_time[bank] <= meeting_window)
            refresh_meetings++;
          dram_open[bank] = 1;
          dram_row[bank]  = int'(half[19:5]);
        end
        ROW_PRE: begin
          if (!host) begin
            refresh_close[bank] = 1;
            if (kernel_rows)
              return $sformatf("PRE of bank %0d while the kernel's row is open", bank);
          end
          dram_open[bank] = 0;
        end
        ROW_PREA: begin
          if (!host) begin
            message = kernel_prea(window);
            if (message != "")
              return message;
          end
          for (int b = 0; b < 32; b++)
            dram_open[b] = 0;
          kernel_rows = 0;
        end
        ROW_REFPB: begin
          if (!host && !relaxed && refresh_settled(now)) begin
            if (!refresh_on)
              return $sformatf("REFPB of bank %0d with refresh disabled", bank);
            if (debt_high[bank] == 0)
              return $sformatf("REFPB of bank %0d, which owes no refresh", bank);
          end
          refresh_paid(bank, host);
          refresh_close[bank] = 0;
          refresh_time[bank]  = cycle;
        end
        ROW_MRW: begin
          if (!host)
            return $sformatf("unexpected %s, expected %s", half_text(1, half), expected_text());
        end
        ROW_ACTAB: begin
          message = kernel_actab(int'(half[19:5]));
          if (message != "")
            return message;
          for (int b = 0; b < 32; b++) begin
            dram_open[b] = 1;
            dram_row[b]  = int'(half[19:5]);
          end
          kernel_rows = 1;
        end
        default: return $sformatf("reserved row opcode %0d on tsv_cmd", op);
      endcase

      if (host && !expected[0].last && expected.size() > 1 && !expected[1].is_row &&
          expected[1].command_number == expected[0].command_number) begin
        pair_number    = expected[0].command_number;
        pair_row_cycle = now;
        pair_together  = column_free && !row_blocks_column(half, expected[1].half);
      end

      if (host) begin
        message = host_issued(now);
        if (message != "")
          return message;
      end
      skip_silent();
      return "";
    endfunction

    // The column half of a word waits for the next cycle only behind a PREA
    // or a row command to its own bank
    function bit row_blocks_column(logic [27:0] row_half, logic [27:0] col_half);
      if (row_half[27:25] == ROW_PREA)
        return 1;
      return row_half[27:25] inside {ROW_ACT, ROW_PRE, ROW_REFPB} && row_half[24:20] == col_half[24:20];
    endfunction

    function string col_half_seen(logic [55:0] cmd, longint cycle, bit pim_mode);
      logic [27:0] half;
      logic [2:0]  op;
      int          bank;
      string       message;
      half = cmd[55:28];
      op   = half[27:25];
      bank = int'(half[24:20]);

      case (op)
        COL_NOP: ;
        COL_RD, COL_WR: begin
          if (!next_is(0, 0, half))
            return $sformatf("host %s on tsv_cmd, expected %s", half_text(0, half), expected_text());
          message = host_check(cmd, pim_mode, 0);
          if (message != "")
            return message;
          if (!dram_open[bank] || dram_row[bank] != host_row[bank])
            return $sformatf("host %s reaches row %h (open %b), the host opened row %h", half_text(0, half),
                             dram_row[bank], dram_open[bank], host_row[bank]);
          message = host_issued(cycle - 1);
          if (message != "")
            return message;
        end
        COL_PIMAB: begin
          if (window_settled)
            return $sformatf("PIMAB column %0d during a window", half[19:13]);
          if (!kernel_rows)
            return $sformatf("PIMAB column %0d with no row of the kernel open", half[19:13]);
          message = kernel_pimab(int'(half[19:13]), int'(half[12:10]), cycle);
          if (message != "")
            return message;
          for (int b = 0; b < 32; b++)
            if (!dram_open[b] || dram_row[b] != row)
              return $sformatf("PIMAB reaches row %h of bank %0d, the kernel opened row %h", dram_row[b], b, row);
        end
        COL_RRD, COL_RWR: begin
          message = register_access(op, int'(half[12:10]), int'(half[19:13]), cycle);
          if (message != "")
            return message;
        end
        default: return $sformatf("reserved column opcode %0d on tsv_cmd", op);
      endcase
      skip_silent();
      return "";
    endfunction

    // A row half may issue with its own column half or with the previous
    // command's, so the column goes first when it is the oldest host half.
    function string observe(logic [55:0] cmd, longint cycle, bit window, bit pim_mode, bit pim_now);
      string message;
      if (window && break_open)
        break_window = 1;
      skip_silent();
      if (cmd[55:53] inside {COL_RD, COL_WR} && next_is(0, 0, cmd[55:28])) begin
        message = col_half_seen(cmd, cycle, pim_mode);
        if (message == "")
          message = row_half_seen(cmd, cycle, window, pim_mode, pim_now);
      end else begin
        message = row_half_seen(cmd, cycle, window, pim_mode, pim_now);
        if (message == "")
          message = col_half_seen(cmd, cycle, pim_mode);
      end
      if (message == "" && pair_number >= 0) begin
        if (pair_together && expected.size() > 0 && !expected[0].is_row && expected[0].command_number == pair_number)
          message = $sformatf("host command %0d: %s not issued with its row half in cycle %0d", pair_number,
                              half_text(0, expected[0].half), pair_row_cycle);
        pair_number = -1;
      end
      if (message == "")
        message = overdue(cycle - 1);
      return message;
    endfunction

  endclass

endpackage
