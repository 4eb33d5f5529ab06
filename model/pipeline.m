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

-- BLOCK SETTINGS
  IDLE_WINDOW: 1;
  QUIET: 10;            -- cycles without commands after the reset ends
  DEPTH: 2;
  RATE: 3;              -- credit accumulator of 2 bits
  WRITE_PROB: 4;        -- LFSR of 3 bits
  HOST_COMMANDS: 2;     -- host commands in one run, markers aside
  MARKERS: 2;
  STALL_LIMIT: 24;      -- cycles without a line while the host is quiet

-- MODEL LIMITS
  TIMER_MAX: 19;
  AGE_MAX: 16;
  AHEAD: 4;             -- data bus cycles R to R+3
  NO_SLOT: 4;

type
  bank_t: 0..1;
  row_t: 0..1;
  slot_t: 0..3;
  slot_or_none_t: 0..4;
  line_t: 0..3;
  op_t: 0..1;
  timer_t: 0..TIMER_MAX;
  age_t: -3..AGE_MAX;
  ahead_t: 0..AHEAD-1;
  past_t: -1..AHEAD-1;
  window_t: 0..IDLE_WINDOW+1;

  kind_t: enum {NONE, ACT, RD, WR, PRE, PREAB, REFAB, MRW, OTHER};

  -- MRW with bank 1 stands for a marker on the other rank
  cmd_t: record
    kind: kind_t;
    slot: slot_t;
    bank: bank_t;
    row: row_t;
  end;

  bstate_t: enum {UNKNOWN, CLOSED, OPEN};
  burst_t: enum {FREE, READ, WRITE};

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
    marker: boolean;
  end;

  dram_t: record
    open: array[bank_t] of boolean;
    row: array[bank_t] of row_t;
    last_act: array[bank_t] of age_t;
    last_pre: array[bank_t] of age_t;
    last_rd: array[bank_t] of age_t;
    last_wr: array[bank_t] of age_t;
    last_ref: age_t;
    rank_act: age_t;
    rank_rd: age_t;
    rank_wr: age_t;
    bus: array[past_t] of burst_t;
    used: array[slot_t] of boolean;
    spill: boolean;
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
    quiet: 0..QUIET;
  end;

  history_t: record
    rd1: boolean;
    wr1: boolean;
    wr2: boolean;
    wr3: boolean;
  end;

  ready_t: record
    state: array[bank_t] of bstate_t;
    row: array[bank_t] of row_t;
    act_ok: array[bank_t] of boolean;
    pre_ok: array[bank_t] of boolean;
    rd_ok: array[bank_t] of boolean;
    wr_ok: array[bank_t] of boolean;
    act_slot: slot_or_none_t;
    pre_slot: slot_or_none_t;
    idle: boolean;
    wr_recent: boolean;
    marker: boolean;
  end;

  pin_t: enum {RUN, FALLING, LOW, RISING};
  event_t: enum {NOTHING, ARM_READ, ARM_WRITE, ARM_STORE, FALL_2, FALL_3, RISE_2, RISE_3, GO_QUIET};

var
  -- HOST SIDE, DRAM CYCLE OF THE SNOOP
  view: dram_t;
  replica: track_t;
  replica_history: history_t;
  replica_batch: batch_t;
  predicted: array[0..5] of cmd_t;   -- own commands of DRAM cycles c to c+5
  arming: boolean;
  host_quiet: boolean;
  stall: 0..STALL_LIMIT;
  host_budget: 0..HOST_COMMANDS;
  markers_left: 0..MARKERS;

  -- PIPELINE
  s0: cmd_t;
  s1: cmd_t;
  s1_armed: boolean;
  tracker: track_t;
  tracker_wr3: boolean;
  s3: ready_t;
  s4: cmd_t;
  s4_batch: batch_t;
  s5: cmd_t;

  -- RESET
  pin: pin_t;
  pin_count: 0..3;
  replica_reset_in: 0..3;
  resets_left: 0..1;
  done: boolean;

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
  return c;
end;

