-- Reorder window, messages model

const
  SLOTS: 3;            -- 16 in the block
  SEQS: 12;            -- 2^16 in the block
  HALF: 6;
  PERIOD: 3;           -- time unit is a third of a period
  TOLERANCE: 1;
  REJECT_LIMIT: 2;     -- 16 in the block
  LEAD_MIN: -2;
  LEAD_MAX: 3;
  SKEW_MIN: 0;         -- odd packets, periods off the sender's grid
  SKEW_MAX: 0;
  STEPS: true;
  FLOOR: -5;
  CEILING: 14;

  -- rule switches, flipped by the make recipe
  MUTANT_EARLY_FREE: false;
  FIX_LATE_ACCEPT: true;
  FIX_FRESH_LOCK: true;
  FIX_RELEASE_PERIOD: true;
  FIX_REALIGN: true;
  FIX_PENDING_STAY: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  time_t: FLOOR..CEILING;
  phase_t: 0..PERIOD-1;
  skew_t: SKEW_MIN..SKEW_MAX;
  wide_t: -SEQS*PERIOD..SEQS*PERIOD;
  diff_t: -HALF..HALF-1;
  slot_state_t: enum { EMPTY, PENDING, VALID, DRAINING };
  op_t: enum { OP_NONE, OP_ACCEPT, OP_COMMIT, OP_CANCEL };
  result_t: enum { R_NONE, R_ACCEPTED, R_LATE, R_DUPLICATE, R_OUT_OF_WINDOW, R_RETRY };
  play_result_t: enum { P_RELEASED, P_STAY, P_LATE, P_LOST, P_UNLOCKED };
  parser_state_t: enum { PARSER_IDLE, PARSER_WAIT, PARSER_WRITE, PARSER_WRITTEN };
  playout_state_t: enum { PLAY_IDLE, PLAY_ADVANCE, PLAY_READ, PLAY_RELEASE };

  window_rec: record
    base: seq_t;
    locked: boolean;
    fresh: boolean;
    late_head: boolean;
    rejects: 0..REJECT_LIMIT;
    slots: array [slot_t] of slot_state_t;
    skew: array [slot_t] of skew_t;
  end;

var
  window: window_rec;
  store: array [slot_t] of seq_t;

  -- sender time
  current: seq_t;
  phase: phase_t;

  -- parser and its channel
  parser_state: parser_state_t;
  parser_seq: seq_t;
  parser_skew: skew_t;
  parser_slot: slot_t;
  parser_aged: boolean;
  request_op: op_t;
  request_seq: seq_t;
  request_skew: skew_t;
  response: result_t;
  response_slot: slot_t;

  -- playout
  playout_state: playout_state_t;
  playout_slot: slot_t;
  playout_seq: seq_t;

  -- checker state
  lost: array [seq_t] of boolean;
  last_released: seq_t;
  late_allowance: 0..3;
  odd_lock: boolean;
  early_lock: boolean;

-- signed difference modulo SEQS
function diff(a: seq_t; b: seq_t): diff_t;
begin
  return ((a - b + SEQS + HALF) % SEQS) - HALF;
end;

function add(a: seq_t; n: -SEQS..SEQS): seq_t;
begin
  return (a + n + 2 * SEQS) % SEQS;
end;

-- presentation time of a timely packet s relative to the current period start
function sender_time(s: seq_t): wide_t;
begin
  return diff(s, current) * PERIOD + phase;
end;

function clamp(t: wide_t): time_t;
begin
  if t < FLOOR then return FLOOR; end;
  if t > CEILING then return CEILING; end;
  return t;
end;

-- first presentation time that ADVANCE holds back, against B = 0
function stay_bound(): wide_t;
begin
  if FIX_RELEASE_PERIOD then return -TOLERANCE; end;
  return TOLERANCE;
end;

procedure unlock();
begin
  window.locked := false;
  window.late_head := false;
end;

procedure note_reject();
begin
  if window.rejects = REJECT_LIMIT - 1 then
    unlock();
    window.rejects := 0;
  else
    window.rejects := window.rejects + 1;
  end;
end;

procedure empty_slot(i: slot_t);
begin
  window.slots[i] := EMPTY;
  undefine window.skew[i];
  if !MUTANT_EARLY_FREE & !(parser_state = PARSER_WRITE & parser_slot = i) then
    undefine store[i];
  end;
end;

-- count the head and move the base
procedure retire_head(counted_lost: boolean);
begin
  if !FIX_LATE_ACCEPT & counted_lost then
    lost[window.base] := true;
  end;
  undefine lost[add(window.base, -SLOTS)];
  window.base := add(window.base, 1);
  if !isundefined(last_released) then
    if diff(window.base, last_released) > SLOTS then undefine last_released; end;
  end;
