-- Reorder window, accept pipeline model

const
  FLOWS: 1;            -- 8 in the block
  SLOTS: 3;            -- 16 in the block
  SEQS: 12;            -- 2^16 in the block
  HALF: 6;
  BEATS: 2;            -- 8 in the block
  PERIOD: 3;           -- time unit is a third of a period
  TOLERANCE: 1;
  REJECT_LIMIT: 2;     -- 16 in the block
  UNLOCK_ON_REJECTS: false;
  LEAD_MIN: -1;
  LEAD_MAX: 2;
  PHASE_FIRST: 0;      -- sender phases, units after the period start
  PHASE_LAST: 2;
  STEPS: true;
  FLOOR: -5;
  CEILING: 11;

  -- rule switches, flipped by the make recipe
  MUTANT_EARLY_FREE: false;
  MUTANT_NO_FORWARD: false;
  FIX_LATE_ACCEPT: true;
  FIX_FRESH_LOCK: true;
  FIX_FRESH_STAGE: true;
  FIX_RELEASE_PERIOD: true;
  FIX_REALIGN: true;
  FIX_STEP_RETRY: true;
  FIX_PENDING_STAY: true;
  FIX_TIME_FORWARD: true;

type
  flow_t: 0..FLOWS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  time_t: FLOOR..CEILING;
  phase_t: 0..PERIOD-1;
  wide_t: -SEQS*PERIOD..SEQS*PERIOD;
  diff_t: -HALF..HALF-1;
  slot_state_t: enum { EMPTY, PENDING, VALID, DRAINING };
  op_t: enum { ACCEPT, COMMIT, CANCEL, ADVANCE, RELEASE };
  result_t: enum { ACCEPTED, LATE, DUPLICATE, OUT_OF_WINDOW, RETRY,
                   RELEASED, STAY, LOST, UNLOCKED, NO_RESULT };

  entry_rec: record
    base: seq_t;
    locked: boolean;
    fresh: boolean;
    late_head: boolean;
    rejects: 0..REJECT_LIMIT-1;
    state: array [slot_t] of slot_state_t;
    time: array [slot_t] of time_t;
  end;

  op_rec: record
    code: op_t;
    flow: flow_t;
    seq: seq_t;
    slot: slot_t;
    time: time_t;
  end;

  -- stage register: the operation, the entry it read and what stage 1 computed
  stage_rec: record
    valid: boolean;
    op: op_rec;
    entry: entry_rec;
    d: diff_t;
    offset: wide_t;      -- pt - S of a LOCK, against the S of stage 1's cycle
    same_period: boolean;
    stepped: boolean;    -- a step came after the differences were taken
    stay: boolean;       -- head time against the bounds, from stage 1
    time_late: boolean;
  end;

  parser_state_t: enum { PARSER_IDLE, PARSER_REQUEST, PARSER_WAIT, PARSER_WRITE,
                         PARSER_COMMIT, PARSER_CANCEL };
  reader_state_t: enum { READER_IDLE, READER_READ, READER_RELEASE };
  advancer_state_t: enum { ADVANCER_REQUEST, ADVANCER_WAIT, ADVANCER_HOLD, ADVANCER_DONE };

var
  table: array [flow_t] of entry_rec;
  shadow: array [flow_t] of entry_rec;
  store: array [flow_t] of array [slot_t] of array [beat_t] of seq_t;
  stage1: stage_rec;
  stage2: stage_rec;

  current: seq_t;
  phase: phase_t;

  parser_state: parser_state_t;
  parser_op: op_rec;
  parser_beat: beat_t;
  parser_result: result_t;

  advancer_state: advancer_state_t;
  advancer_flow: flow_t;
  advancer_result: result_t;
  advancer_slot: slot_t;
  advancer_seq: seq_t;

  reader_state: reader_state_t;
  reader_flow: flow_t;
  reader_slot: slot_t;
  reader_seq: seq_t;
  reader_beat: beat_t;

  lost: array [flow_t] of array [seq_t] of boolean;
  last_released: array [flow_t] of seq_t;
  early_lock: array [flow_t] of boolean;