function make_cmd(k: kind_t; s: slot_t; b: bank_t; r: row_t): cmd_t;
var c: cmd_t;
begin
  c.kind := k;
  c.slot := s;
  undefine c.bank;
  undefine c.row;
  switch k
  case ACT, RD, WR:
    c.bank := b;
    c.row := r;
  case PRE, MRW:
    c.bank := b;
  else
  endswitch;
  return c;
end;

-- first cycle of a burst whose first CK is x, relative to R
function cycle_of(x: -16..32): -4..8;
begin
  return (x + 16) / 4 - 4;
end;

-- OPERATIONS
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

-- x^3 + x^2 + 1, seven states
function lfsr_next(x: 1..7): 1..7;
begin
  return ((x * 2) % 8) + ((x / 4) + (x / 2)) % 2;
end;

function lfsr_ok(var b: batch_t): boolean;
begin
  return b.lfsr < WRITE_PROB;
end;

-- TRACKED STATE
procedure raise(var x: timer_t; v: -16..40);
begin
  if v > x then x := v; endif;
end;

procedure lower(var x: timer_t);
begin
  if x > 4 then x := x - 4; else x := 0; endif;
end;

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
  t.marker := false;
end;

-- move the reference cycle R on by one DRAM cycle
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
  t.marker := false;
end;

procedure mark_burst(var t: track_t; first: -16..32; read: boolean);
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

-- fold command c of cycle R-d into the table
procedure track_fold(var t: track_t; c: cmd_t; d: 0..3; host: boolean);
var base: -12..3;
begin
  if c.kind = NONE then return; endif;
  base := c.slot - 4 * d;
  switch c.kind
  case ACT:
    if t.state[c.bank] != UNKNOWN then
      t.state[c.bank] := OPEN;
      t.row[c.bank] := c.row;
    endif;
    raise(t.col_ready[c.bank], base + T_RCD);
    raise(t.pre_ready[c.bank], base + T_RAS);
    raise(t.act_ready_s, base + T_RRD_S);
  case RD:
    raise(t.pre_ready[c.bank], base + T_RTP);
    raise(t.rd_ready_s, base + T_CCD_S);
    raise(t.rd_ready_l[c.bank], base + T_CCD_L);
    mark_burst(t, base + RL, true);
  case WR:
    raise(t.pre_ready[c.bank], base + WL + 8 + T_WR);
    raise(t.wr_ready_s, base + T_CCD_S);
    raise(t.rd_ready_s, base + WL + 8 + T_WTR_S);
    raise(t.wr_ready_l[c.bank], base + T_CCD_L_WR);
    raise(t.rd_ready_l[c.bank], base + WL + 8 + T_WTR_L);
    mark_burst(t, base + WL, false);
  case PRE:
    t.state[c.bank] := CLOSED;
    undefine t.row[c.bank];
    raise(t.act_ready[c.bank], base + T_RP);
  case PREAB:
    for b: bank_t do
      t.state[b] := CLOSED;
      undefine t.row[b];
      raise(t.act_ready[b], base + T_RP);
    endfor;
  case REFAB:
    for b: bank_t do
      t.state[b] := CLOSED;
      undefine t.row[b];
      raise(t.act_ready[b], base + T_RFC);
    endfor;
  case MRW:
    t.marker := true;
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

-- COMMAND BUS AND TIMING CHECKS OF THE ISSUE RULES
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

function timing_ok(var t: track_t; k: kind_t; b: bank_t; s: slot_t): boolean;
begin
  switch k
  case ACT:
    return t.state[b] = CLOSED & s >= t.act_ready[b] & s >= t.act_ready_s;
  case PRE:
    return t.state[b] = OPEN & s >= t.pre_ready[b];
  case RD:
    return t.state[b] = OPEN & s >= t.col_ready[b] & s >= t.rd_ready_s & s >= t.rd_ready_l[b]
         & !t.rd_busy[1] & !t.rd_busy[2]
         & !t.wr_busy[0] & !t.wr_busy[1] & !t.wr_busy[2] & !t.wr_busy[3];
  case WR:
    return t.state[b] = OPEN & s >= t.col_ready[b] & s >= t.wr_ready_s & s >= t.wr_ready_l[b]
         & !t.wr_busy[1] & !t.wr_busy[2]
         & !t.rd_busy[0] & !t.rd_busy[1] & !t.rd_busy[2] & !t.rd_busy[3];
  else
    return false;
  endswitch;
