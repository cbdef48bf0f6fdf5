-- Lough-KSB bank read-modify-write pipeline, cycle by cycle

const
  SLOTS: 3;
  WORDS: 2;
  PIXELS: 2;
  TICKETS: 3;
  LIMIT: 2;
  MASKS: 4;

  -- Edges a quad may spend at head after its retire op was granted. The
  -- slowest path is a failed head test, the wake-up by the retire ahead of it
  -- and the retest.
  HEAD_BOUND: 12;

  -- Seeded faults, selected by the makefile: 1 drops the bypass from the write
  -- stage, 2 lets younger intake ops write past a stalled one, 3 lets a kill op
  -- be granted after its own retire and drops the pending guard of the kill
  -- rule, 4 is the late kill op alone: the guard keeps the word right, but the
  -- kill result still names a freed slot. 5 writes the key one edge late, 6
  -- lets the check match an entry that is already woken, 7 drops the mask of
  -- the picked entry.
  BUG: 0;

  -- Squash test ops only read the word. They are left out of the default run to
  -- keep it under five minutes.
  TESTS: 0;

  -- The liveness pass costs about ten times the safety run. It is on for the
  -- one-pending configuration only.
  PROGRESS: 1;

type
  slot_t: scalarset(SLOTS);
  address_t: 0..WORDS-1;
  pixel_t: 0..PIXELS-1;
  ticket_t: 0..TICKETS-1;
  count_t: 0..TICKETS;
  mask_t: array [pixel_t] of boolean;
  tickets_t: array [pixel_t] of ticket_t;
  mask_code_t: 0..MASKS-1;
  queue_index_t: 0..SLOTS;

  status_t: enum { FREE, ACCEPTED, PENDING };
  retire_t: enum { IDLE, ISSUED, KEYED, PICKED };
  kind_t: enum { OP_INTAKE, OP_KILL, OP_RETIRE, OP_KILL_RETIRE, OP_TEST };

  word_t: record
    head: tickets_t;
    tail: tickets_t;
    kill: tickets_t;
    kill_valid: mask_t;
  end;

  op_t: record
    kind: kind_t;
    slot: slot_t;
    address: address_t;
    covered: mask_t;
    ticket: tickets_t;
    kill: mask_t;
  end;

  result_t: record
    ok: boolean;
    stalled: boolean;
    squashed: boolean;
    live: mask_t;
    ticket: tickets_t;
    wait_pixel: pixel_t;
    wait_ticket: ticket_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    expect: result_t;
    expect_word: word_t;
    data: word_t;
    result: result_t;
    value: word_t;
    write: boolean;
  end;

  slot_state_t: record
    status: status_t;
    address: address_t;
    covered: mask_t;
    ticket: tickets_t;
    kill_done: boolean;
    retire: retire_t;
    woken_once: boolean;
    head_wait: 0..HEAD_BOUND;
  end;

  key_t: record
    held: boolean;
    woken: boolean;
    address: address_t;
    pixel: pixel_t;
    ticket: ticket_t;
  end;

  insert_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
  end;

  order_t: record
    count: count_t;
    slot: array [0..LIMIT-1] of slot_t;
  end;

var
  slots: array [slot_t] of slot_state_t;
  sram: array [address_t] of word_t;
  blocked: boolean;
  blocked_slot: slot_t;

  -- pipeline: grant and SRAM read, rules, result, write
  grant: stage_t;
  rules: stage_t;
  result: stage_t;
  written: stage_t;

  -- waiting quads: one key per slot, the picked entry on its way to the
  -- wake port, and a read that lost to an event read
  keys: array [slot_t] of key_t;
  picked_valid: boolean;
  picked_slot: slot_t;
  read_lost: boolean;
  late_insert: insert_t;

  -- intake ops in acceptance order, issued from next
  intake: array [0..SLOTS-1] of slot_t;
  intake_count: queue_index_t;
  intake_next: queue_index_t;

  -- reference: the ops applied one at a time in grant order
  reference: array [address_t] of word_t;
  reference_blocked: boolean;
  reference_blocked_slot: slot_t;
  order: array [address_t] of array [pixel_t] of order_t;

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

-- per-pixel rules, one pass

procedure apply(op: op_t; var w: word_t; var stall_flag: boolean; var stall_slot: slot_t;
                var r: result_t; var write: boolean);
