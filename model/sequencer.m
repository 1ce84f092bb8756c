-- ============================================================================
-- sequencer.m
-- Lockstep PIM sequencer message protocol, two channels
-- ============================================================================

const
  CHANNELS     : 2;
  FIFO_DEPTH   : 2;
  COUNT_RANGE  : 4;
  KERNEL_SIZE  : 8;
  RESET_BUDGET : 3;

type
  channel_t   : scalarset(CHANNELS);
  count_t     : 0 .. COUNT_RANGE - 1;
  fill_t      : 0 .. FIFO_DEPTH;
  slot_t      : 0 .. FIFO_DEPTH - 1;
  pc_t        : 0 .. KERNEL_SIZE - 1;
  row_t       : 0 .. 1;
  column_t    : 0 .. 1;
  next_col_t  : 0 .. 2;
  budget_t    : 0 .. RESET_BUDGET;

  opcode_t    : enum { OP_ACT, OP_COL, OP_PRE, OP_END };
  kind_t      : enum { ACTAB, PIMAB, PREAB, END_CMD };
  quiesce_t   : enum { Q_IDLE, Q_REQUEST, Q_WINDOW, Q_DONE };
  pim_view_t  : enum { PV_RUN, PV_PENDING, PV_HELD };
  sequencer_t : enum { S_IDLE, S_RUN, S_DRAIN, S_WINDOW, S_REPLAY, S_ABORT };

  -- row and column of a PIMAB are the kernel's own, carried for the checks
  command_t : record
    kind   : kind_t;
    row    : row_t;
    column : column_t;
    replay : boolean;
  end;

  fifo_t : record
    fill  : fill_t;
    entry : array [slot_t] of command_t;
  end;

  partition_t : record
    fifo         : fifo_t;
    done         : count_t;
    pim_mode     : boolean;
    bank_open    : boolean;
    open_row     : row_t;
    next_column  : next_col_t;
    owes         : boolean;
    quiesce      : quiesce_t;
    reset        : boolean;
    reset_unseen : boolean;
    pim_view     : pim_view_t;
    present      : boolean;
  end;

  link_t : record
    member : boolean;
    sent   : count_t;
    seen   : count_t;
  end;

var
  sequencer    : sequencer_t;
  pc           : pc_t;
  repeat_index : column_t;
  log_open     : boolean;
  log_row      : row_t;
  stopped      : boolean;
  abort_held   : boolean;
  grant        : boolean;
  pim_reset    : boolean;
  link         : array [channel_t] of link_t;
  partition    : array [channel_t] of partition_t;
  reset_budget : budget_t;

-- ----------------------------------------------------------------------------
-- Kernel store
-- ----------------------------------------------------------------------------

-- Entries 6 and 7 are left over from an earlier, longer kernel.
function opcode(entry : pc_t) : opcode_t;
begin
  switch entry
  case 0, 3    : return OP_ACT;
  case 1, 4, 6 : return OP_COL;
  case 2       : return OP_PRE;
  else           return OP_END;
  end;
end;

function activate_row(entry : pc_t) : row_t;
begin
  if entry = 0 then return 0; else return 1; end;
end;

function last_repeat(entry : pc_t) : column_t;
begin
  if entry = 1 then return 1; else return 0; end;
end;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function flushing(c : channel_t) : boolean;
begin
  return partition[c].reset | partition[c].reset_unseen
       | partition[c].pim_view != PV_RUN | pim_reset;
end;

function outstanding(c : channel_t) : count_t;
begin
  return (link[c].sent + COUNT_RANGE - link[c].seen) % COUNT_RANGE;
end;

function credit() : boolean;
begin
  return forall c : channel_t do
    link[c].member -> outstanding(c) < FIFO_DEPTH
  end;
end;

function drained() : boolean;
begin
  return forall c : channel_t do
    link[c].member -> (link[c].sent = link[c].seen & partition[c].quiesce != Q_DONE)
  end;
end;

function released() : boolean;
begin
  return forall c : channel_t do
    link[c].member -> partition[c].quiesce = Q_DONE
  end;
end;

function request_seen() : boolean;
begin
  return exists c : channel_t do
    link[c].member & partition[c].quiesce = Q_REQUEST
  end;
end;

procedure flush(c : channel_t);
begin
  partition[c].fifo.fill := 0;
  undefine partition[c].fifo.entry;