end;

function needed(st: bstate_t; open_row: row_t; r: row_t; write: boolean): kind_t;
begin
  switch st
  case UNKNOWN: return NONE;
  case CLOSED: return ACT;
  else
    if open_row != r then return PRE; endif;
    if write then return WR; endif;
    return RD;
  endswitch;
end;

function bank_needed(var t: track_t; b: bank_t; r: row_t; write: boolean): kind_t;
begin
  if t.state[b] = OPEN then
    return needed(OPEN, t.row[b], r, write);
  endif;
  return needed(t.state[b], 0, r, write);
end;

-- BATCH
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

-- step after the decision c of cycle T, with a counted start marker in T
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
    -- credits pace reads and the LFSR paces writes, the other stays undefined
    if b.write then
      b.lfsr := 1;
    else
      b.credit := 0;
      b.acc := 0;
    endif;
  endif;
  if b.quiet > 0 then b.quiet := b.quiet - 1; endif;
end;

-- ISSUE RULES WITH FULL KNOWLEDGE (REPLICA)
function rule_legal(var t: track_t; var h: history_t; var b: batch_t; k: kind_t; bank: bank_t): boolean;
var s: slot_or_none_t;
begin
  s := bus_slot(t, k);
  if s = NO_SLOT then return false; endif;
  if !timing_ok(t, k, bank, s) then return false; endif;
  if k = RD then return b.credit >= 1 & !h.rd1; endif;
  if k = WR then return lfsr_ok(b) & !h.wr1 & !h.wr2 & !h.wr3; endif;
  return true;
end;

function rule_decide(var t: track_t; var h: history_t; var b: batch_t): cmd_t;
var a: bank_t; k: kind_t;
begin
  if !b.running | b.quiet > 0 | t.idle < IDLE_WINDOW + 1 then return none_cmd(); endif;
  a := b.line % 2;
  k := bank_needed(t, a, op_row(b), b.write);
  if k != NONE then
    if rule_legal(t, h, b, k, a) then
      return make_cmd(k, bus_slot(t, k), a, op_row(b));
    endif;
  endif;
  if b.line + 1 < op_lines(b) then
    k := bank_needed(t, 1 - a, op_row(b), b.write);
    if k = ACT | k = PRE then
      if rule_legal(t, h, b, k, 1 - a) then
        return make_cmd(k, bus_slot(t, k), 1 - a, op_row(b));
      endif;
    endif;
  endif;
  return none_cmd();
end;

procedure history_step(var h: history_t; c: cmd_t);
begin
  h.wr3 := h.wr2;
  h.wr2 := h.wr1;
  h.wr1 := c.kind = WR;
  h.rd1 := c.kind = RD;
end;

-- DRAM RULES (HOST VIEW)
-- ages stop at the longest timer that reads them
procedure age(var x: age_t; cap: 8..AGE_MAX);
begin
  if x + 4 > cap then x := cap; else x := x + 4; endif;
end;

procedure dram_tick(var v: dram_t);
begin
  for b: bank_t do
    age(v.last_act[b], T_RAS);
    age(v.last_pre[b], T_RP);
    age(v.last_rd[b], T_RTP);
    age(v.last_wr[b], WL + 8 + T_WR);
  endfor;
  age(v.last_ref, T_RFC);
  age(v.rank_act, T_RRD_S);
  age(v.rank_rd, T_CCD_S);
  age(v.rank_wr, WL + 8 + T_WTR_S);
  for j: past_t do
    if j < AHEAD - 1 then v.bus[j] := v.bus[j + 1]; else v.bus[j] := FREE; endif;
  endfor;
  v.used[0] := v.spill;
  for s: slot_t do
    if s > 0 then v.used[s] := false; endif;
  endfor;
  v.spill := false;
end;

