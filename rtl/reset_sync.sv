// ============================================================================
// reset_sync.sv
// Reset synchronizer with synchronous assertion to the logic
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // ------------------------------------------------------------------
  // Asynchronous assert, synchronous release
  // ------------------------------------------------------------------

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // ------------------------------------------------------------------
  // Retiming to the receiving clock
  // ------------------------------------------------------------------

  // An asynchronous assertion can land inside the setup window of running
  // flops, so the logic sees the reset only after two plain flops, in both
  // directions.
  logic stage3;
  logic stage4;

  always_ff @(posedge clock) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // Scan shift holds every synchronized reset released
  assign reset_out_n = stage4 | test_mode;

endmodule