function diff(a: seq_t; b: seq_t): diff_t;
begin
  return ((a - b + SEQS + HALF) % SEQS) - HALF;
end;

function add(a: seq_t; n: -SEQS..SEQS): seq_t;
begin
  return (a + n + 2 * SEQS) % SEQS;
end;

function sender_time(s: seq_t): wide_t;
begin
  return diff(s, current) * PERIOD + phase;
end;

-- first presentation time that ADVANCE holds back, against B = 0
function stay_bound(): wide_t;
begin
  if FIX_RELEASE_PERIOD then return -TOLERANCE; end;
  return TOLERANCE;
end;

function clamp(t: wide_t): time_t;
begin
  if t < FLOOR then return FLOOR; end;
  if t > CEILING then return CEILING; end;
  return t;
end;

-- Keep the time of an emptied slot, because only ACCEPT writes the time
-- table and stage 1 reads the head's time there whatever the slot's state.
procedure empty_slot(var e: entry_rec; i: slot_t);
begin
  e.state[i] := EMPTY;
end;

procedure note_reject(var e: entry_rec);
begin
  if !UNLOCK_ON_REJECTS then return; end;
  if e.rejects = REJECT_LIMIT - 1 then
    e.locked := false;
    e.late_head := false;
    e.rejects := 0;
  else
    e.rejects := e.rejects + 1;
  end;
end;

-- stage 2: compare, decode and write one entry
-- d, offset, stay and time_late come from stage 1; checks are on only for the
-- table's copy
procedure execute(var e: entry_rec; op: op_rec; d_in: diff_t; offset: wide_t;
                  same_period: boolean; stepped: boolean; stay: boolean;
                  time_late: boolean; checks: boolean;
                  var result: result_t; var seq_out: seq_t);
