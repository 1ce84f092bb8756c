// ============================================================================
// host_port.sv
// Host command port, decode, queue and stall
// ============================================================================

module host_port
  import windsock_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,

  input  logic [CMD_BITS-1:0]         host_cmd,
  output logic                        host_stall,
  input  logic                        host_hold,
  input  logic                        startup,
  input  logic                        forward_full,
  input  logic                        forward_open,

  output logic                        mode_write,
  output logic [7:0]                  mode_address,
  output logic [15:0]                 mode_data,
  output logic                        protocol_error,

  output logic                        head_row_act,
  output logic                        head_row_pre,
  output logic                        head_row_prea,
  output logic                        head_row_refpb,
  output logic                        head_row_mrw,
  output logic                        head_row_local,
  output logic [BANKS-1:0]            head_row_bank,
  output logic [HALF_BITS-1:0]        head_row_word,
  output logic                        head_col_rd,
  output logic                        head_col_wr,
  output logic [BANKS-1:0]            head_col_bank,
  output logic [HALF_BITS-1:0]        head_col_word,
  input  logic                        row_done,
  input  logic                        col_done
);

  localparam int QUEUE_BITS = $clog2(HOST_QUEUE);

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------

  // The host sends NOP in the cycle after a stall cycle, and that slot is
  // dropped here so the queue gives back the place the hold took.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CMD_BITS-1:0] port_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                port_slot_q;
  logic                stall_last_q;

  always_ff @(posedge clock) begin
    port_q <= host_cmd;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_slot_q  <= 1'b0;
      stall_last_q <= 1'b1;
    end else begin
      port_slot_q  <= ~stall_last_q;
      stall_last_q <= host_stall;
    end
  end

  // ------------------------------------------------------------------
  // Clean-up
  // ------------------------------------------------------------------

  logic [2:0]          row_op;
  logic [2:0]          col_op;
  logic                row_keep;
  logic                col_keep;
  logic                port_bad;
  logic [CMD_BITS-1:0] port_entry;

  assign row_op = port_q[ROW_OP_MSB:ROW_OP_LSB];
  assign col_op = port_q[COL_OP_MSB:COL_OP_LSB];

  assign row_keep = row_op == ROW_ACT || row_op == ROW_PRE || row_op == ROW_PREA ||
                    row_op == ROW_REFPB || row_op == ROW_MRW;
  assign col_keep = col_op == COL_RD || col_op == COL_WR;

  // Opcodes the host may not send are dropped half by half. The word keeps
  // a mark through the queue and raises the error when it leaves the head,
  // in order with the errors of the bank state and with a STATUS clear.
  assign port_bad = row_op == ROW_ACTAB || row_op == 3'd7 || col_op > COL_WR;

  // Fields a command does not use are cleared before it is queued
  always_comb begin
    port_entry = '0;
    if (row_keep) begin
      port_entry[ROW_OP_MSB:ROW_OP_LSB] = row_op;
      case (row_op)
        ROW_ACT: begin
          port_entry[ROW_BANK_MSB:ROW_ADDR_LSB] = port_q[ROW_BANK_MSB:ROW_ADDR_LSB];
        end
        ROW_PRE,
        ROW_REFPB: begin
          port_entry[ROW_BANK_MSB:ROW_BANK_LSB] = port_q[ROW_BANK_MSB:ROW_BANK_LSB];
        end
        ROW_MRW: begin
          port_entry[MRW_ADDR_MSB:MRW_DATA_LSB] = port_q[MRW_ADDR_MSB:MRW_DATA_LSB];
        end
        default: begin
        end
      endcase
    end
    if (col_keep) begin
      port_entry[COL_OP_MSB:COL_ADDR_LSB] = port_q[COL_OP_MSB:COL_ADDR_LSB];
    end
  end

  // ------------------------------------------------------------------
  // Partition and global writes at the head
  // ------------------------------------------------------------------

  // A write to 0x80-0xFF acts when it reaches the head, after the commands
  // ahead of it were timed with the old values. A partition write acts even
  // while host commands are held, so an XFER reaches a running kernel. A
  // global write waits for the hold to end and for room in the configuration
  // FIFO, unless the link is down and it is refused.
  logic head_global;
  logic local_done;

  assign head_global = head_row_word[MRW_ADDR_MSB-1];
  assign local_done  = head_row_local & ~(head_global & host_hold) & ~(head_global & forward_open & forward_full);

  assign mode_write   = local_done;
  assign mode_address = head_row_word[MRW_ADDR_MSB:MRW_ADDR_LSB];
  assign mode_data    = head_row_word[MRW_DATA_MSB:MRW_DATA_LSB];

  // ------------------------------------------------------------------
  // Queue behind the head
  // ------------------------------------------------------------------

  // Every slot takes one cycle at the head, NOPs included, so a command's
  // delay is exactly the number of held cycles ahead of it.
  logic [CMD_BITS-1:0]   queue_q [HOST_QUEUE];
  logic [HOST_QUEUE-1:0] queue_bad_q;
  logic                  next_bad;
  logic                  head_bad_q;
  logic [QUEUE_BITS-1:0] queue_read_q;
  logic [QUEUE_BITS-1:0] queue_write_q;
  logic [QUEUE_BITS:0]   queue_count_q;
  logic                  head_row_pending;
  logic                  head_col_pending;
  logic                  held;
  logic                  queue_filled;
  logic                  queue_push;
  logic                  queue_pop;
  logic [CMD_BITS-1:0]   next_entry;

  assign head_row_pending = head_row_act | head_row_pre | head_row_prea | head_row_refpb | head_row_mrw |
                            head_row_local;
  assign head_col_pending = head_col_rd | head_col_wr;

  assign held         = (head_row_pending & ~row_done & ~local_done) | (head_col_pending & ~col_done);
  assign queue_filled = queue_count_q != '0;
  assign queue_pop    = ~held & queue_filled;
  assign queue_push   = port_slot_q & (held | queue_filled);

  always_comb begin
    next_entry = '0;
    next_bad   = 1'b0;
    if (queue_filled) begin
      next_entry = queue_q[queue_read_q];
      next_bad   = queue_bad_q[queue_read_q];
    end else if (port_slot_q) begin
      next_entry = port_entry;
      next_bad   = port_bad;
    end
  end

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue_q[queue_write_q]     <= port_entry;
      queue_bad_q[queue_write_q] <= port_bad;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_read_q  <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // ------------------------------------------------------------------
  // Decode register (queue head)
  // ------------------------------------------------------------------

  logic [2:0] next_row_op;
  logic [2:0] next_col_op;
  logic       next_local;

  assign next_row_op = next_entry[ROW_OP_MSB:ROW_OP_LSB];
  assign next_col_op = next_entry[COL_OP_MSB:COL_OP_LSB];
  assign next_local  = next_entry[MRW_ADDR_MSB];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_row_act   <= 1'b0;
      head_row_pre   <= 1'b0;
      head_row_prea  <= 1'b0;
      head_row_refpb <= 1'b0;
      head_row_mrw   <= 1'b0;
      head_row_local <= 1'b0;
      head_row_bank  <= '0;
      head_row_word  <= '0;
      head_col_rd    <= 1'b0;
      head_col_wr    <= 1'b0;
      head_col_bank  <= '0;
      head_col_word  <= '0;
      head_bad_q     <= 1'b0;
    end else if (!held) begin
      head_row_act   <= next_row_op == ROW_ACT;
      head_row_pre   <= next_row_op == ROW_PRE;
      head_row_prea  <= next_row_op == ROW_PREA;
      head_row_refpb <= next_row_op == ROW_REFPB;
      head_row_mrw   <= next_row_op == ROW_MRW && !next_local;
      head_row_local <= next_row_op == ROW_MRW && next_local;
      head_row_bank  <= BANKS'(1) << next_entry[ROW_BANK_MSB:ROW_BANK_LSB];
      head_row_word  <= next_entry[HALF_BITS-1:0];
      head_col_rd    <= next_col_op == COL_RD;
      head_col_wr    <= next_col_op == COL_WR;
      head_col_bank  <= BANKS'(1) << next_entry[COL_BANK_MSB:COL_BANK_LSB];
      head_col_word  <= next_entry[CMD_BITS-1:HALF_BITS];
      head_bad_q     <= next_bad;
    end else begin
      if (row_done || local_done) begin
        head_row_act   <= 1'b0;
        head_row_pre   <= 1'b0;
        head_row_prea  <= 1'b0;
        head_row_refpb <= 1'b0;
        head_row_mrw   <= 1'b0;
        head_row_local <= 1'b0;
      end
      if (col_done) begin
        head_col_rd <= 1'b0;
        head_col_wr <= 1'b0;
      end
    end
  end

  assign protocol_error = head_bad_q & ~held;

  // ------------------------------------------------------------------
  // Stall
  // ------------------------------------------------------------------

  // One stall cycle for every held cycle. The hold adds a slot to the queue
  // and the dropped slot after the stall takes it back out, so at most three
  // slots wait behind the head.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      host_stall <= 1'b1;
    end else begin
      host_stall <= held | startup;
    end
  end

endmodule
