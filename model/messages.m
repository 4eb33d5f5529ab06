-- TIMING IN CK, SCALED
const
  RL: 4;
  WL: 2;
  T_RCD: 8;
  T_RP: 16;
  T_RAS: 16;
  T_RTP: 16;
  T_WR: 6;
  T_RRD_S: 8;
  T_CCD_S: 8;
  T_CCD_L: 12;
  T_CCD_L_WR: 12;
  T_WTR_S: 2;
  T_WTR_L: 4;
  T_RFC: 16;
  PHY_DELAY: 2;         -- cycles from the data bus to the read port

-- BLOCK SETTINGS
  IDLE_WINDOW: 1;
  DEPTH: 2;
  RATE: 3;              -- credit accumulator of 2 bits
  WRITE_PROB: 4;        -- LFSR of 3 bits

-- MODEL LIMITS
  HOST_COMMANDS: 2;     -- host commands in one run, markers aside
  MARKERS: 2;
  RESETS: 1;
  STALL_LIMIT: 24;      -- cycles without a line while the host is quiet
  TIMER_MAX: 19;
  AHEAD: 4;
  NO_SLOT: 4;
  HOST_COLUMN: 2;

type
  bank_t: 0..1;
  row_t: 0..1;
  column_t: 0..2;
  slot_t: 0..3;
  slot_or_none_t: 0..4;
  line_t: 0..3;
  op_t: 0..1;
  timer_t: 0..TIMER_MAX;
  ahead_t: 0..AHEAD-1;
  past_t: -1..AHEAD-1;
  window_t: 0..IDLE_WINDOW+1;
  sender_t: enum {HOST, ACCEL};

  kind_t: enum {NONE, ACT, RD, WR, PRE, PREAB, REFAB, MRW, OTHER};

  -- row is the row that an RD or WR expects, and an MRW to bank 1 is a marker on the other rank
  cmd_t: record
    kind: kind_t;
    slot: slot_t;
    bank: bank_t;
    row: row_t;
    column: column_t;
  end;

  -- DRAM BANKS AS THE MESSAGES SEE THEM
  phase_t: enum {IDLE, ACTIVE, PRECHARGING, REFRESHING};

  bank_rec: record
    phase: phase_t;
    row: row_t;
    owner: sender_t;
    wait: timer_t;        -- end of precharge or refresh
    column_wait: timer_t;
    close_wait: timer_t;
    rd_wait_l: timer_t;
    wr_wait_l: timer_t;
  end;

  tag_t: record
    busy: boolean;
    read: boolean;
    bank: bank_t;
    row: row_t;
    column: column_t;
  end;

  dram_t: record
    bank: array[bank_t] of bank_rec;
    act_wait: timer_t;
    rd_wait: timer_t;
    wr_wait: timer_t;
    bus: array[past_t] of tag_t;
    used: array[slot_t] of boolean;
    spill: boolean;
  end;

  -- ISSUE RULES STATE
  bstate_t: enum {UNKNOWN, CLOSED, OPEN};

  track_t: record
    state: array[bank_t] of bstate_t;
    row: array[bank_t] of row_t;
    act_ready: array[bank_t] of timer_t;
    col_ready: array[bank_t] of timer_t;
    pre_ready: array[bank_t] of timer_t;
    rd_ready_l: array[bank_t] of timer_t;
    wr_ready_l: array[bank_t] of timer_t;
    rd_ready_s: timer_t;
    wr_ready_s: timer_t;
    act_ready_s: timer_t;
    rd_busy: array[ahead_t] of boolean;
    wr_busy: array[ahead_t] of boolean;
    used: array[slot_t] of boolean;
    spill: boolean;
    idle: window_t;
    rd1: boolean;
    wr1: boolean;
    wr2: boolean;
    wr3: boolean;
  end;

  batch_t: record
    armed: boolean;
    running: boolean;
    finished: boolean;
    write: boolean;
    op: op_t;
    line: line_t;
    credit: 0..DEPTH;
    acc: 0..3;
    lfsr: 1..7;
  end;

  -- line expected at the read port, first or second half
  expect_t: record
    valid: boolean;
    first: boolean;
    bank: bank_t;
    row: row_t;
    column: column_t;
    number: line_t;
  end;

  event_t: enum {SLICE_RESET, ARM_READ, ARM_WRITE, GO_QUIET};

  fault_t: enum {NONE_FAULT, SLOT_TAKEN, DURING_REFRESH, ACT_TO_OPEN_BANK, ACT_DURING_PRECHARGE,
                 ACT_TOO_SOON, COLUMN_TO_CLOSED_BANK, COLUMN_TO_OTHER_ROW, COLUMN_TOO_SOON,
                 BURST_OVERLAP, PRE_TOO_SOON, REF_WITH_BANK_OPEN};