var d: diff_t;
var x: wide_t;
var q: 0..SLOTS;
var r: 0..SLOTS;
var extra: 0..1;
var h: slot_t;
var pt: time_t;
begin
  if !isundefined(d_in) then d := d_in; end;
  result := NO_RESULT;
  undefine seq_out;
  switch op.code
  case ACCEPT:
    if !e.locked then
      -- differences taken before a step are against the old time of day
      if FIX_STEP_RETRY & stepped then
        result := RETRY;
        return;
      end;
      if offset < -TOLERANCE then
        result := LATE;
        return;
      end;
      if FIX_RELEASE_PERIOD then
        x := offset + TOLERANCE;
        extra := 1;
      else
        x := offset - TOLERANCE;
        extra := 0;
      end;
      if x >= SLOTS * PERIOD + extra then
        result := OUT_OF_WINDOW;
        return;
      end;
      q := 0;
      r := 0;
      for k: 1..SLOTS do
        if k < SLOTS & x >= k * PERIOD + extra then q := q + 1; end;
        if offset + TOLERANCE >= k * PERIOD then r := r + 1; end;
      end;
      if checks & FIX_RELEASE_PERIOD & !stepped then
        assert q <= r "LOCK places a packet in a later period";
      end;
      e.base := add(op.seq, -q);
      for j: slot_t do
        if e.state[j] = PENDING | e.state[j] = VALID then empty_slot(e, j); end;
      end;
      e.locked := true;
      e.late_head := false;
      e.rejects := 0;
      if FIX_FRESH_LOCK then e.fresh := same_period | !FIX_FRESH_STAGE; end;
      if checks then
        undefine lost[op.flow];
        undefine last_released[op.flow];
        early_lock[op.flow] := q < r;
      end;
      d := q;
    end;
    if d < 0 then
      if checks & !FIX_LATE_ACCEPT then
        assert isundefined(lost[op.flow][op.seq]) "packet counted lost and late";
      end;
      note_reject(e);
      result := LATE;
    elsif d >= SLOTS then
      note_reject(e);
      result := OUT_OF_WINDOW;
    elsif e.state[op.slot] = DRAINING then
      result := RETRY;
    elsif e.state[op.slot] != EMPTY then
      result := DUPLICATE;
    else
      e.state[op.slot] := PENDING;
      e.time[op.slot] := op.time;
      e.rejects := 0;
      result := ACCEPTED;
    end;

  case COMMIT:
    if checks then assert d < SLOTS "COMMIT above the window"; end;
    if d >= 0 then
      if checks then assert e.state[op.slot] = PENDING "COMMIT to a slot that is not pending"; end;
      e.state[op.slot] := VALID;
    end;

  case CANCEL:
    if checks then assert d < SLOTS "CANCEL above the window"; end;
    if d >= 0 then
      if checks then assert e.state[op.slot] = PENDING "CANCEL to a slot that is not pending"; end;
      empty_slot(e, op.slot);
    end;

  case ADVANCE:
    if !e.locked | e.fresh then
      result := UNLOCKED;
      return;
    end;
    h := e.base % SLOTS;
    switch e.state[h]
    case VALID:
      pt := e.time[h];
      if stay then
        if checks then assert pt >= stay_bound() "head stays after its period ended"; end;
        e.late_head := false;
        if checks then early_lock[op.flow] := false; end;
        result := STAY;
        return;
      elsif time_late then
        if checks then assert false "valid head of a timely sender counted late"; end;
        if FIX_REALIGN then
          if e.late_head then
            e.locked := false;
            e.late_head := false;
          else
            e.late_head := true;
          end;
        end;
        empty_slot(e, h);
        result := LATE;
      else
        if checks & !isundefined(last_released[op.flow]) then
          assert diff(e.base, last_released[op.flow]) > 0 "frames released out of order";
        end;
        if checks then
          assert pt >= -PERIOD - TOLERANCE & pt < -TOLERANCE "frame released outside the period of its presentation time";
          last_released[op.flow] := e.base;
          early_lock[op.flow] := false;
        end;
        e.late_head := false;
        if MUTANT_EARLY_FREE then
          empty_slot(e, h);
        else
          e.state[h] := DRAINING;
        end;
        seq_out := e.base;
        result := RELEASED;
      end;
    case PENDING:
      if FIX_PENDING_STAY & stay then
        if checks then assert e.time[h] >= stay_bound() "head stays after its period ended"; end;
        e.late_head := false;
        if checks then early_lock[op.flow] := false; end;
        result := STAY;
        return;
      end;
      if checks then assert e.time[h] < stay_bound() "packet counted late before its period ended"; end;
      empty_slot(e, h);
      result := LATE;
    case EMPTY:
      -- an early LOCK counts the empty heads below its packet a period early
      if checks & !early_lock[op.flow] then
        assert sender_time(e.base) < stay_bound() "packet counted lost before its period ended";
      end;
      if checks & !FIX_LATE_ACCEPT then lost[op.flow][e.base] := true; end;
      result := LOST;
    case DRAINING:
      if checks then assert false "ADVANCE found a draining head"; end;
      result := LOST;
    end;
    if checks then
      undefine lost[op.flow][add(e.base, -SLOTS)];
      if !isundefined(last_released[op.flow]) then
        if diff(e.base, last_released[op.flow]) >= SLOTS then undefine last_released[op.flow]; end;
      end;
    end;
    e.base := add(e.base, 1);

  case RELEASE:
    if !MUTANT_EARLY_FREE then
      if checks then assert e.state[op.slot] = DRAINING "RELEASE of a slot that is not draining"; end;
      empty_slot(e, op.slot);
    end;
  end;
end;

