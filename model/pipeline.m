-- Bank pipeline and reissue path

const
  BANKS: 2;
  LINES: 2;
  ENTRIES: 1;
  WAKE_BOUND: 8;
  WAKE_LARGEST: 6;
  RESPONSE_AGE: 3;

  -- Source rule of the SRAM stage. False takes the line register only when
  -- the previous op of the bank on the same line was issued one cycle
  -- earlier. True takes it whenever the previous op of the bank was on the
  -- same line, whatever the gap.
  SAME_LINE_ANY_GAP: true;

type
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  target_t: 0..ENTRIES;
  age_t: 0..WAKE_BOUND+1;
  stage_t: 1..5;

  entry_state_t: enum { FREE, PARKED, IN_FLIGHT };

  -- An op in a bank stage. Stage 1 is the input register, 2 the SRAM
  -- address, 3 the read data, 4 execute and 5 the result register.
  op_t: record
    valid: boolean;
    line: line_t;
    reissue: boolean;
    entry: entry_t;
    forward: boolean;
    fresh: boolean;
    rsp: boolean;
    park: boolean;
    wake: boolean;
    slot: entry_t;
    age: age_t;
  end;

  inputs_t: array [bank_t] of op_t;

  line_register_t: record
    line: line_t;
    dirty: boolean;
  end;

  waiter_t: record
    state: entry_state_t;
    line: line_t;
    wake_age: age_t;
  end;

  park_slot_t: record
    valid: boolean;
    line: line_t;
  end;

  reissue_t: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
    line: line_t;
  end;

  order_record_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
    rsp: boolean;
    park: boolean;
    wake: boolean;
    slot: entry_t;
    age: age_t;
  end;

var
  -- banks
  stages: array [bank_t] of array [stage_t] of op_t;
  line_register: array [bank_t] of line_register_t;
  previous_line: array [bank_t] of line_t;
  sram_fresh: array [bank_t] of array [line_t] of boolean;
  waiters: array [bank_t] of array [entry_t] of waiter_t;

  -- order partition
  record_register: order_record_t;
  park_store: array [bank_t] of array [entry_t] of park_slot_t;
  park_read: reissue_t;
  reissue_register: reissue_t;

  -- u_request
  hold: reissue_t;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_reissue(var r: reissue_t);
begin
  undefine r;
  r.valid := false;
end;

function line_in_flight(b: bank_t; l: line_t): boolean;
begin
  for e: entry_t do
    if waiters[b][e].state = IN_FLIGHT then
      if waiters[b][e].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function first_free(b: bank_t): target_t;
