// ============================================================================
// round_robin.sv
// Rotating-priority arbiter with one-hot grant
// ============================================================================

module round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             accept,
  output logic [WIDTH-1:0] grant
);

  // Requests above the last winner go first, then the lowest of all
  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pool;

  assign masked = request & above_q;
  assign pool   = (|masked) ? masked : request;
  assign grant  = pool & ~(pool - 1'b1);

  always_ff @(posedge clock) begin
    if (!reset_n)
      above_q <= '0;
    else if (accept && |request)
      above_q <= ~((grant << 1) - 1'b1);
  end

endmodule