var at_head: boolean;
begin
  undefine r;
  r.ok := false;
  r.stalled := false;
  r.squashed := false;
  write := false;

  switch op.kind
  case OP_INTAKE:
    if stall_flag & op.slot != stall_slot & BUG != 2 then
      r.squashed := true;
    elsif exists p: pixel_t do op.covered[p] & age(w.tail[p], w.head[p]) = LIMIT end then
      r.stalled := true;
      stall_flag := true;
      stall_slot := op.slot;
    else
      if stall_flag & op.slot = stall_slot then
        stall_flag := false;
        undefine stall_slot;
      end;
      for p: pixel_t do
        if op.covered[p] then
          r.ticket[p] := w.tail[p];
          w.tail[p] := (w.tail[p] + 1) % TICKETS;
        end;
      end;
      r.ok := true;
      write := true;
    end;

  case OP_TEST:
    for p: pixel_t do
      r.live[p] := op.covered[p]
        & !(w.kill_valid[p] & age(op.ticket[p], w.head[p]) < age(w.kill[p], w.head[p]));
    end;
    r.ok := true;

  else
    if op.kind = OP_KILL | op.kind = OP_KILL_RETIRE then
      for p: pixel_t do
        if op.kill[p] then
          if (age(op.ticket[p], w.head[p]) < age(w.tail[p], w.head[p]) | BUG = 3)
             & (!w.kill_valid[p] | age(op.ticket[p], w.head[p]) > age(w.kill[p], w.head[p])) then
            w.kill[p] := op.ticket[p];
            w.kill_valid[p] := true;
            write := true;
          end;
        end;
      end;
      r.ok := true;
    end;

    if op.kind = OP_RETIRE | op.kind = OP_KILL_RETIRE then
      at_head := forall p: pixel_t do op.covered[p] -> op.ticket[p] = w.head[p] end;
      r.ok := at_head;
      if at_head then
        for p: pixel_t do
          r.live[p] := op.covered[p]
            & !(w.kill_valid[p] & age(op.ticket[p], w.head[p]) < age(w.kill[p], w.head[p]));
          if op.covered[p] then
            if w.kill_valid[p] & w.kill[p] = op.ticket[p] then
              w.kill_valid[p] := false;
              undefine w.kill[p];
            end;
            w.head[p] := (w.head[p] + 1) % TICKETS;
          end;
        end;
        r.ticket := w.head;
        write := true;
      else
        -- key: lowest covered pixel not at head
        for p := PIXELS-1 to 0 by -1 do
          if op.covered[p] & op.ticket[p] != w.head[p] then
            r.wait_pixel := p;
            r.wait_ticket := op.ticket[p];
          end;
        end;
      end;
    end;
  end;
end;

-- requesters

function make_op(kind: kind_t; s: slot_t; kill: mask_t): op_t;
var op: op_t;
begin
  op.kind := kind;
  op.slot := s;
  op.address := slots[s].address;
  op.covered := slots[s].covered;
  for p: pixel_t do
    op.kill[p] := kill[p] & slots[s].covered[p];
    if kind != OP_INTAKE & slots[s].covered[p] then
      op.ticket[p] := slots[s].ticket[p];
    else
      undefine op.ticket[p];
    end;
  end;
  return op;
end;

procedure ordered_release(s: slot_t);
begin
  alias a: slots[s].address do
    for p: pixel_t do
      if slots[s].covered[p] then
        assert order[a][p].count > 0 & order[a][p].slot[0] = s "release out of ticket order";
        for i: 0..LIMIT-1 do
          if i + 1 < order[a][p].count then
            order[a][p].slot[i] := order[a][p].slot[i + 1];
          end;
        end;
        order[a][p].count := order[a][p].count - 1;
        undefine order[a][p].slot[order[a][p].count];
      end;
    end;
  end;
end;

procedure intake_done(s: slot_t; ticket: tickets_t);
begin
  assert intake_count > 0 & intake[0] = s "intake overtook an older quad";
  slots[s].status := PENDING;
  slots[s].kill_done := false;
  slots[s].retire := IDLE;
  for p: pixel_t do
    if slots[s].covered[p] then
      slots[s].ticket[p] := ticket[p];
      alias o: order[slots[s].address][p] do
        o.slot[o.count] := s;
        o.count := o.count + 1;
      end;
    end;
  end;
  for i: 0..SLOTS-2 do
    if i + 1 < intake_count then
      intake[i] := intake[i + 1];
    end;
  end;
  intake_count := intake_count - 1;
  undefine intake[intake_count];
  intake_next := intake_next - 1;