end;

procedure clear_kernel();
begin
  undefine pc;
  undefine repeat_index;
  undefine log_open;
  undefine log_row;
  stopped    := false;
  abort_held := false;
end;

procedure clear_link(c : channel_t);
begin
  link[c].member := false;
  link[c].sent   := 0;
  link[c].seen   := 0;
end;

-- A push into a FIFO in flush is lost, and the lost command's credit goes
-- with the channel's counts when the top sees the channel absent.
procedure broadcast(command : command_t);
begin
  for c : channel_t do
    if link[c].member then
      link[c].sent := (link[c].sent + 1) % COUNT_RANGE;
      cover "command lost in a flushing FIFO" flushing(c);
      if !flushing(c) then
        assert partition[c].fifo.fill < FIFO_DEPTH "command sent without credit";
        partition[c].fifo.entry[partition[c].fifo.fill] := command;
        partition[c].fifo.fill := partition[c].fifo.fill + 1;
      end;
    end;
  end;
end;

procedure abort_kernel();
begin
  switch sequencer
  case S_RUN, S_REPLAY :
    cover "kernel aborted while running" true;
    sequencer := S_ABORT;
    clear_kernel();
  case S_DRAIN, S_WINDOW :
    if stopped then
      cover "abort held until the window closes" true;
      abort_held := true;
    end;
  else
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition command intake
-- ----------------------------------------------------------------------------

procedure execute(c : channel_t; command : command_t);
begin
  alias p : partition[c] do
    if !p.pim_mode then
      assert (command.kind = ACTAB & !command.replay) | command.kind = END_CMD
             "unexpected command outside PIM mode";
    end;

    switch command.kind
    case ACTAB :
      assert !p.bank_open "ACTAB to an open bank";
      p.bank_open := true;
      p.open_row  := command.row;
      p.pim_mode  := true;
      if !command.replay then
        p.next_column := 0;
      end;

    case PIMAB :
      assert p.bank_open & p.open_row = command.row "PIMAB to a closed bank or another row";
      assert p.next_column = command.column "PIMAB out of kernel order";
      p.next_column := command.column + 1;

    case PREAB :
      p.bank_open := false;
      undefine p.open_row;

    case END_CMD :
      p.bank_open := false;
      p.pim_mode  := false;
      undefine p.open_row;
      undefine p.next_column;
    end;

    p.done := (p.done + 1) % COUNT_RANGE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  sequencer := S_IDLE;
  clear_kernel();
  grant        := false;
  pim_reset    := false;
  reset_budget := RESET_BUDGET;

  for c : channel_t do
    clear_link(c);
    link[c].member := true;

    undefine partition[c];
    flush(c);
    partition[c].done         := 0;
    partition[c].pim_mode     := false;
    partition[c].bank_open    := false;
    partition[c].owes         := false;
    partition[c].quiesce      := Q_IDLE;
    partition[c].reset        := false;
    partition[c].reset_unseen := false;
    partition[c].pim_view     := PV_RUN;
    partition[c].present      := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

rule "kernel start"
  sequencer = S_IDLE & !pim_reset
==>
begin
  sequencer    := S_RUN;
  pc           := 0;
  repeat_index := 0;
  log_open     := false;
end;

rule "send kernel command"
  sequencer = S_RUN & !pim_reset & credit()
==>
var command : command_t;
begin
  undefine command;

  switch opcode(pc)
  case OP_ACT :
    command.kind   := ACTAB;
    command.row    := activate_row(pc);
    command.replay := false;
    log_open       := true;
    log_row        := activate_row(pc);
    pc             := pc + 1;

  case OP_COL :
    command.kind   := PIMAB;
    command.row    := log_row;
    command.column := repeat_index;
    if repeat_index = last_repeat(pc) then
      repeat_index := 0;
      pc           := pc + 1;
    else
      repeat_index := repeat_index + 1;
    end;

  case OP_PRE :
    command.kind := PREAB;
    log_open     := false;
    undefine log_row;
    pc           := pc + 1;

  case OP_END :
    cover "request meets the kernel's END" request_seen();
    command.kind := END_CMD;
  end;

  broadcast(command);

  if command.kind = END_CMD then
    sequencer := S_IDLE;
    clear_kernel();
  end;
end;

