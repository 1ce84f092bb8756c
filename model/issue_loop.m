-- ============================================================================
-- issue_loop.m
-- Partition issue loop and bank table, cycle by cycle
-- ============================================================================

const
  BANKS       : 2;
  HOST_DEPTH  : 2;
  T_RCD       : 3;
  T_RP        : 2;
  T_RAS       : 3;
  T_RTP       : 2;
  T_RRD       : 2;
  T_CCD       : 2;
  T_RFC       : 2;
  OWED_LIMIT  : 4;
  OWED_URGENT : 2;
  REFI        : 4;
  PIM_ROW     : 1;

  -- smallest waiting bounds that hold at these timing values
  HOST_LIMIT   : 7;
  PIM_LIMIT    : 10;
  WINDOW_LIMIT : 10;

type
  bank_t      : 0 .. BANKS - 1;
  row_t       : 0 .. 1;
  owed_t      : 0 .. OWED_LIMIT;
  timer_t     : 0 .. 2;
  slot_t      : 0 .. HOST_DEPTH - 1;
  fill_t      : 0 .. HOST_DEPTH;
  refi_t      : 0 .. REFI - 1;
  age_t       : 1 .. 3;
  host_wait_t   : 0 .. HOST_LIMIT;
  pim_wait_t    : 0 .. PIM_LIMIT;
  window_wait_t : 0 .. WINDOW_LIMIT;

  host_row_op_t : enum { H_NOP, H_ACT, H_PRE };
  host_col_op_t : enum { H_NONE, H_RD };
  kernel_t      : enum { K_IDLE, K_COL, K_REPEAT, K_PRE, K_END };
  pim_cmd_t     : enum { P_NONE, P_ACTAB, P_PIMAB, P_PREAB, P_END };
  quiesce_t     : enum { Q_IDLE, Q_REQUEST, Q_WINDOW, Q_DONE };
  pim_input_t   : enum { PIM_WAIT, PIM_SEND, PIM_FOREIGN };
  row_kind_t    : enum { R_NONE, R_ACT, R_PRE, R_REF, R_PREA, R_ACTAB };
  col_kind_t    : enum { C_NONE, C_RD, C_PIMAB };
  source_t      : enum { SRC_REFRESH, SRC_WINDOW, SRC_PIM, SRC_HOST, SRC_REOPEN };

  -- col_row is the row the host expects to read, carried for the checks
  host_entry_t : record
    row_op   : host_row_op_t;
    row_bank : bank_t;
    row      : row_t;
    col_op   : host_col_op_t;
    col_bank : bank_t;
    col_row  : row_t;
  end;

  host_view_t : record
    open : boolean;
    row  : row_t;
  end;

  bank_state_t : record
    open      : boolean;
    pim_owned : boolean;
    row       : row_t;
    reopen    : boolean;
    row_timer : timer_t;
    col_timer : timer_t;
    owed      : owed_t;
    act_ready : boolean;
    pre_ready : boolean;
    col_ready : boolean;
    granted   : boolean;
  end;

  dram_bank_t : record
    open      : boolean;
    row       : row_t;
    act_age   : age_t;
    close_age : age_t;
    col_age   : age_t;
  end;

var
  bank          : array [bank_t] of bank_state_t;
  rrd_timer     : timer_t;
  ccd_timer     : timer_t;
  rrd_ready     : boolean;
  ccd_ready     : boolean;
  act_granted   : boolean;
  col_granted   : boolean;

  host_queue    : array [slot_t] of host_entry_t;
  host_fill     : fill_t;
  head_row_done : boolean;
  host_stall    : boolean;
  host_view     : array [bank_t] of host_view_t;

  refi_count    : refi_t;
  refresh_next  : bank_t;

  kernel        : kernel_t;
  pim_cmd       : pim_cmd_t;
  pim_mode      : boolean;
  quiesce       : quiesce_t;
  precharged    : boolean;
  grant         : boolean;
  foreign_req   : boolean;
  replay_due    : boolean;

  dram          : array [bank_t] of dram_bank_t;
  dram_act_age  : age_t;
  dram_col_age  : age_t;
  host_wait     : host_wait_t;
  pim_wait      : pim_wait_t;
  window_wait   : window_wait_t;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function count_down(value : timer_t) : timer_t;