begin
  for e: entry_t do
    if waiters[b][e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- Spacing rule for an issue to bank b at this edge, from the input register
-- content issued at the edge before.
function may_issue(old: inputs_t; b: bank_t; l: line_t): boolean;
begin
  return !old[b].valid | old[b].line = l;
end;

-- Checks whether wake choice t is legal for line l of bank b.
function wake_ok(b: bank_t; l: line_t; t: target_t): boolean;
begin
  if t = ENTRIES then
    return true;
  endif;
  return waiters[b][t].state = PARKED & waiters[b][t].line = l & !line_in_flight(b, l);
end;

procedure start_wake(b: bank_t; t: target_t; var op: op_t);
begin
  if t != ENTRIES then
    waiters[b][t].state := IN_FLIGHT;
    waiters[b][t].wake_age := 0;
    op.wake := true;
    op.slot := t;
  endif;
end;

-- The execute choice is free: keep parks a new op or keeps a retried waiter
-- parked, and target names the entry to wake. The legal choices cover every
-- record the queue rules can produce.
function choice_ok(b: bank_t; op: op_t; keep: boolean; t: target_t): boolean;
var l: line_t;
begin
  l := op.line;
  if !op.reissue & keep then
    return t = ENTRIES & first_free(b) != ENTRIES;
  endif;
  if op.reissue & !keep then
    if t != ENTRIES then
      if t = op.entry then
        return false;
      endif;
      return waiters[b][t].state = PARKED & waiters[b][t].line = l;
    endif;
    return true;
  endif;
  if op.reissue & keep then
    if t = op.entry then
      return true;
    endif;
    if t != ENTRIES then
      return waiters[b][t].state = PARKED & waiters[b][t].line = l;
    endif;
    return true;
  endif;
  return wake_ok(b, l, t);
end;

procedure execute(b: bank_t; var op: op_t; keep: boolean; t: target_t);
var l: line_t; e: entry_t; f: target_t;
begin
  l := op.line;
  op.rsp := false;
  op.park := false;
  op.wake := false;
  op.age := 0;

  -- check the line source
  if op.forward then
    assert line_register[b].line = l "forwarded line register holds another line";
  else
    assert op.fresh "execute on a stale SRAM read";
  endif;

  if op.reissue then
    e := op.entry;
    assert waiters[b][e].state = IN_FLIGHT "reissue of an entry not in flight";
    assert waiters[b][e].line = l "reissue carries another line";
    if keep then
      waiters[b][e].state := PARKED;
      undefine waiters[b][e].wake_age;
    else
      undefine waiters[b][e];
      waiters[b][e].state := FREE;
      park_store[b][e].valid := false;
      undefine park_store[b][e].line;
      op.rsp := true;
    endif;
    start_wake(b, t, op);
  elsif keep then
    f := first_free(b);
    waiters[b][f].state := PARKED;
    waiters[b][f].line := l;
    op.park := true;
    op.slot := f;
  else
    op.rsp := true;
    start_wake(b, t, op);
  endif;

  -- drop what the result register no longer needs
  undefine op.forward;
  undefine op.fresh;
  undefine op.reissue;
  undefine op.entry;
  if !op.park then
    undefine op.line;
  endif;
  if !op.wake & !op.park then
    undefine op.slot;
  endif;
end;

-- one core cycle

ruleset arrival: 0..BANKS*LINES; keep: boolean; target: target_t do
rule "cycle"
  (forall b: bank_t do stages[b][3].valid -> choice_ok(b, stages[b][3], keep, target) endforall) &
  ((exists b: bank_t do stages[b][3].valid endexists) | (!keep & target = ENTRIES))
==>
var
  old: array [bank_t] of array [stage_t] of op_t;
  old_input: inputs_t;
  old_line_register: array [bank_t] of line_register_t;
  next_record: order_record_t;
  next_reissue: reissue_t;
  candidate: reissue_t;
  issued: boolean;
  from_hold: boolean;
  results: 0..BANKS;
  b: bank_t;
  l: line_t;
  e: entry_t;
begin
  for x: bank_t do
    old[x] := stages[x];
    old_input[x] := stages[x][1];
    old_line_register[x] := line_register[x];
  endfor;

  -- count the round trips still open
  for x: bank_t do
    for y: entry_t do
      if waiters[x][y].state = IN_FLIGHT then
        if !isundefined(waiters[x][y].wake_age) then
          waiters[x][y].wake_age := waiters[x][y].wake_age + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- answer and use the park store (edge 7)
  clear_reissue(next_reissue);
  if record_register.valid then
    assert record_register.age + 1 = RESPONSE_AGE | !record_register.rsp "response out of execution order";
    b := record_register.bank;
    if record_register.park | record_register.wake then
      e := record_register.slot;
    endif;
    if record_register.park then
      assert !park_store[b][e].valid "park overwrites a live slot";
      park_store[b][e].valid := true;
      park_store[b][e].line := record_register.line;
    endif;
    if record_register.wake then
      assert park_store[b][e].valid "wake reads the park store before the park is written";
      assert waiters[b][e].state = IN_FLIGHT "wake of an entry not in flight";
      next_reissue.valid := true;
      next_reissue.bank := b;
      next_reissue.entry := e;
      next_reissue.line := park_store[b][e].line;
    endif;
  endif;

  -- select the one bank result (edge 6)
  undefine next_record;
  next_record.valid := false;
  results := 0;
  for x: bank_t do
    if old[x][5].valid then
      if old[x][5].rsp | old[x][5].park | old[x][5].wake then
        results := results + 1;
        next_record.valid := true;
        next_record.bank := x;
        if old[x][5].park then
          next_record.line := old[x][5].line;
        endif;
        next_record.rsp := old[x][5].rsp;
        next_record.park := old[x][5].park;
        next_record.wake := old[x][5].wake;
        if old[x][5].park | old[x][5].wake then
          next_record.slot := old[x][5].slot;
        endif;
        next_record.age := old[x][5].age + 1;
      endif;
    endif;
  endfor;
  assert results <= 1 "two bank records in one cycle";

  -- advance the banks
  for x: bank_t do
    -- result register (edge 5)
    stages[x][5] := old[x][4];
    if stages[x][5].valid then
      stages[x][5].age := stages[x][5].age + 1;
    endif;

    -- write back the old line (edge I+2 of a read)
    if old[x][2].valid & !old[x][2].forward then
      if old_line_register[x].dirty & old_line_register[x].line != old[x][2].line then
        cover "write-back of the old line" true;
        assert !(old[x][1].valid & old[x][1].line != old[x][2].line) "SRAM port conflict";
        sram_fresh[x][old_line_register[x].line] := true;
        line_register[x].dirty := false;
      endif;
    endif;

    -- execute (edge 4)
    stages[x][4] := old[x][3];
    if old[x][3].valid then
      if old[x][3].forward then
        cover "forwarded from the line register" true;
      endif;
      execute(x, stages[x][4], keep, target);
      l := old[x][3].line;
      line_register[x].line := l;
      line_register[x].dirty := true;
      sram_fresh[x][l] := false;
    endif;

    -- read data (edge 3)
    stages[x][3] := old[x][2];

    -- SRAM address (edge 2)
    stages[x][2] := old[x][1];
    if old[x][1].valid then
      if SAME_LINE_ANY_GAP then
        stages[x][2].forward := !isundefined(previous_line[x]) & previous_line[x] = old[x][1].line;
      else
        stages[x][2].forward := old[x][2].valid & old[x][2].line = old[x][1].line;
      endif;
      if SAME_LINE_ANY_GAP then
        previous_line[x] := old[x][1].line;
      endif;
      if !stages[x][2].forward then
        stages[x][2].fresh := sram_fresh[x][old[x][1].line];
      endif;
    endif;

    -- A line executed at this edge makes every read of it still in flight stale.
    if old[x][3].valid then
      for s: 2..3 do
        if stages[x][s].valid & !stages[x][s].forward then
          if stages[x][s].line = old[x][3].line then
            stages[x][s].fresh := false;
          endif;
        endif;
      endfor;
    endif;

    clear_op(stages[x][1]);
  endfor;

  -- issue one op (edge 1), a held reissue first
  clear_reissue(candidate);
  from_hold := hold.valid;
  if from_hold then
    candidate := hold;
  elsif reissue_register.valid then
    candidate := reissue_register;
  endif;

  issued := false;
  if candidate.valid then
    if may_issue(old_input, candidate.bank, candidate.line) then
      b := candidate.bank;
      e := candidate.entry;
      assert waiters[b][e].wake_age <= WAKE_BOUND "wake round trip over the bound";
      assert waiters[b][e].wake_age <= WAKE_LARGEST "wake round trip over the largest value seen";
      cover "wake round trip at its largest" waiters[b][e].wake_age = WAKE_LARGEST;
      undefine waiters[b][e].wake_age;
      clear_op(stages[b][1]);
      stages[b][1].valid := true;
      stages[b][1].line := candidate.line;
      stages[b][1].reissue := true;
      stages[b][1].entry := e;
      issued := true;
      if from_hold then
        clear_reissue(hold);
      endif;
    endif;
  endif;
  assert !from_hold | issued "held reissue not issued at the next edge";

  -- hold the presented reissue
  if reissue_register.valid & (from_hold | !issued) then
    assert !hold.valid "reissue hold register overflow";
    hold := reissue_register;
  endif;

  -- Issue the request offered at this edge. A request that cannot go now
  -- is not held, because the offer at a later edge covers it.
  if !candidate.valid & arrival < BANKS*LINES then
    b := arrival / LINES;
    l := arrival % LINES;
    if may_issue(old_input, b, l) then
      clear_op(stages[b][1]);
      stages[b][1].valid := true;
      stages[b][1].line := l;
      stages[b][1].reissue := false;
    endif;
  endif;

  record_register := next_record;
  reissue_register := park_read;
  park_read := next_reissue;
end;
endruleset;

startstate
begin
  for x: bank_t do
    for s: stage_t do
      clear_op(stages[x][s]);
    endfor;
    undefine line_register[x];
    undefine previous_line[x];
    line_register[x].line := 0;
    line_register[x].dirty := false;
    for l: line_t do
      sram_fresh[x][l] := true;
    endfor;
    for e: entry_t do
      undefine waiters[x][e];
      waiters[x][e].state := FREE;
      undefine park_store[x][e];
      park_store[x][e].valid := false;
    endfor;
  endfor;
  undefine record_register;
  record_register.valid := false;
  clear_reissue(park_read);
  clear_reissue(reissue_register);
  clear_reissue(hold);
end;

-- checks

invariant "line register is the newest copy"
  forall x: bank_t do
    forall l: line_t do
      sram_fresh[x][l] | (line_register[x].line = l & line_register[x].dirty)
    endforall
  endforall;

invariant "every open round trip within the bound"
  forall x: bank_t do
    forall e: entry_t do
      waiters[x][e].state = IN_FLIGHT & !isundefined(waiters[x][e].wake_age) ->
        waiters[x][e].wake_age <= WAKE_BOUND
    endforall
  endforall;

invariant "at most one entry in flight per line"
  forall x: bank_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & waiters[x][e].state = IN_FLIGHT & waiters[x][f].state = IN_FLIGHT) ->
          waiters[x][e].line != waiters[x][f].line
      endforall
    endforall
  endforall;

cover "reissue held for a cycle"
  hold.valid;