-- elapsed CK from an event of age x to slot s of this cycle
function since(x: age_t; s: slot_t): -3..40;
begin
  return x + s;
end;

function burst_free(var v: dram_t; first: 0..16; read: boolean): boolean;
var lo: -4..8; hi: -4..8; other: burst_t;
begin
  lo := cycle_of(first);
  hi := cycle_of(first + 7);
  if read then other := WRITE; else other := READ; endif;
  for j: past_t do
    if j >= lo & j <= hi & v.bus[j] != FREE then return false; endif;
    if j >= lo - 1 & j <= hi + 1 & v.bus[j] = other then return false; endif;
  endfor;
  return true;
end;

function bank_idle(var v: dram_t; b: bank_t; s: slot_t): boolean;
begin
  return !v.open[b] & since(v.last_pre[b], s) >= T_RP & since(v.last_ref, s) >= T_RFC;
end;

function bank_may_close(var v: dram_t; b: bank_t; s: slot_t): boolean;
begin
  if !v.open[b] then return true; endif;
  return since(v.last_act[b], s) >= T_RAS & since(v.last_rd[b], s) >= T_RTP
       & since(v.last_wr[b], s) >= WL + 8 + T_WR;
end;

-- is c accepted by the DRAM as it stands, with the row that the sender expects
function dram_accepts(var v: dram_t; c: cmd_t; expected: row_t): boolean;
var s: slot_t;
begin
  if c.kind = NONE then return true; endif;
  s := c.slot;
  for i: slot_t do
    if i >= s & i < s + length(c.kind) & v.used[i] then return false; endif;
  endfor;
  if c.kind = OTHER then return true; endif;
  if c.kind = MRW & c.bank = 1 then return true; endif;
  if since(v.last_ref, s) < T_RFC then return false; endif;
  switch c.kind
  case ACT:
    return bank_idle(v, c.bank, s) & since(v.rank_act, s) >= T_RRD_S;
  case RD, WR:
    if !v.open[c.bank] then return false; endif;
    if v.row[c.bank] != expected then return false; endif;
    if since(v.last_act[c.bank], s) < T_RCD then return false; endif;
    if c.kind = RD then
      return since(v.rank_rd, s) >= T_CCD_S & since(v.last_rd[c.bank], s) >= T_CCD_L
           & since(v.rank_wr, s) >= WL + 8 + T_WTR_S & since(v.last_wr[c.bank], s) >= WL + 8 + T_WTR_L
           & burst_free(v, s + RL, true);
    endif;
    return since(v.rank_wr, s) >= T_CCD_S & since(v.last_wr[c.bank], s) >= T_CCD_L_WR
         & burst_free(v, s + WL, false);
  case PRE:
    return bank_may_close(v, c.bank, s);
  case PREAB:
    return bank_may_close(v, 0, s) & bank_may_close(v, 1, s);
  case REFAB:
    return bank_idle(v, 0, s) & bank_idle(v, 1, s);
  else
    return true;
  endswitch;
end;

procedure dram_apply(var v: dram_t; c: cmd_t);
var s: slot_t; lo: -4..8; hi: -4..8;
begin
  if c.kind = NONE then return; endif;
  s := c.slot;
  for i: slot_t do
    if i >= s & i < s + length(c.kind) then v.used[i] := true; endif;
  endfor;
  if s + length(c.kind) > 4 then v.spill := true; endif;
  switch c.kind
  case ACT:
    v.open[c.bank] := true;
    v.row[c.bank] := c.row;
    v.last_act[c.bank] := -s;
    v.rank_act := -s;
  case RD, WR:
    if c.kind = RD then
      v.last_rd[c.bank] := -s;
      v.rank_rd := -s;
      lo := cycle_of(s + RL);
      hi := cycle_of(s + RL + 7);
    else
      v.last_wr[c.bank] := -s;
      v.rank_wr := -s;
      lo := cycle_of(s + WL);
      hi := cycle_of(s + WL + 7);
    endif;
    for j: past_t do
      if j >= lo & j <= hi then
        if c.kind = RD then v.bus[j] := READ; else v.bus[j] := WRITE; endif;
      endif;
    endfor;
  case PRE:
    if v.open[c.bank] then
      v.open[c.bank] := false;
      undefine v.row[c.bank];
      v.last_pre[c.bank] := -s;
    endif;
  case PREAB:
    for b: bank_t do
      if v.open[b] then
        v.open[b] := false;
        undefine v.row[b];
        v.last_pre[b] := -s;
      endif;
    endfor;
  case REFAB:
    v.last_ref := -s;
  else
  endswitch;
