-- Reorder window, messages model

const
  SLOTS: 4;            -- 16 in the block
  SEQS: 16;            -- 2^16 in the block
  HALF: 8;
  PERIOD: 3;           -- time unit is a third of a period
  TOLERANCE: 1;
  REJECT_LIMIT: 2;     -- 16 in the block
  LEAD_MIN: -2;
  LEAD_MAX: 4;
  FLOOR: -5;
  CEILING: 14;

  -- rule switches, flipped by the make recipe
  MUTANT_EARLY_FREE: false;
  FIX_LATE_ACCEPT: true;
  FIX_FRESH_LOCK: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  time_t: FLOOR..CEILING;
  phase_t: 0..PERIOD-1;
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
    rejects: 0..REJECT_LIMIT;
    slots: array [slot_t] of slot_state_t;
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
  parser_slot: slot_t;
  parser_aged: boolean;
  request_op: op_t;
  request_seq: seq_t;
  response: result_t;
  response_slot: slot_t;

  -- playout
  playout_state: playout_state_t;
  playout_slot: slot_t;
  playout_seq: seq_t;

  -- checker state
  lost: array [seq_t] of boolean;
  last_released: seq_t;

-- signed difference modulo SEQS
function diff(a: seq_t; b: seq_t): -HALF..HALF-1;
begin
  return ((a - b + SEQS + HALF) % SEQS) - HALF;
end;

function add(a: seq_t; n: -SEQS..SEQS): seq_t;
begin
  return (a + n + 2 * SEQS) % SEQS;
end;

-- presentation time of packet s relative to the current period start
function sender_time(s: seq_t): -SEQS*PERIOD..SEQS*PERIOD;
begin
  return diff(s, current) * PERIOD + phase;
end;

function clamp(t: -SEQS*PERIOD..SEQS*PERIOD): time_t;
begin
  if t < FLOOR then return FLOOR; end;
  if t > CEILING then return CEILING; end;
  return t;
end;

procedure note_reject();
begin
  if window.rejects = REJECT_LIMIT - 1 then
    window.locked := false;
    window.rejects := 0;
  else
    window.rejects := window.rejects + 1;
  end;
end;

procedure empty_slot(i: slot_t);
begin
  window.slots[i] := EMPTY;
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
procedure accept(s: seq_t; t: time_t);
var x: -SEQS*PERIOD..SEQS*PERIOD;
var q: 0..SLOTS;
var d: -HALF..HALF-1;
var i: slot_t;
begin
  i := s % SLOTS;
  if !window.locked then
    if t < -TOLERANCE then
      response := R_LATE;
      return;
    end;
    x := t - TOLERANCE;
    if x >= SLOTS * PERIOD then
      response := R_OUT_OF_WINDOW;
      return;
    end;
    q := 0;
    for k: 1..SLOTS-1 do
      if x >= k * PERIOD then q := q + 1; end;
    end;
    window.base := add(s, -q);
    for j: slot_t do
      if window.slots[j] = PENDING | window.slots[j] = VALID then
        empty_slot(j);
      end;
    end;
    window.locked := true;
    window.rejects := 0;
    if FIX_FRESH_LOCK then window.fresh := true; end;
    undefine lost;
    undefine last_released;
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
    window.rejects := 0;
    response := R_ACCEPTED;
    response_slot := i;
  end;
end;

procedure commit(s: seq_t);
var d: -HALF..HALF-1;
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
var d: -HALF..HALF-1;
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
var due: -SEQS*PERIOD..SEQS*PERIOD;
begin
  if !window.locked | window.fresh then
    return P_UNLOCKED;
  end;
  h := window.base % SLOTS;
  due := sender_time(window.base);

  switch window.slots[h]
  case VALID:
    if due >= TOLERANCE then
      return P_STAY;
    elsif due < -PERIOD - TOLERANCE then
      assert false "valid head of a timely sender counted late";
      empty_slot(h);
      retire_head(false);
      return P_LATE;
    else
      if !isundefined(last_released) then
        assert diff(window.base, last_released) > 0 "frames released out of order";
      end;
      last_released := window.base;
      playout_seq := window.base;
      playout_slot := h;
      if MUTANT_EARLY_FREE then
        empty_slot(h);
      else
        window.slots[h] := DRAINING;
      end;
      retire_head(false);
      return P_RELEASED;
    end;
  case PENDING:
    assert due < TOLERANCE "packet counted late before its period ended";
    empty_slot(h);
    retire_head(false);
    return P_LATE;
  case EMPTY:
    assert due < TOLERANCE "packet counted lost before its period ended";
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
  window.rejects := 0;
  for i: slot_t do
    window.slots[i] := EMPTY;
  end;
  parser_state := PARSER_IDLE;
  undefine parser_seq;
  undefine parser_slot;
  parser_aged := false;
  request_op := OP_NONE;
  undefine request_seq;
  response := R_NONE;
  undefine response_slot;
  playout_state := PLAY_IDLE;
  undefine playout_slot;
  undefine playout_seq;
  undefine lost;
  undefine last_released;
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

-- any packet of the sender's lead range, so in any order, duplicated or lost
ruleset lead: LEAD_MIN..LEAD_MAX do
  rule "parser takes a packet"
    parser_state = PARSER_IDLE & request_op = OP_NONE
  ==>
  begin
    parser_seq := add(current, lead);
    request_op := OP_ACCEPT;
    request_seq := parser_seq;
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
  else
    parser_state := PARSER_IDLE;
    undefine parser_seq;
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
  undefine parser_slot;
end;

-- reorder manager takes the parser's operation

rule "manager takes parser operation"
  request_op != OP_NONE & response = R_NONE
==>
begin
  switch request_op
  case OP_ACCEPT:
    accept(request_seq, clamp(sender_time(request_seq)));
  case OP_COMMIT:
    commit(request_seq);
  case OP_CANCEL:
    cancel(request_seq);
  end;
  request_op := OP_NONE;
  undefine request_seq;
end;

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
    true
  ==>
  begin
    window.locked := false;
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

invariant "result only for a waiting parser"
  response != R_NONE -> parser_state = PARSER_WAIT;

liveness "parser returns to idle"
  parser_state = PARSER_IDLE & request_op = OP_NONE;

liveness "playout returns to idle"
  playout_state = PLAY_IDLE;
