// ============================================================================
// config_hub.sv
// Merge of forwarded global register writes
// ============================================================================

module config_hub
  import windsock_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic [CHANNELS-1:0]           present,

  input  logic [CHANNELS-1:0]           cfg_valid,
  input  logic [CHANNELS-1:0][5:0]      cfg_address,
  input  logic [CHANNELS-1:0][15:0]     cfg_data,
  output logic [CHANNELS-1:0]           cfg_credit,

  output logic                          kernel_write,
  output logic [4:0]                    kernel_address,
  output logic [KERNEL_BITS-1:0]        kernel_data,
  output logic                          kernel_start
);

  localparam int WRITE_BITS = 6 + 16;
  localparam int FILL_BITS  = $clog2(CFG_CREDITS + 1);

  logic [CHANNELS-1:0][WRITE_BITS-1:0]                  first_slot_q;
  logic [CHANNELS-1:0][WRITE_BITS-1:0]                  second_slot_q;
  logic [CHANNELS-1:0][WRITE_BITS-1:0]                  head;
  logic [CHANNELS-1:0][FILL_BITS-1:0]                   fill_q;
  logic [CHANNELS-1:0]                                  write_pointer_q;
  logic [CHANNELS-1:0]                                  read_pointer_q;
  logic [CHANNELS-1:0]                                  push;
  logic [CHANNELS-1:0]                                  waiting;
  logic [CHANNELS-1:0]                                  pick;
  logic [WRITE_BITS-1:0]                                picked_write;

  logic                                                 applied_valid_q;
  logic [5:0]                                           applied_address_q;
  logic [15:0]                                          applied_data_q;
  logic [4:0]                                           kaddr_q;
  logic [15:0]                                          kdata0_q;
  logic [15:0]                                          kdata1_q;
  logic                                                 apply_kaddr;
  logic                                                 apply_kdata0;
  logic                                                 apply_kdata1;
  logic                                                 apply_kdata2;

  // ------------------------------------------------------------------
  // Per-channel slots
  // ------------------------------------------------------------------

  // Two slots per channel match the partition's two credits, so a write
  // is never refused at the spine input. The slots are addressed by
  // pointers and never shift.
  assign push = cfg_valid & present;

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (push[channel] && !write_pointer_q[channel])
        first_slot_q[channel] <= {cfg_address[channel], cfg_data[channel]};
      if (push[channel] && write_pointer_q[channel])
        second_slot_q[channel] <= {cfg_address[channel], cfg_data[channel]};
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!reset_n || !present[channel]) begin
        fill_q[channel]          <= '0;
        write_pointer_q[channel] <= 1'b0;
        read_pointer_q[channel]  <= 1'b0;
      end else begin
        fill_q[channel] <= fill_q[channel] + FILL_BITS'(push[channel]) - FILL_BITS'(pick[channel]);
        if (push[channel])
          write_pointer_q[channel] <= ~write_pointer_q[channel];
        if (pick[channel])
          read_pointer_q[channel] <= ~read_pointer_q[channel];
      end
    end
  end

  // ------------------------------------------------------------------
  // Round-robin merge
  // ------------------------------------------------------------------

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      waiting[channel] = present[channel] & (fill_q[channel] != '0);
    end
  end

  round_robin #(
    .WIDTH (CHANNELS)
  ) u_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (waiting),
    .accept  (1'b1),
    .grant   (pick)
  );

  always_comb begin
    picked_write = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      head[channel] = read_pointer_q[channel] ? second_slot_q[channel] : first_slot_q[channel];
      picked_write  = picked_write | (head[channel] & {WRITE_BITS{pick[channel]}});
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      applied_valid_q <= 1'b0;
      cfg_credit      <= '0;
    end else begin
      applied_valid_q <= |pick;
      cfg_credit      <= pick;
    end
  end

  always_ff @(posedge clock) begin
    applied_address_q <= picked_write[WRITE_BITS-1:16];
    applied_data_q    <= picked_write[15:0];
  end

  // ------------------------------------------------------------------
  // Global registers
  // ------------------------------------------------------------------

  assign apply_kaddr  = applied_valid_q & (applied_address_q == GR_KADDR);
  assign apply_kdata0 = applied_valid_q & (applied_address_q == GR_KDATA0);
  assign apply_kdata1 = applied_valid_q & (applied_address_q == GR_KDATA1);
  assign apply_kdata2 = applied_valid_q & (applied_address_q == GR_KDATA2);

  always_ff @(posedge clock) begin
    if (!reset_n)
      kaddr_q <= '0;
    else if (apply_kaddr)
      kaddr_q <= applied_data_q[4:0];
    else if (apply_kdata2)
      kaddr_q <= kaddr_q + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      kdata0_q <= '0;
      kdata1_q <= '0;
    end else begin
      if (apply_kdata0)
        kdata0_q <= applied_data_q;
      if (apply_kdata1)
        kdata1_q <= applied_data_q;
    end
  end

  assign kernel_write   = apply_kdata2;
  assign kernel_address = kaddr_q;
  assign kernel_data    = {applied_data_q[KERNEL_BITS-33:0], kdata1_q, kdata0_q};
  assign kernel_start   = applied_valid_q & (applied_address_q == GR_KSTART);

endmodule