-- renumber every sequence number by -SLOTS, which keeps slots and differences
procedure rotate();
var held: array [seq_t] of boolean;
begin
  for f: flow_t do
    table[f].base := add(table[f].base, -SLOTS);
    shadow[f].base := add(shadow[f].base, -SLOTS);
    for i: slot_t do for b: beat_t do
      if !isundefined(store[f][i][b]) then store[f][i][b] := add(store[f][i][b], -SLOTS); end;
    end; end;
    if !isundefined(last_released[f]) then last_released[f] := add(last_released[f], -SLOTS); end;
    held := lost[f];
    undefine lost[f];
    for s: seq_t do
      if !isundefined(held[s]) then lost[f][add(s, -SLOTS)] := held[s]; end;
    end;
  end;
  if stage1.valid then
    if !isundefined(stage1.op.seq) then stage1.op.seq := add(stage1.op.seq, -SLOTS); end;
    stage1.entry.base := add(stage1.entry.base, -SLOTS);
  end;
  if stage2.valid then
    if !isundefined(stage2.op.seq) then stage2.op.seq := add(stage2.op.seq, -SLOTS); end;
    stage2.entry.base := add(stage2.entry.base, -SLOTS);
  end;
  if !isundefined(parser_op.seq) then parser_op.seq := add(parser_op.seq, -SLOTS); end;
  if !isundefined(advancer_seq) then advancer_seq := add(advancer_seq, -SLOTS); end;
  if !isundefined(reader_seq) then reader_seq := add(reader_seq, -SLOTS); end;
end;

procedure shift_time(var t: time_t; amount: wide_t);
begin
  if !isundefined(t) then t := clamp(t - amount); end;
end;

procedure unlock_entry(var e: entry_rec);
begin
  e.locked := false;
  e.late_head := false;
end;

procedure age_stage(var st: stage_rec; step: boolean; amount: wide_t);
begin
  if !st.valid then return; end;
  for i: slot_t do shift_time(st.entry.time[i], amount); end;
  shift_time(st.op.time, amount);
  st.entry.fresh := false;
  st.same_period := false;
  if step then
    unlock_entry(st.entry);
    st.stepped := true;
  end;
end;

-- period event; a step also unlocks every flow, may move the sender's phase
-- against the new period bounds, and is followed amount no ADVANCE
procedure period_event(step: boolean; new_phase: phase_t);
var amount: wide_t;
begin
  amount := PERIOD + phase - new_phase;
  phase := new_phase;
  current := add(current, 1);
  if current = SLOTS then
    current := 0;
    rotate();
  end;
  for f: flow_t do
    table[f].fresh := false;
    shadow[f].fresh := false;
    if step then
      unlock_entry(table[f]);
      unlock_entry(shadow[f]);
    end;
    for i: slot_t do
      shift_time(table[f].time[i], amount);
      shift_time(shadow[f].time[i], amount);
    end;
  end;
  age_stage(stage1, step, amount);
  age_stage(stage2, step, amount);
  if !isundefined(parser_op.time) then shift_time(parser_op.time, amount); end;
  if !step then
    advancer_state := ADVANCER_REQUEST;
    advancer_flow := 0;
  end;
end;

procedure clear_stage(var s: stage_rec);
begin
  s.valid := false;
  undefine s.op;
  undefine s.entry;
  undefine s.d;
  undefine s.offset;
  undefine s.same_period;
  undefine s.stepped;
  undefine s.stay;
  undefine s.time_late;
end;

-- The model counts no laps of the window, so a time kept in an empty slot
-- that has aged to FLOOR can be any number of laps old, or never written.
-- Compared modulo 2^16 it can then read after the period, and stage 1 may
-- read it so. No packet's own time is read this way, so no check is relaxed.
function stale_time(e: entry_rec; i: slot_t): boolean;
begin
  return e.state[i] = EMPTY & e.time[i] = FLOOR;
end;

-- stage 1: compare the head's time with the bounds of the ADVANCE
-- st carries the entry passed to stage 2, read is the table as stage 1 reads it
procedure compare_head(var st: stage_rec; read: entry_rec; stepped: boolean;
                       taken: boolean; taken_time: time_t; wrap: boolean);
var i: slot_t;
var t: time_t;
var h: slot_t;
begin
  h := st.entry.base % SLOTS;
  if st.entry.state[h] != PENDING & st.entry.state[h] != VALID then
    undefine st.stay;
    undefine st.time_late;
    return;
  end;

  -- the stepped head is never written by stage 2, since only ADVANCE steps
  if stepped then
    i := (read.base + 1) % SLOTS;
  else
    i := read.base % SLOTS;
  end;

  -- take the time of the ACCEPT in stage 2 where it takes the head it leaves
  if FIX_TIME_FORWARD & taken then
    t := taken_time;
  elsif wrap & stale_time(read, i) then
    st.stay := true;
    st.time_late := false;
    return;
  else
    t := read.time[i];
  end;
  st.stay := t >= stay_bound();
  st.time_late := t < -PERIOD - TOLERANCE;
