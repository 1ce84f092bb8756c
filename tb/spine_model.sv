// ============================================================================
// spine_model.sv
// Top-side spine model for one channel
// ============================================================================

`timescale 1ns/1ps

module spine_model
  import windsock_pkg::*;
(
  input  logic                      pim_clk,

  output logic                      cmd_valid,
  output logic [SPINE_CMD_BITS-1:0] cmd,
  input  logic [DONE_BITS-1:0]      done_count,

  input  logic                      present,
  input  logic                      quiesce_req,
  input  logic                      quiesce_done,
  output logic                      quiesce_grant,

  input  logic                      xfer_valid,
  input  logic [1:0]                xfer_op,
  output logic                      scalar_grant,
  output logic                      xfer_done,

  input  logic                      save_valid,
  input  logic [WORD_BITS-1:0]      save_data,
  input  logic [TAG_BITS-1:0]       save_tag,

  output logic                      restore_valid,
  output logic [WORD_BITS-1:0]      restore_data,
  output logic [TAG_BITS-1:0]       restore_tag,
  input  logic                      restore_credit,

  input  logic                      cfg_valid,
  input  logic [5:0]                cfg_addr,
  input  logic [15:0]               cfg_data,
  output logic                      cfg_credit
);

  // ------------------------------------------------------------------
  // Knobs and logs shared with the testbench
  // ------------------------------------------------------------------

  typedef struct {
    logic [SPINE_CMD_BITS-1:0] word;
    bit                        boundary;
  } entry_t;

  int            errors           = 0;
  longint        pim_cycle        = 0;

  bit            auto_grant       = 1;
  int            cfg_delay_max    = 6;
  bit            cfg_hold         = 0;
  int            restore_gap_pct  = 0;
  int            scalar_delay_max = 40;

  entry_t        preload [$];
  logic [SPINE_CMD_BITS-1:0] sent_log [$];
  int            sent_total       = 0;
  int            completed        = 0;
  int            max_outstanding  = 0;
  int            windows          = 0;
  int            replays          = 0;
  int            idle_windows     = 0;

  logic [21:0]   cfg_log [$];
  int            cfg_outstanding  = 0;

  logic [127:0]  general_image [GENERAL_REGS*2];
  logic [255:0]  scalar_image  [SCALAR_REGS];
  int            saves_done       = 0;
  int            restores_done    = 0;
  int            xfer_requests    = 0;
  longint        last_done_cycle  = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: spine, pim cycle %0d: %s", pim_cycle, message);
  endtask

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Kernel feed
  // ------------------------------------------------------------------

  entry_t pending [$];

  function automatic logic [19:0] actab_word(logic [14:0] row);
    return {SPINE_ACTAB, 3'b000, row};
  endfunction

  function automatic logic [19:0] pimab_word(logic [6:0] column, logic [2:0] op);
    return {SPINE_PIMAB, 8'h00, column, op};
  endfunction

  function automatic logic [19:0] preab_word();
    return {SPINE_PREAB, 18'h0};
  endfunction

  function automatic logic [19:0] end_word(bit abort);
    return {SPINE_END, 17'h0, abort};
  endfunction

  task automatic push_act(logic [14:0] row);
    pending.push_back('{actab_word(row), 1'b1});
  endtask

  task automatic push_col(logic [6:0] column, logic [2:0] op, int repeats);
    for (int i = 0; i < repeats; i++) begin
      /* verilator unroll_disable */
      pending.push_back('{pimab_word(7'(column + i), op), i == repeats - 1});
    end
  endtask

  task automatic push_pre();
    pending.push_back('{preab_word(), 1'b1});
  endtask

  task automatic push_end(bit abort);
    pending.push_back('{end_word(abort), 1'b1});
  endtask

  function automatic bit drained();
    return pending.size() == 0 && sent_total == completed;
  endfunction

  // ------------------------------------------------------------------
  // Sequencer: credits, windows and replay
  // ------------------------------------------------------------------

  typedef enum int {RUN, STOPPING, DRAINING, GRANTED, RELEASING} window_t;

  window_t       window_state  = RUN;
  bit            row_open      = 0;
  logic [14:0]   open_row      = '0;
  bit            replay_row    = 0;
  bit            was_present   = 0;

  // From a random start the spine outputs mean nothing until a reset has
  // reached them, which always drops spine_present first.
  bit            armed         = 0;
  logic          link_up;

  always @(posedge pim_clk) begin
    if (present === 1'b0)
      armed <= 1'b1;
  end

  assign link_up = armed & (present === 1'b1);
  logic [4:0]    last_gray     = '0;
  bit            req_seen      = 0;
  bit            last_boundary = 1;
  bit            last_fed      = 0;
  bit            done_seen     = 0;
  int            done_rise_age = 0;

  initial begin
    cmd_valid     = 1'b0;
    cmd           = '0;
    quiesce_grant = 1'b0;
    scalar_grant  = 1'b0;
    xfer_done     = 1'b0;
    restore_valid = 1'b0;
    restore_data  = '0;
    restore_tag   = '0;
    cfg_credit    = 1'b0;
  end

  task automatic send(logic [19:0] word);
    cmd_valid <= 1'b1;
    cmd       <= word;
    sent_log.push_back(word);
    sent_total++;
    if (sent_total - completed > max_outstanding)
      max_outstanding = sent_total - completed;
    case (word[19:18])
      SPINE_ACTAB: begin row_open = 1; open_row = word[14:0]; end
      SPINE_PREAB,
      SPINE_END:   row_open = 0;
      default: ;
    endcase
  endtask

  always @(posedge pim_clk) begin
    logic [4:0] gray;
    logic [4:0] step;
    pim_cycle++;
    cmd_valid <= 1'b0;

    if (!link_up) begin
      was_present    = 0;
      quiesce_grant <= 1'b0;
      pending.delete();
      sent_total     = 0;
      completed      = 0;
      last_boundary  = 1;
      row_open       = 0;
      replay_row     = 0;
      req_seen       = 0;
      done_seen      = 0;
      window_state   = RUN;
    end else begin
      gray = done_count;
      if (!was_present) begin
        was_present = 1;
        if (gray !== 5'd0)
          fail($sformatf("completion count %0h when the channel became present", gray));
        last_gray = 5'd0;
        while (preload.size() != 0)
          pending.push_back(preload.pop_front());
      end

      // Completion count
      if ($countones(gray ^ last_gray) > 1)
        fail($sformatf("completion count moved %05b -> %05b, not a Gray step", last_gray, gray));
      step = gray_to_binary(gray) - gray_to_binary(last_gray);
      if (int'(step) > sent_total - completed)
        fail($sformatf("completion count passed the sent count (%0d sent, %0d done, step %0d)",
                       sent_total, completed, step));
      completed += step;
      last_gray  = gray;

      // Handshake order
      if (quiesce_done && !done_seen && !quiesce_grant)
        fail("quiesce done rose without a grant");
      if (!quiesce_done && done_seen && quiesce_grant)
        fail("quiesce done fell while the grant was high");
      if (quiesce_req && !req_seen && quiesce_done)
        fail("quiesce request rose again before done fell");
      if (quiesce_done && !done_seen)
        done_rise_age = 0;
      else if (quiesce_done)
        done_rise_age++;
      if (quiesce_done && quiesce_req && done_rise_age > 3)
        fail("quiesce request still high well after done");
      req_seen  = quiesce_req;
      done_seen = quiesce_done;

      case (window_state)
        RUN: begin
          if (quiesce_req && auto_grant) begin
            if (pending.size() != 0 && pending[0].word[19:18] == SPINE_END) begin
              // The request meets the kernel's last instruction, so END
              // goes first and the window opens from idle.
              feed();
              if (last_fed)
                idle_windows++;
            end else if (sent_total == 0 || last_boundary) begin
              window_state = DRAINING;
              replay_row   = row_open;
            end else
              window_state = STOPPING;
          end else
            feed();
        end
        STOPPING: begin
          if (last_boundary && pending.size() != 0 && pending[0].word[19:18] == SPINE_END) begin
            feed();
            if (last_fed)
              idle_windows++;
          end else if (last_boundary) begin
            window_state = DRAINING;
            replay_row   = row_open;
          end else
            feed();
        end
        DRAINING: begin
          if (sent_total == completed && quiesce_req) begin
            quiesce_grant <= 1'b1;
            window_state   = GRANTED;
            windows++;
          end else if (sent_total == completed && !quiesce_req)
            window_state = RUN;
        end
        GRANTED: begin
          if (quiesce_done) begin
            quiesce_grant <= 1'b0;
            window_state   = RELEASING;
          end
        end
        RELEASING: begin
          // A request still pending gets a second window before any replay
          if (!quiesce_done && quiesce_req)
            window_state = DRAINING;
          else if (!quiesce_done) begin
            if (replay_row) begin
              pending.push_front('{actab_word(open_row), 1'b1});
              replays++;
            end
            replay_row   = 0;
            window_state = RUN;
          end
        end
      endcase
    end
  end

  task automatic feed();
    entry_t next;
    last_fed = 0;
    if (pending.size() != 0 && sent_total - completed < FIFO_DEPTH) begin
      last_fed = 1;
      next = pending.pop_front();
      send(next.word);
      last_boundary = next.boundary;
    end
  endtask

  // ------------------------------------------------------------------
  // Transfer lane
  // ------------------------------------------------------------------

  typedef enum int {LANE_IDLE, LANE_SAVE, LANE_RESTORE} lane_t;

  lane_t         lane_state      = LANE_IDLE;
  bit            lane_scalar     = 0;
  int            lane_words      = 0;
  int            lane_index      = 0;
  int            restore_credits = 0;
  int            grant_wait      = 0;
  int            done_wait       = 0;
  logic [63:0]   low_word;
  bit            xfer_seen       = 0;
  logic [1:0]    op_seen         = '0;

  function automatic logic [63:0] image_word(bit scalar, int index);
    if (scalar)
      return scalar_image[index / 4][64*(index % 4) +: 64];
    return general_image[index / 2][64*(index % 2) +: 64];
  endfunction

  always @(posedge pim_clk) begin
    xfer_done     <= 1'b0;
    restore_valid <= 1'b0;

    if (!link_up) begin
      lane_state      = LANE_IDLE;
      scalar_grant   <= 1'b0;
      restore_credits = SKID_DEPTH;
      done_wait       = 0;
      xfer_seen       = 0;
      op_seen         = xfer_op;
    end else begin

      // The op is loaded with its request and held until the next one
      if (!xfer_valid && xfer_op !== op_seen)
        fail($sformatf("transfer op moved %0d -> %0d without a request", op_seen, xfer_op));
      op_seen = xfer_op;

      // Request pulse
      if (xfer_valid && xfer_seen)
        fail("transfer request held for more than one cycle");
      if (xfer_valid && !xfer_seen) begin
        xfer_requests++;
        if (lane_state != LANE_IDLE || done_wait != 0)
          fail("transfer request while the lane is busy");
        lane_scalar = xfer_op[1];
        lane_words  = lane_scalar ? SCALAR_REGS * 4 : GENERAL_REGS * 4;
        lane_index  = 0;
        lane_state  = xfer_op[0] ? LANE_RESTORE : LANE_SAVE;
        grant_wait  = lane_scalar ? 1 + $urandom_range(scalar_delay_max) : 0;
      end
      xfer_seen = xfer_valid;

      // Scalar port grant
      if (lane_state != LANE_IDLE && lane_scalar && grant_wait > 0) begin
        grant_wait--;
        if (grant_wait == 0)
          scalar_grant <= 1'b1;
      end

      // Restore credits
      if (restore_credit) begin
        restore_credits++;
        if (restore_credits > SKID_DEPTH)
          fail("restore credit returned with no word outstanding");
      end

      // Save words
      if (save_valid) begin
        if (lane_state != LANE_SAVE)
          fail("save word with no save running");
        else if (lane_scalar && !scalar_grant)
          fail("scalar save word before the scalar port was granted");
        else begin
          if (save_tag !== {lane_scalar, lane_index == lane_words - 1})
            fail($sformatf("save word %0d tag %b", lane_index, save_tag));
          if (lane_scalar)
            scalar_image[lane_index / 4][64*(lane_index % 4) +: 64] = save_data;
          else if (lane_index % 2 == 0)
            low_word = save_data;
          else
            general_image[lane_index / 2] = {save_data, low_word};
          lane_index++;
          if (lane_index == lane_words) begin
            lane_state = LANE_IDLE;
            done_wait  = 2;
            saves_done++;
          end
        end
      end

      // Restore words
      if (lane_state == LANE_RESTORE && !(lane_scalar && grant_wait != 0) && restore_credits > 0
          && $urandom_range(99) >= restore_gap_pct) begin
        restore_valid <= 1'b1;
        restore_data  <= image_word(lane_scalar, lane_index);
        restore_tag   <= {lane_scalar, lane_index == lane_words - 1};
        restore_credits--;
        lane_index++;
        if (lane_index == lane_words) begin
          lane_state = LANE_IDLE;
          done_wait  = 1;
          restores_done++;
        end
      end

      // Done pulse
      if (done_wait > 0) begin
        done_wait--;
        if (done_wait == 0) begin
          xfer_done      <= 1'b1;
          scalar_grant   <= 1'b0;
          last_done_cycle = pim_cycle;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration hub
  // ------------------------------------------------------------------

  int credit_timer [$];

  always @(posedge pim_clk) begin
    cfg_credit <= 1'b0;

    if (!link_up) begin
      cfg_outstanding = 0;
      credit_timer.delete();
    end else begin
      if (cfg_valid) begin
        cfg_log.push_back({cfg_addr, cfg_data});
        cfg_outstanding++;
        if (cfg_outstanding > CFG_CREDITS)
          fail("configuration word sent without a credit");
        credit_timer.push_back(1 + $urandom_range(cfg_delay_max));
      end

      foreach (credit_timer[i])
        if (credit_timer[i] > 0 && !cfg_hold)
          credit_timer[i]--;
      if (credit_timer.size() != 0 && credit_timer[0] == 0) begin
        void'(credit_timer.pop_front());
        cfg_outstanding--;
        cfg_credit <= 1'b1;
      end
    end
  end

endmodule
