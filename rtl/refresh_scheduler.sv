// ============================================================================
// refresh_scheduler.sv
// Per-bank refresh debt and refresh target choice
// ============================================================================

module refresh_scheduler
  import windsock_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic [REFI_BITS-1:0]   refi_load,
  input  logic                   refresh_enable,
  input  logic                   pim_mode,
  input  logic                   pim_actab,
  input  logic                   window,
  input  logic                   pim_break,
  input  logic                   host_hold,

  input  logic [BANKS-1:0]       bank_open,
  input  logic [BANKS-1:0]       bank_reopen,
  input  logic [BANKS-1:0]       bank_act_ready,
  input  logic [BANKS-1:0]       bank_pre_ready,
  input  logic [BANKS-1:0]       refresh_done,

  output logic                   target_valid,
  output logic                   target_force,
  output logic [BANKS-1:0]       target,
  output logic [BANK_BITS-1:0]   target_index,
  output logic [BANKS-1:0]       bank_urgent,
  output logic                   urgent,
  output logic                   critical,
  output logic                   any_owed,
  output logic                   startup
);

  // ------------------------------------------------------------------
  // Interval slots
  // ------------------------------------------------------------------

  logic [REFI_BITS-1:0] interval_q;
  logic [BANK_BITS-1:0] slot_bank_q;
  logic                 slot;
  logic [BANKS-1:0]     slot_hit;

  assign slot     = refresh_enable && interval_q == '0;
  assign slot_hit = {BANKS{slot}} & (BANKS'(1) << slot_bank_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      interval_q  <= '0;
      slot_bank_q <= '0;
    end else begin
      if (!refresh_enable || interval_q == '0) begin
        interval_q <= refi_load;
      end else begin
        interval_q <= interval_q - 1'b1;
      end
      if (slot) begin
        slot_bank_q <= slot_bank_q + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Debt per bank
  // ------------------------------------------------------------------

  logic [OWED_BITS-1:0] owed_q [BANKS];
  logic [BANKS-1:0]     owes;
  logic [BANKS-1:0]     owes_urgent;

  // The count never passes the limit: a window or a refresh break
  // (issue_loop) pays a bank long before its debt could exceed it. The DRAM
  // kept counting through our reset, so every bank leaves reset owing the
  // limit.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        owed_q[b] <= OWED_BITS'(OWED_MAX);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (slot_hit[b] && !refresh_done[b] && owed_q[b] != OWED_BITS'(OWED_MAX)) begin
          owed_q[b] <= owed_q[b] + 1'b1;
        end else if (refresh_done[b] && !slot_hit[b] && owed_q[b] != '0) begin
          owed_q[b] <= owed_q[b] - 1'b1;
        end
      end
    end
  end

  // With refresh disabled the debt is kept, and a host REFPB still pays it,
  // but it counts as none: no bank is urgent or owes, so no window, done,
  // forced refresh or re-activation waits for a refresh that will not come.
  // It is paid once refresh is enabled again.
  logic [BANKS-1:0] owes_break;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      owes[b]        = refresh_enable && owed_q[b] != '0;
      owes_urgent[b] = refresh_enable && owed_q[b] >= OWED_BITS'(OWED_URGENT);
      owes_break[b]  = refresh_enable && owed_q[b] >= OWED_BITS'(OWED_BREAK);
    end
  end

  assign bank_urgent = owes_urgent;
  assign urgent      = |owes_urgent;
  assign critical    = |owes_break;
  assign any_owed    = |owes;

  // ------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------

  // The whole start-up debt is paid, urgently, before the host may send
  logic startup_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      startup_q <= 1'b1;
    end else if (!any_owed) begin
      startup_q <= 1'b0;
    end
  end

  assign startup = startup_q;

  // ------------------------------------------------------------------
  // Target choice
  // ------------------------------------------------------------------

  logic [BANKS-1:0] refreshable;
  logic [BANKS-1:0] ahead_q;
  logic [BANKS-1:0] urgent_set;
  logic             actab_waits;
  logic [BANKS-1:0] forced_set;
  logic [BANKS-1:0] forced_ready;
  logic [BANKS-1:0] spare_set;
  logic [BANKS-1:0] pick;
  logic [BANKS-1:0] first;
  logic [BANK_BITS-1:0] first_index;
  logic             force_now;
  logic             found;

  // An ACTAB waits for every bank to be ready, and at REFI below tRFCpb a
  // new REFPB would always hold one bank back. Only the banks that were
  // urgent when the ACTAB arrived go ahead of it, each once. Banks that turn
  // urgent later are left to the window that they request.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahead_q <= '0;
    end else if (pim_actab) begin
      ahead_q <= ahead_q & ~refresh_done;
    end else begin
      ahead_q <= owes_urgent;
    end
  end

  assign actab_waits  = pim_mode & pim_actab & ~window & ~startup_q;
  assign urgent_set   = actab_waits ? (owes_urgent & ahead_q) : owes_urgent;

  assign refreshable  = (~bank_open & bank_act_ready) | (bank_open & bank_pre_ready & {BANKS{~pim_mode & ~window}});
  assign force_now    = urgent | window | pim_break | startup_q;
  assign forced_set   = (window | pim_break | startup_q) ? owes : urgent_set;
  assign forced_ready = forced_set & refreshable & ~target;
  assign spare_set    = owes & ~bank_open & ~bank_reopen & bank_act_ready & ~target & {BANKS{~host_hold}};

  // A forced bank that can go now is preferred, so one bank waiting out
  // its timing does not hold up the others. The bank targeted in this
  // cycle is left out of the next pick, because its ready flag falls only
  // after its grant and picking it again would waste every other cycle.
  assign pick = {BANKS{refresh_enable}} & (force_now ? ((|forced_ready) ? forced_ready : forced_set) : spare_set);

  // Lowest pick first, through a prefix OR tree rather than a ripple
  logic [BANKS-1:0] below;

  always_comb begin
    below = pick;
    for (int step = 1; step < BANKS; step = step * 2) begin
      below = below | (below << step);
    end
    first = pick & ~(below << 1);
    found = |pick;
    for (int i = 0; i < BANK_BITS; i++) begin
      first_index[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (b[i]) begin
          first_index[i] = first_index[i] | first[b];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      target_valid <= 1'b0;
      target_force <= 1'b0;
      target       <= '0;
      target_index <= '0;
    end else begin
      target_valid <= found;
      target_force <= force_now;
      target       <= first;
      target_index <= first_index;
    end
  end

endmodule