begin
  if value = 0 then return 0; else return value - 1; end;
end;

-- ages saturate at the largest parameter they are checked against
function age_up(value : age_t; limit : age_t) : age_t;
begin
  if value >= limit then return limit; else return value + 1; end;
end;

function any_open() : boolean;
begin
  return exists b : bank_t do bank[b].open end;
end;

function urgent_owed() : boolean;
begin
  return exists b : bank_t do bank[b].owed >= OWED_URGENT end;
end;

function refresh_urgent(b : bank_t) : boolean;
begin
  return bank[b].owed >= OWED_URGENT | (quiesce = Q_WINDOW & precharged & bank[b].owed > 0);
end;

function row_touches(kind : row_kind_t; target : bank_t; b : bank_t) : boolean;
begin
  return kind = R_PREA | kind = R_ACTAB
       | ((kind = R_ACT | kind = R_PRE | kind = R_REF) & target = b);
end;

function col_touches(kind : col_kind_t; target : bank_t; b : bank_t) : boolean;
begin
  return kind = C_PIMAB | (kind = C_RD & target = b);
end;

function host_input_legal(row_op   : host_row_op_t;
                          row_bank : bank_t;
                          row      : row_t;
                          col_op   : host_col_op_t;
                          col_bank : bank_t) : boolean;
begin
  -- one encoding per command
  if row_op = H_NOP & (row_bank != 0 | row != 0) then return false; end;
  if row_op = H_PRE & row != 0 then return false; end;
  if col_op = H_NONE & col_bank != 0 then return false; end;

  if row_op = H_NOP & col_op = H_NONE then return true; end;
  if host_stall then return false; end;

  -- the host controller keeps its own view of open rows
  if row_op = H_ACT & host_view[row_bank].open then return false; end;
  if row_op = H_PRE & !host_view[row_bank].open then return false; end;
  if col_op = H_RD then
    if row_op = H_ACT & row_bank = col_bank then return true; end;
    if row_op = H_PRE & row_bank = col_bank then return false; end;
    return host_view[col_bank].open;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- DRAM-side checks
-- ----------------------------------------------------------------------------

procedure check_act(b : bank_t);
begin
  assert !dram[b].open "ACT to an open bank";
  assert dram[b].close_age >= T_RP "ACT before tRP or tRFC";
end;

procedure check_pre(b : bank_t);
begin
  assert dram[b].open "PRE to a closed bank";
  assert dram[b].act_age >= T_RAS "PRE before tRAS";
  assert dram[b].col_age >= T_RTP "PRE before tRTP";
end;

procedure check_col(b : bank_t);
begin
  assert dram[b].open "column command to a closed bank";
  assert dram[b].act_age >= T_RCD "column command before tRCD";
end;

procedure check_ref(b : bank_t);
begin
  assert !dram[b].open "REF to an open bank";
  assert dram[b].close_age >= T_RFC "REF before tRP or tRFC";
end;

procedure dram_cycle(row_kind : row_kind_t; row_bank : bank_t; row_value : row_t;
                     col_kind : col_kind_t; col_bank : bank_t; col_row : row_t);
var
  act_seen : boolean;
