// ============================================================================
// async_fifo.sv
// Clock-crossing FIFO with Gray-coded pointers
// ============================================================================

module async_fifo
  import windsock_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH,
  parameter int WIDTH = 8
) (
  input  logic                      write_clock,
  input  logic                      write_reset_n,
  input  logic                      write_valid,
  input  logic [WIDTH-1:0]          write_data,
  output logic                      write_full,
  output logic [$clog2(DEPTH):0]    write_count,

  input  logic                      read_clock,
  input  logic                      read_reset_n,
  input  logic                      read_pop,
  output logic                      read_empty,
  output logic [WIDTH-1:0]          read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_seen;
  logic [PTR_BITS-1:0] write_gray_seen;
  logic [PTR_BITS-1:0] write_binary_next;
  logic [PTR_BITS-1:0] read_binary_next;
  logic                push;
  logic                pop;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_sync
    sync_cell u_sync (
      .clock    (write_clock),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  assign write_full  = write_gray == {~read_gray_seen[PTR_BITS-1:PTR_BITS-2], read_gray_seen[PTR_BITS-3:0]};
  assign write_count = write_binary - to_binary(read_gray_seen);
  assign push        = write_valid & ~write_full;

  assign write_binary_next = write_binary + PTR_BITS'(push);

  // Storage has no reset. A slot is read only after its write has crossed
  // as a pointer update.
  always_ff @(posedge write_clock) begin
    if (push) begin
      storage[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Both halves hold their pointers at zero while either side is in reset
  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_sync
    sync_cell u_sync (
      .clock    (read_clock),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  assign read_empty = read_gray == write_gray_seen;
  assign read_data  = storage[read_binary[ADDR_BITS-1:0]];
  assign pop        = read_pop & ~read_empty;

  assign read_binary_next = read_binary + PTR_BITS'(pop);

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

endmodule
