-- Lough-KSB message protocol at one scoreboard word

const
  SLOTS: 3;
  PIXELS: 2;
  TICKETS: 3;
  LIMIT: 2;
  INTAKE_DEPTH: 1;
  READ_DEPTH: 2;
  EVENT_DEPTH: 1;
  RESULT_DEPTH: 2;
  WAKE_DEPTH: 2;
  MASKS: 4;

  -- Translucent late-z results and squash queries are left out of the default
  -- run to keep it under five minutes. Set these to 0 and 1 to put them back.
  OPAQUE_FIRST: 1;
  SQUASH: 0;

  -- Seeded faults, selected by the makefile: 1 sends a second-event
  -- completion's retire ahead of older late-z reads, 2 drops the pending guard
  -- of the kill rule (harmless here, because the event queue keeps every kill
  -- ahead of its own retire), 3 checks the keys against the heads before the
  -- retire, 4 writes the key after the next retire result has been checked,
  -- 5 leaves the picked entry woken, 6 leaves the pass mask of a second late-z
  -- result out of the record.
  BUG: 0;

type
  slot_t: scalarset(SLOTS);
  pixel_t: 0..PIXELS-1;
  ticket_t: 0..TICKETS-1;
  count_t: 0..TICKETS;
  mask_t: array [pixel_t] of boolean;
  tickets_t: array [pixel_t] of ticket_t;
  mask_code_t: 0..MASKS-1;

  status_t: enum { FREE, ACCEPTED, PENDING };
  retire_t: enum { IDLE, ISSUED, KEYED };

  -- Slot-table record as written at intake and by the late-z result
  record_t: record
    covered: mask_t;
    ticket: tickets_t;
    pass: mask_t;
  end;

  kind_t: enum { OP_INTAKE, OP_KILL, OP_RETIRE, OP_KILL_RETIRE, OP_TEST };

  op_t: record
    kind: kind_t;
    slot: slot_t;
    covered: mask_t;
    ticket: tickets_t;
    kill: mask_t;
    pass: mask_t;
  end;

  ref_t: record
    kind: kind_t;
    slot: slot_t;
  end;

  read_kind_t: enum { READ_KILL, READ_KILL_RETIRE, READ_RETIRE };

  read_t: record
    kind: read_kind_t;
    slot: slot_t;
  end;

  result_t: record
    slot: slot_t;
    ok: boolean;
    head: tickets_t;
    wait_pixel: pixel_t;
    wait_ticket: ticket_t;
  end;

  key_t: record
    held: boolean;
    woken: boolean;
    pixel: pixel_t;
    ticket: ticket_t;
  end;

  insert_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
  end;

  word_t: record
    head: tickets_t;
    tail: tickets_t;
    kill: tickets_t;
    kill_valid: mask_t;
  end;

  -- pass and opaque are the late-z message as sent, must_dead the younger
  -- kills accepted before the quad's later event
  slot_state_t: record
    status: status_t;
    latez: boolean;
    completed: boolean;
    retire: retire_t;
    rec: record_t;
    pass: mask_t;
    opaque: boolean;
    must_dead: mask_t;
  end;

  order_t: record
    count: count_t;
    slot: array [0..LIMIT-1] of slot_t;
  end;

var
  slots: array [slot_t] of slot_state_t;
  word: word_t;
  intake_stalled: boolean;

  intake_queue: array [0..INTAKE_DEPTH-1] of slot_t;
  intake_count: 0..INTAKE_DEPTH;
  read_pipe: array [0..READ_DEPTH-1] of read_t;
  read_count: 0..READ_DEPTH;
  event_queue: array [0..EVENT_DEPTH-1] of ref_t;
  event_count: 0..EVENT_DEPTH;
  result_queue: array [0..RESULT_DEPTH-1] of result_t;
  result_count: 0..RESULT_DEPTH;
  query_op: ref_t;
  query_busy: boolean;
  query_stale: boolean;

  -- key table, one entry per slot, and the retests read from the record
  keys: array [slot_t] of key_t;
  wake_queue: array [0..WAKE_DEPTH-1] of slot_t;
  wake_count: 0..WAKE_DEPTH;
  late_insert: insert_t;

  -- reference: quads pending at each pixel in ticket order
  order: array [pixel_t] of order_t;