begin
  for b : bank_t do
    assert !(row_touches(row_kind, row_bank, b) & col_touches(col_kind, col_bank, b))
           "two grants to one bank in a cycle";
  end;

  act_seen := row_kind = R_ACT | row_kind = R_ACTAB;
  if act_seen then
    assert dram_act_age >= T_RRD "ACT before tRRD";
  end;
  if col_kind != C_NONE then
    assert dram_col_age >= T_CCD "column command before tCCD";
  end;

  -- legality against the state before this cycle
  for b : bank_t do
    if col_touches(col_kind, col_bank, b) then
      check_col(b);
      if col_kind = C_RD then
        assert dram[b].row = col_row "host read meets another row";
      else
        assert dram[b].row = PIM_ROW "PIMAB meets another row";
      end;
    end;
    if row_touches(row_kind, row_bank, b) then
      switch row_kind
      case R_ACT, R_ACTAB :
        check_act(b);
      case R_PRE :
        check_pre(b);
      case R_PREA :
        if dram[b].open then check_pre(b); end;
      case R_REF :
        check_ref(b);
      end;
    end;
  end;

  -- ages
  for b : bank_t do
    dram[b].act_age   := age_up(dram[b].act_age, T_RAS);
    dram[b].close_age := age_up(dram[b].close_age, T_RP);
    dram[b].col_age   := age_up(dram[b].col_age, T_RTP);
  end;
  dram_act_age := age_up(dram_act_age, T_RRD);
  dram_col_age := age_up(dram_col_age, T_CCD);

  for b : bank_t do
    if col_touches(col_kind, col_bank, b) then
      dram[b].col_age := 1;
    end;
    if row_touches(row_kind, row_bank, b) then
      switch row_kind
      case R_ACT :
        dram[b].open    := true;
        dram[b].row     := row_value;
        dram[b].act_age := 1;
      case R_ACTAB :
        dram[b].open    := true;
        dram[b].row     := row_value;
        dram[b].act_age := 1;
      case R_PRE, R_PREA :
        if dram[b].open then
          dram[b].open      := false;
          undefine dram[b].row;
          dram[b].close_age := 1;
        end;
      case R_REF :
        dram[b].close_age := 1;
      end;
    end;
  end;
  if act_seen then dram_act_age := 1; end;
  if col_kind != C_NONE then dram_col_age := 1; end;
end;

-- ----------------------------------------------------------------------------
-- One ck_ch cycle
-- ----------------------------------------------------------------------------

procedure clock(in_row_op   : host_row_op_t;
                in_row_bank : bank_t;
                in_row      : row_t;
                in_col_op   : host_col_op_t;
                in_col_bank : bank_t;
                pim_input   : pim_input_t);
var
  act_ok      : array [bank_t] of boolean;
  pre_ok      : array [bank_t] of boolean;
  col_ok      : array [bank_t] of boolean;
  blocked     : array [bank_t] of boolean;
  rrd_ok      : boolean;
  ccd_ok      : boolean;
  head        : host_entry_t;
  head_valid  : boolean;
  host_row_ok : boolean;
  prea_ok     : boolean;
  open_start  : boolean;
  row_kind    : row_kind_t;
  row_bank    : bank_t;
  row_value   : row_t;
  source      : source_t;
  col_kind    : col_kind_t;
  col_bank    : bank_t;
  col_row     : row_t;
  clear_mark  : boolean;
  row_half    : boolean;
  retire      : boolean;
  pim_done    : boolean;
  was_precharged : boolean;
  entry       : host_entry_t;
  host_moved  : boolean;
  quiesce_was : quiesce_t;
