// ============================================================================
// issue_loop.sv
// Bank state, timing checks and command arbitration
// ============================================================================

module issue_loop
  import windsock_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,

  input  logic [TIMER_BITS-1:0]   trcd_load,
  input  logic [TIMER_BITS-1:0]   trp_load,
  input  logic [TIMER_BITS-1:0]   tras_load,
  input  logic [TIMER_BITS-1:0]   trc_load,
  input  logic [TIMER_BITS-1:0]   trrd_load,
  input  logic [TIMER_BITS-1:0]   tfaw_load,
  input  logic [TIMER_BITS-1:0]   tccd_load,
  input  logic [TIMER_BITS-1:0]   twtr_load,
  input  logic [TIMER_BITS-1:0]   trtw_load,
  input  logic [TIMER_BITS-1:0]   trtp_load,
  input  logic [TIMER_BITS-1:0]   twr_load,
  input  logic [TIMER_BITS-1:0]   trfc_load,

  input  logic                    host_hold,
  input  logic                    column_hold,
  input  logic                    host_row_act,
  input  logic                    host_row_pre,
  input  logic                    host_row_prea,
  input  logic                    host_row_refpb,
  input  logic                    host_row_mrw,
  input  logic                    host_row_local,
  input  logic                    host_row_local_done,
  input  logic [BANKS-1:0]        host_row_bank,
  input  logic [HALF_BITS-1:0]    host_row_word,
  input  logic                    host_col_rd,
  input  logic                    host_col_wr,
  input  logic [BANKS-1:0]        host_col_bank,
  input  logic [HALF_BITS-1:0]    host_col_word,
  output logic                    host_row_done,
  output logic                    host_col_done,
  output logic                    host_error,

  input  logic                    pim_mode,
  input  logic                    pim_actab,
  input  logic                    pim_pimab,
  input  logic                    pim_preab,
  input  logic                    pim_end,
  input  logic [ROW_BITS-1:0]     pim_row,
  input  logic [COL_BITS-1:0]     pim_column,
  input  logic [2:0]              pim_function,
  input  logic                    window,
  output logic                    pim_done,

  input  logic                    refresh_valid,
  input  logic                    refresh_force,
  input  logic [BANKS-1:0]        refresh_target,
  input  logic [BANK_BITS-1:0]    refresh_index,
  input  logic [BANKS-1:0]        bank_urgent,
  input  logic                    refresh_critical,
  input  logic                    refresh_owed,
  output logic                    pim_break,
  output logic [BANKS-1:0]        refresh_done,

  input  logic                    tap_read,
  input  logic                    tap_write,
  input  logic [HALF_BITS-1:0]    tap_word,
  output logic                    tap_granted,

  output logic [BANKS-1:0]        bank_open,
  output logic [BANKS-1:0]        bank_reopen,
  output logic [BANKS-1:0]        bank_act_ready,
  output logic [BANKS-1:0]        bank_pre_ready,

  output logic [CMD_BITS-1:0]     tsv_cmd
);

  // Field positions inside the column half
  localparam int COL_OP_AT   = COL_OP_LSB - HALF_BITS;
  localparam int COL_BANK_AT = COL_BANK_LSB - HALF_BITS;
  localparam int COL_ADDR_AT = COL_ADDR_LSB - HALF_BITS;
  localparam int COL_FUNC_AT = COL_FUNC_LSB - HALF_BITS;

  // Counters hold the remaining cycles minus one and saturate at zero. Each
  // ready flag is registered a cycle ahead and cleared by its counter's own
  // load, which keeps a second grant from following one that the counter
  // should hold off.
  function automatic logic [TIMER_BITS-1:0] count_next(logic [TIMER_BITS-1:0] count,
                                                       logic                  load,
                                                       logic [TIMER_BITS-1:0] value);
    if (load) begin
      return value;
    end
    if (count == '0) begin
      return '0;
    end
    return count - 1'b1;
  endfunction

  function automatic logic ready_next(logic [TIMER_BITS-1:0] count, logic load);
    return !load && count <= TIMER_BITS'(1);
  endfunction

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic [BANKS-1:0]      open_q;
  logic [BANKS-1:0]      held_q;
  logic [BANKS-1:0]      reopen_q;
  logic [BANKS-1:0]      act_ready_q;
  logic [BANKS-1:0]      pre_ready_q;
  logic [BANKS-1:0]      col_ready_q;
  logic [ROW_BITS-1:0]   row_q [BANKS];
  logic [TIMER_BITS-1:0] rc_q  [BANKS];
  logic [TIMER_BITS-1:0] rp_q  [BANKS];
  logic [TIMER_BITS-1:0] rcd_q [BANKS];
  logic [TIMER_BITS-1:0] ras_q [BANKS];
  logic [TIMER_BITS-1:0] rtp_q [BANKS];
  logic [TIMER_BITS-1:0] wr_q  [BANKS];

  logic [TIMER_BITS-1:0] rrd_q;
  logic [TIMER_BITS-1:0] ccd_q;
  logic [TIMER_BITS-1:0] wtr_q;
  logic [TIMER_BITS-1:0] rtw_q;
  logic [TIMER_BITS-1:0] faw_q [4];
  logic                  rrd_ready_q;
  logic                  ccd_ready_q;
  logic                  wtr_ready_q;
  logic                  rtw_ready_q;
  logic [3:0]            faw_ready_q;
  logic [3:0]            faw_slot_q;
  logic [CMD_BITS-1:0]   tsv_cmd_q;
  logic                  boot_hold_q;
  logic [TIMER_BITS-1:0] boot_count_q;

  assign bank_open      = open_q;
  assign bank_reopen    = reopen_q;
  assign bank_act_ready = act_ready_q;
  assign bank_pre_ready = pre_ready_q;
  assign tsv_cmd        = tsv_cmd_q;

  // ------------------------------------------------------------------
  // Bank lookups
  // ------------------------------------------------------------------

  logic                  row_held;
  logic                  row_open;
  logic                  row_act_ready;
  logic                  row_pre_ready;
  logic                  col_held;
  logic                  col_reopen;
  logic                  col_ready;
  logic                  col_act_ready;
  logic                  col_urgent;
  logic                  target_open;
  logic                  target_reopen;
  logic                  target_act_ready;
  logic                  target_pre_ready;
  logic                  target_urgent;
  logic                  any_open;
  logic                  all_open;
  logic                  kernel_row_q;
  logic [ROW_BITS-1:0]   kernel_address_q;
  logic                  break_q;
  logic                  break_open_q;
  logic                  all_act_ready;
  logic                  all_pre_ready;
  logic                  all_col_ready;
  logic                  act_slot_ready;
  logic                  target_conflict;
  logic [ROW_BITS-1:0]   recorded_row;

  assign row_held      = |(host_row_bank & held_q);
  assign row_open      = |(host_row_bank & open_q);
  assign row_act_ready = |(host_row_bank & act_ready_q);
  assign row_pre_ready = |(host_row_bank & pre_ready_q);

  assign col_held      = |(host_col_bank & held_q);
  assign col_reopen    = |(host_col_bank & reopen_q);
  assign col_ready     = |(host_col_bank & col_ready_q);
  assign col_act_ready = |(host_col_bank & act_ready_q);
  assign col_urgent    = |(host_col_bank & bank_urgent);

  assign target_open      = |(refresh_target & open_q);
  assign target_reopen    = |(refresh_target & reopen_q);
  assign target_act_ready = |(refresh_target & act_ready_q);
  assign target_pre_ready = |(refresh_target & pre_ready_q);
  assign target_urgent    = |(refresh_target & bank_urgent);

  assign any_open      = |open_q;
  assign all_open      = &open_q;
  assign all_act_ready = &act_ready_q;
  assign all_pre_ready = &(~open_q | pre_ready_q);
  assign all_col_ready = &(open_q & col_ready_q);

  assign act_slot_ready = rrd_ready_q & |(faw_slot_q & faw_ready_q);

  // A forced refresh owns its bank. Host column commands to it wait,
  // because they would meet its PRE in one cycle or keep pushing it back.
  assign target_conflict = refresh_valid & refresh_force & |(refresh_target & host_col_bank);

  always_comb begin
    recorded_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      recorded_row = recorded_row | (row_q[b] & {ROW_BITS{host_col_bank[b]}});
    end
  end

  // ------------------------------------------------------------------
  // Row slot
  // ------------------------------------------------------------------

  logic boot_hold;
  logic boot_prea;
  logic forced_pre;
  logic forced_refpb;
  logic window_prea;
  logic break_prea;
  logic break_activate;
  logic forced_busy;
  logic row_pending;
  logic pim_prea;
  logic pim_activate;
  logic pim_close;
  logic host_act;
  logic host_act_error;
  logic host_pre;
  logic host_pre_skip;
  logic host_prea;
  logic host_prea_skip;
  logic host_refpb;
  logic host_refpb_error;
  logic host_reopen;
  logic host_row_ready;
  logic host_row_go;
  logic spare_refpb;

  // The bank state leaves reset closed, but the DRAM keeps its open banks
  // and timing through a channel reset. Nothing issues for 64 cycles, the
  // longest time a timing register holds, and a PREA then makes the DRAM
  // match.
  assign boot_hold    = boot_hold_q;
  assign boot_prea    = boot_hold_q & boot_count_q == '0;

  // A window closes its banks with one PREA, so a refresh PRE of a single
  // bank is kept out of it even while the PREA waits for tRAS. The target
  // is a cycle old and may still carry the force of a window that has just
  // ended, so the bank itself must be urgent for a PRE.
  assign window_prea  = window & any_open & all_pre_ready;

  // A refresh break pays the debt of a kernel whose instruction outlasts the
  // margin of the window, which opens only between instructions. From a
  // debt of OWED_BREAK with the kernel's row open, the partition holds its
  // all-bank command, closes every bank with one PREA, issues every refresh
  // it owes and opens the kernel's row again with an ACTAB. A window, or an
  // all-bank command that closes or opens rows itself, ends the break.
  assign break_prea     = break_q & ~break_open_q & ~window & ~boot_hold & any_open & all_pre_ready;
  assign break_activate = break_open_q & ~window & ~boot_hold & ~any_open & all_act_ready & act_slot_ready &
                          ~pim_actab & ~pim_close & ~forced_busy;
  assign pim_break      = break_q & ~break_open_q;
  assign forced_pre   = refresh_valid & refresh_force & ~pim_mode & ~window & target_open & target_pre_ready &
                        target_urgent;
  assign forced_refpb = refresh_valid & refresh_force & ~target_open & target_act_ready;
  assign forced_busy  = boot_hold | window_prea | break_prea | forced_pre | forced_refpb;
  assign row_pending  = host_row_act | host_row_pre | host_row_prea | host_row_refpb | host_row_mrw |
                        host_row_local;

  assign pim_close    = pim_actab | pim_preab | pim_end;
  assign pim_prea     = pim_close & any_open & all_pre_ready & ~forced_busy;
  assign pim_activate = pim_actab & ~any_open & all_act_ready & act_slot_ready & ~forced_busy;

  assign host_act         = host_row_act & ~row_held & row_act_ready & act_slot_ready;
  assign host_act_error   = host_row_act & row_held;
  assign host_pre         = host_row_pre & ~(row_held & ~row_open) & row_pre_ready;
  assign host_pre_skip    = host_row_pre & row_held & ~row_open;
  assign host_prea        = host_row_prea & any_open & all_pre_ready;
  assign host_prea_skip   = host_row_prea & ~any_open;
  assign host_refpb       = host_row_refpb & ~row_held & row_act_ready;
  assign host_refpb_error = host_row_refpb & row_held;

  // Transparent re-activation of a bank the partition closed under the host.
  // A bank closed for a forced refresh waits for its REFPB, because the
  // scheduler may meanwhile have turned to another forced bank that is ready.
  assign host_reopen = (host_col_rd | host_col_wr) & ~row_pending & col_held & col_reopen & col_act_ready &
                       act_slot_ready & ~target_conflict & ~col_urgent;

  assign host_row_ready = host_act | host_pre | host_prea | host_refpb | host_row_mrw;
  assign host_row_go    = ~host_hold & ~forced_busy & (host_row_ready | host_reopen);

  assign spare_refpb = refresh_valid & ~refresh_force & ~boot_hold & ~host_hold & ~target_open &
                       ~target_reopen & target_act_ready & ~host_row_go;

  assign host_row_done = ~host_hold & ((host_row_ready & ~forced_busy) | host_act_error | host_pre_skip |
                                       host_prea_skip | host_refpb_error);

  // ------------------------------------------------------------------
  // Row grants
  // ------------------------------------------------------------------

  logic grant_prea;
  logic grant_refresh_pre;
  logic grant_refpb;
  logic grant_activate;
  logic grant_host_word;
  logic grant_host_act;
  logic grant_host_pre;
  logic grant_host_prea_done;
  logic grant_host_refpb;
  logic grant_reopen;
  logic grant_pim_prea;
  logic grant_pim_activate;
  logic grant_break_activate;
  logic grant_any_act;
  logic partition_close;

  assign grant_refresh_pre    = forced_pre & ~boot_hold & ~window_prea;
  assign grant_refpb          = (forced_refpb & ~boot_hold & ~window_prea & ~break_prea) | spare_refpb;
  assign grant_pim_prea       = pim_prea;
  assign grant_pim_activate   = pim_activate;
  assign grant_break_activate = break_activate;
  assign grant_host_act       = host_row_go & host_act;
  assign grant_host_pre       = host_row_go & host_pre;
  assign grant_host_refpb     = host_row_go & host_refpb;
  assign grant_host_word      = host_row_go & (host_act | host_pre | host_refpb | host_row_mrw);
  assign grant_host_prea_done = (host_row_go & host_prea) | (~host_hold & host_prea_skip);
  assign grant_reopen         = host_row_go & ~host_row_ready & host_reopen;
  assign grant_prea           = boot_prea | window_prea | break_prea | grant_pim_prea | (host_row_go & host_prea);
  assign grant_activate       = grant_pim_activate | grant_break_activate;
  assign grant_any_act        = grant_host_act | grant_reopen | grant_pim_activate | grant_break_activate;
  assign partition_close      = window_prea | break_prea | grant_pim_prea;

  // ------------------------------------------------------------------
  // Column slot
  // ------------------------------------------------------------------

  logic pim_column_go;
  logic pim_column_skip;
  logic host_col_free;
  logic row_leaves;
  logic row_blocks_col;
  logic host_col_error;
  logic host_rd;
  logic host_wr;
  logic tap_rd;
  logic tap_wr;
  logic grant_host_rd;
  logic grant_host_wr;
  logic grant_tap_rd;
  logic grant_tap_wr;
  logic grant_column;
  logic grant_read_class;
  logic grant_write_class;

  // A PIMAB computes only on the kernel's own row. Rows that the host
  // opened never take one, so it completes without a command there.
  assign pim_column_go   = pim_pimab & ~break_q & kernel_row_q & all_open & all_col_ready & ccd_ready_q &
                           wtr_ready_q;
  assign pim_column_skip = pim_pimab & ~(kernel_row_q & all_open) & ~break_q;

  // The column half goes in the cycle its row half leaves, unless the row
  // half closes or opens the column's bank (or every bank). A partition
  // write in the row half acts at the end of that cycle, so the column half
  // is timed with the values before it.
  assign row_leaves     = host_row_done | host_row_local_done;
  assign row_blocks_col = host_row_prea |
                          ((host_row_act | host_row_pre | host_row_refpb) & |(host_row_bank & host_col_bank));
  assign host_col_free  = ~column_hold & (~row_pending | (row_leaves & ~row_blocks_col));
  assign host_col_error = host_col_free & (host_col_rd | host_col_wr) & ~col_held;
  assign host_rd        = host_col_rd & col_held & ~col_reopen & col_ready & ccd_ready_q & wtr_ready_q &
                          ~target_conflict;
  assign host_wr        = host_col_wr & col_held & ~col_reopen & col_ready & ccd_ready_q & rtw_ready_q &
                          ~target_conflict;

  assign tap_rd = tap_read & ccd_ready_q & wtr_ready_q;
  assign tap_wr = tap_write & ccd_ready_q & rtw_ready_q;

  assign grant_host_rd     = host_col_free & host_rd;
  assign grant_host_wr     = host_col_free & host_wr;
  assign grant_tap_rd      = tap_rd & ~pim_column_go & ~grant_host_rd & ~grant_host_wr;
  assign grant_tap_wr      = tap_wr & ~pim_column_go & ~grant_host_rd & ~grant_host_wr;
  assign grant_column      = pim_column_go | grant_host_rd | grant_host_wr | grant_tap_rd | grant_tap_wr;
  assign grant_read_class  = pim_column_go | grant_host_rd | grant_tap_rd;
  assign grant_write_class = grant_host_wr | grant_tap_wr;

  assign host_col_done = grant_host_rd | grant_host_wr | host_col_error;
  assign host_error    = ~host_hold & (host_act_error | host_refpb_error) | host_col_error;
  assign tap_granted   = grant_tap_rd | grant_tap_wr;

  assign pim_done = grant_pim_activate | (pim_close & ~pim_actab & (grant_pim_prea | ~any_open)) |
                    pim_column_go | pim_column_skip;

  // ------------------------------------------------------------------
  // Bank updates
  // ------------------------------------------------------------------

  logic [BANKS-1:0] load_act;
  logic [BANKS-1:0] load_refpb;
  logic [BANKS-1:0] load_pre;
  logic [BANKS-1:0] load_read;
  logic [BANKS-1:0] load_write;
  logic [BANKS-1:0] host_release;
  logic [BANKS-1:0] open_next;
  logic [BANKS-1:0] held_next;
  logic [BANKS-1:0] reopen_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_act[b]     = (grant_host_act & host_row_bank[b]) | (grant_reopen & host_col_bank[b]) |
                        grant_activate;
      load_refpb[b]   = (grant_refpb & refresh_target[b]) | (grant_host_refpb & host_row_bank[b]);
      load_pre[b]     = (grant_host_pre & host_row_bank[b]) | boot_prea |
                        (((grant_refresh_pre & refresh_target[b]) | grant_prea) & open_q[b]);
      load_read[b]    = (grant_host_rd & host_col_bank[b]) | pim_column_go;
      load_write[b]   = grant_host_wr & host_col_bank[b];
      host_release[b] = ((grant_host_pre | (~host_hold & host_pre_skip)) & host_row_bank[b]) | grant_host_prea_done;

      open_next[b]   = (open_q[b] & ~load_pre[b]) | load_act[b];
      held_next[b]   = (held_q[b] & ~host_release[b]) | (grant_host_act & host_row_bank[b]);
      reopen_next[b] = (reopen_q[b] | (held_q[b] & ((grant_refresh_pre & refresh_target[b]) | partition_close))) &
                       ~host_release[b] & ~(grant_reopen & host_col_bank[b]);
    end
  end

  assign refresh_done = load_refpb;

  // Kernel row, from its ACTAB to the first precharge of any bank
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      kernel_row_q <= 1'b0;
    end else begin
      kernel_row_q <= grant_activate | (kernel_row_q & ~|load_pre);
    end
  end

  always_ff @(posedge clock) begin
    if (grant_pim_activate) begin
      kernel_address_q <= pim_row;
    end
  end

  // Refresh break: closing and paying, then opening the kernel's row
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      break_q      <= 1'b0;
      break_open_q <= 1'b0;
    end else if (window || grant_break_activate || (pim_done && (pim_actab || pim_close))) begin
      break_q      <= 1'b0;
      break_open_q <= 1'b0;
    end else if (!break_q) begin
      break_q      <= pim_mode & kernel_row_q & refresh_critical;
    end else if (!break_open_q) begin
      break_open_q <= ~any_open & ~refresh_owed;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_q      <= '0;
      held_q      <= '0;
      reopen_q    <= '0;
      act_ready_q <= '1;
      pre_ready_q <= '1;
      col_ready_q <= '1;
      for (int b = 0; b < BANKS; b++) begin
        rc_q[b]  <= '0;
        rp_q[b]  <= '0;
        rcd_q[b] <= '0;
        ras_q[b] <= '0;
        rtp_q[b] <= '0;
        wr_q[b]  <= '0;
      end
    end else begin
      open_q   <= open_next;
      held_q   <= held_next;
      reopen_q <= reopen_next;
      for (int b = 0; b < BANKS; b++) begin
        rc_q[b]  <= count_next(rc_q[b], load_act[b] | load_refpb[b], load_act[b] ? trc_load : trfc_load);
        rp_q[b]  <= count_next(rp_q[b], load_pre[b], trp_load);
        rcd_q[b] <= count_next(rcd_q[b], load_act[b], trcd_load);
        ras_q[b] <= count_next(ras_q[b], load_act[b], tras_load);
        rtp_q[b] <= count_next(rtp_q[b], load_read[b], trtp_load);
        wr_q[b]  <= count_next(wr_q[b], load_write[b], twr_load);

        act_ready_q[b] <= ready_next(rc_q[b], load_act[b] | load_refpb[b]) & ready_next(rp_q[b], load_pre[b]);
        pre_ready_q[b] <= ready_next(ras_q[b], load_act[b]) & ready_next(rtp_q[b], load_read[b]) &
                          ready_next(wr_q[b], load_write[b]);
        col_ready_q[b] <= ready_next(rcd_q[b], load_act[b]);
      end
    end
  end

  // Start-up wait of 64 cycles, ending with the PREA
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      boot_hold_q  <= 1'b1;
      boot_count_q <= '1;
    end else begin
      if (boot_prea) begin
        boot_hold_q <= 1'b0;
      end
      if (boot_count_q != '0) begin
        boot_count_q <= boot_count_q - 1'b1;
      end
    end
  end

  // Recorded rows are read only for banks the host holds open
  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant_host_act && host_row_bank[b]) begin
        row_q[b] <= host_row_word[ROW_ADDR_MSB:ROW_ADDR_LSB];
      end
    end
  end

  // ------------------------------------------------------------------
  // Channel timing
  // ------------------------------------------------------------------

  logic [3:0] faw_load;

  assign faw_load = faw_slot_q & {4{grant_any_act}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rrd_q       <= '0;
      ccd_q       <= '0;
      wtr_q       <= '0;
      rtw_q       <= '0;
      rrd_ready_q <= 1'b1;
      ccd_ready_q <= 1'b1;
      wtr_ready_q <= 1'b1;
      rtw_ready_q <= 1'b1;
      faw_ready_q <= '1;
      faw_slot_q  <= 4'b0001;
      for (int i = 0; i < 4; i++) begin
        faw_q[i] <= '0;
      end
    end else begin
      rrd_q       <= count_next(rrd_q, grant_any_act, trrd_load);
      ccd_q       <= count_next(ccd_q, grant_column, tccd_load);
      wtr_q       <= count_next(wtr_q, grant_write_class, twtr_load);
      rtw_q       <= count_next(rtw_q, grant_read_class, trtw_load);
      rrd_ready_q <= ready_next(rrd_q, grant_any_act);
      ccd_ready_q <= ready_next(ccd_q, grant_column);
      wtr_ready_q <= ready_next(wtr_q, grant_write_class);
      rtw_ready_q <= ready_next(rtw_q, grant_read_class);
      for (int i = 0; i < 4; i++) begin
        faw_q[i]       <= count_next(faw_q[i], faw_load[i], tfaw_load);
        faw_ready_q[i] <= ready_next(faw_q[i], faw_load[i]);
      end
      if (grant_any_act) begin
        faw_slot_q <= {faw_slot_q[2:0], faw_slot_q[3]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------------

  logic [HALF_BITS-1:0] prea_word;
  logic [HALF_BITS-1:0] refresh_pre_word;
  logic [HALF_BITS-1:0] refpb_word;
  logic [HALF_BITS-1:0] actab_word;
  logic [HALF_BITS-1:0] reopen_word;
  logic [HALF_BITS-1:0] pimab_word;
  logic [HALF_BITS-1:0] row_word;
  logic [HALF_BITS-1:0] col_word;
  logic [BANK_BITS-1:0] col_bank_index;

  assign col_bank_index = host_col_word[COL_BANK_AT +: BANK_BITS];

  always_comb begin
    prea_word        = '0;
    refresh_pre_word = '0;
    refpb_word       = '0;
    actab_word       = '0;
    reopen_word      = '0;
    pimab_word       = '0;

    prea_word[ROW_OP_MSB:ROW_OP_LSB] = ROW_PREA;

    refresh_pre_word[ROW_OP_MSB:ROW_OP_LSB]     = ROW_PRE;
    refresh_pre_word[ROW_BANK_MSB:ROW_BANK_LSB] = refresh_index;

    refpb_word[ROW_OP_MSB:ROW_OP_LSB]     = ROW_REFPB;
    refpb_word[ROW_BANK_MSB:ROW_BANK_LSB] = refresh_index;

    actab_word[ROW_OP_MSB:ROW_OP_LSB]     = ROW_ACTAB;
    actab_word[ROW_ADDR_MSB:ROW_ADDR_LSB] = (break_open_q & ~pim_actab) ? kernel_address_q : pim_row;

    reopen_word[ROW_OP_MSB:ROW_OP_LSB]     = ROW_ACT;
    reopen_word[ROW_BANK_MSB:ROW_BANK_LSB] = col_bank_index;
    reopen_word[ROW_ADDR_MSB:ROW_ADDR_LSB] = recorded_row;

    pimab_word[COL_OP_AT +: 3]          = COL_PIMAB;
    pimab_word[COL_ADDR_AT +: COL_BITS] = pim_column;
    pimab_word[COL_FUNC_AT +: 3]        = pim_function;
  end

  assign row_word = ({HALF_BITS{grant_prea}} & prea_word) |
                    ({HALF_BITS{grant_refresh_pre}} & refresh_pre_word) |
                    ({HALF_BITS{grant_refpb}} & refpb_word) |
                    ({HALF_BITS{grant_activate}} & actab_word) |
                    ({HALF_BITS{grant_reopen}} & reopen_word) |
                    ({HALF_BITS{grant_host_word}} & host_row_word);

  assign col_word = ({HALF_BITS{pim_column_go}} & pimab_word) |
                    ({HALF_BITS{grant_host_rd | grant_host_wr}} & host_col_word) |
                    ({HALF_BITS{grant_tap_rd | grant_tap_wr}} & tap_word);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tsv_cmd_q <= '0;
    end else begin
      tsv_cmd_q <= {col_word, row_word};
    end
  end

endmodule