end;

ruleset p: PHASE_FIRST..PHASE_LAST do
startstate "reset"
begin
  for f: flow_t do
    table[f].base := 0;
    table[f].locked := false;
    table[f].fresh := false;
    table[f].late_head := false;
    table[f].rejects := 0;
    -- the time table has no reset
    for i: slot_t do
      table[f].state[i] := EMPTY;
      table[f].time[i] := FLOOR;
    end;
  end;
  shadow := table;
  undefine store;
  clear_stage(stage1);
  clear_stage(stage2);
  current := 0;
  phase := p;
  parser_state := PARSER_IDLE;
  undefine parser_op;
  undefine parser_beat;
  undefine parser_result;
  advancer_state := ADVANCER_DONE;
  undefine advancer_flow;
  undefine advancer_result;
  undefine advancer_slot;
  undefine advancer_seq;
  reader_state := READER_IDLE;
  undefine reader_flow;
  undefine reader_slot;
  undefine reader_seq;
  undefine reader_beat;
  undefine lost;
  undefine last_released;
  for f: flow_t do early_lock[f] := false; end;
end;
endruleset;

-- packet header reaches the parser: any flow, any packet of the lead range
ruleset f: flow_t; lead: LEAD_MIN..LEAD_MAX do
  rule "parser takes a packet"
    parser_state = PARSER_IDLE
  ==>
  begin
    parser_op.code := ACCEPT;
    parser_op.flow := f;
    parser_op.seq := add(current, lead);
    parser_op.slot := parser_op.seq % SLOTS;
    parser_op.time := clamp(sender_time(parser_op.seq));
    parser_state := PARSER_REQUEST;
  end;
endruleset;

-- period event, once playout has served every link
rule "period event"
  advancer_state = ADVANCER_DONE & reader_state = READER_IDLE
  & !(parser_state = PARSER_WRITE | parser_state = PARSER_COMMIT | parser_state = PARSER_CANCEL)
==>
begin
  period_event(false, phase);
end;

-- time-of-day step or cpri reset, at the same point of playout
ruleset p: PHASE_FIRST..PHASE_LAST do
  rule "time step"
    STEPS & advancer_state = ADVANCER_DONE & reader_state = READER_IDLE
    & !(parser_state = PARSER_WRITE | parser_state = PARSER_COMMIT | parser_state = PARSER_CANCEL)
  ==>
  begin
    period_event(true, p);
  end;
endruleset;

