-- Bellatrix-IQ: messages between the block and its neighbours

const
  PORTS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  REINSERT_DEPTH: 2;
  OPS: 4;
  CHECKPOINTS: 2;
  MAX_MISSES: 2;
  MAX_RESTORES: 1;
  INPUTS: 2;

  -- Bad inputs. Each one breaks a rule on purpose, and the model must then
  -- fail. All are false for the real rules.
  BREAK_SPACE_RULE: false;        -- poisoned select counts valid slots, not the FIFO span
  BREAK_SECOND_LOOK_UP: false;    -- re-insertion looks up the first waiting source only
  BREAK_GRANT_POISON_CLEAR: false; -- ret_miss leaves grant-poisoned tags and sources alone

  -- Rules added by these models. Each switch brings back the rule as first
  -- written, to reproduce its counterexample.
  OLD_POISON_BROADCAST: false;    -- a poison broadcast booked before ret_miss still marks its tag
  OLD_POISON_WAKE: false;         -- a clean broadcast wakes only sources that are not ready

type
  port_t: scalarset(PORTS);
  ckpt_t: 0..CHECKPOINTS-1;
  op_t: 0..OPS-1;
  count_t: 0..OPS;
  slot_t: 0..SLOTS-1;
  span_t: 0..SLOTS;
  credit_t: 0..ENTRIES;

  class_t: enum { SINGLE, LOAD };
  tag_state_t: enum { NOT_READY, READY, LOAD_POISON, GRANT_POISON };
  broadcast_t: enum { NO_BROADCAST, CLEAN_BROADCAST, POISON_BROADCAST };

  -- where an op is: IDLE before dispatch, HELD while execution keeps a
  -- poisoned op for its deferral lane, DROPPED once execution has
  -- discarded a cancelled op
  stage_t: enum { IDLE, LANE, ENTRY, HELD, BUFFER, REINSERT,
                  LOAD_WAIT, MISSED, DONE, DROPPED };

  source_t: record
    valid: boolean;
    tag: op_t;
  end;

  program_t: record
    class: class_t;
    source: array[0..1] of source_t;
    ckpt: ckpt_t;
  end;

  op_state_t: record
    stage: stage_t;
    port: port_t;
    source: array[0..1] of tag_state_t;
    poisoned: boolean;
    waiting: array[0..1] of boolean;
    reserved: boolean;
    covered: boolean;
    broadcast: broadcast_t;
    -- checks only
    cancelled: boolean;
    done: boolean;
    clean_issues: 0..2;
  end;

  queue_t: record
    count: count_t;
    op: array[0..OPS-1] of op_t;
  end;

  input_kind_t: enum { LOAD_HIT, LOAD_MISS, MEMORY_RETURN, MISS_RETURN, RESTORE };
  input_t: record
    kind: input_kind_t;
    op: op_t;
    both: boolean;
  end;

  slot_state_t: record
    valid: boolean;
    op: op_t;
  end;

  bank_pair_t: record
    slot: array[slot_t] of slot_state_t;
    head: slot_t;
    span: span_t;
  end;

var
  program: array[op_t] of program_t;
  op: array[op_t] of op_state_t;
  scoreboard: array[op_t] of tag_state_t;

  -- block
  bank: array[port_t] of bank_pair_t;
  reinsert: array[port_t] of queue_t;
  reserved: array[port_t] of array[ckpt_t] of span_t;
  drain_reserved: array[port_t] of array[ckpt_t] of span_t;
  defer_disable: boolean;

  -- message channels
  lanes: queue_t;
  held: array[port_t] of queue_t;
  inputs_count: 0..INPUTS;
  inputs: array[0..INPUTS-1] of input_t;

  -- rename, load unit and retire unit
  next_op: count_t;
  credits: array[port_t] of credit_t;
  misses: 0..MAX_MISSES;
  restores: 0..MAX_RESTORES;
  miss_due: boolean;
  restore_pending: boolean;

-- queues

procedure push(var q: queue_t; k: op_t);
begin
  assert q.count < OPS "queue overflow";
  q.op[q.count] := k;
  q.count := q.count + 1;