end;

function head_matches(s: slot_t; head: tickets_t): boolean;
begin
  return forall p: pixel_t do slots[s].covered[p] -> slots[s].ticket[p] = head[p] end;
end;

procedure clear_key(s: slot_t);
begin
  keys[s].held := false;
  keys[s].woken := false;
  undefine keys[s].address;
  undefine keys[s].pixel;
  undefine keys[s].ticket;
end;

procedure insert_key(s: slot_t; k: key_t);
begin
  assert !keys[s].held "insert into a held entry";
  keys[s] := k;
  slots[s].retire := KEYED;
  slots[s].woken_once := false;
end;

-- Every successful retire is compared with the keys held before this edge.
procedure check_keys(a: address_t; head: tickets_t);
begin
  for s: slot_t do
    alias k: keys[s] do
      if k.held & (!k.woken | BUG = 6) & k.address = a & head[k.pixel] = k.ticket then
        assert !slots[s].woken_once "entry woken twice for one insert";
        k.woken := true;
        slots[s].woken_once := true;
      end;
    end;
  end;
end;

procedure take_result(stage: stage_t);
var k: key_t;
begin
  alias op: stage.op do
  alias r: stage.result do
    switch op.kind
    case OP_INTAKE:
      assert slots[op.slot].status = ACCEPTED "intake result for a quad not accepted";
      if r.ok then
        intake_done(op.slot, r.ticket);
      elsif r.stalled then
        assert intake[0] = op.slot "stall of a quad that is not the oldest";
        intake_next := 0;
      end;
    case OP_TEST:
      assert slots[op.slot].status = PENDING "test result for a free slot";
    case OP_KILL:
      assert slots[op.slot].status = PENDING "kill result for a free slot";
    else
      assert slots[op.slot].status = PENDING & slots[op.slot].retire = ISSUED "retire result for a quad not issued";
      if r.ok then
        ordered_release(op.slot);
        check_keys(op.address, r.ticket);
        slots[op.slot].status := FREE;
        slots[op.slot].retire := IDLE;
        undefine slots[op.slot].address;
        undefine slots[op.slot].covered;
        undefine slots[op.slot].ticket;
        slots[op.slot].kill_done := false;
        slots[op.slot].woken_once := false;
        slots[op.slot].head_wait := 0;
      else
        k.held := true;
        k.woken := false;
        k.address := op.address;
        k.pixel := r.wait_pixel;
        k.ticket := r.wait_ticket;
        if BUG = 5 then
          late_insert.valid := true;
          late_insert.slot := op.slot;
          late_insert.key := k;
          slots[op.slot].retire := KEYED;
        else
          insert_key(op.slot, k);
        end;
      end;
    end;
  end;
  end;
end;

-- one clock edge

function eligible(s: slot_t): boolean;
begin
  return keys[s].woken & !(picked_valid & picked_slot = s & BUG != 7);
end;

function any_eligible(): boolean;
begin
  return exists s: slot_t do eligible(s) end;
end;

-- The pick names one woken entry, or loses its read to an event read for at
-- most one cycle.
function pick_allowed(pick: slot_t; lose: boolean): boolean;
begin
  if !any_eligible() then
    return !lose;
  elsif lose then
    return !read_lost;
  else
    return eligible(pick);
  end;
end;

procedure clock(g: boolean; op: op_t; pick: slot_t; lose: boolean);
var source: word_t; next_rules: stage_t; next_result: stage_t; old_sram: array [address_t] of word_t;
    picking: boolean; was_picked: boolean; old_picked: slot_t; late: insert_t;
