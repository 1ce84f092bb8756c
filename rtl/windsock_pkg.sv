// ============================================================================
// windsock_pkg.sv
// Shared sizes, command fields and register addresses
// ============================================================================

package windsock_pkg;

  // ------------------------------------------------------------------
  // Crossing FIFO depth
  // ------------------------------------------------------------------

  // Gray pointers need a power of two, so only 4, 8 and 16 elaborate.
  function automatic int checked_depth(int depth);
    if (depth != 4 && depth != 8 && depth != 16)
      $fatal(1, "FIFO_DEPTH must be 4, 8 or 16");
    return depth;
  endfunction

  localparam int FIFO_DEPTH      = checked_depth(8);
  localparam int CONFIG_DEPTH    = 4;
  localparam int SKID_DEPTH      = 4;
  localparam int CFG_CREDITS     = 2;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int CHANNELS        = 8;
  localparam int BANKS           = 32;
  localparam int BANK_BITS       = 5;
  localparam int ROW_BITS        = 15;
  localparam int COL_BITS        = 7;
  localparam int CMD_BITS        = 56;
  localparam int DATA_BITS       = 256;
  localparam int WORD_BITS       = 64;
  localparam int TAG_BITS        = 2;
  localparam int SPINE_CMD_BITS  = 20;
  localparam int DONE_BITS       = 5;
  localparam int TIMER_BITS      = 6;
  localparam int REFI_BITS       = 12;
  localparam int OWED_BITS       = 4;
  localparam int OWED_MAX        = 8;
  localparam int OWED_URGENT     = 4;
  localparam int OWED_BREAK      = 6;
  localparam int GENERAL_REGS    = 128;
  localparam int SCALAR_REGS     = 8;
  localparam int KERNEL_ENTRIES  = 32;
  localparam int KERNEL_BITS     = 46;
  localparam int LOOP_LEVELS     = 4;
  localparam int LOG_ENTRIES     = 256;
  localparam int LOG_BITS        = 34;
  localparam int CHANNEL_CHAINS  = 12;
  localparam int TOP_CHAINS      = 16;
  localparam int SCAN_PORTS      = CHANNELS * CHANNEL_CHAINS + TOP_CHAINS;
  localparam int HALF_BITS       = 28;
  localparam int HOST_QUEUE      = 4;
  localparam int TAP_LINES       = 6;
  localparam int TAP_READ_GAP    = 4;

  // ------------------------------------------------------------------
  // Row half of a command word
  // ------------------------------------------------------------------

  localparam int ROW_OP_MSB      = 27;
  localparam int ROW_OP_LSB      = 25;
  localparam int ROW_BANK_MSB    = 24;
  localparam int ROW_BANK_LSB    = 20;
  localparam int ROW_ADDR_MSB    = 19;
  localparam int ROW_ADDR_LSB    = 5;
  localparam int MRW_ADDR_MSB    = 24;
  localparam int MRW_ADDR_LSB    = 17;
  localparam int MRW_DATA_MSB    = 16;
  localparam int MRW_DATA_LSB    = 1;

  localparam logic [2:0] ROW_NOP   = 3'd0;
  localparam logic [2:0] ROW_ACT   = 3'd1;
  localparam logic [2:0] ROW_PRE   = 3'd2;
  localparam logic [2:0] ROW_PREA  = 3'd3;
  localparam logic [2:0] ROW_REFPB = 3'd4;
  localparam logic [2:0] ROW_MRW   = 3'd5;
  localparam logic [2:0] ROW_ACTAB = 3'd6;

  // ------------------------------------------------------------------
  // Column half of a command word
  // ------------------------------------------------------------------

  localparam int COL_OP_MSB      = 55;
  localparam int COL_OP_LSB      = 53;
  localparam int COL_BANK_MSB    = 52;
  localparam int COL_BANK_LSB    = 48;
  localparam int COL_ADDR_MSB    = 47;
  localparam int COL_ADDR_LSB    = 41;
  localparam int COL_FUNC_MSB    = 40;
  localparam int COL_FUNC_LSB    = 38;

  localparam logic [2:0] COL_NOP   = 3'd0;
  localparam logic [2:0] COL_RD    = 3'd1;
  localparam logic [2:0] COL_WR    = 3'd2;
  localparam logic [2:0] COL_PIMAB = 3'd3;
  localparam logic [2:0] COL_RRD   = 3'd4;
  localparam logic [2:0] COL_RWR   = 3'd5;

  localparam logic [2:0] REGFILE_GENERAL = 3'd0;
  localparam logic [2:0] REGFILE_SCALAR  = 3'd1;

  // ------------------------------------------------------------------
  // All-bank command on the spine
  // ------------------------------------------------------------------

  localparam logic [1:0] SPINE_ACTAB = 2'd0;
  localparam logic [1:0] SPINE_PIMAB = 2'd1;
  localparam logic [1:0] SPINE_PREAB = 2'd2;
  localparam logic [1:0] SPINE_END   = 2'd3;

  // ------------------------------------------------------------------
  // Kernel instructions
  // ------------------------------------------------------------------

  localparam logic [2:0] KOP_END  = 3'd0;
  localparam logic [2:0] KOP_ACT  = 3'd1;
  localparam logic [2:0] KOP_COL  = 3'd2;
  localparam logic [2:0] KOP_PRE  = 3'd3;
  localparam logic [2:0] KOP_LOOP = 3'd4;

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------

  localparam logic [1:0] XFER_GENERAL_SAVE    = 2'd0;
  localparam logic [1:0] XFER_GENERAL_RESTORE = 2'd1;
  localparam logic [1:0] XFER_SCALAR_SAVE     = 2'd2;
  localparam logic [1:0] XFER_SCALAR_RESTORE  = 2'd3;

  // ------------------------------------------------------------------
  // Mode register addresses
  // ------------------------------------------------------------------

  localparam logic [7:0] MR_TRCD     = 8'h80;
  localparam logic [7:0] MR_TRP      = 8'h81;
  localparam logic [7:0] MR_TRAS     = 8'h82;
  localparam logic [7:0] MR_TRC      = 8'h83;
  localparam logic [7:0] MR_TRRD     = 8'h84;
  localparam logic [7:0] MR_TFAW     = 8'h85;
  localparam logic [7:0] MR_TCCD     = 8'h86;
  localparam logic [7:0] MR_TWTR     = 8'h87;
  localparam logic [7:0] MR_TRTW     = 8'h88;
  localparam logic [7:0] MR_TRTP     = 8'h89;
  localparam logic [7:0] MR_TWR      = 8'h8A;
  localparam logic [7:0] MR_TRFC     = 8'h8B;
  localparam logic [7:0] MR_REFI     = 8'h8C;
  localparam logic [7:0] MR_RL       = 8'h8D;
  localparam logic [7:0] MR_WL       = 8'h8E;
  localparam logic [7:0] MR_POLICY   = 8'h8F;
  localparam logic [7:0] MR_XFER     = 8'h90;
  localparam logic [7:0] MR_CLEAR    = 8'h91;

  localparam logic [5:0] GR_KADDR    = 6'h00;
  localparam logic [5:0] GR_KDATA0   = 6'h01;
  localparam logic [5:0] GR_KDATA1   = 6'h02;
  localparam logic [5:0] GR_KDATA2   = 6'h03;
  localparam logic [5:0] GR_KSTART   = 6'h04;

  // ------------------------------------------------------------------
  // Status bits
  // ------------------------------------------------------------------

  localparam int ST_PRESENT      = 0;
  localparam int ST_PIM_MODE     = 1;
  localparam int ST_XFER_BUSY    = 2;
  localparam int ST_XFER_DONE    = 3;
  localparam int ST_PIM_RESET    = 4;
  localparam int ST_ABORTED      = 5;
  localparam int ST_PROTOCOL     = 6;
  localparam int ST_URGENT       = 7;

endpackage