-- A request seen with END next lets the kernel finish, and the window is
-- then taken from idle.
rule "stop at instruction boundary"
  sequencer = S_RUN & !pim_reset & repeat_index = 0 & opcode(pc) != OP_END & request_seen()
==>
begin
  cover "stop with the row closed" !log_open;
  cover "stop with the row open" log_open;
  sequencer := S_DRAIN;
  stopped   := true;
end;

rule "window from idle"
  sequencer = S_IDLE & !pim_reset & request_seen()
==>
begin
  sequencer := S_DRAIN;
  stopped   := false;
end;

rule "grant window"
  sequencer = S_DRAIN & !pim_reset & drained()
==>
begin
  grant     := true;
  sequencer := S_WINDOW;
end;

rule "close window"
  sequencer = S_WINDOW & !pim_reset & released()
==>
begin
  grant := false;

  if !stopped then
    cover "window from idle closes" true;
    sequencer := S_IDLE;
  elsif abort_held then
    sequencer := S_ABORT;
    clear_kernel();
  elsif log_open then
    sequencer := S_REPLAY;
  else
    sequencer := S_RUN;
  end;

  stopped    := false;
  abort_held := false;
end;

rule "replay logged ACT"
  sequencer = S_REPLAY & !pim_reset & credit()
==>
var command : command_t;
begin
  undefine command;
  command.kind   := ACTAB;
  command.row    := log_row;
  command.replay := true;
  cover "replay to both channels" forall c : channel_t do link[c].member end;
  broadcast(command);
  sequencer := S_RUN;
end;

rule "end aborted kernel"
  sequencer = S_ABORT & !pim_reset & credit()
==>
var command : command_t;
begin
  undefine command;
  command.kind := END_CMD;
  broadcast(command);
  sequencer := S_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Top's view of each channel
-- ----------------------------------------------------------------------------

ruleset c : channel_t do

  rule "completion count crosses"
    link[c].member & !partition[c].reset_unseen & link[c].seen != partition[c].done
  ==>
  begin
    link[c].seen := (link[c].seen + 1) % COUNT_RANGE;
  end;

  -- The Gray count jumps to zero on a channel reset, so the synchroniser
  -- can show any value until the top sees the channel absent.
  ruleset value : count_t do
    rule "completion count garbled by channel reset"
      link[c].member & partition[c].reset_unseen
    ==>
    begin
      link[c].seen := value;
    end;
  end;

  rule "channel absent"
    partition[c].reset_unseen
  ==>
  begin
    partition[c].reset_unseen := false;
    partition[c].present      := false;
    if link[c].member then
      clear_link(c);
      abort_kernel();
    end;
  end;

  rule "channel joins lockstep set"
    partition[c].present & !link[c].member & sequencer = S_IDLE & !pim_reset
  ==>
  begin
    cover "channel rejoins after a reset" true;
    link[c].member := true;
    link[c].sent   := 0;
    link[c].seen   := 0;
  end;

end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset c : channel_t do
  alias p : partition[c] do

  -- Intake waits while the partition works in a window, because a channel
  -- that rejoins can still see the tail of an earlier grant.
  rule "take command"
    p.fifo.fill > 0 & !flushing(c) & p.quiesce != Q_WINDOW
  ==>
  var head : command_t;
  begin
    head := p.fifo.entry[0];
    for slot : slot_t do
      if slot < FIFO_DEPTH - 1 then
        p.fifo.entry[slot] := p.fifo.entry[slot + 1];
      end;
    end;
    undefine p.fifo.entry[FIFO_DEPTH - 1];
    p.fifo.fill := p.fifo.fill - 1;
    execute(c, head);
  end;

  rule "refresh falls due"
    !p.owes & !p.reset
  ==>
  begin
    p.owes := true;
  end;

  rule "refresh outside PIM mode"
    p.owes & !p.pim_mode & p.quiesce = Q_IDLE & !p.reset
  ==>
  begin
    p.owes := false;
  end;

  rule "raise quiesce request"
    p.pim_mode & p.owes & p.quiesce = Q_IDLE & !grant & !p.reset
  ==>
  begin
    p.quiesce := Q_REQUEST;
  end;

  rule "enter quiesce window"
    grant & (p.quiesce = Q_IDLE | p.quiesce = Q_REQUEST) & !p.reset & p.pim_view = PV_RUN
  ==>
  begin
    p.quiesce := Q_WINDOW;
  end;

  rule "precharge, refresh and raise done"
    p.quiesce = Q_WINDOW
  ==>
  begin
    p.bank_open := false;
    undefine p.open_row;
    p.owes      := false;
    p.quiesce   := Q_DONE;
  end;

  rule "drop done"
    p.quiesce = Q_DONE & !grant
  ==>
  begin
    p.quiesce := Q_IDLE;
  end;

  rule "channel reports present"
    !p.present & !p.reset & !p.reset_unseen & p.pim_view = PV_RUN & !pim_reset
    & p.fifo.fill = 0 & p.done = 0 & p.quiesce = Q_IDLE
  ==>
  begin
    p.present := true;
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