end;

-- PIPELINE STAGES
procedure s3_eval(var r: ready_t; t: track_t; wr3: boolean; bypass: cmd_t; active: boolean);
var u: track_t;
begin
  if !active then
    undefine r.state;
    undefine r.row;
    undefine r.act_ok;
    undefine r.pre_ok;
    undefine r.rd_ok;
    undefine r.wr_ok;
    undefine r.act_slot;
    undefine r.pre_slot;
    undefine r.idle;
    undefine r.wr_recent;
    r.marker := t.marker;
    return;
  endif;
  u := t;
  track_fold(u, bypass, 2, false);
  r.act_slot := bus_slot(u, ACT);
  r.pre_slot := bus_slot(u, PRE);
  for b: bank_t do
    r.state[b] := u.state[b];
    if u.state[b] = OPEN then r.row[b] := u.row[b]; else undefine r.row[b]; endif;
    r.act_ok[b] := r.act_slot != NO_SLOT & timing_ok(u, ACT, b, r.act_slot);
    r.pre_ok[b] := r.pre_slot != NO_SLOT & timing_ok(u, PRE, b, r.pre_slot);
    r.rd_ok[b] := bus_slot(u, RD) != NO_SLOT & timing_ok(u, RD, b, 0);
    r.wr_ok[b] := bus_slot(u, WR) != NO_SLOT & timing_ok(u, WR, b, 2);
  endfor;
  if r.act_slot = NO_SLOT then undefine r.act_slot; endif;
  if r.pre_slot = NO_SLOT then undefine r.pre_slot; endif;
  r.idle := u.idle >= IDLE_WINDOW + 1;
  r.wr_recent := wr3 | bypass.kind = WR;
  r.marker := t.marker;
end;

-- the own command of the previous cycle is only known here
function killed(k: kind_t; b: bank_t; previous: cmd_t): boolean;
begin
  if previous.kind = NONE then return false; endif;
  if previous.bank = b then return true; endif;
  return k = previous.kind & (k = ACT | k = RD | k = WR);
end;

function s4_legal(var r: ready_t; var b: batch_t; previous: cmd_t; k: kind_t; bank: bank_t): boolean;
begin
  if killed(k, bank, previous) then return false; endif;
  switch k
  case ACT: return r.act_ok[bank];
  case PRE: return r.pre_ok[bank];
  case RD: return r.rd_ok[bank] & b.credit >= 1;
  case WR: return r.wr_ok[bank] & lfsr_ok(b) & !r.wr_recent;
  else return false;
  endswitch;
end;

function s4_slot(var r: ready_t; k: kind_t): slot_t;
begin
  switch k
  case ACT: return r.act_slot;
  case PRE: return r.pre_slot;
  case RD: return 0;
  else return 2;
  endswitch;
end;

function s4_decide(var r: ready_t; var b: batch_t; previous: cmd_t): cmd_t;
var a: bank_t; k: kind_t;
begin
  if !b.running | b.quiet > 0 then return none_cmd(); endif;
  if !r.idle then return none_cmd(); endif;
  a := b.line % 2;
  if r.state[a] = OPEN then
    k := needed(OPEN, r.row[a], op_row(b), b.write);
  else
    k := needed(r.state[a], 0, op_row(b), b.write);
  endif;
  if k != NONE then
    if s4_legal(r, b, previous, k, a) then
      return make_cmd(k, s4_slot(r, k), a, op_row(b));
    endif;
  endif;
  if b.line + 1 < op_lines(b) then
    if r.state[1 - a] = OPEN then
      k := needed(OPEN, r.row[1 - a], op_row(b), b.write);
    else
      k := needed(r.state[1 - a], 0, op_row(b), b.write);
    endif;
    if k = ACT | k = PRE then
      if s4_legal(r, b, previous, k, 1 - a) then
        return make_cmd(k, s4_slot(r, k), 1 - a, op_row(b));
      endif;
    endif;
  endif;
  return none_cmd();