end;

-- renumber every sequence number by -SLOTS, which keeps slots and differences
procedure rotate();
var held: array [seq_t] of boolean;
begin
  window.base := add(window.base, -SLOTS);
  if !isundefined(parser_seq) then parser_seq := add(parser_seq, -SLOTS); end;
  if !isundefined(request_seq) then request_seq := add(request_seq, -SLOTS); end;
  if !isundefined(playout_seq) then playout_seq := add(playout_seq, -SLOTS); end;
  if !isundefined(last_released) then last_released := add(last_released, -SLOTS); end;
  for i: slot_t do
    if !isundefined(store[i]) then store[i] := add(store[i], -SLOTS); end;
  end;
  held := lost;
  undefine lost;
  for s: seq_t do
    if !isundefined(held[s]) then lost[add(s, -SLOTS)] := held[s]; end;
  end;
end;

-- ACCEPT, with LOCK for an unlocked flow
-- rounding is 1 when the bound of the packet's period lies one unit beyond
-- the grid, as a time of day counted in whole ns does for some periods
procedure accept(s: seq_t; k: skew_t; rounding: 0..1);
var t: wide_t;
var x: wide_t;
var q: 0..SLOTS;
var r: 0..SLOTS;
var extra: 0..1;
var d: diff_t;
var i: slot_t;
begin
  i := s % SLOTS;
  t := clamp(sender_time(s) + k * PERIOD);
  if !window.locked then
    if t < -TOLERANCE then
      response := R_LATE;
      return;
    end;
    if FIX_RELEASE_PERIOD then
      x := t + TOLERANCE;
      extra := 1;
    else
      x := t - TOLERANCE;
      extra := 0;
    end;
    if t + TOLERANCE >= PERIOD then x := x + rounding; end;
    if x >= SLOTS * PERIOD + extra then
      response := R_OUT_OF_WINDOW;
      return;
    end;
    q := 0;
    r := 0;
    for n: 1..SLOTS do
      if n < SLOTS & x >= n * PERIOD + extra then q := q + 1; end;
      if t + TOLERANCE >= n * PERIOD then r := r + 1; end;
    end;
    if FIX_RELEASE_PERIOD then
      assert q <= r "LOCK places a packet in a later period";
    end;
    window.base := add(s, -q);
    for j: slot_t do
      if window.slots[j] = PENDING | window.slots[j] = VALID then
        empty_slot(j);
      end;
    end;
    window.locked := true;
    window.late_head := false;
    window.rejects := 0;
    if FIX_FRESH_LOCK then window.fresh := true; end;
    undefine lost;
    undefine last_released;
    odd_lock := k != 0;
    if odd_lock then late_allowance := 3; else late_allowance := 0; end;
    early_lock := q < r;
  end;

  d := diff(s, window.base);
  if d < 0 then
    -- a late arrival of a sequence number that ADVANCE has counted
    if !FIX_LATE_ACCEPT then
      assert isundefined(lost[s]) "packet counted lost and late";
    end;
    note_reject();
    response := R_LATE;
  elsif d >= SLOTS then
    note_reject();
    response := R_OUT_OF_WINDOW;
  elsif window.slots[i] = DRAINING then
    response := R_RETRY;
  elsif window.slots[i] != EMPTY then
    response := R_DUPLICATE;
  else
    window.slots[i] := PENDING;
    window.skew[i] := k;
    window.rejects := 0;
    if k != 0 then late_allowance := 3; end;
    response := R_ACCEPTED;
    response_slot := i;
  end;
end;

procedure commit(s: seq_t);
var d: diff_t;
var i: slot_t;
begin
  d := diff(s, window.base);
  i := s % SLOTS;
  assert d < SLOTS "COMMIT above the window";
  if d >= 0 then
    assert window.slots[i] = PENDING "COMMIT to a slot that is not pending";
    window.slots[i] := VALID;
  elsif window.slots[i] = EMPTY then
    -- drop the payload of a packet that ADVANCE already counted
    undefine store[i];
  end;
end;

procedure cancel(s: seq_t);
var d: diff_t;
var i: slot_t;
begin
  d := diff(s, window.base);
  i := s % SLOTS;
  assert d < SLOTS "CANCEL above the window";
  if d >= 0 then
    assert window.slots[i] = PENDING "CANCEL to a slot that is not pending";
    empty_slot(i);
  elsif window.slots[i] = EMPTY then
    -- drop the payload of a packet that ADVANCE already counted
    undefine store[i];
  end;
end;