var
  dram: dram_t;               -- the banks and the data bus
  belief: dram_t;             -- the host's view, with the commands its replica predicts
  replica: track_t;
  replica_batch: batch_t;
  tracker: track_t;
  batch: batch_t;
  port: array[0..PHY_DELAY-1] of tag_t;
  expect: array[0..4] of expect_t;
  lines_in: 0..4;
  host_budget: 0..HOST_COMMANDS;
  markers_left: 0..MARKERS;
  resets_left: 0..RESETS;
  host_quiet: boolean;
  host_idle: window_t;        -- cycles since the host last accessed the rank
  stall: 0..STALL_LIMIT;

-- COMMANDS
function length(k: kind_t): 0..2;
begin
  switch k
  case NONE: return 0;
  case PRE, PREAB, REFAB: return 1;
  else return 2;
  endswitch;
end;

function host_access(c: cmd_t): boolean;
begin
  switch c.kind
  case ACT, RD, WR, PRE, PREAB: return true;
  case MRW: return c.bank = 0;
  else return false;
  endswitch;
end;

function none_cmd(): cmd_t;
var c: cmd_t;
begin
  c.kind := NONE;
  undefine c.slot;
  undefine c.bank;
  undefine c.row;
  undefine c.column;
  return c;
end;

function make_cmd(k: kind_t; s: slot_t; b: bank_t; r: row_t; col: column_t): cmd_t;
var c: cmd_t;
begin
  if k = NONE then return none_cmd(); endif;
  c := none_cmd();
  c.kind := k;
  c.slot := s;
  switch k
  case ACT:
    c.bank := b;
    c.row := r;
  case RD, WR:
    c.bank := b;
    c.row := r;
    c.column := col;
  case PRE, MRW:
    c.bank := b;
  else
  endswitch;
  return c;
end;

function cycle_of(x: -16..32): -4..8;
begin
  return (x + 16) / 4 - 4;
end;

procedure lower(var x: timer_t);
begin
  if x > 4 then x := x - 4; else x := 0; endif;
end;

procedure raise(var x: timer_t; v: -16..40);
begin
  if v > x then x := v; endif;
end;

-- BANKS AND DATA BUS
procedure dram_init(var v: dram_t; first: 0..2; second: 0..2);
begin
  for b: bank_t do
    v.bank[b].phase := IDLE;
    undefine v.bank[b].row;
    undefine v.bank[b].owner;
    v.bank[b].wait := 0;
    v.bank[b].column_wait := 0;
    v.bank[b].close_wait := 0;
    v.bank[b].rd_wait_l := 0;
    v.bank[b].wr_wait_l := 0;
  endfor;
  if first > 0 then
    v.bank[0].phase := ACTIVE;
    v.bank[0].row := first - 1;
    v.bank[0].owner := HOST;
  endif;
  if second > 0 then
    v.bank[1].phase := ACTIVE;
    v.bank[1].row := second - 1;
    v.bank[1].owner := HOST;
  endif;
  v.act_wait := 0;
  v.rd_wait := 0;
  v.wr_wait := 0;
  for j: past_t do
    v.bus[j].busy := false;
    undefine v.bus[j].read;
    undefine v.bus[j].bank;
    undefine v.bus[j].row;
    undefine v.bus[j].column;
  endfor;
  for s: slot_t do v.used[s] := false; endfor;
  v.spill := false;
end;

