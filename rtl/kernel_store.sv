// ============================================================================
// kernel_store.sv
// PIM kernel instruction store
// ============================================================================

module kernel_store (
  input   logic           clock,
  input   logic           enable,
  input   logic           write,
  input   logic [4:0]     address,
  input   logic [45:0]    write_data,
  output  logic [45:0]    read_data
);

  fakeram_32x46 u_ram (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