-- ticket arithmetic

function age(t: ticket_t; head: ticket_t): count_t;
begin
  return (t + TICKETS - head) % TICKETS;
end;

function decode(code: mask_code_t): mask_t;
var m: mask_t; v: 0..MASKS;
begin
  v := code;
  for p: pixel_t do
    m[p] := v % 2 = 1;
    v := v / 2;
  end;
  return m;
end;

function any(m: mask_t): boolean;
begin
  return exists p: pixel_t do m[p] end;
end;

function dead(w: word_t; covered: mask_t; ticket: tickets_t): mask_t;
var m: mask_t;
begin
  for p: pixel_t do
    m[p] := covered[p] & w.kill_valid[p] & age(ticket[p], w.head[p]) < age(w.kill[p], w.head[p]);
  end;
  return m;
end;

function matches(s: slot_t; head: tickets_t): boolean;
begin
  return forall p: pixel_t do slots[s].rec.covered[p] -> slots[s].rec.ticket[p] = head[p] end;
end;

-- reference order

function younger_kill(s: slot_t; p: pixel_t): boolean;
var found: boolean; after: boolean;
begin
  found := false;
  after := false;
  for i: 0..LIMIT-1 do
    if i < order[p].count then
      if after then
        alias k: slots[order[p].slot[i]] do
          if k.latez & k.opaque & k.pass[p] then found := true; end;
        end;
      end;
      if order[p].slot[i] = s then after := true; end;
    end;
  end;
  return found;
end;

function younger_kills(s: slot_t): mask_t;
var m: mask_t;
begin
  for p: pixel_t do
    m[p] := slots[s].rec.covered[p] & younger_kill(s, p);
  end;
  return m;
end;

procedure order_append(s: slot_t; covered: mask_t);
begin
  for p: pixel_t do
    if covered[p] then
      assert order[p].count < LIMIT "ticket order overflow";
      order[p].slot[order[p].count] := s;
      order[p].count := order[p].count + 1;
    end;
  end;
end;

procedure order_release(s: slot_t; covered: mask_t);
begin
  for p: pixel_t do
    if covered[p] then
      assert order[p].count > 0 & order[p].slot[0] = s "release out of ticket order";
      for i: 0..LIMIT-2 do
        if i + 1 < order[p].count then
          order[p].slot[i] := order[p].slot[i + 1];
        end;
      end;
      order[p].count := order[p].count - 1;
      undefine order[p].slot[order[p].count];
    end;
  end;
end;

-- queues

procedure read_push(kind: read_kind_t; s: slot_t);
begin
  assert read_count < READ_DEPTH "read pipe overflow";
  read_pipe[read_count].kind := kind;
  read_pipe[read_count].slot := s;
  read_count := read_count + 1;
end;