-- one core cycle; write and read say whether the store port serves the parser
-- and playout in this cycle, abort stands for a bad packet or a mac reset,
-- and wrap for a stale head time that stage 1 reads after the period
ruleset write: boolean; read: boolean; abort: boolean; wrap: boolean do
  rule "core cycle"
    (write | parser_state = PARSER_WRITE)
    & (read | reader_state = READER_READ)
    & (!abort | parser_state = PARSER_WRITE)
    & (!wrap | stage1.valid & stage1.op.code = ADVANCE
               & (stale_time(stage1.entry, stage1.entry.base % SLOTS)
                  | stale_time(stage1.entry, (stage1.entry.base + 1) % SLOTS)))
  ==>
  var entry_op: op_rec;
  var entry_valid: boolean;
  var from_playout: boolean;
  var next1: stage_rec;
  var result: result_t;
  var shadow_result: result_t;
  var seq_out: seq_t;
  var shadow_seq: seq_t;
  var d: diff_t;
  var written: entry_rec;
  var forward: boolean;
  var stepped: boolean;
  var taken: boolean;
  var stay: boolean;
  var time_late: boolean;
  var h: slot_t;
  begin
    -- stage 2: execute, write the table and the shadow, return the result
    undefine written;
    undefine result;
    if stage2.valid then
      execute(stage2.entry, stage2.op, stage2.d, stage2.offset, stage2.same_period, stage2.stepped,
              stage2.stay, stage2.time_late, true, result, seq_out);
      written := stage2.entry;
      table[stage2.op.flow] := written;

      -- the abstract window compares the head's own time
      undefine d;
      undefine stay;
      undefine time_late;
      if stage2.op.code = ACCEPT | stage2.op.code = COMMIT | stage2.op.code = CANCEL then
        d := diff(stage2.op.seq, shadow[stage2.op.flow].base);
      elsif stage2.op.code = ADVANCE then
        h := shadow[stage2.op.flow].base % SLOTS;
        if shadow[stage2.op.flow].state[h] = PENDING | shadow[stage2.op.flow].state[h] = VALID then
          stay := shadow[stage2.op.flow].time[h] >= stay_bound();
          time_late := shadow[stage2.op.flow].time[h] < -PERIOD - TOLERANCE;
        end;
      end;
      execute(shadow[stage2.op.flow], stage2.op, d, stage2.offset, stage2.same_period,
              stage2.stepped, stay, time_late, false, shadow_result, shadow_seq);
      assert shadow[stage2.op.flow] = written "pipelined entry differs from the abstract window";
      assert shadow_result = result "pipelined result differs from the abstract window";
      if stage2.op.code = ADVANCE then
        advancer_result := result;
        if result = RELEASED then
          advancer_slot := seq_out % SLOTS;
          advancer_seq := seq_out;
        end;
      elsif stage2.op.code = ACCEPT then
        parser_result := result;
      end;
    end;

    -- stage 1: read the entry, with stage 2's write forwarded for the same flow
    if stage1.valid then
      next1 := stage1;
      forward := stage2.valid & stage2.op.flow = stage1.op.flow & !MUTANT_NO_FORWARD;
      if forward then
        next1.entry := written;
      end;
      if next1.op.code = ACCEPT | next1.op.code = COMMIT | next1.op.code = CANCEL then
        next1.d := diff(next1.op.seq, next1.entry.base);
      end;

      -- An ACCEPT in stage 2 writes its time only at the end of the cycle.
      -- It takes the head that it leaves where the base it writes points at
      -- its slot, which covers the head itself and a LOCK that counts no period.
      if next1.op.code = ADVANCE then
        stepped := forward & stage2.op.code = ADVANCE & result != STAY & result != UNLOCKED;
        taken := forward & stage2.op.code = ACCEPT & result = ACCEPTED
                 & written.base % SLOTS = stage2.op.slot;
        compare_head(next1, stage1.entry, stepped, taken, stage2.op.time, wrap);
      end;
      stage2 := next1;
    else
      clear_stage(stage2);
    end;

    -- pipeline entry: playout first, RELEASE before ADVANCE
    entry_valid := true;
    from_playout := true;
    if reader_state = READER_RELEASE then
      entry_op.code := RELEASE;
      entry_op.flow := reader_flow;
      undefine entry_op.seq;
      entry_op.slot := reader_slot;
      undefine entry_op.time;
      reader_state := READER_IDLE;
      undefine reader_flow;
      undefine reader_slot;
      undefine reader_seq;
      undefine reader_beat;
    elsif advancer_state = ADVANCER_REQUEST then
      entry_op.code := ADVANCE;
      entry_op.flow := advancer_flow;
      undefine entry_op.seq;
      undefine entry_op.slot;
      undefine entry_op.time;
      advancer_state := ADVANCER_WAIT;
    else
      from_playout := false;
      if parser_state = PARSER_REQUEST then
        entry_op := parser_op;
        parser_state := PARSER_WAIT;
      elsif parser_state = PARSER_COMMIT | parser_state = PARSER_CANCEL then
        entry_op := parser_op;
        if parser_state = PARSER_COMMIT then
          entry_op.code := COMMIT;
        else
          entry_op.code := CANCEL;
        end;
        undefine entry_op.time;
        parser_state := PARSER_IDLE;
        undefine parser_op;
        undefine parser_beat;
      else
        entry_valid := false;
      end;
    end;
    if entry_valid then
      stage1.valid := true;
      stage1.op := entry_op;
      stage1.entry := table[entry_op.flow];
      undefine stage1.d;
      if entry_op.code = ACCEPT then
        stage1.offset := entry_op.time;
      else
        undefine stage1.offset;
      end;
      stage1.same_period := true;
      stage1.stepped := false;
      undefine stage1.stay;
      undefine stage1.time_late;
    else
      clear_stage(stage1);
    end;

    -- parser: result, beat writes, then COMMIT or CANCEL
    if parser_state = PARSER_WAIT & !isundefined(parser_result) then
      switch parser_result
      case ACCEPTED:
        parser_state := PARSER_WRITE;
        parser_beat := 0;
      case RETRY:
        parser_state := PARSER_REQUEST;
      else
        parser_state := PARSER_IDLE;
        undefine parser_op;
      end;
      undefine parser_result;
    elsif parser_state = PARSER_WRITE then
      if abort then
        parser_state := PARSER_CANCEL;
      elsif write then
        assert !(reader_state = READER_READ & reader_flow = parser_op.flow & reader_slot = parser_op.slot)
          "parser writes a slot that playout is reading";
        assert table[parser_op.flow].state[parser_op.slot] != DRAINING "parser writes a draining slot";
        store[parser_op.flow][parser_op.slot][parser_beat] := parser_op.seq;
        if parser_beat = BEATS - 1 then
          parser_state := PARSER_COMMIT;
        else
          parser_beat := parser_beat + 1;
        end;
      end;
    end;

    -- playout: store reads of the released frame, then RELEASE
    if reader_state = READER_READ & read then
      assert store[reader_flow][reader_slot][reader_beat] = reader_seq "playout read another packet's payload";
      if reader_beat = BEATS - 1 then
        reader_state := READER_RELEASE;
      else
        reader_beat := reader_beat + 1;
      end;
    end;

    -- playout: ADVANCE result; the next link is advanced while this one streams
    if advancer_state = ADVANCER_WAIT & !isundefined(advancer_result) then
      if advancer_result = RELEASED then
        advancer_state := ADVANCER_HOLD;
      else
        advancer_state := ADVANCER_DONE;
      end;
      undefine advancer_result;
    end;
    if advancer_state = ADVANCER_HOLD & reader_state = READER_IDLE then
      reader_state := READER_READ;
      reader_flow := advancer_flow;
      reader_slot := advancer_slot;
      reader_seq := advancer_seq;
      reader_beat := 0;
      undefine advancer_slot;
      undefine advancer_seq;
      advancer_state := ADVANCER_DONE;
    end;
    if advancer_state = ADVANCER_DONE & !isundefined(advancer_flow) then
      if advancer_flow = FLOWS - 1 then
        undefine advancer_flow;
      else
        advancer_flow := advancer_flow + 1;
        advancer_state := ADVANCER_REQUEST;
      end;
    end;

    -- forget payload that nobody owns, so idle slots do not split states
    for f: flow_t do for i: slot_t do
      if table[f].state[i] = EMPTY
         & !((parser_state = PARSER_WRITE | parser_state = PARSER_COMMIT | parser_state = PARSER_CANCEL)
             & parser_op.flow = f & parser_op.slot = i)
         & !(reader_state = READER_READ & reader_flow = f & reader_slot = i) then
        undefine store[f][i];
      end;
    end; end;
  end;
endruleset;

-- properties

invariant "draining slot belongs to playout"
  forall f: flow_t do forall i: slot_t do
    table[f].state[i] = DRAINING ->
      (reader_state != READER_IDLE & reader_flow = f & reader_slot = i
       | advancer_state = ADVANCER_HOLD & advancer_flow = f & advancer_slot = i
       | advancer_state = ADVANCER_WAIT & advancer_flow = f
       | stage1.valid & stage1.op.code = RELEASE & stage1.op.flow = f & stage1.op.slot = i
       | stage2.valid & stage2.op.code = RELEASE & stage2.op.flow = f & stage2.op.slot = i)
  end end;
