// ============================================================================
// sync_cell.sv
// Two-stage synchronizer for one level signal
// ============================================================================

module sync_cell (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // No reset: both stages settle within two edges of any reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