procedure dram_tick(var v: dram_t);
begin
  for b: bank_t do
    lower(v.bank[b].wait);
    lower(v.bank[b].column_wait);
    lower(v.bank[b].close_wait);
    lower(v.bank[b].rd_wait_l);
    lower(v.bank[b].wr_wait_l);
    if (v.bank[b].phase = PRECHARGING | v.bank[b].phase = REFRESHING) & v.bank[b].wait = 0 then
      v.bank[b].phase := IDLE;
    endif;
    if v.bank[b].phase != ACTIVE then
      v.bank[b].column_wait := 0;
      v.bank[b].close_wait := 0;
    endif;
  endfor;
  lower(v.act_wait);
  lower(v.rd_wait);
  lower(v.wr_wait);
  for j: past_t do
    if j < AHEAD - 1 then
      v.bus[j] := v.bus[j + 1];
    else
      v.bus[j].busy := false;
      undefine v.bus[j].read;
      undefine v.bus[j].bank;
      undefine v.bus[j].row;
      undefine v.bus[j].column;
    endif;
  endfor;
  v.used[0] := v.spill;
  for s: slot_t do
    if s > 0 then v.used[s] := false; endif;
  endfor;
  v.spill := false;
end;

-- bank b is precharged, or will be by slot s
function bank_idle(var v: dram_t; b: bank_t; s: slot_t): boolean;
begin
  return v.bank[b].phase = IDLE | (v.bank[b].phase != ACTIVE & v.bank[b].wait <= s);
end;

function refreshing(var v: dram_t; s: slot_t): boolean;
begin
  for b: bank_t do
    if v.bank[b].phase = REFRESHING & v.bank[b].wait > s then return true; endif;
  endfor;
  return false;
end;

function burst_clash(var v: dram_t; first: 0..16; read: boolean): boolean;
var lo: -4..8; hi: -4..8;
begin
  lo := cycle_of(first);
  hi := cycle_of(first + 7);
  for j: past_t do
    if j >= lo & j <= hi & v.bus[j].busy then return true; endif;
    if j >= lo - 1 & j <= hi + 1 & v.bus[j].busy then
      if v.bus[j].read != read then return true; endif;
    endif;
  endfor;
  return false;
end;

-- why the DRAM rejects message c, or NONE_FAULT
function fault(var v: dram_t; c: cmd_t): fault_t;
var s: slot_t; b: bank_t;
begin
  if c.kind = NONE then return NONE_FAULT; endif;
  s := c.slot;
  for i: slot_t do
    if i >= s & i < s + length(c.kind) & v.used[i] then return SLOT_TAKEN; endif;
  endfor;
  if c.kind = OTHER | (c.kind = MRW & c.bank = 1) then return NONE_FAULT; endif;
  if refreshing(v, s) then return DURING_REFRESH; endif;
  switch c.kind
  case ACT:
    b := c.bank;
    if v.bank[b].phase = ACTIVE then return ACT_TO_OPEN_BANK; endif;
    if !bank_idle(v, b, s) then return ACT_DURING_PRECHARGE; endif;
    if v.act_wait > s then return ACT_TOO_SOON; endif;
  case RD, WR:
    b := c.bank;
    if v.bank[b].phase != ACTIVE then return COLUMN_TO_CLOSED_BANK; endif;
    if v.bank[b].row != c.row then return COLUMN_TO_OTHER_ROW; endif;
    if v.bank[b].column_wait > s then return COLUMN_TOO_SOON; endif;
    if c.kind = RD then
      if v.rd_wait > s | v.bank[b].rd_wait_l > s then return COLUMN_TOO_SOON; endif;
      if burst_clash(v, s + RL, true) then return BURST_OVERLAP; endif;
    else
      if v.wr_wait > s | v.bank[b].wr_wait_l > s then return COLUMN_TOO_SOON; endif;
      if burst_clash(v, s + WL, false) then return BURST_OVERLAP; endif;
    endif;
  case PRE:
    b := c.bank;
    if v.bank[b].phase = ACTIVE & v.bank[b].close_wait > s then return PRE_TOO_SOON; endif;
  case PREAB:
    for i: bank_t do
      if v.bank[i].phase = ACTIVE & v.bank[i].close_wait > s then return PRE_TOO_SOON; endif;
    endfor;
  case REFAB:
    for i: bank_t do
      if !bank_idle(v, i, s) then return REF_WITH_BANK_OPEN; endif;
    endfor;
  else
  endswitch;
  return NONE_FAULT;
end;

