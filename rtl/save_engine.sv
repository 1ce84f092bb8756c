// ============================================================================
// save_engine.sv
// Eight save lanes and the scalar port
// ============================================================================

module save_engine
  import windsock_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic [CHANNELS-1:0]                 present,

  input  logic [CHANNELS-1:0]                 xfer_valid,
  input  logic [CHANNELS-1:0][1:0]            xfer_op,
  output logic [CHANNELS-1:0]                 xfer_done,
  output logic [CHANNELS-1:0]                 scalar_grant,

  input  logic [CHANNELS-1:0]                 save_valid,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  save_data,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]   save_tag,

  output logic [CHANNELS-1:0]                 restore_valid,
  output logic [CHANNELS-1:0][WORD_BITS-1:0]  restore_data,
  output logic [CHANNELS-1:0][TAG_BITS-1:0]   restore_tag,
  input  logic [CHANNELS-1:0]                 restore_credit
);

  logic [CHANNELS-1:0]  scalar_done;
  logic [CHANNELS-1:0]  scalar_select;
  logic [CHANNELS-1:0]  scalar_ready;
  logic                 scalar_last;
  logic [WORD_BITS-1:0] scalar_word;
  logic [CHANNELS-1:0]  credit_available;

  // ------------------------------------------------------------------
  // Scalar port
  // ------------------------------------------------------------------

  scalar_port u_scalar_port (
    .clock            (clock),
    .reset_n          (reset_n),
    .present          (present),
    .xfer_valid       (xfer_valid),
    .xfer_op          (xfer_op),
    .scalar_grant     (scalar_grant),
    .scalar_done      (scalar_done),
    .save_valid       (save_valid),
    .save_data        (save_data),
    .save_tag         (save_tag),
    .scalar_select    (scalar_select),
    .scalar_ready     (scalar_ready),
    .scalar_last      (scalar_last),
    .scalar_word      (scalar_word),
    .credit_available (credit_available)
  );

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : lane

    save_lane u_lane (
      .clock            (clock),
      .reset_n          (reset_n),
      .present          (present[channel]),
      .xfer_valid       (xfer_valid[channel]),
      .xfer_op          (xfer_op[channel]),
      .xfer_done        (xfer_done[channel]),
      .save_valid       (save_valid[channel]),
      .save_data        (save_data[channel]),
      .save_tag         (save_tag[channel]),
      .restore_valid    (restore_valid[channel]),
      .restore_data     (restore_data[channel]),
      .restore_tag      (restore_tag[channel]),
      .restore_credit   (restore_credit[channel]),
      .scalar_select    (scalar_select[channel]),
      .scalar_ready     (scalar_ready[channel]),
      .scalar_last      (scalar_last),
      .scalar_word      (scalar_word),
      .credit_available (credit_available[channel]),
      .scalar_done      (scalar_done[channel])
    );

  end

endmodule
