-- Waiter queues and records

const
  CLIENTS: 3;
  LINES: 1;
  WORDS: 2;
  VALUES: 2;
  WAITERS: 3;
  REISSUE_DEPTH: 2;
  RECORDS: 7;

type
  client_t: scalarset(CLIENTS);
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  entry_t: 0..WAITERS-1;
  slot_t: 0..RECORDS-1;
  fill_t: 0..RECORDS;
  position_t: 0..WAITERS;

  op_t: enum { CAS, CAS_WAIT, SWAP_WORD, LOCK_ACQUIRE, LOCK_RELEASE };
  status_t: enum { RSP_OK, RSP_CAS_FAIL, RSP_GRANTED, RSP_RETRY, RSP_ERROR };
  qstate_t: enum { EMPTY, LOCKQ, LOCKQ_HANDOFF, CASQ, CASQ_PASS, CASQ_RESCAN };
  entry_state_t: enum { FREE, PARKED, IN_FLIGHT };
  client_state_t: enum { IDLE, WAITING };

  -- The tag names the client and doubles as the lock owner. An owner of 0
  -- is an undefined owner here, because client numbers are a scalarset.
  attempt_t: record
    op: op_t;
    line: line_t;
    word: word_t;
    cmp: value_t;
    data: value_t;
    tag: client_t;
  end;

  issue_t: record
    attempt: attempt_t;
    reissue: boolean;
    entry: entry_t;
  end;

  record_t: record
    rsp: boolean;
    status: status_t;
    old: value_t;
    tag: client_t;
    second: boolean;
    park: boolean;
    wake: boolean;
    entry: entry_t;
    attempt: attempt_t;
  end;

  meta_t: record
    lock: boolean;
    owner: client_t;
    head: entry_t;
    tail: entry_t;
    qstate: qstate_t;
  end;

  waiter_t: record
    state: entry_state_t;
    next: entry_t;
    prev: entry_t;
  end;

  client_rec_t: record
    state: client_state_t;
    request: attempt_t;
    holds: array [line_t] of boolean;
    second: boolean;
  end;

  arrival_t: record
    order: array [entry_t] of entry_t;
    count: position_t;
  end;

var
  -- bank
  memory: array [line_t] of array [word_t] of value_t;
  meta: array [line_t] of meta_t;
  waiters: array [entry_t] of waiter_t;

  -- order partition
  records: array [slot_t] of record_t;
  record_count: fill_t;
  park_store: array [entry_t] of attempt_t;
  reissue_queue: array [0..REISSUE_DEPTH-1] of issue_t;
  reissue_count: 0..REISSUE_DEPTH;

  clients: array [client_t] of client_rec_t;

  -- reference state for the checks
  shadow: array [line_t] of array [word_t] of value_t;
  released_by: array [line_t] of client_t;
  arrival: array [line_t] of arrival_t;
  entry_tag: array [entry_t] of client_t;
  entry_line: array [entry_t] of line_t;
  retry_owed: array [entry_t] of boolean;

-- queue helpers