procedure read_pop();
begin
  for i: 0..READ_DEPTH-1 do
    if i + 1 < read_count then
      read_pipe[i] := read_pipe[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_pipe[read_count];
end;

procedure event_push(op: ref_t);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  event_queue[event_count] := op;
  event_count := event_count + 1;
end;

procedure event_pop();
begin
  for i: 0..EVENT_DEPTH-1 do
    if i + 1 < event_count then
      event_queue[i] := event_queue[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine event_queue[event_count];
end;

procedure wake_pop();
begin
  for i: 0..WAKE_DEPTH-1 do
    if i + 1 < wake_count then
      wake_queue[i] := wake_queue[i + 1];
    end;
  end;
  wake_count := wake_count - 1;
  undefine wake_queue[wake_count];
end;

procedure result_pop();
begin
  for i: 0..RESULT_DEPTH-1 do
    if i + 1 < result_count then
      result_queue[i] := result_queue[i + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine result_queue[result_count];
end;

procedure intake_pop();
begin
  for i: 0..INTAKE_DEPTH-1 do
    if i + 1 < intake_count then
      intake_queue[i] := intake_queue[i + 1];
    end;
  end;
  intake_count := intake_count - 1;
  undefine intake_queue[intake_count];
end;

-- A kill-and-retire op takes its pass mask from the late-z message. A retire
-- op, from a completion or a retest, takes it from the record.
function make_op(kind: kind_t; s: slot_t): op_t;
var op: op_t;
begin
  alias q: slots[s] do
    op.kind := kind;
    op.slot := s;
    op.covered := q.rec.covered;
    for p: pixel_t do
      if q.rec.covered[p] then
        op.ticket[p] := q.rec.ticket[p];
      else
        undefine op.ticket[p];
      end;
      op.kill[p] := false;
      if (kind = OP_KILL | kind = OP_KILL_RETIRE) & q.rec.covered[p] then
        op.kill[p] := q.pass[p] & q.opaque;
      end;
    end;
    if kind = OP_KILL_RETIRE then
      op.pass := q.pass;
    else
      op.pass := q.rec.pass;
    end;
  end;
  return op;
end;

function make_ref(kind: kind_t; s: slot_t): ref_t;
var r: ref_t;
begin
  r.kind := kind;
  r.slot := s;
  return r;
end;

-- bank rules

function stalls(covered: mask_t): boolean;
begin
  return exists p: pixel_t do covered[p] & age(word.tail[p], word.head[p]) = LIMIT end;
end;

procedure apply_intake(s: slot_t);
begin
  assert slots[s].status = ACCEPTED "intake op for a slot not accepted";
  if stalls(slots[s].rec.covered) then
    intake_stalled := true;
  else
    for p: pixel_t do
      if slots[s].rec.covered[p] then
        slots[s].rec.ticket[p] := word.tail[p];
        word.tail[p] := (word.tail[p] + 1) % TICKETS;
      end;
    end;
    slots[s].status := PENDING;
    order_append(s, slots[s].rec.covered);
    intake_pop();
  end;
end;

procedure apply_kill(op: op_t);
begin
  for p: pixel_t do
    if op.kill[p] then
      if (age(op.ticket[p], word.head[p]) < age(word.tail[p], word.head[p]) | BUG = 2)
         & (!word.kill_valid[p] | age(op.ticket[p], word.head[p]) > age(word.kill[p], word.head[p])) then
        word.kill[p] := op.ticket[p];
        word.kill_valid[p] := true;
      end;
    end;
  end;
end;

-- The write mask is live & pass, with the pass mask the op carries.
procedure check_release(s: slot_t; live: mask_t; pass: mask_t);
var write: mask_t; may_dead: mask_t;
begin
  alias q: slots[s] do
    assert q.latez & q.completed "retire before both events";
    may_dead := younger_kills(s);
    for p: pixel_t do
      write[p] := live[p] & pass[p];
      assert write[p] -> !q.must_dead[p] "release writes a pixel killed before the later event";
      assert (q.rec.covered[p] & q.pass[p] & !may_dead[p]) -> write[p] "release drops a pixel no younger quad killed";
    end;
    order_release(s, q.rec.covered);
  end;
end;

procedure apply_retire(op: op_t);
var result: result_t; at_head: boolean; dead_mask: mask_t; live: mask_t;
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  assert slots[op.slot].retire = ISSUED "retire op for a slot not issued";
  at_head := forall p: pixel_t do op.covered[p] -> op.ticket[p] = word.head[p] end;
  undefine result;
  result.slot := op.slot;
  result.ok := at_head;
  if at_head then
    dead_mask := dead(word, op.covered, op.ticket);
    for p: pixel_t do
      live[p] := op.covered[p] & !dead_mask[p];
    end;
    check_release(op.slot, live, op.pass);
    if BUG = 3 then
      result.head := word.head;
    end;
    for p: pixel_t do
      if op.covered[p] then
        if word.kill_valid[p] & word.kill[p] = op.ticket[p] then
          word.kill_valid[p] := false;
          undefine word.kill[p];
        end;
        word.head[p] := (word.head[p] + 1) % TICKETS;
      end;
    end;
    if BUG != 3 then
      result.head := word.head;
    end;
    intake_stalled := false;
  else
    -- key: lowest covered pixel not at head
    for p := PIXELS-1 to 0 by -1 do
      if op.covered[p] & op.ticket[p] != word.head[p] then
        result.wait_pixel := p;
        result.wait_ticket := op.ticket[p];
      end;
    end;
  end;
  result_queue[result_count] := result;
  result_count := result_count + 1;
end;

procedure apply(r: ref_t);
var op: op_t;
begin
  assert slots[r.slot].status = PENDING "bank op for a free slot";
  op := make_op(r.kind, r.slot);
  switch op.kind
  case OP_KILL:
    apply_kill(op);
  case OP_RETIRE:
    apply_retire(op);
  case OP_KILL_RETIRE:
    apply_kill(op);
    apply_retire(op);
  else
    error "unexpected op at the bank";
  end;
end;

-- event stage

procedure second_event(s: slot_t);
begin
  slots[s].must_dead := younger_kills(s);
  slots[s].retire := ISSUED;
end;

procedure take_pass(s: slot_t; pass: mask_t; opaque: boolean; second: boolean);
begin
  for p: pixel_t do
    slots[s].pass[p] := pass[p] & slots[s].rec.covered[p];
  end;
  slots[s].opaque := opaque;
  if !(second & BUG = 6) then
    slots[s].rec.pass := slots[s].pass;
  end;
end;

procedure latez(s: slot_t; pass: mask_t; opaque: boolean);
begin
  if slots[s].status != PENDING | slots[s].latez then
    return;
  end;
  slots[s].latez := true;
  take_pass(s, pass, opaque, slots[s].completed);
  if slots[s].completed then
    second_event(s);
    read_push(READ_KILL_RETIRE, s);
  elsif opaque & any(slots[s].pass) then
    read_push(READ_KILL, s);
  end;
end;

procedure completion(s: slot_t);
begin
  if slots[s].status != PENDING | slots[s].completed then
    return;
  end;
  slots[s].completed := true;
  if slots[s].latez then
    second_event(s);
    if BUG = 1 then
      event_push(make_ref(OP_RETIRE, s));
    else
      read_push(READ_RETIRE, s);
    end;
  end;
end;

procedure both_events(s: slot_t; pass: mask_t; opaque: boolean);
begin
  slots[s].latez := true;
  slots[s].completed := true;
  take_pass(s, pass, opaque, true);
  second_event(s);
  read_push(READ_KILL_RETIRE, s);
end;

-- key table

procedure clear_key(s: slot_t);
begin
  keys[s].held := false;
  keys[s].woken := false;
  undefine keys[s].pixel;
  undefine keys[s].ticket;
end;

procedure insert_key(s: slot_t; k: key_t);
begin
  assert slots[s].status = PENDING & slots[s].retire = ISSUED "insert for a quad not issued";
  assert !keys[s].held "insert into a held entry";
  keys[s] := k;
  slots[s].retire := KEYED;
end;

-- Checked against the keys held when the result is taken, with its new heads
procedure check_keys(head: tickets_t);
begin
  for s: slot_t do
    alias k: keys[s] do
      if k.held & !k.woken & head[k.pixel] = k.ticket then
        k.woken := true;
      end;
    end;
  end;
end;

procedure release(s: slot_t);
begin
  alias q: slots[s] do
    assert q.status = PENDING & q.retire = ISSUED "retire result for a quad not issued";
    assert !(exists i: 0..READ_DEPTH-1 do i < read_count & read_pipe[i].slot = s end)
      & !(exists i: 0..EVENT_DEPTH-1 do i < event_count & event_queue[i].slot = s end)
      & !(exists i: 0..WAKE_DEPTH-1 do i < wake_count & wake_queue[i] = s end)
      & !(exists i: 0..RESULT_DEPTH-1 do i > 0 & i < result_count & result_queue[i].slot = s end)
      & !keys[s].held
      & !(late_insert.valid & late_insert.slot = s)
      "slot freed while a message still names it";
    if query_busy & query_op.slot = s then
      query_stale := true;
    end;
    q.status := FREE;
    q.latez := false;
    q.completed := false;
    q.retire := IDLE;
    undefine q.rec;
    undefine q.pass;
    undefine q.opaque;
    undefine q.must_dead;
  end;
end;

procedure retire_result(result: result_t);
var k: key_t;
begin
  if result.ok then
    release(result.slot);
    check_keys(result.head);
  else
    k.held := true;
    k.woken := false;
    k.pixel := result.wait_pixel;
    k.ticket := result.wait_ticket;
    if BUG = 4 then
      assert !late_insert.valid "second late insert";
      late_insert.valid := true;
      late_insert.slot := result.slot;
      late_insert.key := k;
    else
      insert_key(result.slot, k);
    end;
  end;
end;

startstate
begin
  for s: slot_t do
    slots[s].status := FREE;
    slots[s].latez := false;
    slots[s].completed := false;
    slots[s].retire := IDLE;
    undefine slots[s].rec;
    undefine slots[s].pass;
    undefine slots[s].opaque;
    undefine slots[s].must_dead;
    clear_key(s);
  end;
  for p: pixel_t do
    word.head[p] := 0;
    word.tail[p] := 0;
    undefine word.kill[p];
    word.kill_valid[p] := false;
    order[p].count := 0;
    undefine order[p].slot;
  end;
  intake_stalled := false;
  intake_count := 0;
  undefine intake_queue;
  read_count := 0;
  undefine read_pipe;
  event_count := 0;
  undefine event_queue;
  result_count := 0;
  undefine result_queue;
  wake_count := 0;
  undefine wake_queue;
  undefine late_insert;
  late_insert.valid := false;
  query_busy := false;
  query_stale := false;
  undefine query_op;
end;

-- quad intake

ruleset s: slot_t; code: 1..MASKS-1 do
  rule "quad accepted"
    slots[s].status = FREE & intake_count < INTAKE_DEPTH
  ==>
  begin
    slots[s].status := ACCEPTED;
    slots[s].rec.covered := decode(code);
    for p: pixel_t do
      slots[s].rec.pass[p] := false;
    end;
    intake_queue[intake_count] := s;
    intake_count := intake_count + 1;
  end;
end;

-- late-z results and completions

ruleset s: slot_t; code: 0..MASKS-1; opaque: OPAQUE_FIRST..1 do
  rule "late-z result"
    slots[s].status = PENDING & !slots[s].latez & read_count < READ_DEPTH
  ==>
  begin
    latez(s, decode(code), opaque = 1);
  end;

  rule "late-z result and completion in one cycle"
    slots[s].status = PENDING & !slots[s].latez & !slots[s].completed & read_count < READ_DEPTH
  ==>
  begin
    both_events(s, decode(code), opaque = 1);
  end;
end;

ruleset s: slot_t do
  rule "completion"
    slots[s].status = PENDING & !slots[s].completed & read_count < READ_DEPTH & (BUG != 1 | event_count < EVENT_DEPTH)
  ==>
  begin
    completion(s);
  end;

  -- Errors at the ports change nothing but the error flags, which are not kept.
  rule "message for a slot not in flight"
    slots[s].status = FREE
  ==>
  begin
    latez(s, decode(1), true);
    completion(s);
  end;
end;

-- record read

rule "record read"
  read_count > 0 & event_count < EVENT_DEPTH
==>
var request: read_t; s: slot_t;
begin
  request := read_pipe[0];
  s := request.slot;
  assert slots[s].status = PENDING "record read for a free slot";
  switch request.kind
  case READ_KILL:
    event_push(make_ref(OP_KILL, s));
  case READ_KILL_RETIRE:
    event_push(make_ref(OP_KILL_RETIRE, s));
  case READ_RETIRE:
    event_push(make_ref(OP_RETIRE, s));
  end;
  read_pop();
end;

-- bank grants

rule "intake op"
  intake_count > 0 & !intake_stalled
==>
begin
  apply_intake(intake_queue[0]);
end;

rule "event op"
  event_count > 0 & (event_queue[0].kind = OP_KILL | result_count < RESULT_DEPTH)
==>
begin
  apply(event_queue[0]);
  event_pop();
end;

-- wake path: pick and record read, then the wake op

ruleset s: slot_t do
  rule "wake pick"
    keys[s].woken & slots[s].retire = KEYED & wake_count < WAKE_DEPTH
  ==>
  begin
    if BUG != 5 then
      clear_key(s);
    end;
    slots[s].retire := ISSUED;
    wake_queue[wake_count] := s;
    wake_count := wake_count + 1;
  end;
end;

rule "wake op"
  wake_count > 0 & result_count < RESULT_DEPTH
==>
begin
  apply(make_ref(OP_RETIRE, wake_queue[0]));
  wake_pop();
end;

rule "late key write"
  late_insert.valid
==>
begin
  insert_key(late_insert.slot, late_insert.key);
  undefine late_insert;
  late_insert.valid := false;
end;

-- retire results

-- Results are never held back, because a bank's result register has no stall.
rule "retire result"
  result_count > 0
==>
begin
  retire_result(result_queue[0]);
  result_pop();
end;

-- squash queries, one lane

ruleset s: slot_t do
  rule "squash query"
    SQUASH = 1 & slots[s].status = PENDING & !slots[s].completed & !query_busy
  ==>
  begin
    query_op := make_ref(OP_TEST, s);
    query_busy := true;
    query_stale := false;
  end;
end;

rule "squash test op"
  query_busy
==>
var d: mask_t; s: slot_t;
begin
  s := query_op.slot;
  if !query_stale then
    d := dead(word, slots[s].rec.covered, slots[s].rec.ticket);
    for p: pixel_t do
      assert d[p] -> younger_kill(s, p) "squash reports a pixel dead that no younger quad killed";
    end;
  end;
  query_busy := false;
  query_stale := false;
  undefine query_op;
end;

-- properties

invariant "pending count matches the ticket order"
  forall p: pixel_t do age(word.tail[p], word.head[p]) = order[p].count end;

invariant "kill ticket is pending"
  forall p: pixel_t do
    word.kill_valid[p] -> age(word.kill[p], word.head[p]) < age(word.tail[p], word.head[p])
  end;

function named(s: slot_t): boolean;
begin
  return (exists i: 0..READ_DEPTH-1 do i < read_count & read_pipe[i].slot = s end)
    | (exists i: 0..EVENT_DEPTH-1 do i < event_count & event_queue[i].slot = s end)
    | (exists i: 0..WAKE_DEPTH-1 do i < wake_count & wake_queue[i] = s end)
    | (exists i: 0..RESULT_DEPTH-1 do i < result_count & result_queue[i].slot = s end);
end;

invariant "waiting quad has exactly one held entry and no op in flight"
  forall s: slot_t do
    (slots[s].retire = KEYED -> keys[s].held & !named(s))
    & (keys[s].held -> slots[s].retire = KEYED)
    & (keys[s].woken -> keys[s].held)
  end;

invariant "entry names a pending quad with both events in"
  forall s: slot_t do
    keys[s].held -> slots[s].status = PENDING & slots[s].latez & slots[s].completed
  end;

invariant "key is the quad's ticket at a covered pixel"
  forall s: slot_t do
    keys[s].held -> slots[s].rec.covered[keys[s].pixel] & slots[s].rec.ticket[keys[s].pixel] = keys[s].ticket
  end;

function retire_queued(from: 0..RESULT_DEPTH): boolean;
begin
  return exists i: 0..RESULT_DEPTH-1 do i >= from & i < result_count & result_queue[i].ok end;
end;

-- A key whose ticket is head at its pixel must have a successful retire still
-- to be checked. For a failing result still queued, that retire is behind it.
invariant "no lost wake-up"
  (forall s: slot_t do
     (keys[s].held & !keys[s].woken & word.head[keys[s].pixel] = keys[s].ticket) -> retire_queued(0)
   end)
  & (forall i: 0..RESULT_DEPTH-1 do
       (i < result_count & !result_queue[i].ok
          & word.head[result_queue[i].wait_pixel] = result_queue[i].wait_ticket) -> retire_queued(i + 1)
     end);

invariant "waiting quad at head has a wake-up pending"
  forall s: slot_t do
    (slots[s].status = PENDING & slots[s].latez & slots[s].completed & slots[s].retire = KEYED
       & !keys[s].woken & matches(s, word.head)) -> retire_queued(0)
  end;

liveness "every quad can retire"
  forall s: slot_t do slots[s].status = FREE end;