procedure close_bank(var v: dram_t; b: bank_t; s: slot_t);
begin
  if v.bank[b].phase = ACTIVE then
    v.bank[b].phase := PRECHARGING;
    undefine v.bank[b].row;
    undefine v.bank[b].owner;
    v.bank[b].wait := s + T_RP;
    v.bank[b].column_wait := 0;
    v.bank[b].close_wait := 0;
  endif;
end;

procedure deliver(var v: dram_t; c: cmd_t; sender: sender_t);
var s: slot_t; b: bank_t; lo: -4..8; hi: -4..8;
begin
  if c.kind = NONE then return; endif;
  s := c.slot;
  for i: slot_t do
    if i >= s & i < s + length(c.kind) then v.used[i] := true; endif;
  endfor;
  if s + length(c.kind) > 4 then v.spill := true; endif;
  switch c.kind
  case ACT:
    b := c.bank;
    v.bank[b].phase := ACTIVE;
    v.bank[b].row := c.row;
    v.bank[b].owner := sender;
    v.bank[b].wait := 0;
    v.bank[b].column_wait := s + T_RCD;
    v.bank[b].close_wait := s + T_RAS;
    v.act_wait := s + T_RRD_S;
  case RD, WR:
    b := c.bank;
    if c.kind = RD then
      raise(v.bank[b].close_wait, s + T_RTP);
      v.rd_wait := s + T_CCD_S;
      raise(v.bank[b].rd_wait_l, s + T_CCD_L);
      lo := cycle_of(s + RL);
      hi := cycle_of(s + RL + 7);
    else
      raise(v.bank[b].close_wait, s + WL + 8 + T_WR);
      v.wr_wait := s + T_CCD_S;
      raise(v.rd_wait, s + WL + 8 + T_WTR_S);
      raise(v.bank[b].wr_wait_l, s + T_CCD_L_WR);
      raise(v.bank[b].rd_wait_l, s + WL + 8 + T_WTR_L);
      lo := cycle_of(s + WL);
      hi := cycle_of(s + WL + 7);
    endif;
    for j: past_t do
      if j >= lo & j <= hi then
        v.bus[j].busy := true;
        v.bus[j].read := c.kind = RD;
        v.bus[j].bank := b;
        v.bus[j].row := c.row;
        v.bus[j].column := c.column;
      endif;
    endfor;
  case PRE:
    close_bank(v, c.bank, s);
  case PREAB:
    for i: bank_t do close_bank(v, i, s); endfor;
  case REFAB:
    for i: bank_t do
      v.bank[i].phase := REFRESHING;
      v.bank[i].wait := s + T_RFC;
    endfor;
  else
  endswitch;
end;

procedure report(f: fault_t);
begin
  switch f
  case NONE_FAULT:
  case SLOT_TAKEN: error "two commands in one CK";
  case DURING_REFRESH: error "command during refresh";
  case ACT_TO_OPEN_BANK: error "ACT to an open bank";
  case ACT_DURING_PRECHARGE: error "ACT before tRP";
  case ACT_TOO_SOON: error "ACT before tRRD";
  case COLUMN_TO_CLOSED_BANK: error "RD or WR to a closed bank";
  case COLUMN_TO_OTHER_ROW: error "RD or WR to a row other than the sender's";
  case COLUMN_TOO_SOON: error "RD or WR before tRCD, tCCD or tWTR";
  case BURST_OVERLAP: error "burst overlaps another";
  case PRE_TOO_SOON: error "PRE before tRAS, tRTP or tWR";
  case REF_WITH_BANK_OPEN: error "REFab with a bank not precharged";
  endswitch;
end;

-- TRACKED STATE
procedure track_clear(var t: track_t);
begin
  for b: bank_t do
    t.state[b] := UNKNOWN;
    undefine t.row[b];
    t.act_ready[b] := 0;
    t.col_ready[b] := 0;
    t.pre_ready[b] := 0;
    t.rd_ready_l[b] := 0;
    t.wr_ready_l[b] := 0;
  endfor;
  t.rd_ready_s := 0;
  t.wr_ready_s := 0;
  t.act_ready_s := 0;
  for j: ahead_t do
    t.rd_busy[j] := false;
    t.wr_busy[j] := false;
  endfor;
  for s: slot_t do t.used[s] := false; endfor;
  t.spill := false;
  t.idle := IDLE_WINDOW + 1;
  t.rd1 := false;
  t.wr1 := false;
  t.wr2 := false;
  t.wr3 := false;