begin
  -- pick from the woken flags before this edge
  picking := any_eligible() & !lose;
  was_picked := picked_valid;
  if picked_valid then old_picked := picked_slot; end;

  -- rules with the same-word bypass
  next_result := rules;
  if rules.valid then
    if result.valid & result.op.address = rules.op.address then
      source := result.value;
    elsif written.valid & written.op.address = rules.op.address & BUG != 1 then
      source := written.value;
    else
      source := rules.data;
    end;
    apply(rules.op, source, blocked, blocked_slot, next_result.result, next_result.write);
    next_result.value := source;
    assert next_result.result = rules.expect "pipelined result differs from one op at a time";
    assert source = rules.expect_word "pipelined word differs from one op at a time";
    undefine next_result.data;
    undefine next_result.expect;
    undefine next_result.expect_word;
  end;

  -- SRAM write from the result register, read of the granted op
  old_sram := sram;
  if result.valid & result.write then
    sram[result.op.address] := result.value;
  end;
  next_rules := grant;
  if grant.valid then
    next_rules.data := old_sram[grant.op.address];
  end;

  -- requesters see the result register
  late := late_insert;
  undefine late_insert;
  late_insert.valid := false;
  if result.valid then
    take_result(result);
  end;
  if late.valid then
    insert_key(late.slot, late.key);
  end;

  -- the picked entry clears as its retest is granted
  if was_picked then
    clear_key(old_picked);
  end;
  picked_valid := false;
  undefine picked_slot;
  read_lost := lose;
  if picking then
    assert slots[pick].retire = KEYED & keys[pick].held "pick of an entry that is not waiting";
    picked_valid := true;
    picked_slot := pick;
    slots[pick].retire := PICKED;
  end;

  written := result;
  if written.valid then
    undefine written.result;
    undefine written.write;
    written.op.kind := OP_TEST;
    undefine written.op.slot;
    undefine written.op.covered;
    undefine written.op.ticket;
    undefine written.op.kill;
  end;
  result := next_result;
  rules := next_rules;

  undefine grant;
  grant.valid := false;
  if g then
    grant.valid := true;
    grant.op := op;
    grant.expect_word := reference[op.address];
    apply(op, grant.expect_word, reference_blocked, reference_blocked_slot, grant.expect, grant.write);
    reference[op.address] := grant.expect_word;
    undefine grant.write;
  end;

  -- time at head of quads whose retire op was granted
  for s: slot_t do
    if slots[s].status = PENDING & slots[s].retire != IDLE
       & head_matches(s, reference[slots[s].address].head) then
      assert slots[s].head_wait < HEAD_BOUND "quad at head not released in time";
      slots[s].head_wait := slots[s].head_wait + 1;
    end;
  end;
end;

startstate
begin
  for s: slot_t do
    slots[s].status := FREE;
    slots[s].retire := IDLE;
    slots[s].kill_done := false;
    slots[s].woken_once := false;
    slots[s].head_wait := 0;
    undefine slots[s].address;
    undefine slots[s].covered;
    undefine slots[s].ticket;
    clear_key(s);
  end;
  for a: address_t do
    for p: pixel_t do
      sram[a].head[p] := 0;
      sram[a].tail[p] := 0;
      undefine sram[a].kill[p];
      sram[a].kill_valid[p] := false;
      order[a][p].count := 0;
      undefine order[a][p].slot;
    end;
  end;
  reference := sram;
  blocked := false;
  undefine blocked_slot;
  reference_blocked := false;
  undefine reference_blocked_slot;
  undefine grant;
  grant.valid := false;
  undefine rules;
  rules.valid := false;
  undefine result;
  result.valid := false;
  undefine written;
  written.valid := false;
  picked_valid := false;
  undefine picked_slot;
  read_lost := false;
  undefine late_insert;
  late_insert.valid := false;
  undefine intake;
  intake_count := 0;
  intake_next := 0;
end;

-- quad intake, between edges

ruleset s: slot_t; a: address_t; code: 1..MASKS-1 do
  rule "quad accepted"
    slots[s].status = FREE
  ==>
  begin
    slots[s].status := ACCEPTED;
    slots[s].address := a;
    slots[s].covered := decode(code);
    intake[intake_count] := s;
    intake_count := intake_count + 1;
  end;
end;

-- edges, one per grant and pick choice