ruleset c : channel_t do
  alias p : partition[c] do

  rule "assert rst_ch_n"
    !p.reset & reset_budget > 0
  ==>
  begin
    reset_budget := reset_budget - 1;
    flush(c);
    p.done         := 0;
    p.pim_mode     := false;
    p.bank_open    := false;
    undefine p.open_row;
    undefine p.next_column;
    p.owes         := false;
    p.quiesce      := Q_IDLE;
    p.reset        := true;
    p.reset_unseen := true;
  end;

  rule "release rst_ch_n"
    p.reset
  ==>
  begin
    p.reset := false;
  end;

  -- Leaving PIM mode here acts as an END with abort, so the host never
  -- meets a row that PIM left open.
  rule "pim_rst_n reaches ck_ch side"
    p.pim_view = PV_PENDING
  ==>
  begin
    p.pim_view  := PV_HELD;
    p.done      := 0;
    p.quiesce   := Q_IDLE;
    p.pim_mode  := false;
    p.bank_open := false;
    undefine p.open_row;
    undefine p.next_column;
  end;

  rule "pim_rst_n release reaches ck_ch side"
    p.pim_view = PV_HELD & !pim_reset
  ==>
  begin
    p.pim_view := PV_RUN;
  end;

  end;
end;

-- Both halves of each command FIFO flush here in one step. That holds only
-- while the reset reaches each half before a pointer written after it can
-- pass the two synchroniser stages.
rule "assert pim_rst_n"
  !pim_reset & reset_budget > 0
==>
begin
  reset_budget := reset_budget - 1;
  pim_reset    := true;
  sequencer    := S_IDLE;
  clear_kernel();
  grant        := false;

  for c : channel_t do
    clear_link(c);
    flush(c);
    partition[c].present := false;
    if partition[c].pim_view = PV_RUN then
      partition[c].pim_view := PV_PENDING;
    end;
  end;
end;

rule "release pim_rst_n"
  pim_reset
==>
begin
  pim_reset := false;
end;

-- Spending the budget without a reset keeps every reset-free state
-- reachable at zero budget, where the liveness checks apply.
rule "end of reset budget"
  reset_budget > 0
==>
begin
  reset_budget := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "completion counts match commands in flight"
  forall c : channel_t do
    (link[c].member & !flushing(c))
    -> (link[c].sent + COUNT_RANGE - partition[c].done) % COUNT_RANGE = partition[c].fifo.fill
  end;

invariant "outstanding commands within FIFO depth"
  forall c : channel_t do
    (link[c].member & !flushing(c))
    -> (outstanding(c) <= FIFO_DEPTH
        & (partition[c].done + COUNT_RANGE - link[c].seen) % COUNT_RANGE <= outstanding(c))
  end;

invariant "sequencer waits only for present channels"
  forall c : channel_t do
    link[c].member -> partition[c].present
  end;

invariant "no command waits at a member channel in a window"
  forall c : channel_t do
    (grant & link[c].member & partition[c].quiesce = Q_WINDOW) -> partition[c].fifo.fill = 0
  end;

invariant "FIFO empty while in flush"
  forall c : channel_t do
    flushing(c) -> partition[c].fifo.fill = 0
  end;

liveness "quiesce requests are served"
  reset_budget > 0 | forall c : channel_t do partition[c].quiesce != Q_REQUEST end;

liveness "kernel reaches its end"
  reset_budget > 0 | sequencer = S_IDLE;

liveness "every channel rejoins"
  reset_budget > 0 | forall c : channel_t do link[c].member end;