end;

-- HOST SIDE
function falling(e: event_t): boolean;
begin
  return e = FALL_2 | e = FALL_3;
end;

-- the replica's own command for the snoop's DRAM cycle, given the host command h
function replica_next(h: cmd_t; e: event_t): cmd_t;
var t: track_t;
begin
  if falling(e) then return none_cmd(); endif;
  t := replica;
  if replica_reset_in = 1 then track_clear(t); endif;
  track_tick(t);
  track_fold(t, h, 0, true);
  return rule_decide(t, replica_history, replica_batch);
end;

-- the host keeps h legal against all it knows, own command o of the same cycle included
function host_legal(h: cmd_t; o: cmd_t): boolean;
var v: dram_t; row: row_t;
begin
  v := view;
  dram_tick(v);
  row := 0;
  if h.kind = RD | h.kind = WR then row := h.row; endif;
  if o.kind != NONE & h.kind != NONE then
    if o.slot < h.slot then
      -- an illegal own command is reported by the cycle itself
      if !dram_accepts(v, o, o.row) then return true; endif;
      dram_apply(v, o);
    endif;
  endif;
  return dram_accepts(v, h, row);
end;

function make_host(k: kind_t; s: slot_t; b: bank_t; r: row_t): cmd_t;
begin
  if k = NONE then return none_cmd(); endif;
  return make_cmd(k, s, b, r);
end;

function on_rank(h: cmd_t): boolean;
begin
  switch h.kind
  case NONE, OTHER: return false;
  case MRW: return h.bank = 0;
  else return true;
  endswitch;
end;

-- one encoding per command, and only the slots that the host may use
function host_canonical(k: kind_t; s: slot_t; b: bank_t; r: row_t): boolean;
begin
  switch k
  case NONE: return s = 0 & b = 0 & r = 0;
  case ACT: return s = 0 | s = 3;
  case RD, WR: return (s = 0 | s = 3) & view.open[b] & r = view.row[b];
  case PRE: return (s = 0 | s = 3) & r = 0;
  case PREAB: return (s = 0 | s = 3) & b = 0 & r = 0;
  case MRW: return r = 0 & s = 0;
  else return b = 0 & r = 0;
  endswitch;
end;

-- after a reset the batch waits until the host has precharged or refreshed its banks
function host_has_closed_banks(): boolean;
begin
  for b: bank_t do
    if replica.state[b] = UNKNOWN then return false; endif;
  endfor;
  return true;
end;

function event_allowed(e: event_t): boolean;
begin
  if host_quiet then return false; endif;
  switch e
  case ARM_READ, ARM_WRITE:
    return pin != FALLING & !arming & !replica_batch.armed & !replica_batch.running
         & !replica_batch.finished;
  case ARM_STORE:
    -- the block takes the arm only while it is out of reset
    return arming & (pin = RUN | pin = RISING & pin_count = 1);
  case FALL_2, FALL_3:
    -- the own command of the cycle that the reset may or may not cut must be none
    return pin = RUN & resets_left > 0 & predicted[2].kind = NONE;
  case RISE_2, RISE_3:
    return pin = LOW;
  case GO_QUIET:
    return replica_batch.running & host_has_closed_banks();
  else
    return false;
  endswitch;
end;

function host_allowed(h: cmd_t): boolean;
begin
  if host_quiet then return h.kind = NONE; endif;
  if h.kind = MRW then
    if markers_left = 0 then return false; endif;
  elsif h.kind != NONE & host_budget = 0 then
    return false;
  endif;
  -- no marker while an arm is on its way to the block
  if h.kind = MRW & arming then return false; endif;
  -- no command to the rank in the snoop cycle that the release may or may not see
  if replica_reset_in = 2 & on_rank(h) then return false; endif;
  -- the own command of the same cycle is chosen around h, so h is checked alone
  return host_legal(h, none_cmd());