end;

procedure track_tick(var t: track_t);
begin
  for b: bank_t do
    lower(t.act_ready[b]);
    lower(t.col_ready[b]);
    lower(t.pre_ready[b]);
    lower(t.rd_ready_l[b]);
    lower(t.wr_ready_l[b]);
  endfor;
  lower(t.rd_ready_s);
  lower(t.wr_ready_s);
  lower(t.act_ready_s);
  for j: ahead_t do
    if j < AHEAD - 1 then
      t.rd_busy[j] := t.rd_busy[j + 1];
      t.wr_busy[j] := t.wr_busy[j + 1];
    else
      t.rd_busy[j] := false;
      t.wr_busy[j] := false;
    endif;
  endfor;
  t.used[0] := t.spill;
  for s: slot_t do
    if s > 0 then t.used[s] := false; endif;
  endfor;
  t.spill := false;
  if t.idle < IDLE_WINDOW + 1 then t.idle := t.idle + 1; endif;
end;

procedure mark_burst(var t: track_t; first: 0..16; read: boolean);
var lo: -4..8; hi: -4..8;
begin
  lo := cycle_of(first);
  hi := cycle_of(first + 7);
  for j: ahead_t do
    if j >= lo & j <= hi then
      if read then t.rd_busy[j] := true; else t.wr_busy[j] := true; endif;
    endif;
  endfor;
end;

-- a host or own command of this cycle
procedure track_fold(var t: track_t; c: cmd_t; host: boolean);
var q: slot_t;
begin
  if c.kind = NONE then return; endif;
  q := c.slot;
  switch c.kind
  case ACT:
    if t.state[c.bank] != UNKNOWN then
      t.state[c.bank] := OPEN;
      t.row[c.bank] := c.row;
    endif;
    raise(t.col_ready[c.bank], q + T_RCD);
    raise(t.pre_ready[c.bank], q + T_RAS);
    raise(t.act_ready_s, q + T_RRD_S);
  case RD:
    raise(t.pre_ready[c.bank], q + T_RTP);
    raise(t.rd_ready_s, q + T_CCD_S);
    raise(t.rd_ready_l[c.bank], q + T_CCD_L);
    mark_burst(t, q + RL, true);
  case WR:
    raise(t.pre_ready[c.bank], q + WL + 8 + T_WR);
    raise(t.wr_ready_s, q + T_CCD_S);
    raise(t.rd_ready_s, q + WL + 8 + T_WTR_S);
    raise(t.wr_ready_l[c.bank], q + T_CCD_L_WR);
    raise(t.rd_ready_l[c.bank], q + WL + 8 + T_WTR_L);
    mark_burst(t, q + WL, false);
  case PRE:
    t.state[c.bank] := CLOSED;
    undefine t.row[c.bank];
    raise(t.act_ready[c.bank], q + T_RP);
  case PREAB:
    for b: bank_t do
      t.state[b] := CLOSED;
      undefine t.row[b];
      raise(t.act_ready[b], q + T_RP);
    endfor;
  case REFAB:
    for b: bank_t do
      t.state[b] := CLOSED;
      undefine t.row[b];
      raise(t.act_ready[b], q + T_RFC);
    endfor;
  else
  endswitch;
  if host then
    for s: slot_t do
      if s >= c.slot & s < c.slot + length(c.kind) then t.used[s] := true; endif;
    endfor;
    if c.slot + length(c.kind) > 4 then t.spill := true; endif;
    if host_access(c) then t.idle := 0; endif;
  endif;
end;

procedure track_own(var t: track_t; c: cmd_t);
begin
  track_fold(t, c, false);
  t.wr3 := t.wr2;
  t.wr2 := t.wr1;
  t.wr1 := c.kind = WR;
  t.rd1 := c.kind = RD;
end;

-- OPERATIONS AND BATCH
function op_count(var b: batch_t): 1..2;
begin
  if b.write then return 1; else return 2; endif;
end;

