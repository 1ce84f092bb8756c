// ============================================================================
// clock_mux.sv
// Test clock select at a clock root
// ============================================================================

module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock_out
);

  assign clock_out = select_test ? test_clock : functional_clock;

endmodule