end;

-- ONE CLK_MC CYCLE
-- h is snooped in cycle c and reaches the DRAM in cycle c+6
procedure cycle(h: cmd_t; e: event_t);
var
  o: cmd_t;
  reset_edge: boolean;
  last_edge: boolean;
  next_s1: cmd_t;
  next_s1_armed: boolean;
  next_tracker: track_t;
  next_s3: ready_t;
  next_s4: cmd_t;
  next_batch: batch_t;
begin
  -- host side at DRAM cycle c+6
  if falling(e) then
    batch_clear(replica_batch);
    arming := false;
    for i: 3..5 do predicted[i] := none_cmd(); endfor;
  endif;
  if replica_reset_in = 1 then
    track_clear(replica);
    replica_history.rd1 := false;
    replica_history.wr1 := false;
    replica_history.wr2 := false;
    replica_history.wr3 := false;
    replica_batch.quiet := QUIET - 6;
  endif;
  if replica_reset_in > 0 then replica_reset_in := replica_reset_in - 1; endif;
  if h.kind = MRW then
    markers_left := markers_left - 1;
  elsif h.kind != NONE then
    host_budget := host_budget - 1;
  endif;

  o := replica_next(h, NOTHING);
  assert host_legal(h, o) "own command makes the host command illegal";
  dram_tick(view);
  if o.kind != NONE & (h.kind = NONE | o.slot < h.slot) then
    assert dram_accepts(view, o, o.row) "accelerator command illegal at the DRAM";
    dram_apply(view, o);
    dram_apply(view, h);
  else
    dram_apply(view, h);
    assert dram_accepts(view, o, o.row) "accelerator command illegal at the DRAM";
    dram_apply(view, o);
  endif;
  track_tick(replica);
  track_fold(replica, h, 0, true);
  track_fold(replica, o, 0, false);
  history_step(replica_history, o);
  if o.kind = RD | o.kind = WR then
    assert o.bank = replica_batch.line % 2 & o.row = op_row(replica_batch) "line out of order";
  endif;
  batch_step(replica_batch, o, h.kind = MRW);
  if host_quiet & replica_batch.running then
    if o.kind = RD | o.kind = WR then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "batch stalls while the host leaves the rank idle";
      stall := stall + 1;
    endif;
  else
    undefine stall;
  endif;

  -- the pins carry the command that the replica predicted
  assert s5 = predicted[0] "accelerator command differs from the replica";
  for i: 0..4 do predicted[i] := predicted[i + 1]; endfor;
  predicted[5] := o;

  -- reset synchronizer
  reset_edge := false;
  last_edge := false;
  switch pin
  case FALLING:
    if pin_count = 1 then
      reset_edge := true;
      pin := LOW;
      pin_count := 0;
    else
      pin_count := pin_count - 1;
    endif;
  case LOW:
    reset_edge := true;
  case RISING:
    if pin_count >= 2 then
      reset_edge := true;
      last_edge := pin_count = 2;
      pin_count := pin_count - 1;
    else
      pin := RUN;
      pin_count := 0;
    endif;
  else
  endswitch;

  -- pipeline registers at the end of the cycle
  if reset_edge then
    s0 := none_cmd();
    s1 := none_cmd();
    s1_armed := false;
    track_clear(tracker);
    tracker_wr3 := false;
    s3_eval(s3, tracker, false, none_cmd(), false);
    s4 := none_cmd();
    batch_clear(s4_batch);
    s5 := none_cmd();
    if last_edge then s4_batch.quiet := QUIET - 2; endif;
  else
    next_s1 := s0;
    next_s1_armed := s4_batch.armed;

    next_tracker := tracker;
    track_tick(next_tracker);
    track_fold(next_tracker, s1, 0, true);
    next_tracker.marker := next_tracker.marker & s1_armed;
    track_fold(next_tracker, s4, 3, false);

    s3_eval(next_s3, tracker, tracker_wr3, s4, s4_batch.running | s4_batch.armed);

    next_batch := s4_batch;
    next_s4 := s4_decide(s3, s4_batch, s4);
    batch_step(next_batch, next_s4, s3.marker);

    s5 := s4;
    s4 := next_s4;
    s4_batch := next_batch;
    s3 := next_s3;
    tracker_wr3 := s5.kind = WR;
    tracker := next_tracker;
    s1 := next_s1;
    s1_armed := next_s1_armed;
    s0 := h;
  endif;

  -- events of the cycle
  switch e
  case ARM_READ, ARM_WRITE:
    arming := true;
    replica_batch.armed := true;
    replica_batch.write := e = ARM_WRITE;
  case ARM_STORE:
    arming := false;
    s4_batch.armed := true;
    s4_batch.write := replica_batch.write;
  case FALL_2, FALL_3:
    pin := FALLING;
    if e = FALL_2 then pin_count := 1; else pin_count := 2; endif;
    resets_left := resets_left - 1;
  case RISE_2, RISE_3:
    pin := RISING;
    if e = RISE_2 then pin_count := 2; else pin_count := 3; endif;
    replica_reset_in := 3;
  case GO_QUIET:
    host_quiet := true;
    stall := 0;
  else
  endswitch;

  if replica_batch.finished & !s4_batch.running & s4.kind = NONE & s5.kind = NONE then
    done := true;
    for i: 0..5 do
      if predicted[i].kind != NONE then done := false; endif;
    endfor;
  endif;