end;

procedure remove_at(var q: queue_t; position: count_t);
begin
  for i: 0..OPS-2 do
    if i >= position & i + 1 < q.count then
      q.op[i] := q.op[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.op[q.count];
end;

procedure remove_op(var q: queue_t; k: op_t);
var position: count_t;
begin
  position := OPS;
  for i: 0..OPS-1 do
    if i < q.count then
      if q.op[i] = k then position := i; endif;
    endif;
  endfor;
  if position < OPS then remove_at(q, position); endif;
end;

procedure present(kind: input_kind_t; k: op_t; both: boolean);
begin
  assert inputs_count < INPUTS "input channel overflow";
  inputs[inputs_count].kind := kind;
  inputs[inputs_count].op := k;
  inputs[inputs_count].both := both;
  inputs_count := inputs_count + 1;
end;

procedure pop_input();
begin
  for i: 0..INPUTS-2 do
    if i + 1 < inputs_count then inputs[i] := inputs[i + 1]; endif;
  endfor;
  inputs_count := inputs_count - 1;
  undefine inputs[inputs_count];
end;

-- ops

procedure return_credit(p: port_t);
begin
  if credits[p] = ENTRIES then error "credit returned that rename does not owe"; endif;
  credits[p] := credits[p] + 1;
end;

procedure clear_op(k: op_t);
begin
  undefine op[k];
  op[k].stage := IDLE;
end;

function entries_used(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: op_t do
    if op[k].stage = ENTRY then
      if op[k].port = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function lanes_for(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..OPS-1 do
    if i < lanes.count then
      if op[lanes.op[i]].port = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function holding(p: port_t; c: ckpt_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: op_t do
    if op[k].stage != IDLE then
      if op[k].reserved & op[k].port = p & program[k].ckpt = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function reserved_total(p: port_t): span_t;
var n: span_t;
begin
  n := 0;
  for c: ckpt_t do n := n + reserved[p][c]; endfor;
  return n;
end;

function valid_slots(p: port_t): span_t;
var n: span_t;
begin
  n := 0;
  for s: slot_t do
    if bank[p].slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function restored(k: op_t; both: boolean): boolean;
begin
  return program[k].ckpt = 1 | both;
end;

function source_ready(k: op_t; i: 0..1): boolean;
begin
  return !program[k].source[i].valid | op[program[k].source[i].tag].done;
end;

-- a miss whose ret_miss is certain to come
function miss_outstanding(): boolean;
begin
  if miss_due then return true; endif;
  for i: 0..INPUTS-1 do
    if i < inputs_count then
      if inputs[i].kind = MISS_RETURN then return true; endif;
    endif;
  endfor;
  for k: op_t do
    if op[k].stage = MISSED then
      if !op[k].cancelled then return true; endif;
    endif;
  endfor;
  return false;
end;

-- select

function poisoned(k: op_t): boolean;
begin
  return op[k].source[0] != READY | op[k].source[1] != READY;
end;

-- A poisoned op needs a slot that no write or reservation has taken,
-- counting the whole span from head to tail with its holes.
function selectable(k: op_t): boolean;
var p: port_t; used: span_t;
begin
  if op[k].source[0] = NOT_READY | op[k].source[1] = NOT_READY then return false; endif;
  if !poisoned(k) then return true; endif;
  p := op[k].port;
  if BREAK_SPACE_RULE then used := valid_slots(p); else used := bank[p].span; endif;
  return !defer_disable & used + reserved_total(p) < SLOTS;
end;

-- wakeup

procedure wake(tag: op_t; poison: boolean; from_load: boolean);
var s: tag_state_t;
begin
  if !poison then
    s := READY;
  elsif from_load then
    s := LOAD_POISON;
  else
    s := GRANT_POISON;
  endif;
  scoreboard[tag] := s;
  for k: op_t do
    for i: 0..1 do
      if program[k].source[i].valid & program[k].source[i].tag = tag then
        if op[k].stage = ENTRY then
          if op[k].source[i] = NOT_READY then
            op[k].source[i] := s;
          elsif op[k].source[i] != READY & !poison & !OLD_POISON_WAKE then
            op[k].source[i] := READY;
          endif;
        elsif op[k].stage = REINSERT then
          if op[k].waiting[i] & !poison then
            op[k].source[i] := READY;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure issue_op(k: op_t; p: port_t; poison: boolean);
begin
  if poison then
    for i: 0..1 do
      op[k].waiting[i] := op[k].source[i] = LOAD_POISON | op[k].source[i] = GRANT_POISON;
      if !op[k].waiting[i] & !op[k].cancelled then
        assert source_ready(k, i) "captured operand is not the producer's value";
      endif;
    endfor;
    op[k].reserved := true;
    op[k].covered := false;
    reserved[p][program[k].ckpt] := reserved[p][program[k].ckpt] + 1;
  else
    for i: 0..1 do
      assert op[k].cancelled | source_ready(k, i) "op issued clean before its producer";
    endfor;
    op[k].clean_issues := op[k].clean_issues + 1;
    undefine op[k].waiting;
    if program[k].class != LOAD then op[k].done := true; endif;
  endif;
  op[k].poisoned := poison;
  if program[k].class = LOAD & !poison then
    op[k].broadcast := NO_BROADCAST;
  elsif poison then
    op[k].broadcast := POISON_BROADCAST;
  else
    op[k].broadcast := CLEAN_BROADCAST;
  endif;
  undefine op[k].source;
  if op[k].cancelled then
    op[k].stage := DROPPED;
  elsif poison then
    op[k].stage := HELD;
    push(held[p], k);
  elsif program[k].class = LOAD then
    op[k].stage := LOAD_WAIT;
  else
    op[k].stage := DONE;
  endif;
end;

-- buffer pointers move over slots that a restore cleared
procedure trim(p: port_t);
begin
  while bank[p].span > 0 & !bank[p].slot[(bank[p].head + bank[p].span - 1) % SLOTS].valid do
    undefine bank[p].slot[(bank[p].head + bank[p].span - 1) % SLOTS].op;
    bank[p].span := bank[p].span - 1;
  endwhile;
  while bank[p].span > 0 & !bank[p].slot[bank[p].head].valid do
    undefine bank[p].slot[bank[p].head].op;
    bank[p].head := (bank[p].head + 1) % SLOTS;
    bank[p].span := bank[p].span - 1;
  endwhile;
  if bank[p].span = 0 then bank[p].head := 0; endif;
end;

procedure apply_restore(both: boolean);
begin
  for k: op_t do
    if op[k].stage != IDLE then
      if restored(k, both) then
        assert op[k].cancelled "restore clears an op it did not cancel";
        if op[k].stage = ENTRY then
          return_credit(op[k].port);
        endif;
        if op[k].stage = BUFFER then
          for s: slot_t do
            if bank[op[k].port].slot[s].valid then
              if bank[op[k].port].slot[s].op = k then
                bank[op[k].port].slot[s].valid := false;
              endif;
            endif;
          endfor;
        endif;
        for p: port_t do
          remove_op(held[p], k);
          remove_op(reinsert[p], k);
        endfor;
        clear_op(k);
      endif;
    endif;
  endfor;
  for p: port_t do
    reserved[p][1] := 0;
    drain_reserved[p][1] := 0;
    if both then
      reserved[p][0] := 0;
      drain_reserved[p][0] := 0;
    endif;
    trim(p);
  endfor;
  restore_pending := false;
end;

procedure apply_miss_return();
begin
  for k: op_t do
    if !BREAK_GRANT_POISON_CLEAR then
      if op[k].stage = ENTRY then
        for i: 0..1 do
          if op[k].source[i] = GRANT_POISON then op[k].source[i] := NOT_READY; endif;
        endfor;
      endif;
      if scoreboard[k] = GRANT_POISON then scoreboard[k] := NOT_READY; endif;
    endif;
    if op[k].stage != IDLE then
      if op[k].stage = BUFFER | op[k].stage = REINSERT | op[k].reserved then
        op[k].covered := true;
      endif;
    endif;
    if op[k].stage != IDLE & !OLD_POISON_BROADCAST then
      if op[k].broadcast = POISON_BROADCAST then op[k].broadcast := NO_BROADCAST; endif;
    endif;
  endfor;
  for p: port_t do
    for c: ckpt_t do
      drain_reserved[p][c] := reserved[p][c];
    endfor;
  endfor;
end;

function drain_active(p: port_t): boolean;
begin
  for c: ckpt_t do
    if drain_reserved[p][c] > 0 then return true; endif;
  endfor;
  for k: op_t do
    if op[k].stage = BUFFER | op[k].stage = REINSERT then
      if op[k].port = p & op[k].covered then return true; endif;
    endif;
  endfor;
  return false;
end;

-- start: one program for each variant

ruleset first: 0..2; last: 0..1; split: 1..OPS; chicken: boolean do
startstate "program"
begin
  undefine program;
  for k: op_t do
    program[k].class := SINGLE;
    program[k].source[0].valid := false;
    program[k].source[1].valid := false;
    if k < split then program[k].ckpt := 0; else program[k].ckpt := 1; endif;
  endfor;

  -- load, then an op or a load on its value or a second load
  program[0].class := LOAD;
  if first = 1 | first = 2 then program[1].class := LOAD; endif;
  if first != 2 then
    program[1].source[0].valid := true;
    program[1].source[0].tag := 0;
  endif;

  -- an op on both, then an op on the first load or on that op
  program[2].source[0].valid := true;
  program[2].source[0].tag := 1;
  program[2].source[1].valid := true;
  program[2].source[1].tag := 0;
  program[3].source[0].valid := true;
  if last = 0 then program[3].source[0].tag := 0; else program[3].source[0].tag := 2; endif;

  for k: op_t do clear_op(k); scoreboard[k] := NOT_READY; endfor;
  undefine bank;
  undefine reinsert;
  undefine held;
  undefine lanes;
  undefine inputs;
  for p: port_t do
    for s: slot_t do bank[p].slot[s].valid := false; endfor;
    bank[p].head := 0;
    bank[p].span := 0;
    reinsert[p].count := 0;
    held[p].count := 0;
    credits[p] := ENTRIES;
    for c: ckpt_t do
      reserved[p][c] := 0;
      drain_reserved[p][c] := 0;
    endfor;
  endfor;
  lanes.count := 0;
  inputs_count := 0;
  defer_disable := chicken;
  next_op := 0;
  misses := 0;
  restores := 0;
  miss_due := false;
  restore_pending := false;
end;
endruleset;

-- rename

ruleset p: port_t do
rule "rename sends a lane"
  next_op < OPS & credits[p] > 0 & !restore_pending
==>
begin
  op[next_op].stage := LANE;
  op[next_op].port := p;
  op[next_op].cancelled := false;
  op[next_op].done := false;
  op[next_op].clean_issues := 0;
  op[next_op].reserved := false;
  op[next_op].covered := false;
  op[next_op].broadcast := NO_BROADCAST;
  push(lanes, next_op);
  credits[p] := credits[p] - 1;
  next_op := next_op + 1;
end;

endruleset;

-- block: dispatch, select, broadcast

rule "block writes a lane into its sub-queue"
  lanes.count > 0
==>
var k: op_t; p: port_t;
begin
  k := lanes.op[0];
  p := op[k].port;
  if op[k].stage != LANE then error "lane for an op that is not on a lane"; endif;
  if entries_used(p) = ENTRIES then error "lane without a free entry"; endif;
  remove_at(lanes, 0);
  for i: 0..1 do
    if !program[k].source[i].valid then
      op[k].source[i] := READY;
    else
      op[k].source[i] := scoreboard[program[k].source[i].tag];
    endif;
  endfor;
  scoreboard[k] := NOT_READY;
  op[k].stage := ENTRY;
end;

ruleset k: op_t do
rule "sub-queue selects an entry"
  op[k].stage = ENTRY & selectable(k)
==>
begin
  return_credit(op[k].port);
  issue_op(k, op[k].port, poisoned(k));
end;

rule "grant bus broadcasts"
  op[k].stage != IDLE & op[k].broadcast != NO_BROADCAST
==>
begin
  wake(k, op[k].broadcast = POISON_BROADCAST, false);
  op[k].broadcast := NO_BROADCAST;
end;
endruleset;

-- execution

ruleset p: port_t do
-- The deferral lane and the bank write are one step here. Their cycles
-- against restore and ret_miss are the pipeline model's job.
rule "execution returns a deferral"
  held[p].count > 0
==>
var k: op_t; c: ckpt_t; s: slot_t;
begin
  k := held[p].op[0];
  c := program[k].ckpt;
  if op[k].stage != HELD | op[k].port != p then error "deferral of an op that was not issued poisoned on this port"; endif;
  if !op[k].reserved | reserved[p][c] = 0 then error "deferral without a reservation"; endif;
  if bank[p].span = SLOTS then error "deferral into a full bank pair"; endif;
  remove_at(held[p], 0);
  s := (bank[p].head + bank[p].span) % SLOTS;
  bank[p].slot[s].valid := true;
  bank[p].slot[s].op := k;
  bank[p].span := bank[p].span + 1;
  reserved[p][c] := reserved[p][c] - 1;
  op[k].reserved := false;
  if drain_reserved[p][c] > 0 then
    assert op[k].covered "drain count and drained ops disagree";
    drain_reserved[p][c] := drain_reserved[p][c] - 1;
  else
    assert !op[k].covered "drain count and drained ops disagree";
  endif;
  op[k].stage := BUFFER;
end;

-- re-insertion

rule "re-insertion queue reads the oldest slot"
  bank[p].span > 0 & reinsert[p].count < REINSERT_DEPTH
==>
var k: op_t; first: boolean;
begin
  k := bank[p].slot[bank[p].head].op;
  assert bank[p].slot[bank[p].head].valid "head on a cleared slot";
  bank[p].slot[bank[p].head].valid := false;
  trim(p);
  first := true;
  for i: 0..1 do
    if op[k].waiting[i] then
      if first | !BREAK_SECOND_LOOK_UP then
        if scoreboard[program[k].source[i].tag] = READY then
          op[k].source[i] := READY;
        else
          op[k].source[i] := NOT_READY;
        endif;
      else
        op[k].source[i] := READY;
      endif;
      first := false;
    else
      op[k].source[i] := READY;
    endif;
  endfor;
  op[k].stage := REINSERT;
  push(reinsert[p], k);
end;
endruleset;

ruleset p: port_t; position: 0..REINSERT_DEPTH-1 do
rule "re-insertion entry issues"
  position < reinsert[p].count & drain_active(p)
  & op[reinsert[p].op[position]].source[0] = READY
  & op[reinsert[p].op[position]].source[1] = READY
==>
var k: op_t;
begin
  k := reinsert[p].op[position];
  remove_at(reinsert[p], position);
  op[k].covered := false;
  issue_op(k, p, false);
end;
endruleset;

-- load unit and retire unit

ruleset k: op_t do
rule "load hits"
  op[k].stage = LOAD_WAIT & !op[k].cancelled & inputs_count < INPUTS
==>
begin
  op[k].done := true;
  op[k].stage := DONE;
  present(LOAD_HIT, k, false);
end;

rule "load misses"
  op[k].stage = LOAD_WAIT & !op[k].cancelled & misses < MAX_MISSES & inputs_count < INPUTS
==>
begin
  misses := misses + 1;
  op[k].stage := MISSED;
  present(LOAD_MISS, k, false);
end;

rule "memory returns a missed load"
  op[k].stage = MISSED & !op[k].cancelled & inputs_count < INPUTS
==>
begin
  op[k].done := true;
  op[k].stage := DONE;
  miss_due := true;
  present(MEMORY_RETURN, k, false);
end;
endruleset;

rule "retire unit sends ret_miss"
  miss_due & inputs_count < INPUTS
==>
begin
  miss_due := false;
  present(MISS_RETURN, 0, false);
end;

-- The neighbours all see ret_restore in the cycle it is presented: rename
-- rolls back, execution drops what it holds of that checkpoint, and the
-- load unit sends no return for it.
ruleset both: boolean do
rule "retire unit restores"
  restores < MAX_RESTORES & !restore_pending & inputs_count < INPUTS
==>
var rollback: count_t;
begin
  restores := restores + 1;
  restore_pending := true;
  rollback := OPS;
  for k: op_t do
    if restored(k, both) & k < rollback then rollback := k; endif;
    if op[k].stage != IDLE then
      if restored(k, both) then
        op[k].cancelled := true;
        op[k].done := false;
        if op[k].stage = HELD | op[k].stage = LOAD_WAIT | op[k].stage = MISSED | op[k].stage = DONE then
          op[k].stage := DROPPED;
        endif;
      endif;
    endif;
  endfor;
  for p: port_t do
    for k: op_t do
      if op[k].stage = DROPPED then remove_op(held[p], k); endif;
    endfor;
  endfor;
  if rollback < next_op then next_op := rollback; endif;
  present(RESTORE, 0, both);
end;
endruleset;

-- block: inputs from the south and east, in the order they were presented.
-- The pins take them at a fixed latency, so only a few are ever in flight.

rule "block takes a load return, ret_miss or restore"
  inputs_count > 0
  & (inputs[0].kind != RESTORE
     | lanes.count = 0)
==>
var k: op_t;
begin
  k := inputs[0].op;
  switch inputs[0].kind
  case LOAD_HIT, LOAD_MISS, MEMORY_RETURN:
    if program[k].class != LOAD | op[k].stage = IDLE then error "load return for an op that is not a load in flight"; endif;
    wake(k, inputs[0].kind = LOAD_MISS, true);
  case MISS_RETURN:
    apply_miss_return();
  case RESTORE:
    apply_restore(inputs[0].both);
  endswitch;
  pop_input();
end;

-- The only state in which nothing else can move. Ops only move forward
-- and restores and misses are bounded, so the state graph has no cycle, and
-- the deadlock check (no rule enabled) shows that every run completes.
rule "all ops complete"
  next_op = OPS & forall k: op_t do op[k].stage = DONE end
  & forall p: port_t do credits[p] = ENTRIES end
==>
begin
end;

-- ownership

invariant "credits are conserved"
  forall p: port_t do
    credits[p] + lanes_for(p) + entries_used(p) = ENTRIES
  end;

invariant "no op issues clean twice"
  forall k: op_t do op[k].stage != IDLE -> op[k].clean_issues <= 1 end;

invariant "an op done is issued clean once"
  forall k: op_t do
    (op[k].stage = DONE & !op[k].cancelled) -> op[k].clean_issues = 1
  end;

invariant "reservation counters match the ops that hold them"
  forall p: port_t do forall c: ckpt_t do
    reserved[p][c] = holding(p, c)
  end end;

invariant "reserved and written slots fit the bank pair"
  forall p: port_t do bank[p].span + reserved_total(p) <= SLOTS end;

-- deadlock

invariant "no deferred op is left without a ret_miss to come"
  forall k: op_t do
    (op[k].stage != IDLE & !op[k].cancelled
     & (op[k].reserved | op[k].stage = BUFFER | op[k].stage = REINSERT)
     & !op[k].covered) -> miss_outstanding()
  end;


-- the cases that the checks must reach

cover "a restore leaves a hole in a bank pair"
  exists p: port_t do bank[p].span > valid_slots(p) end;

cover "the space rule holds back a poisoned op"
  exists k: op_t do
    op[k].stage = ENTRY & !defer_disable
    & op[k].source[0] != NOT_READY & op[k].source[1] != NOT_READY
    & poisoned(k) & !selectable(k)
  end;

cover "a re-inserted op waits on both sources"
  exists k: op_t do
    op[k].stage = REINSERT & op[k].source[0] = NOT_READY & op[k].source[1] = NOT_READY
  end;

cover "a poisoned load is deferred"
  exists k: op_t do op[k].stage = BUFFER & program[k].class = LOAD end;

cover "a restore is pending while its checkpoint holds a reservation"
  restore_pending & exists p: port_t do reserved[p][1] > 0 end;