-- ADVANCE for the period [-PERIOD, 0) that has just ended
function advance(): play_result_t;
var h: slot_t;
var due: wide_t;
var pt: wide_t;
begin
  if !window.locked | window.fresh then
    return P_UNLOCKED;
  end;
  h := window.base % SLOTS;
  due := sender_time(window.base);

  switch window.slots[h]
  case VALID:
    pt := due + window.skew[h] * PERIOD;
    if pt >= stay_bound() then
      window.late_head := false;
      early_lock := false;
      return P_STAY;
    elsif pt < -PERIOD - TOLERANCE then
      if window.skew[h] = 0 then
        assert late_allowance > 0 "valid head of a timely sender counted late";
        late_allowance := late_allowance - 1;
      end;
      if FIX_REALIGN then
        if window.late_head then
          unlock();
        else
          window.late_head := true;
        end;
      end;
      empty_slot(h);
      retire_head(false);
      return P_LATE;
    else
      if !isundefined(last_released) then
        assert diff(window.base, last_released) > 0 "frames released out of order";
      end;
      assert pt >= -PERIOD - TOLERANCE & pt < -TOLERANCE "frame released outside the period of its presentation time";
      if window.skew[h] = 0 then early_lock := false; end;
      last_released := window.base;
      playout_seq := window.base;
      playout_slot := h;
      window.late_head := false;
      if MUTANT_EARLY_FREE then
        empty_slot(h);
      else
        window.slots[h] := DRAINING;
        undefine window.skew[h];
      end;
      retire_head(false);
      return P_RELEASED;
    end;
  case PENDING:
    if FIX_PENDING_STAY & due + window.skew[h] * PERIOD >= stay_bound() then
      window.late_head := false;
      early_lock := false;
      return P_STAY;
    end;
    if window.skew[h] = 0 & !odd_lock then
      assert due < stay_bound() "packet counted late before its period ended";
    end;
    empty_slot(h);
    retire_head(false);
    return P_LATE;
  case EMPTY:
    -- an early LOCK counts the empty heads below its packet a period early
    if !odd_lock & !early_lock then
      assert due < stay_bound() "packet counted lost before its period ended";
    end;
    retire_head(true);
    return P_LOST;
  case DRAINING:
    assert false "ADVANCE found a draining head";
    return P_LOST;
  end;
end;

procedure release(i: slot_t);
begin
  if MUTANT_EARLY_FREE then return; end;
  assert window.slots[i] = DRAINING "RELEASE of a slot that is not draining";
  empty_slot(i);
end;

procedure reset_core();
begin
  window.base := 0;
  window.locked := false;
  window.fresh := false;
  window.late_head := false;
  window.rejects := 0;
  for i: slot_t do
    window.slots[i] := EMPTY;
  end;
  undefine window.skew;
  parser_state := PARSER_IDLE;
  undefine parser_seq;
  undefine parser_skew;
  undefine parser_slot;
  parser_aged := false;
  request_op := OP_NONE;
  undefine request_seq;
  undefine request_skew;
  response := R_NONE;
  undefine response_slot;
  playout_state := PLAY_IDLE;
  undefine playout_slot;
  undefine playout_seq;
  undefine lost;
  undefine last_released;
  late_allowance := 0;
  odd_lock := false;
  early_lock := false;
end;

ruleset p: phase_t do
  startstate "sender phase"
  begin
    reset_core();
    undefine store;
    current := 0;
    phase := p;
  end;
endruleset;

-- parser

-- any packet of the sender's lead range, so in any order, duplicated or lost,
-- and now and then one whose presentation time is periods off; one such odd
-- packet at a time is in the window, to keep the states few
ruleset lead: LEAD_MIN..LEAD_MAX; k: skew_t do
  rule "parser takes a packet"
    parser_state = PARSER_IDLE & request_op = OP_NONE
    & (k = 0 | forall i: slot_t do isundefined(window.skew[i]) | window.skew[i] = 0 end)
  ==>
  begin
    parser_seq := add(current, lead);
    parser_skew := k;
    request_op := OP_ACCEPT;
    request_seq := parser_seq;
    request_skew := k;
    parser_state := PARSER_WAIT;
    parser_aged := false;
  end;
end;

rule "parser takes result"
  parser_state = PARSER_WAIT & response != R_NONE
==>
begin
  switch response
  case R_ACCEPTED:
    parser_slot := response_slot;
    parser_state := PARSER_WRITE;
  case R_RETRY:
    request_op := OP_ACCEPT;
    request_seq := parser_seq;
    request_skew := parser_skew;
  else
    parser_state := PARSER_IDLE;
    undefine parser_seq;
    undefine parser_skew;
  end;
  response := R_NONE;
  undefine response_slot;
end;

