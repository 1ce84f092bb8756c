// ============================================================================
// channel_config.sv
// Partition mode registers, global forwarding and status
// ============================================================================

module channel_config
  import windsock_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,

  input  logic                     mode_write,
  input  logic [7:0]               mode_address,
  input  logic [15:0]              mode_data,

  output logic [TIMER_BITS-1:0]    trcd_load,
  output logic [TIMER_BITS-1:0]    trp_load,
  output logic [TIMER_BITS-1:0]    tras_load,
  output logic [TIMER_BITS-1:0]    trc_load,
  output logic [TIMER_BITS-1:0]    trrd_load,
  output logic [TIMER_BITS-1:0]    tfaw_load,
  output logic [TIMER_BITS-1:0]    tccd_load,
  output logic [TIMER_BITS-1:0]    twtr_load,
  output logic [TIMER_BITS-1:0]    trtw_load,
  output logic [TIMER_BITS-1:0]    trtp_load,
  output logic [TIMER_BITS-1:0]    twr_load,
  output logic [TIMER_BITS-1:0]    trfc_load,
  output logic [REFI_BITS-1:0]     refi_load,
  output logic [TIMER_BITS-1:0]    read_latency,
  output logic [TIMER_BITS-1:0]    write_latency,
  output logic                     refresh_enable,

  output logic                     transfer_request,
  output logic [1:0]               transfer_op,

  input  logic                     pim_reset,
  input  logic                     spine_present,
  output logic                     link_up,
  output logic                     link_flag,
  output logic                     forward_open,
  output logic                     forward_valid,
  output logic [21:0]              forward_word,

  input  logic                     pim_mode,
  input  logic                     transfer_busy,
  input  logic                     transfer_begin,
  input  logic                     transfer_done,
  input  logic                     pim_error,
  input  logic                     aborted,
  input  logic                     protocol_error,
  input  logic                     refresh_urgent,
  output logic [7:0]               host_status
);

  // Timing registers keep cycles minus one, ready for the counter loads
  function automatic logic [TIMER_BITS-1:0] timing_load(logic [15:0] value);
    if (value < 16'd2) begin
      return TIMER_BITS'(1);
    end
    if (value > 16'd63) begin
      return TIMER_BITS'(62);
    end
    return TIMER_BITS'(value - 16'd1);
  endfunction

  function automatic logic [TIMER_BITS-1:0] latency_value(logic [15:0] value);
    if (value < 16'd2) begin
      return TIMER_BITS'(2);
    end
    if (value > 16'd63) begin
      return TIMER_BITS'(63);
    end
    return value[TIMER_BITS-1:0];
  endfunction

  function automatic logic [REFI_BITS-1:0] interval_load(logic [15:0] value);
    if (value < 16'd2) begin
      return REFI_BITS'(1);
    end
    if (value > 16'd4095) begin
      return REFI_BITS'(4094);
    end
    return REFI_BITS'(value - 16'd1);
  endfunction

  // ------------------------------------------------------------------
  // Partition registers
  // ------------------------------------------------------------------

  logic partition_write;
  logic global_write;

  assign partition_write = mode_write && mode_address[7:6] == 2'b10;
  assign global_write    = mode_write && mode_address[7:6] == 2'b11;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      trcd_load      <= TIMER_BITS'(13);
      trp_load       <= TIMER_BITS'(13);
      tras_load      <= TIMER_BITS'(32);
      trc_load       <= TIMER_BITS'(46);
      trrd_load      <= TIMER_BITS'(3);
      tfaw_load      <= TIMER_BITS'(15);
      tccd_load      <= TIMER_BITS'(1);
      twtr_load      <= TIMER_BITS'(7);
      trtw_load      <= TIMER_BITS'(5);
      trtp_load      <= TIMER_BITS'(4);
      twr_load       <= TIMER_BITS'(15);
      trfc_load      <= TIMER_BITS'(31);
      refi_load      <= REFI_BITS'(108);
      read_latency   <= TIMER_BITS'(16);
      write_latency  <= TIMER_BITS'(4);
      refresh_enable <= 1'b1;
    end else if (partition_write) begin
      case (mode_address)
        MR_TRCD:   trcd_load      <= timing_load(mode_data);
        MR_TRP:    trp_load       <= timing_load(mode_data);
        MR_TRAS:   tras_load      <= timing_load(mode_data);
        MR_TRC:    trc_load       <= timing_load(mode_data);
        MR_TRRD:   trrd_load      <= timing_load(mode_data);
        MR_TFAW:   tfaw_load      <= timing_load(mode_data);
        MR_TCCD:   tccd_load      <= timing_load(mode_data);
        MR_TWTR:   twtr_load      <= timing_load(mode_data);
        MR_TRTW:   trtw_load      <= timing_load(mode_data);
        MR_TRTP:   trtp_load      <= timing_load(mode_data);
        MR_TWR:    twr_load       <= timing_load(mode_data);
        MR_TRFC:   trfc_load      <= timing_load(mode_data);
        MR_REFI:   refi_load      <= interval_load(mode_data);
        MR_RL:     read_latency   <= latency_value(mode_data);
        MR_WL:     write_latency  <= latency_value(mode_data);
        MR_POLICY: refresh_enable <= mode_data[0];
        default: begin
        end
      endcase
    end
  end

  assign transfer_request = partition_write && mode_address == MR_XFER;
  assign transfer_op      = mode_data[1:0];

  // ------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------

  sync_cell u_present_sync (
    .clock    (clock),
    .data_in  (spine_present),
    .data_out (link_up)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      link_flag <= 1'b0;
    end else begin
      link_flag <= ~pim_reset;
    end
  end

  // ------------------------------------------------------------------
  // Global forwarding
  // ------------------------------------------------------------------

  logic forward_refused;

  assign forward_open    = link_up & ~pim_reset;
  assign forward_valid   = global_write & forward_open;
  assign forward_refused = global_write & ~forward_open;
  assign forward_word    = {mode_address[5:0], mode_data};

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  logic [15:0] clear;

  assign clear = (partition_write && mode_address == MR_CLEAR) ? mode_data : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      host_status <= '0;
    end else begin
      host_status[ST_PRESENT]   <= link_up;
      host_status[ST_PIM_MODE]  <= pim_mode;
      host_status[ST_XFER_BUSY] <= transfer_busy;
      host_status[ST_XFER_DONE] <= (host_status[ST_XFER_DONE] & ~clear[ST_XFER_DONE] & ~transfer_begin) |
                                   transfer_done;
      host_status[ST_PIM_RESET] <= (host_status[ST_PIM_RESET] & ~clear[ST_PIM_RESET]) | pim_error |
                                   forward_refused;
      host_status[ST_ABORTED]   <= (host_status[ST_ABORTED] & ~clear[ST_ABORTED]) | aborted;
      host_status[ST_PROTOCOL]  <= (host_status[ST_PROTOCOL] & ~clear[ST_PROTOCOL]) | protocol_error;
      host_status[ST_URGENT]    <= refresh_urgent;
    end
  end

endmodule