-- The wake port has the bank to itself in the edge after a pick, so every
-- other grant waits for it.
ruleset pick: slot_t; lose: boolean do

  rule "no grant"
    !picked_valid & pick_allowed(pick, lose)
    & (grant.valid | rules.valid | result.valid | written.valid | late_insert.valid | any_eligible())
  ==>
  var none: op_t;
  begin
    undefine none;
    clock(false, none, pick, lose);
  end;

  -- The pointer moves before the edge's results are taken, so a stall seen in
  -- the cycle of a grant rewinds it past that grant.
  rule "intake grant"
    !picked_valid & pick_allowed(pick, lose) & intake_next < intake_count
  ==>
  var none: mask_t; s: slot_t;
  begin
    for p: pixel_t do none[p] := false; end;
    s := intake[intake_next];
    intake_next := intake_next + 1;
    clock(true, make_op(OP_INTAKE, s, none), pick, lose);
  end;

  rule "wake grant"
    picked_valid & pick_allowed(pick, lose)
  ==>
  var none: mask_t; s: slot_t;
  begin
    for p: pixel_t do none[p] := false; end;
    s := picked_slot;
    assert slots[s].retire = PICKED "wake op for a quad that was not picked";
    slots[s].retire := ISSUED;
    clock(true, make_op(OP_RETIRE, s, none), pick, lose);
  end;

  -- Kill masks are all covered pixels or none, since partial masks only
  -- exercise the per-pixel rules, which the protocol model covers.
  ruleset s: slot_t do
    rule "kill grant"
      !picked_valid & pick_allowed(pick, lose)
      & slots[s].status = PENDING & !slots[s].kill_done & (slots[s].retire = IDLE | BUG >= 3 & BUG <= 4)
    ==>
    begin
      slots[s].kill_done := true;
      clock(true, make_op(OP_KILL, s, decode(MASKS-1)), pick, lose);
    end;

    rule "retire grant"
      !picked_valid & pick_allowed(pick, lose)
      & slots[s].status = PENDING & (slots[s].kill_done | BUG >= 3 & BUG <= 4) & slots[s].retire = IDLE
    ==>
    var none: mask_t;
    begin
      for p: pixel_t do none[p] := false; end;
      slots[s].retire := ISSUED;
      clock(true, make_op(OP_RETIRE, s, none), pick, lose);
    end;

    rule "test grant"
      !picked_valid & pick_allowed(pick, lose)
      & TESTS = 1 & slots[s].status = PENDING & slots[s].retire != ISSUED
    ==>
    var none: mask_t;
    begin
      for p: pixel_t do none[p] := false; end;
      clock(true, make_op(OP_TEST, s, none), pick, lose);
    end;
  end;

  ruleset s: slot_t; code: 0..1 do
    rule "kill and retire grant"
      !picked_valid & pick_allowed(pick, lose)
      & slots[s].status = PENDING & !slots[s].kill_done & slots[s].retire = IDLE
    ==>
    begin
      slots[s].kill_done := true;
      slots[s].retire := ISSUED;
      clock(true, make_op(OP_KILL_RETIRE, s, decode(code * (MASKS-1))), pick, lose);
    end;
  end;
end;

-- properties

invariant "kill ticket is pending"
  forall a: address_t do forall p: pixel_t do
    reference[a].kill_valid[p]
      -> age(reference[a].kill[p], reference[a].head[p]) < age(reference[a].tail[p], reference[a].head[p])
  end end;

invariant "idle pipeline leaves the SRAM equal to the reference"
  (!grant.valid & !rules.valid & !result.valid & !written.valid) -> sram = reference;

invariant "key table holds the waiting quads"
  forall s: slot_t do
    (keys[s].held -> slots[s].status = PENDING & (slots[s].retire = KEYED | slots[s].retire = PICKED))
    & (slots[s].retire = KEYED -> keys[s].held | late_insert.valid & late_insert.slot = s)
    & (keys[s].woken -> keys[s].held)
  end;

-- A key whose ticket is head at its pixel must have a successful retire at
-- its word still to pass the check. A key in the result register counts too,
-- since it is written at this edge.
function retire_after(a: address_t; in_result: boolean): boolean;
begin
  return (grant.valid & grant.op.address = a & grant.op.kind != OP_INTAKE & grant.op.kind != OP_TEST
            & grant.op.kind != OP_KILL & grant.expect.ok)
       | (rules.valid & rules.op.address = a & rules.op.kind != OP_INTAKE & rules.op.kind != OP_TEST
            & rules.op.kind != OP_KILL & rules.expect.ok)
       | (in_result & result.valid & result.op.address = a & result.op.kind != OP_INTAKE
            & result.op.kind != OP_TEST & result.op.kind != OP_KILL & result.result.ok);
end;

invariant "no lost wake-up"
  (forall s: slot_t do
     (keys[s].held & !keys[s].woken
        & reference[keys[s].address].head[keys[s].pixel] = keys[s].ticket)
       -> retire_after(keys[s].address, true)
   end)
  & ((result.valid & result.op.kind != OP_INTAKE & result.op.kind != OP_TEST & result.op.kind != OP_KILL
        & !result.result.ok
        & reference[result.op.address].head[result.result.wait_pixel] = result.result.wait_ticket)
       -> retire_after(result.op.address, false));

liveness "every quad can retire"
  PROGRESS = 0 | forall s: slot_t do slots[s].status = FREE end;