rule "parser writes payload"
  parser_state = PARSER_WRITE
==>
begin
  assert !(playout_state = PLAY_READ & playout_slot = parser_slot) "parser writes a slot that playout is reading";
  assert window.slots[parser_slot] != DRAINING "parser writes a draining slot";
  store[parser_slot] := parser_seq;
  parser_state := PARSER_WRITTEN;
end;

rule "parser commits"
  parser_state = PARSER_WRITTEN & request_op = OP_NONE
==>
begin
  request_op := OP_COMMIT;
  request_seq := parser_seq;
  parser_state := PARSER_IDLE;
  undefine parser_seq;
  undefine parser_skew;
  undefine parser_slot;
end;

rule "parser cancels"
  (parser_state = PARSER_WRITE | parser_state = PARSER_WRITTEN) & request_op = OP_NONE
==>
begin
  request_op := OP_CANCEL;
  request_seq := parser_seq;
  parser_state := PARSER_IDLE;
  undefine parser_seq;
  undefine parser_skew;
  undefine parser_slot;
end;

-- reorder manager takes the parser's operation

ruleset rounding: 0..1 do
  rule "manager takes parser operation"
    request_op != OP_NONE & response = R_NONE
    & (rounding = 0 | request_op = OP_ACCEPT & !window.locked)
  ==>
  begin
    switch request_op
    case OP_ACCEPT:
      accept(request_seq, request_skew, rounding);
    case OP_COMMIT:
      commit(request_seq);
    case OP_CANCEL:
      cancel(request_seq);
    end;
    request_op := OP_NONE;
    undefine request_seq;
    undefine request_skew;
  end;
endruleset;

-- playout; its operations have priority at the entry, so they never queue

rule "period event"
  playout_state = PLAY_IDLE
  & !(parser_aged & (parser_state != PARSER_IDLE | request_op != OP_NONE))
==>
begin
  current := add(current, 1);
  if current = SLOTS then
    current := 0;
    rotate();
  end;
  window.fresh := false;
  parser_aged := parser_state != PARSER_IDLE | request_op != OP_NONE;
  playout_state := PLAY_ADVANCE;
end;

rule "playout advances"
  playout_state = PLAY_ADVANCE
==>
var r: play_result_t;
begin
  r := advance();
  if r = P_RELEASED then
    playout_state := PLAY_READ;
  else
    playout_state := PLAY_IDLE;
  end;
end;

rule "playout reads payload"
  playout_state = PLAY_READ
==>
begin
  assert store[playout_slot] = playout_seq "playout read another packet's payload";
  playout_state := PLAY_RELEASE;
end;

rule "playout releases"
  playout_state = PLAY_RELEASE
==>
begin
  release(playout_slot);
  playout_state := PLAY_IDLE;
  undefine playout_slot;
  undefine playout_seq;
end;

-- time-of-day step or cpri reset: a period event without ADVANCE
ruleset shift: 0..SLOTS-1; p: phase_t do
  rule "time step"
    STEPS
  ==>
  begin
    unlock();
    window.fresh := false;
    window.rejects := 0;
    current := add(current, shift);
    if current >= SLOTS then
      current := current - SLOTS;
      rotate();
    end;
    phase := p;
    if playout_state = PLAY_ADVANCE then playout_state := PLAY_IDLE; end;
    if playout_state = PLAY_READ then playout_state := PLAY_RELEASE; end;
  end;
endruleset;

rule "core reset"
  true
==>
begin
  reset_core();
  undefine store;
end;

-- properties

invariant "one draining slot at most"
  forall i: slot_t do forall j: slot_t do
    (i != j & window.slots[i] = DRAINING) -> window.slots[j] != DRAINING
  end end;

invariant "draining slot belongs to playout"
  forall i: slot_t do
    window.slots[i] = DRAINING ->
      ((playout_state = PLAY_READ | playout_state = PLAY_RELEASE) & playout_slot = i)
  end;

invariant "pending slot belongs to parser"
  forall i: slot_t do
    window.slots[i] = PENDING ->
      ((parser_state = PARSER_WRITE | parser_state = PARSER_WRITTEN) & parser_slot = i
       | (request_op = OP_COMMIT | request_op = OP_CANCEL) & request_seq % SLOTS = i
       | response = R_ACCEPTED & response_slot = i)
  end;

invariant "late head only on a locked flow"
  window.late_head -> window.locked;

invariant "result only for a waiting parser"
  response != R_NONE -> parser_state = PARSER_WAIT;

liveness "parser returns to idle"
  parser_state = PARSER_IDLE & request_op = OP_NONE;

liveness "playout returns to idle"
  playout_state = PLAY_IDLE;