function op_lines(var b: batch_t): 2..4;
begin
  if b.write then return 4; else return 2; endif;
end;

function op_row(var b: batch_t): row_t;
begin
  if b.write then return 1; else return b.op; endif;
end;

function line_number(var b: batch_t): line_t;
begin
  if b.write then return b.line; else return 2 * b.op + b.line; endif;
end;

-- x^3 + x^2 + 1, seven states
function lfsr_next(x: 1..7): 1..7;
begin
  return ((x * 2) % 8) + ((x / 4) + (x / 2)) % 2;
end;

procedure batch_clear(var b: batch_t);
begin
  b.armed := false;
  b.running := false;
  b.finished := false;
  undefine b.write;
  undefine b.op;
  undefine b.line;
  undefine b.credit;
  undefine b.acc;
  undefine b.lfsr;
end;

procedure batch_step(var b: batch_t; c: cmd_t; marker: boolean);
var carry: boolean; last: boolean;
begin
  if b.running then
    last := false;
    if c.kind = RD | c.kind = WR then
      if b.line + 1 = op_lines(b) then
        if b.op + 1 = op_count(b) then
          last := true;
        else
          b.op := b.op + 1;
          b.line := 0;
        endif;
      else
        b.line := b.line + 1;
      endif;
    endif;
    if b.write then
      b.lfsr := lfsr_next(b.lfsr);
    else
      carry := b.acc + RATE >= 4;
      b.acc := (b.acc + RATE) % 4;
      if c.kind = RD then b.credit := b.credit - 1; endif;
      if carry & b.credit < DEPTH then b.credit := b.credit + 1; endif;
    endif;
    if last then
      b.running := false;
      b.finished := true;
      undefine b.op;
      undefine b.line;
      undefine b.credit;
      undefine b.acc;
      undefine b.lfsr;
    endif;
  elsif b.armed & marker then
    b.armed := false;
    b.running := true;
    b.op := 0;
    b.line := 0;
    if b.write then
      b.lfsr := 1;
    else
      b.credit := 0;
      b.acc := 0;
    endif;
  endif;
end;

-- ISSUE RULES
function bus_slot(var t: track_t; k: kind_t): slot_or_none_t;
begin
  switch k
  case RD:
    if !t.used[0] & !t.used[1] then return 0; endif;
  case WR:
    if !t.used[2] & !t.used[3] then return 2; endif;
  case ACT:
    for s: slot_t do
      if s < 3 then
        if !t.used[s] & !t.used[s + 1] then return s; endif;
      endif;
    endfor;
  case PRE:
    for s: slot_t do
      if !t.used[s] then return s; endif;
    endfor;
  else
  endswitch;
  return NO_SLOT;
end;

function legal(var t: track_t; var b: batch_t; k: kind_t; bank: bank_t): boolean;
var s: slot_or_none_t;
begin
  s := bus_slot(t, k);
  if s = NO_SLOT then return false; endif;
  switch k
  case ACT:
    return t.state[bank] = CLOSED & s >= t.act_ready[bank] & s >= t.act_ready_s;
  case PRE:
    return t.state[bank] = OPEN & s >= t.pre_ready[bank];
  case RD:
    return s >= t.col_ready[bank] & s >= t.rd_ready_s & s >= t.rd_ready_l[bank]
         & !t.rd_busy[1] & !t.rd_busy[2]
         & !t.wr_busy[0] & !t.wr_busy[1] & !t.wr_busy[2] & !t.wr_busy[3]
         & !t.rd1 & b.credit >= 1;
  case WR:
    return s >= t.col_ready[bank] & s >= t.wr_ready_s & s >= t.wr_ready_l[bank]
         & !t.wr_busy[1] & !t.wr_busy[2]
         & !t.rd_busy[0] & !t.rd_busy[1] & !t.rd_busy[2] & !t.rd_busy[3]
         & !t.wr1 & !t.wr2 & !t.wr3 & b.lfsr < WRITE_PROB;
  else
    return false;
  endswitch;
end;

function needed(var t: track_t; var b: batch_t; bank: bank_t): kind_t;
begin
  switch t.state[bank]
  case UNKNOWN: return NONE;
  case CLOSED: return ACT;
  else
    if t.row[bank] != op_row(b) then return PRE; endif;
    if b.write then return WR; endif;
    return RD;
  endswitch;
