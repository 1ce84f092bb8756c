// ============================================================================
// tsv_port_stage.sv
// TSV port registers of one channel
// ============================================================================

module tsv_port_stage
  import windsock_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic [CMD_BITS-1:0]  channel_command,
  output logic [CMD_BITS-1:0]  tsv_command,

  input  logic [DATA_BITS-1:0] tsv_read_data,
  output logic [DATA_BITS-1:0] channel_read_data,

  input  logic [DATA_BITS-1:0] channel_write_data,
  output logic [DATA_BITS-1:0] tsv_write_data
);

  // Command register clears to NOP, so the stack sees no command in reset
  always_ff @(posedge clock) begin
    if (!reset_n)
      tsv_command <= '0;
    else
      tsv_command <= channel_command;
  end

  // Data registers
  always_ff @(posedge clock) begin
    channel_read_data <= tsv_read_data;
    tsv_write_data    <= channel_write_data;
  end

endmodule
