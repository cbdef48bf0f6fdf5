-- Lough-KSB bank read-modify-write pipeline, cycle by cycle

const
  SLOTS: 3;
  WORDS: 2;
  PIXELS: 2;
  TICKETS: 3;
  LIMIT: 2;
  ROB_SIZE: 2;
  MASKS: 4;

  -- Seeded faults, selected by the makefile: 1 drops the bypass from the write
  -- stage, 2 lets younger intake ops write past a stalled one, 3 lets a kill op
  -- be granted after its own retire and drops the pending guard of the kill
  -- rule, 4 is the late kill op alone: the guard keeps the word right, but the
  -- kill result still names a freed slot.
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
  retire_t: enum { IDLE, ISSUED, WAITING, WOKEN, IN_FIELD, RETEST, PARKED };
  kind_t: enum { OP_INTAKE, OP_KILL, OP_RETIRE, OP_KILL_RETIRE, OP_TEST };

  word_t: record
    head: tickets_t;
    tail: tickets_t;
    kill: tickets_t;
    kill_valid: mask_t;
    field_valid: boolean;
    field_slot: slot_t;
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
    parked: boolean;
    live: mask_t;
    ticket: tickets_t;
    field_valid: boolean;
    field_slot: slot_t;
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

function waiting_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].retire = WAITING | slots[s].retire = WOKEN then n := n + 1; end;
  end;
  return n;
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
  r.parked := false;
  r.field_valid := false;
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
        if w.field_valid then
          r.field_valid := true;
          r.field_slot := w.field_slot;
          w.field_valid := false;
          undefine w.field_slot;
        end;
        write := true;
      elsif !w.field_valid then
        w.field_valid := true;
        w.field_slot := op.slot;
        r.parked := true;
        write := true;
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

procedure take_result(stage: stage_t);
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
        for s: slot_t do
          if slots[s].retire = WAITING & slots[s].address = op.address & head_matches(s, r.ticket) then
            slots[s].retire := WOKEN;
          end;
        end;
        if r.field_valid then
          assert slots[r.field_slot].retire = IN_FIELD "field returns a quad that is not in the field";
          slots[r.field_slot].retire := RETEST;
        end;
        slots[op.slot].status := FREE;
        slots[op.slot].retire := IDLE;
        undefine slots[op.slot].address;
        undefine slots[op.slot].covered;
        undefine slots[op.slot].ticket;
        slots[op.slot].kill_done := false;
      elsif r.parked then
        slots[op.slot].retire := IN_FIELD;
      elsif waiting_count() < ROB_SIZE then
        slots[op.slot].retire := WAITING;
      else
        slots[op.slot].retire := PARKED;
      end;
    end;
  end;
  end;
end;

-- one clock edge

procedure clock(g: boolean; op: op_t);
var source: word_t; next_rules: stage_t; next_result: stage_t; old_sram: array [address_t] of word_t;
begin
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
  if result.valid then
    take_result(result);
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
end;

startstate
begin
  for s: slot_t do
    slots[s].status := FREE;
    slots[s].retire := IDLE;
    slots[s].kill_done := false;
    undefine slots[s].address;
    undefine slots[s].covered;
    undefine slots[s].ticket;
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
    sram[a].field_valid := false;
    undefine sram[a].field_slot;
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

-- edges, one per grant choice

rule "no grant"
  grant.valid | rules.valid | result.valid | written.valid
==>
var none: op_t;
begin
  undefine none;
  clock(false, none);
end;

-- The pointer moves before the edge's results are taken, so a stall seen in the
-- cycle of a grant rewinds it past that grant.
rule "intake grant"
  intake_next < intake_count
==>
var none: mask_t; s: slot_t;
begin
  for p: pixel_t do none[p] := false; end;
  s := intake[intake_next];
  intake_next := intake_next + 1;
  clock(true, make_op(OP_INTAKE, s, none));
end;

-- Kill masks are all covered pixels or none, since partial masks only exercise
-- the per-pixel rules, which the protocol model covers.
ruleset s: slot_t do
  rule "kill grant"
    slots[s].status = PENDING & !slots[s].kill_done & (slots[s].retire = IDLE | BUG >= 3)
  ==>
  begin
    slots[s].kill_done := true;
    clock(true, make_op(OP_KILL, s, decode(MASKS-1)));
  end;
end;

ruleset s: slot_t; code: 0..1 do
  rule "kill and retire grant"
    slots[s].status = PENDING & !slots[s].kill_done & slots[s].retire = IDLE
  ==>
  begin
    slots[s].kill_done := true;
    slots[s].retire := ISSUED;
    clock(true, make_op(OP_KILL_RETIRE, s, decode(code * (MASKS-1))));
  end;
end;

ruleset s: slot_t do
  rule "retire grant"
    slots[s].status = PENDING & (slots[s].kill_done | BUG >= 3) & slots[s].retire = IDLE
  ==>
  var none: mask_t;
  begin
    for p: pixel_t do none[p] := false; end;
    slots[s].retire := ISSUED;
    clock(true, make_op(OP_RETIRE, s, none));
  end;

  rule "wake grant"
    slots[s].retire = WOKEN | slots[s].retire = RETEST | slots[s].retire = PARKED
  ==>
  var none: mask_t;
  begin
    for p: pixel_t do none[p] := false; end;
    slots[s].retire := ISSUED;
    clock(true, make_op(OP_RETIRE, s, none));
  end;

  rule "test grant"
    TESTS = 1 & slots[s].status = PENDING & slots[s].retire != ISSUED
  ==>
  var none: mask_t;
  begin
    for p: pixel_t do none[p] := false; end;
    clock(true, make_op(OP_TEST, s, none));
  end;
end;

-- properties

invariant "quad in the field is not at head"
  forall a: address_t do
    reference[a].field_valid -> !head_matches(reference[a].field_slot, reference[a].head)
  end;

invariant "kill ticket is pending"
  forall a: address_t do forall p: pixel_t do
    reference[a].kill_valid[p]
      -> age(reference[a].kill[p], reference[a].head[p]) < age(reference[a].tail[p], reference[a].head[p])
  end end;

invariant "idle pipeline leaves the SRAM equal to the reference"
  (!grant.valid & !rules.valid & !result.valid & !written.valid) -> sram = reference;

liveness "every quad can retire"
  PROGRESS = 0 | forall s: slot_t do slots[s].status = FREE end;