end;

function decide(var t: track_t; var b: batch_t): cmd_t;
var a: bank_t; k: kind_t;
begin
  if !b.running | t.idle < IDLE_WINDOW + 1 then return none_cmd(); endif;
  a := b.line % 2;
  k := needed(t, b, a);
  if k != NONE then
    if legal(t, b, k, a) then
      return make_cmd(k, bus_slot(t, k), a, op_row(b), b.line / 2);
    endif;
  endif;
  if b.line + 1 < op_lines(b) then
    k := needed(t, b, 1 - a);
    if k = ACT | k = PRE then
      if legal(t, b, k, 1 - a) then
        return make_cmd(k, bus_slot(t, k), 1 - a, op_row(b), 0);
      endif;
    endif;
  endif;
  return none_cmd();
end;

-- HOST
function host_canonical(k: kind_t; s: slot_t; b: bank_t; r: row_t): boolean;
begin
  switch k
  case NONE: return s = 0 & b = 0 & r = 0;
  case ACT: return s = 0 | s = 3;
  case RD, WR: return (s = 0 | s = 3) & belief.bank[b].phase = ACTIVE & r = belief.bank[b].row;
  case PRE: return (s = 0 | s = 3) & r = 0;
  case PREAB: return (s = 0 | s = 3) & b = 0 & r = 0;
  case MRW: return s = 0 & r = 0;
  else return b = 0 & r = 0;
  endswitch;
end;

-- the host sends only what its view of the DRAM accepts
function host_allowed(h: cmd_t): boolean;
var v: dram_t;
begin
  if host_quiet then return h.kind = NONE; endif;
  if h.kind = MRW then
    if markers_left = 0 then return false; endif;
  elsif h.kind != NONE & host_budget = 0 then
    return false;
  endif;
  v := belief;
  dram_tick(v);
  return fault(v, h) = NONE_FAULT;
end;

procedure clear_expect(i: 0..4);
begin
  expect[i].valid := false;
  undefine expect[i].first;
  undefine expect[i].bank;
  undefine expect[i].row;
  undefine expect[i].column;
  undefine expect[i].number;
end;

-- after a slice reset the batch waits until the host has precharged or refreshed its banks
function host_has_closed_banks(): boolean;
begin
  for b: bank_t do
    if replica.state[b] = UNKNOWN then return false; endif;
  endfor;
  return true;
end;

-- ONE DRAM CYCLE
procedure cycle(h: cmd_t);
var
  predicted: cmd_t;
  own: cmd_t;
  f: fault_t;
  data: tag_t;
begin
  if h.kind = MRW then
    markers_left := markers_left - 1;
  elsif h.kind != NONE then
    host_budget := host_budget - 1;
  endif;
  if host_access(h) then
    host_idle := 0;
  elsif host_idle <= IDLE_WINDOW then
    host_idle := host_idle + 1;
  endif;

  -- replica on the host side, tracker in the block, both with the host command of this cycle
  track_tick(replica);
  track_fold(replica, h, true);
  predicted := decide(replica, replica_batch);
  track_tick(tracker);
  track_fold(tracker, h, true);
  own := decide(tracker, batch);
  assert own = predicted "replica predicts another command";
  if own.kind = PRE then
    if dram.bank[own.bank].phase = ACTIVE then
      if dram.bank[own.bank].owner = HOST then
        assert host_idle > IDLE_WINDOW "accelerator closes a row that the host is using";
      endif;
    endif;
  endif;

  -- messages to the banks in slot order
  dram_tick(dram);
  dram_tick(belief);
  if own.kind != NONE & (h.kind = NONE | own.slot < h.slot) then
    report(fault(dram, own));
    deliver(dram, own, ACCEL);
    deliver(belief, predicted, ACCEL);
    f := fault(dram, h);
    assert f = NONE_FAULT "the accelerator's command makes the host's illegal";
    deliver(dram, h, HOST);
    deliver(belief, h, HOST);
  else
    f := fault(dram, h);
    assert f = NONE_FAULT "host command rejected by the banks";
    deliver(dram, h, HOST);
    deliver(belief, h, HOST);
    report(fault(dram, own));
    deliver(dram, own, ACCEL);
    deliver(belief, predicted, ACCEL);
  endif;
  assert belief = dram "host view differs from the banks";

  track_own(replica, predicted);
  track_own(tracker, own);
  if own.kind = RD then
    expect[3].valid := true;
    expect[3].first := true;
    expect[3].bank := own.bank;
    expect[3].row := own.row;
    expect[3].column := own.column;
    expect[3].number := line_number(batch);
    expect[4] := expect[3];
    expect[4].first := false;
  endif;
  batch_step(replica_batch, predicted, h.kind = MRW);
  batch_step(batch, own, h.kind = MRW);
  if host_quiet & batch.running then
    if own.kind = RD | own.kind = WR then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "batch stalls while the host leaves the rank idle";
      stall := stall + 1;
    endif;
  else
    undefine stall;
  endif;

  -- read port, the data bus of two cycles ago
  data := port[0];
  if expect[0].valid then
    assert data.busy & data.read "no read data where the accelerator expects its line";
    assert data.bank = expect[0].bank & data.row = expect[0].row & data.column = expect[0].column
      "read data of another line";
  endif;
  if expect[0].valid & expect[0].first then
    assert expect[0].number = lines_in "lines out of order";
    lines_in := lines_in + 1;
  endif;
  for i: 0..PHY_DELAY-2 do port[i] := port[i + 1]; endfor;
  port[PHY_DELAY - 1] := dram.bus[0];
  for i: 0..3 do expect[i] := expect[i + 1]; endfor;
  clear_expect(4);
