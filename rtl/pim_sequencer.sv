// ============================================================================
// pim_sequencer.sv
// Lockstep kernel sequencer with quiesce windows and replay
// ============================================================================

module pim_sequencer
  import windsock_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,

  input  logic                                kernel_write,
  input  logic [4:0]                          kernel_address,
  input  logic [KERNEL_BITS-1:0]              kernel_data,
  input  logic                                kernel_start,

  input  logic [CHANNELS-1:0]                 present,
  input  logic [CHANNELS-1:0][DONE_BITS-1:0]  done_count,
  input  logic [CHANNELS-1:0]                 quiesce_request,
  input  logic [CHANNELS-1:0]                 quiesce_done,
  output logic [CHANNELS-1:0]                 command_valid,
  output logic [SPINE_CMD_BITS-1:0]           command,
  output logic                                quiesce_grant,

  output logic [3:0]                          status
);

  // ------------------------------------------------------------------
  // States and sizes
  // ------------------------------------------------------------------

  localparam logic [3:0] STATE_IDLE        = 4'd0;
  localparam logic [3:0] STATE_FETCH       = 4'd1;
  localparam logic [3:0] STATE_LOAD        = 4'd2;
  localparam logic [3:0] STATE_EXECUTE     = 4'd3;
  localparam logic [3:0] STATE_DRAIN       = 4'd4;
  localparam logic [3:0] STATE_WINDOW      = 4'd5;
  localparam logic [3:0] STATE_CLOSE       = 4'd6;
  localparam logic [3:0] STATE_REPLAY_READ = 4'd7;
  localparam logic [3:0] STATE_REPLAY_SEND = 4'd8;

  localparam int ENTRY_BITS   = $clog2(KERNEL_ENTRIES);
  localparam int POINTER_BITS = $clog2(LOG_ENTRIES);
  localparam int REPEAT_BITS  = 8;
  localparam int LOOP_BITS    = 8;

  logic [3:0]                                 state_q;
  logic                                       running_q;
  logic                                       ending_q;
  logic                                       start_pending_q;
  logic                                       abort_pending_q;
  logic                                       abort_seen_q;
  logic                                       grant_q;
  logic [CHANNELS-1:0]                        member_q;

  logic [ENTRY_BITS-1:0]                      pc_q;

  // Reserved instruction and log bits are carried but never decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [KERNEL_BITS-1:0]                     instruction_q;
  logic [LOG_BITS-1:0]                        log_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COL_BITS-1:0]                        column_q;
  logic [REPEAT_BITS-1:0]                     repeats_left_q;
  logic                                       fresh_q;

  logic [LOOP_LEVELS-1:0][ENTRY_BITS-1:0]     loop_entry_q;
  logic [LOOP_LEVELS-1:0][LOOP_BITS-1:0]      loop_remaining_q;
  logic [LOOP_LEVELS-1:0]                     loop_valid_q;

  logic [CHANNELS-1:0][DONE_BITS-1:0]         sent_q;
  logic [CHANNELS-1:0][DONE_BITS-1:0]         completed_q;
  logic                                       request_q;
  logic                                       done_all_q;
  logic                                       done_none_q;

  logic [SPINE_CMD_BITS-1:0]                  command_q;
  logic [CHANNELS-1:0]                        command_valid_q;
  logic                                       log_write_q;
  logic [ENTRY_BITS-1:0]                      log_entry_q;
  logic [CHANNELS-1:0]                        log_target_q;
  logic                                       log_replay_q;
  logic [POINTER_BITS-1:0]                    log_pointer_q;
  logic [POINTER_BITS-1:0]                    act_index_q;
  logic                                       row_open_q;

  logic                                       store_enable;
  logic                                       store_write;
  logic [ENTRY_BITS-1:0]                      store_address;
  logic [KERNEL_BITS-1:0]                     store_read_data;
  logic                                       log_enable;
  logic [POINTER_BITS-1:0]                    log_address;
  logic [LOG_BITS-1:0]                        log_write_data;

  // ------------------------------------------------------------------
  // Instruction fields
  // ------------------------------------------------------------------

  logic [2:0]             opcode;
  logic [ROW_BITS-1:0]    act_row;
  logic [2:0]             col_function;
  logic [COL_BITS-1:0]    col_first;
  logic [REPEAT_BITS-1:0] col_repeat;
  logic [ENTRY_BITS-1:0]  loop_target;
  logic [LOOP_BITS-1:0]   loop_count;

  assign opcode       = instruction_q[45:43];
  assign act_row      = instruction_q[ROW_BITS-1:0];
  assign col_function = instruction_q[26:24];
  assign loop_target  = instruction_q[4:0];
  assign loop_count   = instruction_q[12:5];
  assign col_first    = store_read_data[COL_BITS-1:0];
  assign col_repeat   = store_read_data[22:15];

  // ------------------------------------------------------------------
  // Channel credit and window checks
  // ------------------------------------------------------------------

  logic [CHANNELS-1:0]                room_q;
  logic [CHANNELS-1:0]                drained;
  logic [CHANNELS-1:0][DONE_BITS-1:0] completed_next;
  logic [CHANNELS-1:0]                room_after_send;
  logic [CHANNELS-1:0]                room_after_idle;
  logic [CHANNELS-1:0]                target;
  logic                               room_all;
  logic                               drained_all;
  logic                               lost_member;

  // Completion counts arrive in Gray code
  function automatic logic [DONE_BITS-1:0] gray_to_binary(input logic [DONE_BITS-1:0] gray);
    logic [DONE_BITS-1:0] binary;
    for (int bit_index = 0; bit_index < DONE_BITS; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return binary;
  endfunction

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      completed_next[channel] = gray_to_binary(done_count[channel]);
    end
  end

  // Room for the next cycle is worked out both ways and picked by this
  // cycle's launch, which keeps the count arithmetic off the send path.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      room_after_send[channel] = DONE_BITS'(sent_q[channel] + 1'b1 - completed_next[channel]) < DONE_BITS'(FIFO_DEPTH);
      room_after_idle[channel] = DONE_BITS'(sent_q[channel] - completed_next[channel]) < DONE_BITS'(FIFO_DEPTH);
      drained[channel]         = (sent_q[channel] == completed_q[channel]);
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!reset_n || !present[channel])
        room_q[channel] <= 1'b1;
      else if (target[channel])
        room_q[channel] <= room_after_send[channel];
      else
        room_q[channel] <= room_after_idle[channel];
    end
  end

  assign room_all    = &(room_q | ~member_q);
  assign drained_all = &(drained | ~present);
  assign lost_member = running_q & |(member_q & ~present);

  // Window inputs are only compared against state, so one register
  // stage is taken here to shorten the path from the spine pins.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_q   <= 1'b0;
      done_all_q  <= 1'b0;
      done_none_q <= 1'b1;
    end else begin
      request_q   <= |(quiesce_request & present);
      done_all_q  <= &(quiesce_done | ~present);
      done_none_q <= ~|(quiesce_done & present);
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!reset_n || !present[channel])
        completed_q[channel] <= '0;
      else
        completed_q[channel] <= completed_next[channel];
    end
  end

  // ------------------------------------------------------------------
  // Command selection
  // ------------------------------------------------------------------

  logic                      want_send;
  logic                      send;
  logic                      send_kernel;
  logic                      stop;
  logic [SPINE_CMD_BITS-1:0] next_command;
  logic [SPINE_CMD_BITS-1:0] logged_command;
  logic                      instruction_done;
  logic                      kernel_end;
  logic                      execute_loop;
  logic                      start_now;

  assign logged_command = log_read_data[SPINE_CMD_BITS-1:0];

  always_comb begin
    want_send    = 1'b0;
    stop         = 1'b0;
    next_command = '0;
    if (state_q == STATE_REPLAY_SEND) begin
      want_send    = 1'b1;
      next_command = logged_command;
    end else if (state_q == STATE_EXECUTE) begin
      if (abort_pending_q) begin
        want_send    = 1'b1;
        next_command = {SPINE_END, 17'd0, 1'b1};
      end else if (fresh_q && request_q && opcode != KOP_END) begin
        stop = 1'b1;
      end else begin
        case (opcode)
          KOP_ACT: begin
            want_send    = 1'b1;
            next_command = {SPINE_ACTAB, 3'd0, act_row};
          end
          KOP_COL: begin
            want_send    = 1'b1;
            next_command = {SPINE_PIMAB, 8'd0, column_q, col_function};
          end
          KOP_PRE: begin
            want_send    = 1'b1;
            next_command = {SPINE_PREAB, 18'd0};
          end
          KOP_END: begin
            want_send    = 1'b1;
            next_command = {SPINE_END, 18'd0};
          end
          default: begin
            want_send    = 1'b0;
          end
        endcase
      end
    end
  end

  assign send        = want_send & room_all;
  assign send_kernel = send & (state_q == STATE_EXECUTE) & ~abort_pending_q;
  assign kernel_end  = send & (state_q == STATE_EXECUTE) & (abort_pending_q | opcode == KOP_END);
  assign start_now   = (state_q == STATE_IDLE) & ~request_q & start_pending_q;

  always_comb begin
    instruction_done = 1'b0;
    execute_loop     = 1'b0;
    if (state_q == STATE_EXECUTE && !abort_pending_q && !stop) begin
      case (opcode)
        KOP_ACT:  instruction_done = send;
        KOP_PRE:  instruction_done = send;
        KOP_COL:  instruction_done = send & (repeats_left_q == '0);
        KOP_END:  instruction_done = 1'b0;
        KOP_LOOP: begin
          instruction_done = 1'b1;
          execute_loop     = 1'b1;
        end
        default:  instruction_done = 1'b1;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Loop counters
  // ------------------------------------------------------------------

  // Loops nest as a stack. A LOOP owns the innermost counter when the
  // tags match, otherwise it opens a new one. With every level in use a
  // further LOOP falls through.
  logic                  loop_hit;
  logic                  loop_full;
  logic                  loop_push;
  logic                  loop_pop;
  logic                  loop_jump;
  logic [ENTRY_BITS-1:0] next_pc;

  assign loop_hit  = loop_valid_q[0] & (loop_entry_q[0] == pc_q);
  assign loop_full = loop_valid_q[LOOP_LEVELS-1];
  assign loop_push = ~loop_hit & (loop_count != '0) & ~loop_full;
  assign loop_pop  = loop_hit & (loop_remaining_q[0] == '0);
  assign loop_jump = loop_hit ? (loop_remaining_q[0] != '0) : loop_push;
  assign next_pc   = (opcode == KOP_LOOP && loop_jump) ? loop_target : pc_q + 1'b1;

  always_ff @(posedge clock) begin
    if (!reset_n || start_now) begin
      loop_valid_q <= '0;
    end else if (execute_loop && loop_push) begin
      loop_valid_q <= {loop_valid_q[LOOP_LEVELS-2:0], 1'b1};
    end else if (execute_loop && loop_pop) begin
      loop_valid_q <= {1'b0, loop_valid_q[LOOP_LEVELS-1:1]};
    end
  end

  always_ff @(posedge clock) begin
    if (execute_loop && loop_push) begin
      loop_entry_q     <= {loop_entry_q[LOOP_LEVELS-2:0], pc_q};
      loop_remaining_q <= {loop_remaining_q[LOOP_LEVELS-2:0], loop_count - 1'b1};
    end else if (execute_loop && loop_pop) begin
      loop_entry_q     <= {loop_entry_q[0], loop_entry_q[LOOP_LEVELS-1:1]};
      loop_remaining_q <= {loop_remaining_q[0], loop_remaining_q[LOOP_LEVELS-1:1]};
    end else if (execute_loop && loop_hit) begin
      loop_remaining_q[0] <= loop_remaining_q[0] - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Control state
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
      grant_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request_q)
            state_q <= STATE_DRAIN;
          else if (start_pending_q)
            state_q <= STATE_FETCH;
        end
        STATE_FETCH: begin
          if (!kernel_write)
            state_q <= STATE_LOAD;
        end
        STATE_LOAD: begin
          state_q <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (stop)
            state_q <= STATE_DRAIN;
          else if (kernel_end)
            state_q <= STATE_IDLE;
          else if (instruction_done)
            state_q <= STATE_FETCH;
        end
        STATE_DRAIN: begin
          if (drained_all) begin
            state_q <= STATE_WINDOW;
            grant_q <= 1'b1;
          end
        end
        STATE_WINDOW: begin
          if (done_all_q) begin
            state_q <= STATE_CLOSE;
            grant_q <= 1'b0;
          end
        end
        STATE_CLOSE: begin
          if (done_none_q) begin
            if (request_q)
              state_q <= STATE_DRAIN;
            else if (!running_q)
              state_q <= STATE_IDLE;
            else if (!abort_pending_q && row_open_q)
              state_q <= STATE_REPLAY_READ;
            else
              state_q <= STATE_EXECUTE;
          end
        end
        STATE_REPLAY_READ: begin
          state_q <= STATE_REPLAY_SEND;
        end
        STATE_REPLAY_SEND: begin
          if (send)
            state_q <= STATE_EXECUTE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // A start that arrives while a kernel runs is dropped. The kernel counts
  // as running until every member has completed its END.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_pending_q <= 1'b0;
      running_q       <= 1'b0;
      ending_q        <= 1'b0;
      abort_pending_q <= 1'b0;
      abort_seen_q    <= 1'b0;
      member_q        <= '0;
    end else begin
      start_pending_q <= (start_pending_q | (kernel_start & ~running_q & ~ending_q)) & ~start_now;
      if (kernel_end) begin
        ending_q <= 1'b1;
      end else if (drained_all) begin
        ending_q <= 1'b0;
      end

      if (start_now) begin
        running_q       <= 1'b1;
        abort_pending_q <= 1'b0;
        abort_seen_q    <= 1'b0;
        member_q        <= present;
      end else if (kernel_end) begin
        running_q       <= 1'b0;
        abort_pending_q <= 1'b0;
        member_q        <= '0;
      end else if (lost_member) begin
        abort_pending_q <= 1'b1;
        abort_seen_q    <= 1'b1;
        member_q        <= member_q & present;
      end
    end
  end

  // ------------------------------------------------------------------
  // Program counter and instruction register
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n || start_now)
      pc_q <= '0;
    else if (instruction_done)
      pc_q <= next_pc;
  end

  always_ff @(posedge clock) begin
    if (state_q == STATE_LOAD)
      instruction_q <= store_read_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      column_q       <= '0;
      repeats_left_q <= '0;
    end else if (state_q == STATE_LOAD) begin
      column_q       <= col_first;
      repeats_left_q <= col_repeat;
    end else if (send_kernel && opcode == KOP_COL) begin
      column_q       <= column_q + 1'b1;
      repeats_left_q <= repeats_left_q - 1'b1;
    end
  end

  // An instruction is at its boundary until its first command leaves
  always_ff @(posedge clock) begin
    if (!reset_n)
      fresh_q <= 1'b0;
    else if (state_q == STATE_LOAD)
      fresh_q <= 1'b1;
    else if (send_kernel)
      fresh_q <= 1'b0;
  end

  // ------------------------------------------------------------------
  // Kernel store
  // ------------------------------------------------------------------

  // The hub's write takes the port, and the fetch waits a cycle
  assign store_enable  = kernel_write | (state_q == STATE_FETCH);
  assign store_write   = kernel_write;
  assign store_address = kernel_write ? kernel_address : pc_q;

  kernel_store u_kernel_store (
    .clock      (clock),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (kernel_data),
    .read_data  (store_read_data)
  );

  // ------------------------------------------------------------------
  // Spine command launch
  // ------------------------------------------------------------------

  assign target = {CHANNELS{send}} & member_q & present;

  always_ff @(posedge clock) begin
    if (!reset_n)
      command_valid_q <= '0;
    else
      command_valid_q <= target;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      command_q <= '0;
    else if (send)
      command_q <= next_command;
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!reset_n || !present[channel])
        sent_q[channel] <= '0;
      else if (target[channel])
        sent_q[channel] <= sent_q[channel] + 1'b1;
    end
  end

  assign command_valid = command_valid_q;
  assign command       = command_q;
  assign quiesce_grant = grant_q;

  // ------------------------------------------------------------------
  // Replay log
  // ------------------------------------------------------------------

  // Every command is logged a cycle after its launch, from the launch
  // register. The replay read only runs after a window, when no write
  // can be pending.
  always_ff @(posedge clock) begin
    if (!reset_n)
      log_write_q <= 1'b0;
    else
      log_write_q <= send;
  end

  always_ff @(posedge clock) begin
    if (send) begin
      log_entry_q  <= pc_q;
      log_target_q <= target;
      log_replay_q <= (state_q == STATE_REPLAY_SEND);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      log_pointer_q <= '0;
      act_index_q   <= '0;
      row_open_q    <= 1'b0;
    end else if (log_write_q) begin
      log_pointer_q <= log_pointer_q + 1'b1;
      if (command_q[19:18] == SPINE_ACTAB) begin
        act_index_q <= log_pointer_q;
        row_open_q  <= 1'b1;
      end else if (command_q[19:18] != SPINE_PIMAB) begin
        row_open_q  <= 1'b0;
      end
    end
  end

  assign log_enable     = log_write_q | (state_q == STATE_REPLAY_READ);
  assign log_address    = log_write_q ? log_pointer_q : act_index_q;
  assign log_write_data = {log_replay_q, log_target_q, log_entry_q, command_q};

  replay_log u_replay_log (
    .clock      (clock),
    .enable     (log_enable),
    .write      (log_write_q),
    .address    (log_address),
    .write_data (log_write_data),
    .read_data  (log_read_data)
  );

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign status = {1'b0, abort_seen_q, grant_q, running_q | ending_q};

endmodule