function free_entries(): position_t;
var n: position_t;
begin
  n := 0;
  for e: entry_t do
    if waiters[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_free(): entry_t;
begin
  for e: entry_t do
    if waiters[e].state = FREE then
      return e;
    endif;
  endfor;
  error "no free waiter entry";
end;

function is_cas_queue(q: qstate_t): boolean;
begin
  return q = CASQ | q = CASQ_PASS | q = CASQ_RESCAN;
end;

function is_lock_queue(q: qstate_t): boolean;
begin
  return q = LOCKQ | q = LOCKQ_HANDOFF;
end;

procedure wake(l: line_t; e: entry_t; var rec: record_t);
begin
  assert waiters[e].state = PARKED "wake of an entry already in flight";
  assert entry_line[e] = l "wake of an entry on another line";
  assert !rec.park "record with both park and wake";
  waiters[e].state := IN_FLIGHT;
  rec.wake := true;
  rec.entry := e;
end;

procedure park(a: attempt_t; var rec: record_t);
var e: entry_t; l: line_t;
begin
  l := a.line;
  e := first_free();
  undefine waiters[e];
  waiters[e].state := PARKED;
  if meta[l].qstate = EMPTY then
    meta[l].head := e;
  else
    waiters[meta[l].tail].next := e;
    waiters[e].prev := meta[l].tail;
  endif;
  meta[l].tail := e;

  -- track arrival order
  arrival[l].order[arrival[l].count] := e;
  arrival[l].count := arrival[l].count + 1;
  entry_tag[e] := a.tag;
  entry_line[e] := l;
  retry_owed[e] := false;

  rec.park := true;
  rec.entry := e;
  rec.attempt := a;
end;

-- Unlinks entry e from line l and frees it. Idle fields are undefined to keep
-- the state count down, and the park store slot with them, so a later read of
-- the slot before its next park is caught as a read of an undefined value.
procedure unlink(l: line_t; e: entry_t);
var p: entry_t; n: entry_t; i: position_t;
begin
  if isundefined(waiters[e].prev) then
    if isundefined(waiters[e].next) then
      undefine meta[l].head;
      undefine meta[l].tail;
    else
      n := waiters[e].next;
      meta[l].head := n;
      undefine waiters[n].prev;
    endif;
  else
    p := waiters[e].prev;
    if isundefined(waiters[e].next) then
      undefine waiters[p].next;
      meta[l].tail := p;
    else
      n := waiters[e].next;
      waiters[p].next := n;
      waiters[n].prev := p;
    endif;
  endif;
  undefine waiters[e];
  waiters[e].state := FREE;
  undefine park_store[e];

  -- drop from arrival order
  i := 0;
  while arrival[l].order[i] != e do
    i := i + 1;
  endwhile;
  while i + 1 < arrival[l].count do
    arrival[l].order[i] := arrival[l].order[i + 1];
    i := i + 1;
  endwhile;
  arrival[l].count := arrival[l].count - 1;
  undefine arrival[l].order[arrival[l].count];
  undefine entry_tag[e];
  undefine entry_line[e];
  retry_owed[e] := false;
end;

procedure respond(var rec: record_t; a: attempt_t; s: status_t);
begin
  rec.rsp := true;
  rec.status := s;
  rec.tag := a.tag;
  rec.second := false;
end;

procedure grant(l: line_t; a: attempt_t; var rec: record_t);
begin
  assert isundefined(meta[l].owner) "lock granted while it has an owner";
  meta[l].lock := true;
  meta[l].owner := a.tag;
  respond(rec, a, RSP_GRANTED);
end;

-- A write owes a retry to every CAS_WAIT queued on its line.
procedure owe_retry(l: line_t);
begin
  if !is_cas_queue(meta[l].qstate) then
    return;
  endif;
  for e: entry_t do
    if waiters[e].state != FREE then
      if entry_line[e] = l then
        retry_owed[e] := true;
      endif;
    endif;
  endfor;
end;

procedure after_write(l: line_t; var rec: record_t);
begin
  owe_retry(l);

  switch meta[l].qstate
  case CASQ:
    wake(l, meta[l].head, rec);
    meta[l].qstate := CASQ_PASS;
  case CASQ_PASS:
    meta[l].qstate := CASQ_RESCAN;
    cover "write during a pass sets RESCAN" true;
  else
  endswitch;
end;

-- bank execute stage

procedure execute(i: issue_t; var rec: record_t);
var a: attempt_t; l: line_t; e: entry_t; old: value_t; q: qstate_t; behind: boolean;
begin
  a := i.attempt;
  l := a.line;
  q := meta[l].qstate;
  undefine rec;
  rec.rsp := false;
  rec.park := false;
  rec.wake := false;

  switch a.op
  case LOCK_ACQUIRE:
    if i.reissue then
      e := i.entry;
      assert q = LOCKQ_HANDOFF "reissued acquire outside a hand-off";
      assert meta[l].head = e "hand-off to an entry that is not the head";
      assert waiters[e].state = IN_FLIGHT "reissue of an entry not in flight";
      unlink(l, e);
      if isundefined(meta[l].head) then
        meta[l].qstate := EMPTY;
      else
        meta[l].qstate := LOCKQ;
      endif;
      grant(l, a, rec);
      undefine released_by[l];
      cover "lock handed off" true;
    elsif !meta[l].lock & q = EMPTY then
      grant(l, a, rec);
    elsif !is_cas_queue(q) & free_entries() > 0 then
      park(a, rec);
      if q = EMPTY then
        meta[l].qstate := LOCKQ;
      endif;
    else
      respond(rec, a, RSP_RETRY);
      cover "acquire refused by a CAS_WAIT queue" is_cas_queue(q);
      cover "acquire refused by a full table" WAITERS >= CLIENTS | !is_cas_queue(q);
    endif;

  case LOCK_RELEASE:
    if meta[l].lock & q != LOCKQ_HANDOFF & meta[l].owner = a.tag then
      undefine meta[l].owner;
      respond(rec, a, RSP_OK);
      if q = LOCKQ then
        meta[l].qstate := LOCKQ_HANDOFF;
        released_by[l] := a.tag;
        wake(l, meta[l].head, rec);
      else
        meta[l].lock := false;
      endif;
    else
      respond(rec, a, RSP_ERROR);
      if q = LOCKQ_HANDOFF then
        cover "second release during a hand-off" released_by[l] = a.tag;
      endif;
    endif;

  case CAS, SWAP_WORD, CAS_WAIT:
    old := memory[l][a.word];
    rec.old := old;

    if a.op = SWAP_WORD | old = a.cmp then
      memory[l][a.word] := a.data;
      if i.reissue then
        e := i.entry;
        assert waiters[e].state = IN_FLIGHT "reissue of an entry not in flight";
        assert is_cas_queue(q) & q != CASQ "reissued CAS_WAIT outside a pass";
        behind := !isundefined(waiters[e].prev);
        cover "CAS_WAIT leaves from the middle" WAITERS < 3 | (behind & !isundefined(waiters[e].next));
        unlink(l, e);
        respond(rec, a, RSP_OK);
        if isundefined(meta[l].head) then
          meta[l].qstate := EMPTY;
        else
          cover "pass restarts at the head" behind;
          owe_retry(l);
          wake(l, meta[l].head, rec);
          meta[l].qstate := CASQ_PASS;
        endif;
      else
        respond(rec, a, RSP_OK);
        after_write(l, rec);
      endif;

    elsif a.op = CAS then
      respond(rec, a, RSP_CAS_FAIL);

    elsif i.reissue then
      e := i.entry;
      assert waiters[e].state = IN_FLIGHT "reissue of an entry not in flight";
      assert is_cas_queue(q) & q != CASQ "reissued CAS_WAIT outside a pass";
      waiters[e].state := PARKED;
      retry_owed[e] := false;
      if !isundefined(waiters[e].next) then
        cover "failed retry keeps its place" true;
        wake(l, waiters[e].next, rec);
      elsif q = CASQ_RESCAN then
        cover "RESCAN restarts the pass" true;
        wake(l, meta[l].head, rec);
        meta[l].qstate := CASQ_PASS;
      else
        meta[l].qstate := CASQ;
      endif;

    elsif !is_lock_queue(q) & free_entries() > 0 then
      park(a, rec);
      if q = EMPTY then
        meta[l].qstate := CASQ;
      endif;
    else
      respond(rec, a, RSP_RETRY);
      cover "CAS_WAIT refused by a lock queue" is_lock_queue(q);
      cover "CAS_WAIT refused by a full table" WAITERS >= CLIENTS | !is_lock_queue(q);
    endif;

    if !rec.rsp then
      undefine rec.old;
    endif;
  endswitch;
end;

procedure append(rec: record_t);
begin
  if rec.rsp | rec.park | rec.wake then
    assert record_count < RECORDS "record overflow";
    records[record_count] := rec;
    record_count := record_count + 1;
  endif;
end;

-- client requests

function ready(c: client_t): boolean;
begin
  return clients[c].state = IDLE & !clients[c].second & reissue_count = 0;
end;

-- Issue and execute are one step. Execution order is issue order, and a new
-- request is held while a reissue is pending, so no order is lost.
procedure issue(a: attempt_t);
var i: issue_t; rec: record_t;
begin
  clients[a.tag].state := WAITING;
  clients[a.tag].request := a;
  undefine i;
  i.attempt := a;
  i.reissue := false;
  execute(i, rec);
  append(rec);
end;

ruleset c: client_t; l: line_t; w: word_t; x: value_t; y: value_t do
  rule "issue CAS"
    ready(c)
  ==>
  var a: attempt_t;
  begin
    a.op := CAS; a.line := l; a.word := w; a.cmp := x; a.data := y; a.tag := c;
    issue(a);
  endrule;

  rule "issue CAS_WAIT"
    ready(c)
  ==>
  var a: attempt_t;
  begin
    a.op := CAS_WAIT; a.line := l; a.word := w; a.cmp := x; a.data := y; a.tag := c;
    issue(a);
  endrule;
endruleset;

ruleset c: client_t; l: line_t; w: word_t; y: value_t do
  rule "issue SWAP_WORD"
    ready(c)
  ==>
  var a: attempt_t;
  begin
    undefine a;
    a.op := SWAP_WORD; a.line := l; a.word := w; a.data := y; a.tag := c;
    issue(a);
  endrule;
endruleset;

ruleset c: client_t; l: line_t do
  rule "issue LOCK_ACQUIRE"
    ready(c) & !clients[c].holds[l]
  ==>
  var a: attempt_t;
  begin
    undefine a;
    a.op := LOCK_ACQUIRE; a.line := l; a.tag := c;
    issue(a);
  endrule;

  rule "issue LOCK_RELEASE"
    ready(c)
  ==>
  var a: attempt_t;
  begin
    undefine a;
    a.op := LOCK_RELEASE; a.line := l; a.tag := c;
    issue(a);
  endrule;

  -- A client may send its release twice, back to back under two tags.
  rule "issue second LOCK_RELEASE"
    clients[c].state = WAITING & clients[c].request.op = LOCK_RELEASE &
    clients[c].request.line = l & !clients[c].second & reissue_count = 0
  ==>
  var i: issue_t; rec: record_t;
  begin
    clients[c].second := true;
    undefine i;
    i.attempt := clients[c].request;
    i.reissue := false;
    execute(i, rec);
    rec.second := true;
    append(rec);
  endrule;
endruleset;

rule "issue reissue"
  reissue_count > 0
==>
var rec: record_t;
begin
  execute(reissue_queue[0], rec);
  append(rec);
  for k: 0..REISSUE_DEPTH-2 do
    reissue_queue[k] := reissue_queue[k + 1];
  endfor;
  undefine reissue_queue[REISSUE_DEPTH-1];
  reissue_count := reissue_count - 1;
end;

-- order partition

procedure deliver(r: record_t);
var c: client_t; a: attempt_t; l: line_t;
begin
  c := r.tag;
  if r.second then
    assert clients[c].second "second response without a second release";
    assert r.status = RSP_ERROR "second release accepted";
    clients[c].second := false;
    return;
  endif;

  assert clients[c].state = WAITING "response to a client with no attempt";
  a := clients[c].request;
  l := a.line;

  switch r.status
  case RSP_OK:
    switch a.op
    case CAS, CAS_WAIT:
      assert r.old = a.cmp "OK with a word that differs from the compare value";
      assert r.old = shadow[l][a.word] "response word out of order";
      shadow[l][a.word] := a.data;
    case SWAP_WORD:
      assert r.old = shadow[l][a.word] "response word out of order";
      shadow[l][a.word] := a.data;
    case LOCK_RELEASE:
      assert clients[c].holds[l] "release OK to a client without the lock";
      clients[c].holds[l] := false;
    else
      error "OK for a lock acquire";
    endswitch;
  case RSP_CAS_FAIL:
    assert a.op = CAS "CAS_FAIL for another op";
    assert r.old != a.cmp "CAS_FAIL with a matching word";
    assert r.old = shadow[l][a.word] "response word out of order";
  case RSP_GRANTED:
    assert a.op = LOCK_ACQUIRE "GRANTED for another op";
    for d: client_t do
      assert !clients[d].holds[l] "lock granted twice";
    endfor;
    clients[c].holds[l] := true;
  case RSP_RETRY:
    assert a.op = LOCK_ACQUIRE | a.op = CAS_WAIT "RETRY for an op that never parks";
  case RSP_ERROR:
    assert a.op = LOCK_RELEASE "ERROR for a valid op";
    assert !clients[c].holds[l] "release by the owner refused";
  endswitch;

  clients[c].state := IDLE;
  undefine clients[c].request;
end;

rule "order record"
  record_count > 0
==>
var r: record_t; e: entry_t;
begin
  r := records[0];
  for k: 0..RECORDS-2 do
    records[k] := records[k + 1];
  endfor;
  undefine records[RECORDS-1];
  record_count := record_count - 1;

  assert !(r.park & r.wake) "record with both park and wake";

  if r.park then
    e := r.entry;
    assert isundefined(park_store[e].tag) "park overwrites a live slot";
    park_store[e] := r.attempt;
  endif;

  if r.wake then
    e := r.entry;
    assert !isundefined(park_store[e].tag) "wake reads the park store before the park is written";
    assert park_store[e].tag = entry_tag[e] "wake reads an earlier attempt";
    assert reissue_count < REISSUE_DEPTH "reissue queue overflow";
    undefine reissue_queue[reissue_count];
    reissue_queue[reissue_count].attempt := park_store[e];
    reissue_queue[reissue_count].reissue := true;
    reissue_queue[reissue_count].entry := e;
    reissue_count := reissue_count + 1;
  endif;

  if r.rsp then
    deliver(r);
  endif;
end;

startstate
begin
  undefine memory;
  undefine meta;
  undefine waiters;
  undefine records;
  undefine park_store;
  undefine reissue_queue;
  undefine clients;
  undefine shadow;
  undefine released_by;
  undefine arrival;
  undefine entry_tag;
  undefine entry_line;

  for l: line_t do
    for w: word_t do
      memory[l][w] := 0;
      shadow[l][w] := 0;
    endfor;
    meta[l].lock := false;
    meta[l].qstate := EMPTY;
    arrival[l].count := 0;
  endfor;
  for e: entry_t do
    waiters[e].state := FREE;
    retry_owed[e] := false;
  endfor;
  for c: client_t do
    clients[c].state := IDLE;
    clients[c].second := false;
    for l: line_t do
      clients[c].holds[l] := false;
    endfor;
  endfor;
  record_count := 0;
  reissue_count := 0;
end;

-- checks

function queue_matches_arrival(l: line_t): boolean;
var e: entry_t; i: position_t;
begin
  if meta[l].qstate = EMPTY then
    return isundefined(meta[l].head) & isundefined(meta[l].tail) & arrival[l].count = 0;
  endif;
  if isundefined(meta[l].head) | arrival[l].count = 0 then
    return false;
  endif;
  e := meta[l].head;
  if !isundefined(waiters[e].prev) then
    return false;
  endif;
  i := 0;
  while true do
    if arrival[l].order[i] != e | waiters[e].state = FREE | entry_line[e] != l then
      return false;
    endif;
    i := i + 1;
    if isundefined(waiters[e].next) then
      return i = arrival[l].count & meta[l].tail = e;
    endif;
    if i = arrival[l].count then
      return false;
    endif;
    if waiters[waiters[e].next].prev != e then
      return false;
    endif;
    e := waiters[e].next;
  endwhile;
end;

function entries_in_flight(l: line_t): position_t;
var n: position_t;
begin
  n := 0;
  for e: entry_t do
    if waiters[e].state = IN_FLIGHT then
      if entry_line[e] = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Counts the places that hold attempt c: response record, waiter entry.
function copies(c: client_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for k: slot_t do
    if k < record_count then
      if records[k].rsp then
        if records[k].tag = c & !records[k].second then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if waiters[e].state != FREE then
      if entry_tag[e] = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Counts the tokens of in-flight entry e: wake record, reissue queue.
function tokens(e: entry_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for k: slot_t do
    if k < record_count then
      if records[k].wake & records[k].entry = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  for k: 0..REISSUE_DEPTH-1 do
    if k < reissue_count then
      if reissue_queue[k].entry = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return record_count = 0 & reissue_count = 0;
end;

invariant "queue links follow arrival order"
  forall l: line_t do queue_matches_arrival(l) endforall;

invariant "one kind of waiter per line"
  forall e: entry_t do
    waiters[e].state != FREE ->
      (clients[entry_tag[e]].state = WAITING &
       clients[entry_tag[e]].request.line = entry_line[e] &
       (clients[entry_tag[e]].request.op = LOCK_ACQUIRE) = is_lock_queue(meta[entry_line[e]].qstate) &
       (clients[entry_tag[e]].request.op = CAS_WAIT) = is_cas_queue(meta[entry_line[e]].qstate))
  endforall;

invariant "exactly one entry in flight during a pass or hand-off"
  forall l: line_t do
    entries_in_flight(l) =
      (meta[l].qstate = LOCKQ_HANDOFF | meta[l].qstate = CASQ_PASS | meta[l].qstate = CASQ_RESCAN ? 1 : 0)
  endforall;

invariant "hand-off goes to the head"
  forall l: line_t do
    meta[l].qstate = LOCKQ_HANDOFF -> waiters[meta[l].head].state = IN_FLIGHT
  endforall;

invariant "one reissue per woken entry"
  forall e: entry_t do
    tokens(e) = (waiters[e].state = IN_FLIGHT ? 1 : 0)
  endforall;

invariant "lock and owner agree"
  forall l: line_t do
    (is_lock_queue(meta[l].qstate) -> meta[l].lock) &
    (meta[l].lock & meta[l].qstate != LOCKQ_HANDOFF) = !isundefined(meta[l].owner) &
    (!isundefined(meta[l].owner) -> clients[meta[l].owner].holds[l] | clients[meta[l].owner].state = WAITING)
  endforall;

invariant "at most one client holds a lock"
  forall l: line_t do
    forall c: client_t do
      forall d: client_t do
        (c != d & clients[c].holds[l]) -> !clients[d].holds[l]
      endforall
    endforall
  endforall;

invariant "every waiting attempt is held exactly once"
  forall c: client_t do
    copies(c) = (clients[c].state = WAITING ? 1 : 0)
  endforall;

invariant "one second release at a time"
  forall c: client_t do
    clients[c].second =
      exists k: slot_t do k < record_count & records[k].rsp & records[k].tag = c & records[k].second endexists
  endforall;

invariant "quiescent: no pass or hand-off open"
  quiescent() ->
    forall l: line_t do
      meta[l].qstate != LOCKQ_HANDOFF & meta[l].qstate != CASQ_PASS & meta[l].qstate != CASQ_RESCAN
    endforall;

invariant "quiescent: no parked CAS_WAIT that would succeed"
  quiescent() ->
    forall e: entry_t do
      waiters[e].state = PARKED & is_cas_queue(meta[entry_line[e]].qstate) ->
        memory[entry_line[e]][clients[entry_tag[e]].request.word] != clients[entry_tag[e]].request.cmp
    endforall;

invariant "quiescent: every retry owed was made"
  quiescent() -> forall e: entry_t do !retry_owed[e] endforall;

invariant "quiescent: no free lock with waiters"
  quiescent() -> forall l: line_t do !meta[l].lock -> meta[l].qstate = EMPTY | is_cas_queue(meta[l].qstate) endforall;

invariant "quiescent: every write answered"
  quiescent() ->
    forall l: line_t do
      forall w: word_t do
        shadow[l][w] = memory[l][w]
      endforall
    endforall;

-- scenarios that must be reachable

cover "acquire parks behind a release in flight"
  record_count >= 2 & records[0].park & records[1].wake & records[0].entry = records[1].entry;

cover "CAS_WAITs on two words of one line"
  WORDS < 2 | exists e: entry_t do exists f: entry_t do
    waiters[e].state != FREE & waiters[f].state != FREE & e != f &
    clients[entry_tag[e]].request.op = CAS_WAIT & clients[entry_tag[f]].request.op = CAS_WAIT &
    entry_line[e] = entry_line[f] &
    clients[entry_tag[e]].request.word != clients[entry_tag[f]].request.word
  endexists endexists;