end;

-- the host knows of the reset and clears its replica with the block
procedure slice_reset();
begin
  track_clear(replica);
  track_clear(tracker);
  batch_clear(replica_batch);
  batch_clear(batch);
  for i: 0..4 do clear_expect(i); endfor;
  lines_in := 0;
end;

-- STARTUP
-- the batch is armed, and each bank is closed or open with either row
ruleset first: 0..2; second: 0..2; write: boolean do
startstate
begin
  dram_init(dram, first, second);
  belief := dram;
  track_clear(tracker);
  for b: bank_t do
    if dram.bank[b].phase = ACTIVE then
      tracker.state[b] := OPEN;
      tracker.row[b] := dram.bank[b].row;
    else
      tracker.state[b] := CLOSED;
    endif;
  endfor;
  replica := tracker;
  batch_clear(batch);
  batch.armed := true;
  batch.write := write;
  replica_batch := batch;
  for i: 0..PHY_DELAY-1 do port[i] := dram.bus[0]; endfor;
  for i: 0..4 do clear_expect(i); endfor;
  lines_in := 0;
  host_budget := HOST_COMMANDS;
  markers_left := MARKERS;
  resets_left := RESETS;
  host_quiet := false;
  host_idle := IDLE_WINDOW + 1;
  undefine stall;
end;
endruleset;

-- RULES
ruleset k: kind_t; s: slot_t; b: bank_t; r: row_t do
rule "host command"
  host_canonical(k, s, b, r) & host_allowed(make_cmd(k, s, b, r, HOST_COLUMN))
==>
begin
  cycle(make_cmd(k, s, b, r, HOST_COLUMN));
end;
endruleset;

ruleset e: event_t do
rule "event"
  !host_quiet & (e != SLICE_RESET | resets_left > 0)
  & (e != ARM_READ & e != ARM_WRITE | !batch.armed & !batch.running & !batch.finished)
  & (e != GO_QUIET | batch.running & host_has_closed_banks())
==>
begin
  switch e
  case SLICE_RESET:
    resets_left := resets_left - 1;
    slice_reset();
  case ARM_READ, ARM_WRITE:
    batch.armed := true;
    batch.write := e = ARM_WRITE;
    replica_batch := batch;
  case GO_QUIET:
    host_quiet := true;
    stall := 0;
  endswitch;
  cycle(none_cmd());
end;
endruleset;

-- CHECKS
invariant "tracker agrees with the banks"
  forall b: bank_t do
    (tracker.state[b] = OPEN -> dram.bank[b].phase = ACTIVE & dram.bank[b].row = tracker.row[b])
    & (tracker.state[b] = CLOSED -> dram.bank[b].phase != ACTIVE)
  end;