begin
  undefine row_bank;
  undefine row_value;
  undefine source;
  undefine col_bank;
  undefine col_row;
  undefine head;

  -- Ready flags, masked with last cycle's grants
  for b : bank_t do
    act_ok[b] := bank[b].act_ready & !bank[b].granted;
    pre_ok[b] := bank[b].pre_ready & !bank[b].granted;
    col_ok[b] := bank[b].col_ready & !bank[b].granted;
  end;
  rrd_ok := rrd_ready & !act_granted;
  ccd_ok := ccd_ready & !col_granted;

  -- Host traffic that reopens banks inside a window can outrun the refresh,
  -- so the queue is held in a window as in PIM mode.
  head_valid := !pim_mode & quiesce != Q_WINDOW & host_fill > 0;
  if head_valid then
    head := host_queue[0];
  end;
  open_start := any_open();
  quiesce_was := quiesce;

  host_row_ok := false;
  if head_valid & !head_row_done then
    switch head.row_op
    case H_ACT :
      host_row_ok := act_ok[head.row_bank] & rrd_ok;
    case H_PRE :
      host_row_ok := bank[head.row_bank].reopen | pre_ok[head.row_bank];
    else
    end;
  end;

  -- Column arbitration
  col_kind := C_NONE;
  if pim_cmd = P_PIMAB & quiesce != Q_WINDOW & ccd_ok
     & (forall b : bank_t do col_ok[b] end) then
    col_kind := C_PIMAB;
  -- A host read would otherwise hold off an urgent refresh of its bank for
  -- as long as the host keeps reading that bank every tCCD.
  elsif head_valid & head.col_op = H_RD & !bank[head.col_bank].reopen
        & !refresh_urgent(head.col_bank) & col_ok[head.col_bank] & ccd_ok
        & (head_row_done | (host_row_ok & !urgent_owed() & quiesce != Q_WINDOW)) then
    col_kind := C_RD;
    col_bank := head.col_bank;
    col_row  := head.col_row;
  end;

  for b : bank_t do
    blocked[b] := col_touches(col_kind, col_bank, b);
  end;

  -- Row arbitration
  row_kind := R_NONE;

  -- urgent refresh, and every owing bank once a window has precharged
  for b : bank_t do
    if row_kind = R_NONE & !blocked[b] & refresh_urgent(b) then
      -- A bank that PIM holds open waits for the window, because the
      -- sequencer can still send the rest of a COL to it.
      if bank[b].open then
        if pre_ok[b] & !bank[b].pim_owned then
          row_kind := R_PRE;
          row_bank := b;
          source   := SRC_REFRESH;
        end;
      elsif act_ok[b] then
        row_kind := R_REF;
        row_bank := b;
        source   := SRC_REFRESH;
      end;
    end;
  end;

  prea_ok := forall b : bank_t do bank[b].open -> (pre_ok[b] & !blocked[b]) end;

  -- window precharge
  if row_kind = R_NONE & quiesce = Q_WINDOW & !precharged & open_start & prea_ok then
    row_kind := R_PREA;
    source   := SRC_WINDOW;
  end;

  -- PIM all-bank row commands
  if row_kind = R_NONE & quiesce != Q_WINDOW
     & (pim_cmd = P_ACTAB | pim_cmd = P_PREAB | pim_cmd = P_END) then
    if open_start then
      if prea_ok then
        row_kind := R_PREA;
        source   := SRC_PIM;
      end;
    elsif pim_cmd = P_ACTAB & rrd_ok
          & (forall b : bank_t do act_ok[b] & !blocked[b] end) then
      row_kind  := R_ACTAB;
      row_value := PIM_ROW;
      source    := SRC_PIM;
    end;
  end;

  -- host row half, or re-activation of a marked bank
  clear_mark := false;
  if head_valid & !head_row_done then
    switch head.row_op
    case H_ACT :
      if row_kind = R_NONE & act_ok[head.row_bank] & rrd_ok & !blocked[head.row_bank] then
        row_kind  := R_ACT;
        row_bank  := head.row_bank;
        row_value := head.row;
        source    := SRC_HOST;
      end;
    case H_PRE :
      if bank[head.row_bank].reopen then
        clear_mark := true;
      elsif row_kind = R_NONE & pre_ok[head.row_bank] & !blocked[head.row_bank] then
        row_kind := R_PRE;
        row_bank := head.row_bank;
        source   := SRC_HOST;
      end;
    else
    end;
  elsif head_valid & head.col_op = H_RD & bank[head.col_bank].reopen then
    if row_kind = R_NONE & act_ok[head.col_bank] & rrd_ok & !blocked[head.col_bank] then
      row_kind  := R_ACT;
      row_bank  := head.col_bank;
      row_value := bank[head.col_bank].row;
      source    := SRC_REOPEN;
    end;
  end;

  -- opportunistic refresh
  for b : bank_t do
    if row_kind = R_NONE & !blocked[b] & bank[b].owed > 0
       & !bank[b].open & !bank[b].reopen & act_ok[b] then
      row_kind := R_REF;
      row_bank := b;
      source   := SRC_REFRESH;
    end;
  end;

  -- Coverage
  cover "ready flag masked by last cycle's grant"
    exists b : bank_t do (bank[b].act_ready | bank[b].pre_ready | bank[b].col_ready) & bank[b].granted end;
  cover "tRRD ready flag masked" rrd_ready & act_granted;
  cover "row and column grant in one cycle" row_kind != R_NONE & col_kind != C_NONE;
  cover "host halves issue together" col_kind = C_RD & !head_row_done;
  cover "refresh meets the host on one bank"
    row_kind = R_REF & head_valid
    & ((head.row_op != H_NOP & head.row_bank = row_bank) | (head.col_op = H_RD & head.col_bank = row_bank));
  cover "refresh precharges a host row" row_kind = R_PRE & source = SRC_REFRESH;
  cover "marked bank reactivated" row_kind = R_ACT & source = SRC_REOPEN;
  cover "host PRE clears a mark" clear_mark;
  cover "PREA before ACTAB marks host rows"
    row_kind = R_PREA & pim_cmd = P_ACTAB & exists b : bank_t do bank[b].open & !bank[b].pim_owned end;
  cover "replayed ACTAB after a window" row_kind = R_ACTAB & kernel != K_COL;
  cover "window outside PIM mode" quiesce = Q_WINDOW & !pim_mode;
  cover "host read held for an urgent refresh"
    head_valid & head_row_done & head.col_op = H_RD & refresh_urgent(head.col_bank);

  -- DRAM-side checks
  dram_cycle(row_kind, row_bank, row_value, col_kind, col_bank, col_row);

  -- Ready flags for the next cycle, from this cycle's counters
  for b : bank_t do
    bank[b].act_ready := !bank[b].open & bank[b].row_timer <= 1;
    bank[b].pre_ready := bank[b].open & bank[b].row_timer <= 1;
    bank[b].col_ready := bank[b].open & bank[b].col_timer <= 1;
  end;
  rrd_ready := rrd_timer <= 1;
  ccd_ready := ccd_timer <= 1;

  -- Counters
  for b : bank_t do
    bank[b].row_timer := count_down(bank[b].row_timer);
    bank[b].col_timer := count_down(bank[b].col_timer);
  end;
  rrd_timer := count_down(rrd_timer);
  ccd_timer := count_down(ccd_timer);

  -- Bank table update
  for b : bank_t do
    if row_touches(row_kind, row_bank, b) then
      switch row_kind
      case R_ACT :
        bank[b].open      := true;
        bank[b].pim_owned := false;
        bank[b].row       := row_value;
        bank[b].reopen    := false;
        bank[b].row_timer := T_RAS - 1;
        bank[b].col_timer := T_RCD - 1;
      -- The row field keeps the host's row of a marked bank, because the
      -- PIM row is held once for the channel.
      case R_ACTAB :
        bank[b].open      := true;
        bank[b].pim_owned := true;
        bank[b].row_timer := T_RAS - 1;
        bank[b].col_timer := T_RCD - 1;
      case R_PRE, R_PREA :
        if bank[b].open then
          if source != SRC_HOST & !bank[b].pim_owned then
            bank[b].reopen := true;
          end;
          bank[b].open      := false;
          bank[b].pim_owned := false;
          if !bank[b].reopen then
            undefine bank[b].row;
          end;
          bank[b].row_timer := T_RP - 1;
        end;
      case R_REF :
        bank[b].row_timer := T_RFC - 1;
        bank[b].owed      := bank[b].owed - 1;
      end;
    end;
    if col_touches(col_kind, col_bank, b) & bank[b].row_timer < T_RTP - 1 then
      bank[b].row_timer := T_RTP - 1;
    end;
    if clear_mark & head.row_bank = b then
      bank[b].reopen := false;
      undefine bank[b].row;
    end;
    bank[b].granted := row_touches(row_kind, row_bank, b) | col_touches(col_kind, col_bank, b);
  end;
  if row_kind = R_ACT | row_kind = R_ACTAB then
    rrd_timer := T_RRD - 1;
  end;
  if col_kind != C_NONE then
    ccd_timer := T_CCD - 1;
  end;
  act_granted := row_kind = R_ACT | row_kind = R_ACTAB;
  col_granted := col_kind != C_NONE;

  -- Host queue
  if head_valid then
    row_half := head_row_done | clear_mark
              | ((row_kind = R_ACT | row_kind = R_PRE) & source = SRC_HOST);
    if col_kind = C_RD then
      assert row_half "host column half before its row half";
    end;
    retire   := row_half & (head.col_op = H_NONE | col_kind = C_RD);
    if retire then
      for slot : slot_t do
        if slot < HOST_DEPTH - 1 then
          host_queue[slot] := host_queue[slot + 1];
        end;
      end;
      undefine host_queue[HOST_DEPTH - 1];
      host_fill := host_fill - 1;
      if host_fill > 0 then
        head_row_done := host_queue[0].row_op = H_NOP;
      else
        undefine head_row_done;
      end;
    else
      head_row_done := row_half;
    end;
  end;

  -- PIM command completion
  pim_done := false;
  switch pim_cmd
  case P_ACTAB :
    pim_done := row_kind = R_ACTAB;
  case P_PIMAB :
    pim_done := col_kind = C_PIMAB;
  case P_PREAB, P_END :
    pim_done := quiesce != Q_WINDOW & (!open_start | (row_kind = R_PREA & source = SRC_PIM));
  else
  end;
  if pim_done then
    if pim_cmd = P_END then
      pim_mode := false;
    end;
    pim_cmd := P_NONE;
  end;

  -- Refresh interval
  if refi_count = REFI - 1 then
    assert bank[refresh_next].owed < OWED_LIMIT "refresh owed above the limit";
    bank[refresh_next].owed := bank[refresh_next].owed + 1;
    refresh_next := (refresh_next + 1) % BANKS;
    refi_count   := 0;
  else
    refi_count := refi_count + 1;
  end;

  -- Quiesce handshake, partition side
  switch quiesce
  case Q_IDLE, Q_REQUEST :
    if grant then
      quiesce    := Q_WINDOW;
      precharged := false;
    elsif quiesce = Q_IDLE & pim_mode & urgent_owed() then
      quiesce := Q_REQUEST;
    end;
  case Q_WINDOW :
    was_precharged := precharged;
    if !precharged & (!open_start | (row_kind = R_PREA & source = SRC_WINDOW)) then
      precharged := true;
    end;
    if was_precharged & (forall b : bank_t do bank[b].owed = 0 end) then
      quiesce := Q_DONE;
      undefine precharged;
    end;
  case Q_DONE :
    if !grant then
      quiesce := Q_IDLE;
    end;
  end;

  -- Waiting time of each source
  if head_valid then
    host_moved := clear_mark | col_kind = C_RD
                | ((row_kind = R_ACT | row_kind = R_PRE) & (source = SRC_HOST | source = SRC_REOPEN));
    if host_moved then
      host_wait := 0;
    else
      assert host_wait < HOST_LIMIT "host command waits too long";
      host_wait := host_wait + 1;
    end;
  else
    host_wait := 0;
  end;

  if pim_cmd != P_NONE & !pim_done then
    assert pim_wait < PIM_LIMIT "all-bank command waits too long";
    pim_wait := pim_wait + 1;
  else
    pim_wait := 0;
  end;

  if quiesce_was = Q_WINDOW & quiesce = Q_WINDOW then
    assert window_wait < WINDOW_LIMIT "quiesce window does not close";
    window_wait := window_wait + 1;
  else
    window_wait := 0;
  end;

  -- Host input; the stall register is seen by the host in the next cycle
  if in_row_op != H_NOP | in_col_op != H_NONE then
    assert host_fill < HOST_DEPTH "host command lost";
    undefine entry;
    entry.row_op := in_row_op;
    entry.col_op := in_col_op;
    if in_row_op != H_NOP then
      entry.row_bank := in_row_bank;
    end;
    if in_row_op = H_ACT then
      entry.row := in_row;
      host_view[in_row_bank].open := true;
      host_view[in_row_bank].row  := in_row;
    elsif in_row_op = H_PRE then
      host_view[in_row_bank].open := false;
      undefine host_view[in_row_bank].row;
    end;
    if in_col_op = H_RD then
      entry.col_bank := in_col_bank;
      entry.col_row  := host_view[in_col_bank].row;
    end;
    host_queue[host_fill] := entry;
    if host_fill = 0 then
      head_row_done := in_row_op = H_NOP;
    end;
    host_fill := host_fill + 1;
  end;
  host_stall := host_fill = HOST_DEPTH;

  -- Sequencer, one channel's view. It sees quiesce a cycle late. With a
  -- request pending it sends the rest of a COL, or the END, without pause.
  if grant then
    if quiesce_was = Q_DONE then
      grant      := false;
      replay_due := kernel = K_COL | kernel = K_PRE;
    end;
  elsif (quiesce_was = Q_REQUEST | foreign_req) & pim_cmd = P_NONE
        & kernel != K_END & kernel != K_REPEAT then
    grant       := true;
    foreign_req := false;
  elsif pim_cmd = P_NONE & quiesce_was != Q_DONE
        & (pim_input = PIM_SEND
           | ((quiesce_was = Q_REQUEST | foreign_req) & (kernel = K_END | kernel = K_REPEAT))) then
    pim_mode := true;
    if replay_due then
      pim_cmd    := P_ACTAB;
      replay_due := false;
    else
      switch kernel
      case K_IDLE :
        pim_cmd := P_ACTAB;
        kernel  := K_COL;
      case K_COL :
        pim_cmd := P_PIMAB;
        kernel  := K_REPEAT;
      case K_REPEAT :
        pim_cmd := P_PIMAB;
        kernel  := K_PRE;
      case K_PRE :
        pim_cmd := P_PREAB;
        kernel  := K_END;
      case K_END :
        pim_cmd := P_END;
        kernel  := K_IDLE;
      end;
    end;
  end;
  if pim_input = PIM_FOREIGN then
    foreign_req := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  for b : bank_t do
    undefine bank[b];
    bank[b].open      := false;
    bank[b].pim_owned := false;
    bank[b].reopen    := false;
    bank[b].row_timer := 0;
    bank[b].col_timer := 0;
    bank[b].owed      := 0;
    bank[b].act_ready := true;
    bank[b].pre_ready := false;
    bank[b].col_ready := false;
    bank[b].granted   := false;

    undefine dram[b];
    dram[b].open      := false;
    dram[b].act_age   := T_RAS;
    dram[b].close_age := T_RP;
    dram[b].col_age   := T_RTP;

    undefine host_view[b];
    host_view[b].open := false;
  end;
  rrd_timer    := 0;
  ccd_timer    := 0;
  rrd_ready    := true;
  ccd_ready    := true;
  act_granted  := false;
  col_granted  := false;
  dram_act_age := T_RRD;
  dram_col_age := T_CCD;

  undefine host_queue;
  host_fill := 0;
  undefine head_row_done;
  host_stall := false;

  refi_count   := 0;
  refresh_next := 0;

  kernel      := K_IDLE;
  pim_cmd     := P_NONE;
  pim_mode    := false;
  quiesce     := Q_IDLE;
  undefine precharged;
  grant       := false;
  foreign_req := false;
  replay_due  := false;
  host_wait    := 0;
  pim_wait     := 0;
  window_wait  := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset in_row_op : host_row_op_t; in_row_bank : bank_t; in_row : row_t;
        in_col_op : host_col_op_t; in_col_bank : bank_t; pim_input : pim_input_t do
  rule "clock cycle"
    host_input_legal(in_row_op, in_row_bank, in_row, in_col_op, in_col_bank)
  ==>
  begin
    clock(in_row_op, in_row_bank, in_row, in_col_op, in_col_bank, pim_input);
  end;
end;
