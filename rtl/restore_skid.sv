// ============================================================================
// restore_skid.sv
// Restore word skid buffer at the spine input
// ============================================================================

module restore_skid
  import windsock_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic                   spine_restore_valid,
  input  logic [WORD_BITS-1:0]   spine_restore_data,
  output logic                   credit_return,
  output logic                   empty,

  input  logic                   fifo_full,
  output logic                   fifo_valid,
  output logic [WORD_BITS-1:0]   fifo_data
);

  localparam int SLOT_BITS = $clog2(SKID_DEPTH);

  logic [WORD_BITS-1:0] slot_q [SKID_DEPTH];
  logic [SLOT_BITS-1:0] read_q;
  logic [SLOT_BITS-1:0] write_q;
  logic [SLOT_BITS:0]   count_q;
  logic                 push;
  logic                 pop;

  // The lane holds one credit per slot and never meets a full buffer
  assign push = spine_restore_valid;
  assign pop  = count_q != '0 && !fifo_full;

  assign fifo_valid    = pop;
  assign fifo_data     = slot_q[read_q];
  assign credit_return = pop;
  assign empty         = count_q == '0;

  always_ff @(posedge clock) begin
    if (push) begin
      slot_q[write_q] <= spine_restore_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop);
    end
  end

endmodule