end;

-- STARTUP
-- the batch is armed and both banks are closed, and a run has two host commands or one and a reset
ruleset write: boolean; with_reset: boolean do
startstate
begin
  for b: bank_t do
    view.open[b] := false;
    undefine view.row[b];
    view.last_act[b] := T_RAS;
    view.last_pre[b] := T_RP;
    view.last_rd[b] := T_RTP;
    view.last_wr[b] := WL + 8 + T_WR;
  endfor;
  view.last_ref := T_RFC;
  view.rank_act := T_RRD_S;
  view.rank_rd := T_CCD_S;
  view.rank_wr := WL + 8 + T_WTR_S;
  for j: past_t do view.bus[j] := FREE; endfor;
  for s: slot_t do view.used[s] := false; endfor;
  view.spill := false;

  track_clear(replica);
  for b: bank_t do
    if view.open[b] then
      replica.state[b] := OPEN;
      replica.row[b] := view.row[b];
    else
      replica.state[b] := CLOSED;
    endif;
  endfor;
  replica_history.rd1 := false;
  replica_history.wr1 := false;
  replica_history.wr2 := false;
  replica_history.wr3 := false;
  batch_clear(replica_batch);
  replica_batch.quiet := 0;
  replica_batch.armed := true;
  replica_batch.write := write;
  for i: 0..5 do predicted[i] := none_cmd(); endfor;
  arming := false;
  host_quiet := false;
  undefine stall;
  markers_left := MARKERS;
  if with_reset then
    host_budget := HOST_COMMANDS - 1;
    resets_left := 1;
  else
    host_budget := HOST_COMMANDS;
    resets_left := 0;
  endif;

  s0 := none_cmd();
  s1 := none_cmd();
  s1_armed := false;
  tracker := replica;
  tracker_wr3 := false;
  s3_eval(s3, tracker, false, none_cmd(), false);
  s4 := none_cmd();
  s4_batch := replica_batch;
  s5 := none_cmd();

  pin := RUN;
  pin_count := 0;
  replica_reset_in := 0;
  done := false;
end;
endruleset;

-- RULES
ruleset k: kind_t; s: slot_t; b: bank_t; r: row_t do
rule "host command"
  !done & host_canonical(k, s, b, r) & host_allowed(make_host(k, s, b, r))
==>
begin
  cycle(make_host(k, s, b, r), NOTHING);
end;
endruleset;

ruleset e: event_t do
rule "event"
  !done & e != NOTHING & event_allowed(e)
==>
begin
  cycle(none_cmd(), e);
end;
endruleset;

