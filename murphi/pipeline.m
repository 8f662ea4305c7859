-- Bellatrix-IQ: the issue, deferral and re-insertion pipeline, cycle by cycle

const
  PORTS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  REINSERT_DEPTH: 2;
  OPS: 4;
  LOADS: 3;
  CHECKPOINTS: 2;
  LOAD_LANES: 2;
  MAX_MISSES: 2;
  MAX_RESTORES: 1;
  HELD_DEPTH: 3;
  ROTATE_AFTER: 4;
  RESTORE_BOTH_RUNS: false;

  -- Rename sends the cancelled ops again after a restore, as the new path.
  -- Off, the new path is empty, which keeps the run within its time.
  RESEND_AFTER_RESTORE: false;
  MAX_ROUNDS: 2;

  -- The two ports are alike, so a state and its port-swapped twin are
  -- explored once. Set false for traces whose ports keep their names.
  SWAP_PORTS: true;

  -- Bad inputs. Each one breaks a rule on purpose, and the model must then
  -- fail. All are false for the real rules.
  BREAK_SPACE_MARGIN: false;       -- the space compare has no margin for the register lag
  BREAK_GRANT_POISON_CLEAR: false; -- ret_miss leaves grant-poisoned tags and sources alone
  BREAK_BOOKING: false;            -- a request is not masked when its broadcast cycle is booked
  BREAK_REDEFER_SPACE: false;      -- a re-deferral waits for free space like a poisoned sub-queue op
  BREAK_REDEFER_RESERVATION: false; -- a re-deferral takes no reservation

  -- Rules added by these models. Each switch brings back the rule as first
  -- written, to reproduce its counterexample.
  OLD_POISON_BROADCAST: false;     -- a poison broadcast booked before ret_miss still marks its tag
  OLD_POISON_WAKE: false;          -- a clean broadcast wakes only sources that are not ready
  OLD_MISS_LOOK_UP: false;         -- a dispatch look-up in the ret_miss cycle keeps grant poison
  OLD_DRAIN_COUNT: false;          -- the drain count leaves out a reservation made in the ret_miss cycle
  OLD_REINSERT_LOOK_UP: false;     -- the re-insertion look-up reads the scoreboard without bypass
  OLD_REINSERT_WAIT: false;        -- the head of the re-insertion queue waits until its sources are clean
  OLD_FIRST_SELECT: false;         -- the first re-inserted select comes in the cycle after the update
  OLD_HEAD_WAIT: false;            -- a covered head with a source not ready waits, and never goes round

type
  port_t: 0..PORTS-1;
  ckpt_t: 0..CHECKPOINTS-1;
  op_t: 0..OPS-1;
  load_op_t: 0..LOADS-1;
  count_t: 0..OPS;
  entry_index_t: 0..ENTRIES-1;
  slot_index_t: 0..SLOTS-1;
  span_t: 0..SLOTS;
  reserved_t: 0..SLOTS + 1;
  lane_index_t: 0..LOAD_LANES-1;
  credit_t: 0..ENTRIES;

  class_t: enum { SINGLE, DOUBLE, TRIPLE, LOAD };
  tag_state_t: enum { NOT_READY, READY, LOAD_POISON, GRANT_POISON };
  restore_t: enum { NO_RESTORE, RESTORE_LATER, RESTORE_BOTH };
  load_status_t: enum { NO_LOAD, LOAD_WAIT, LOAD_MISSED };

  source_t: record
    valid: boolean;
    tag: op_t;
  end;

  program_t: record
    class: class_t;
    source: array[0..1] of source_t;
    ckpt: ckpt_t;
  end;

  lane_t: record
    valid: boolean;
    op: op_t;
  end;

  entry_t: record
    valid: boolean;
    granted: boolean;
    op: op_t;
    source: array[0..1] of tag_state_t;
  end;

  broadcast_t: record
    valid: boolean;
    tag: op_t;
    poison: boolean;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    poison: boolean;
  end;

  -- A slot stays live from its write until its op is selected again. Once
  -- read it is an entry of the re-insertion queue, with its sources.
  slot_t: record
    valid: boolean;
    op: op_t;
    covered: boolean;
    read: boolean;
    source: array[0..1] of tag_state_t;
  end;

  load_lane_t: record
    valid: boolean;
    op: load_op_t;
    poison: boolean;
  end;

  port_state_t: record
    lane: lane_t;
    entry: array[entry_index_t] of entry_t;
    bus: array[0..2] of broadcast_t;     -- grant bus in this cycle and the next two
    copy: broadcast_t;                    -- last cycle's grant bus, registered
    grant: stage_t;
    issue: stage_t;
    reserved: array[ckpt_t] of reserved_t;
    drain_reserved: array[ckpt_t] of reserved_t;
    space: span_t;
    defer: lane_t;
    slot: array[slot_index_t] of slot_t;
    head: slot_index_t;
    span: span_t;
    waited: 0..ROTATE_AFTER;              -- cycles the covered head has waited for a source
    rotated: boolean;                     -- the head went round last cycle
    credit: credit_t;
  end;

  block_t: record
    port: array[port_t] of port_state_t;
    scoreboard: array[op_t] of tag_state_t;
    load_pin: array[lane_index_t] of load_lane_t;
    load_slice: array[lane_index_t] of load_lane_t;
    miss_pin: boolean;
    miss_slice: boolean;
    restore_pin: restore_t;
    restore_slice: restore_t;
    defer_disable: boolean;
  end;

  -- checks only
  op_check_t: record
    live: boolean;
    port: port_t;
    cancelled: boolean;
    done: boolean;
    issued: boolean;
    reserved: boolean;
    deferred: boolean;
    covered: boolean;
    waiting: array[0..1] of boolean;
  end;

  held_t: record
    count: 0..HELD_DEPTH;
    op: array[0..HELD_DEPTH-1] of op_t;
  end;

var
  program: array[op_t] of program_t;
  block: block_t;
  check: array[op_t] of op_check_t;

  -- rename, execution, load unit and retire unit
  next_op: count_t;
  credits: array[port_t] of credit_t;
  held: array[port_t] of held_t;
  load: array[load_op_t] of load_status_t;
  misses: 0..MAX_MISSES;
  restores: 0..MAX_RESTORES;
  miss_due: boolean;
  dropped: restore_t;        -- a restore whose ops rename never sends again
  rounds: 0..MAX_ROUNDS;     -- rotations since an op last issued clean or a neighbour acted

-- program

function latency(k: op_t; poison: boolean): 0..3;
begin
  switch program[k].class
  case SINGLE: return 1;
  case DOUBLE: return 2;
  case TRIPLE: return 3;
  else
    if poison then return 1; else return 0; endif;
  endswitch;
end;

function restored(k: op_t; r: restore_t): boolean;
begin
  return r = RESTORE_BOTH | (r = RESTORE_LATER & program[k].ckpt = 1);
end;

-- op 1, when it is a load, returns on the lane of op 0 that it depends on
function lane_of(k: load_op_t): lane_index_t;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function is_load(k: op_t): boolean;
begin
  return program[k].class = LOAD;
end;

function source_ready(k: op_t; i: 0..1): boolean;
begin
  return !program[k].source[i].valid | check[program[k].source[i].tag].done;
end;

-- wakeup

-- an entry source seeing one broadcast
function wake(s: tag_state_t; poison: boolean; from_load: boolean): tag_state_t;
begin
  if !poison then
    if s = NOT_READY | !OLD_POISON_WAKE then return READY; endif;
    return s;
  endif;
  if s != NOT_READY then return s; endif;
  if from_load then return LOAD_POISON; endif;
  return GRANT_POISON;
end;

function on_load_lane(l: lane_index_t; tag: op_t; poison: boolean): boolean;
begin
  return block.load_slice[l].valid & block.load_slice[l].op = tag & block.load_slice[l].poison = poison;
end;

-- The buses that port p's sub-queue and re-insertion queue compare in this
-- cycle: its own grant bus, the other ports' registered copies and the
-- registered load lanes. Poison first, so that a clean broadcast wins.
function compare(s: tag_state_t; tag: op_t; p: port_t): tag_state_t;
var r: tag_state_t;
begin
  r := s;
  for pass: 0..1 do
    for q: port_t do
      if q = p then
        if block.port[q].bus[0].valid & block.port[q].bus[0].tag = tag & block.port[q].bus[0].poison = (pass = 0) then
          r := wake(r, pass = 0, false);
        endif;
      else
        if block.port[q].copy.valid & block.port[q].copy.tag = tag & block.port[q].copy.poison = (pass = 0) then
          r := wake(r, pass = 0, false);
        endif;
      endif;
    endfor;
    for l: lane_index_t do
      if on_load_lane(l, tag, pass = 0) then
        r := wake(r, pass = 0, true);
      endif;
    endfor;
  endfor;
  return r;
end;

-- Dispatch and re-insertion look-ups: the scoreboard, bypassed with every
-- raw grant bus, every copy and the load lanes of this cycle.
function look_up(tag: op_t; bypass: boolean): tag_state_t;
var r: tag_state_t;
begin
  r := block.scoreboard[tag];
  if !bypass then return r; endif;
  for pass: 0..1 do
    for q: port_t do
      if (block.port[q].bus[0].valid & block.port[q].bus[0].tag = tag & block.port[q].bus[0].poison = (pass = 0))
         | (block.port[q].copy.valid & block.port[q].copy.tag = tag & block.port[q].copy.poison = (pass = 0)) then
        if pass = 0 then r := GRANT_POISON; else r := READY; endif;
      endif;
    endfor;
    for l: lane_index_t do
      if on_load_lane(l, tag, pass = 0) then
        if pass = 0 then r := LOAD_POISON; else r := READY; endif;
      endif;
    endfor;
  endfor;
  return r;
end;

-- scoreboard update from the copies and the load lanes
function scoreboard_next(tag: op_t): tag_state_t;
var r: tag_state_t;
begin
  r := block.scoreboard[tag];
  for pass: 0..1 do
    for q: port_t do
      if block.port[q].copy.valid & block.port[q].copy.tag = tag & block.port[q].copy.poison = (pass = 0) then
        if pass = 0 then r := GRANT_POISON; else r := READY; endif;
      endif;
    endfor;
    for l: lane_index_t do
      if on_load_lane(l, tag, pass = 0) then
        if pass = 0 then r := LOAD_POISON; else r := READY; endif;
      endif;
    endfor;
  endfor;
  return r;
end;

-- select

function booked(p: port_t; l: 0..3): boolean;
begin
  if BREAK_BOOKING then return false; endif;
  if l = 1 then return block.port[p].bus[1].valid; endif;
  if l = 2 then return block.port[p].bus[2].valid; endif;
  return false;
end;

function reserved_total(p: port_t): 0..2 * SLOTS + 2;
var n: 0..2 * SLOTS + 2;
begin
  n := 0;
  for c: ckpt_t do n := n + block.port[p].reserved[c]; endfor;
  return n;
end;

function drain_active(p: port_t): boolean;
begin
  for c: ckpt_t do
    if block.port[p].drain_reserved[c] > 0 then return true; endif;
  endfor;
  for s: slot_index_t do
    if block.port[p].slot[s].valid then
      if block.port[p].slot[s].covered then return true; endif;
    endif;
  endfor;
  return false;
end;

-- The update cycle's select already sees the drain and the grant poison
-- cleared (cycle 2 after ret_miss at the pins).
function updating(): boolean;
begin
  return block.miss_slice & !OLD_FIRST_SELECT;
end;

function waits(s: tag_state_t): boolean;
begin
  return s = NOT_READY | (s = GRANT_POISON & updating() & !BREAK_GRANT_POISON_CLEAR);
end;

function requesting(p: port_t; e: entry_index_t): boolean;
var k: op_t; poison: boolean;
begin
  if !block.port[p].entry[e].valid | block.port[p].entry[e].granted then return false; endif;
  k := block.port[p].entry[e].op;
  for i: 0..1 do
    if waits(block.port[p].entry[e].source[i]) then return false; endif;
  endfor;
  poison := block.port[p].entry[e].source[0] != READY | block.port[p].entry[e].source[1] != READY;
  if booked(p, latency(k, poison)) then return false; endif;
  if poison then
    if block.defer_disable then return false; endif;
    if BREAK_SPACE_MARGIN then return block.port[p].space > 0; endif;
    return block.port[p].space > 1;
  endif;
  return true;
end;

-- re-insertion queue: the read slots from the head, in order

function queue_count(p: port_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_index_t do
    if block.port[p].slot[s].valid then
      if block.port[p].slot[s].read then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- the oldest live slot not yet read, or SLOTS
function next_read(p: port_t): 0..SLOTS;
var s: slot_index_t;
begin
  for d: 0..SLOTS-1 do
    if d < block.port[p].span then
      s := (block.port[p].head + d) % SLOTS;
      if block.port[p].slot[s].valid then
        if !block.port[p].slot[s].read then return s; endif;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function head_poisoned(p: port_t): boolean;
var s: slot_index_t;
begin
  s := block.port[p].head;
  return block.port[p].slot[s].source[0] != READY | block.port[p].slot[s].source[1] != READY;
end;

function head_covered(p: port_t): boolean;
var s: slot_index_t;
begin
  if block.port[p].span = 0 then return false; endif;
  s := block.port[p].head;
  return block.port[p].slot[s].read & (block.port[p].slot[s].covered | updating());
end;

function head_ready(p: port_t): boolean;
var s: slot_index_t;
begin
  s := block.port[p].head;
  return !waits(block.port[p].slot[s].source[0]) & !waits(block.port[p].slot[s].source[1]);
end;

-- A covered head that has waited ROTATE_AFTER cycles for a source goes round
-- poisoned, because its producer may have been re-deferred behind it.
function rotating(p: port_t): boolean;
begin
  if OLD_HEAD_WAIT | block.defer_disable then return false; endif;
  return head_covered(p) & !head_ready(p) & block.port[p].waited = ROTATE_AFTER;
end;

-- The covered head of the queue takes the select once no source is waiting
-- for a broadcast, poisoned or not.
function reinsert_requesting(p: port_t): boolean;
begin
  if rotating(p) then return true; endif;
  if !head_covered(p) | !head_ready(p) then return false; endif;
  if head_poisoned(p) then
    if BREAK_REDEFER_SPACE & block.port[p].space < 2 then return false; endif;
    return !OLD_REINSERT_WAIT & !block.defer_disable;
  endif;
  return true;
end;

-- queues of the neighbours

procedure held_push(p: port_t; k: op_t);
begin
  assert held[p].count < HELD_DEPTH "execution holds too many deferrals";
  held[p].op[held[p].count] := k;
  held[p].count := held[p].count + 1;
end;

procedure held_pop(p: port_t);
begin
  for i: 0..HELD_DEPTH-2 do
    if i + 1 < held[p].count then held[p].op[i] := held[p].op[i + 1]; endif;
  endfor;
  held[p].count := held[p].count - 1;
  undefine held[p].op[held[p].count];
end;

procedure held_purge(p: port_t; r: restore_t);
var kept: held_t;
begin
  undefine kept;
  kept.count := 0;
  for i: 0..HELD_DEPTH-1 do
    if i < held[p].count then
      if !restored(held[p].op[i], r) then
        kept.op[kept.count] := held[p].op[i];
        kept.count := kept.count + 1;
      endif;
    endif;
  endfor;
  held[p] := kept;
end;

-- canonical form: the age matrix orders entries by age, so their places do
-- not matter

procedure sort_entries(var s: port_state_t);
var t: entry_t;
begin
  for pass: 0..ENTRIES-1 do
    for e: 0..ENTRIES-2 do
      if !s.entry[e].valid & s.entry[e + 1].valid then
        t := s.entry[e]; s.entry[e] := s.entry[e + 1]; s.entry[e + 1] := t;
      elsif s.entry[e].valid & s.entry[e + 1].valid then
        if s.entry[e].op > s.entry[e + 1].op then
          t := s.entry[e]; s.entry[e] := s.entry[e + 1]; s.entry[e + 1] := t;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure clear_broadcast(var b: broadcast_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

-- buffer pointers move over slots that a restore or a select cleared
procedure trim(var s: port_state_t);
begin
  while s.span > 0 & !s.slot[(s.head + s.span - 1) % SLOTS].valid do
    clear_slot(s.slot[(s.head + s.span - 1) % SLOTS]);
    s.span := s.span - 1;
  endwhile;
  while s.span > 0 & !s.slot[s.head].valid do
    s.head := (s.head + 1) % SLOTS;
    s.span := s.span - 1;
  endwhile;
  if s.span = 0 then s.head := 0; endif;
end;

-- reserved at a poisoned select or written in a bank pair
function parked(k: op_t): boolean;
begin
  return check[k].live & (check[k].reserved | check[k].deferred);
end;

procedure clear_check(k: op_t);
begin
  undefine check[k];
  check[k].live := false;
end;

function outside_work(): boolean;
begin
  if miss_due then return true; endif;
  for p: port_t do
    if held[p].count > 0 then return true; endif;
    if next_op < OPS & credits[p] > 0 then
      if !restored(next_op, dropped) then return true; endif;
    endif;
  endfor;
  for j: load_op_t do
    if load[j] != NO_LOAD then return true; endif;
  endfor;
  return false;
end;

-- one core_clk cycle

procedure cycle(dispatch: 0..3; load_event: array[load_op_t] of 0..2;
                deferral: array[port_t] of boolean; miss: boolean; restore: restore_t);
var
  next: block_t;
  winner: op_t;
  found: boolean;
  from_reinsert: boolean;
  position: 0..ENTRIES;
  poison: boolean;
  l: 0..3;
  d: 0..2;
  c: ckpt_t;
  k: op_t;
  s: slot_index_t;
  target: 0..SLOTS;
  read: boolean;
  new_reservation: array[port_t] of boolean;
  reserved_op: array[port_t] of op_t;
  lane_port: port_t;
  freed: array[port_t] of credit_t;
  apply_restore: restore_t;
  apply_miss: boolean;
  rollback: count_t;
  lane: lane_index_t;
begin
  next := block;
  apply_restore := block.restore_slice;
  apply_miss := block.miss_slice;

  for p: port_t do
    new_reservation[p] := false;
    freed[p] := 0;

    -- grant bus shift and registered copy
    next.port[p].copy := block.port[p].bus[0];
    next.port[p].bus[0] := block.port[p].bus[1];
    next.port[p].bus[1] := block.port[p].bus[2];
    clear_broadcast(next.port[p].bus[2]);

    -- entries granted last cycle are freed
    for e: entry_index_t do
      if block.port[p].entry[e].valid & block.port[p].entry[e].granted then
        undefine next.port[p].entry[e];
        next.port[p].entry[e].valid := false;
        freed[p] := freed[p] + 1;
      endif;
    endfor;

    -- wakeup in the sub-queue
    for e: entry_index_t do
      if block.port[p].entry[e].valid & !block.port[p].entry[e].granted then
        k := block.port[p].entry[e].op;
        for i: 0..1 do
          if program[k].source[i].valid then
            next.port[p].entry[e].source[i] := compare(block.port[p].entry[e].source[i], program[k].source[i].tag, p);
          endif;
        endfor;
      endif;
    endfor;

    -- wakeup in the re-insertion queue
    for s2: slot_index_t do
      if block.port[p].slot[s2].valid & block.port[p].slot[s2].read then
        k := block.port[p].slot[s2].op;
        for i: 0..1 do
          if program[k].source[i].valid then
            next.port[p].slot[s2].source[i] := compare(block.port[p].slot[s2].source[i], program[k].source[i].tag, p);
          endif;
        endfor;
      endif;
    endfor;

    -- wait counter of the covered head
    next.port[p].rotated := rotating(p);
    if !head_covered(p) | rotating(p) then
      next.port[p].waited := 0;
    elsif head_ready(p) then
      next.port[p].waited := 0;
    elsif block.port[p].waited < ROTATE_AFTER then
      next.port[p].waited := block.port[p].waited + 1;
    endif;

    -- select: the head of the re-insertion queue first while the drain
    -- covers it
    found := false;
    from_reinsert := false;
    position := ENTRIES;
    if reinsert_requesting(p) then
      found := true;
      from_reinsert := true;
      s := block.port[p].head;
      winner := block.port[p].slot[s].op;
      poison := head_poisoned(p) | rotating(p);
    endif;
    if !found then
      for e: entry_index_t do
        if requesting(p, e) then
          if !found then
            found := true;
            winner := block.port[p].entry[e].op;
            position := e;
          elsif block.port[p].entry[e].op < winner then
            winner := block.port[p].entry[e].op;
            position := e;
          endif;
        endif;
      endfor;
      if found then
        poison := block.port[p].entry[position].source[0] != READY
                  | block.port[p].entry[position].source[1] != READY;
      endif;
    endif;

    if found then
      k := winner;
      next.port[p].grant.valid := true;
      next.port[p].grant.op := k;
      next.port[p].grant.poison := poison;

      -- A re-inserted op is never masked. It books the first free cycle
      -- from the one its class needs, and s + 3 is always free.
      l := latency(k, poison);
      if from_reinsert & rotating(p) then
        l := 0;
        cover "a waiting head is rotated" true;
        -- A deferral or load result that a neighbour still holds is progress
        -- to come, so rotations are counted only once the neighbours are idle.
        if !outside_work() then
          if rounds = MAX_ROUNDS then error "the drain goes round without progress"; endif;
          rounds := rounds + 1;
        endif;
      endif;
      if l > 0 then
        d := l - 1;
        if from_reinsert then
          while d < 2 & next.port[p].bus[d].valid do d := d + 1; endwhile;
          cover "a re-inserted op broadcasts later than its class" d > l - 1;
        endif;
        assert !next.port[p].bus[d].valid "two broadcasts booked on one grant bus cycle";
        next.port[p].bus[d].valid := true;
        next.port[p].bus[d].tag := k;
        next.port[p].bus[d].poison := poison;
      endif;

      -- checks: one issue from the sub-queue, then one for each covering
      -- ret_miss
      if from_reinsert then
        if !check[k].cancelled then
          assert check[k].deferred & (check[k].covered | updating()) "op re-inserted without a covering ret_miss";
        endif;
        check[k].deferred := false;
        clear_slot(next.port[p].slot[s]);
      else
        assert check[k].cancelled | (!check[k].issued & !check[k].reserved & !check[k].deferred)
          "op selected twice from its sub-queue";
        next.port[p].entry[position].granted := true;
      endif;

      if poison then
        c := program[k].ckpt;
        if !(BREAK_REDEFER_RESERVATION & from_reinsert) then
          next.port[p].reserved[c] := block.port[p].reserved[c] + 1;
        endif;
        new_reservation[p] := true;
        reserved_op[p] := k;
        check[k].reserved := true;
        check[k].covered := false;
        for i: 0..1 do
          if from_reinsert then
            check[k].waiting[i] := block.port[p].slot[s].source[i] != READY;
          else
            check[k].waiting[i] := block.port[p].entry[position].source[i] != READY;
          endif;
          if !check[k].waiting[i] & !check[k].cancelled then
            assert source_ready(k, i) "captured operand is not the producer's value";
          endif;
        endfor;
        if from_reinsert then
          cover "a re-inserted op issues poisoned while its load is outstanding"
            exists j: load_op_t do load[j] = LOAD_MISSED end;
        endif;
      else
        for i: 0..1 do
          assert check[k].cancelled | source_ready(k, i) "op issued clean before its producer";
        endfor;
        assert check[k].cancelled | !check[k].issued "op issued clean twice";
        check[k].issued := true;
        rounds := 0;
        undefine check[k].waiting;
        undefine check[k].covered;
        if program[k].class != LOAD & !check[k].cancelled then check[k].done := true; endif;
      endif;
    else
      clear_stage(next.port[p].grant);
    endif;

    -- payload read into the issue register
    next.port[p].issue := block.port[p].grant;

    -- deferral input register into the bank pair, and the background read
    target := next_read(p);
    read := target < SLOTS & queue_count(p) < REINSERT_DEPTH;
    if block.port[p].defer.valid then
      k := block.port[p].defer.op;
      c := program[k].ckpt;
      if !check[k].reserved | block.port[p].reserved[c] = 0 then error "deferral without a reservation"; endif;
      if block.port[p].span = SLOTS then error "deferral into a full bank pair"; endif;
      s := (block.port[p].head + block.port[p].span) % SLOTS;
      if block.port[p].slot[s].valid then error "the tail overwrites a live slot"; endif;
      if read & (s % 2) = (target % 2) then read := false; endif;
      undefine next.port[p].slot[s];
      next.port[p].slot[s].valid := true;
      next.port[p].slot[s].op := k;
      next.port[p].slot[s].read := false;
      next.port[p].slot[s].covered := block.port[p].drain_reserved[c] > 0;
      next.port[p].span := next.port[p].span + 1;
      next.port[p].reserved[c] := next.port[p].reserved[c] - 1;
      if block.port[p].drain_reserved[c] > 0 then
        assert check[k].covered "drain count and drained ops disagree";
        next.port[p].drain_reserved[c] := block.port[p].drain_reserved[c] - 1;
      else
        assert !check[k].covered "drain count and drained ops disagree";
      endif;
      check[k].reserved := false;
      check[k].deferred := true;
    endif;
    undefine next.port[p].defer;
    next.port[p].defer.valid := false;

    if read then
      k := block.port[p].slot[target].op;
      next.port[p].slot[target].read := true;
      for i: 0..1 do
        if check[k].waiting[i] then
          next.port[p].slot[target].source[i] :=
            look_up(program[k].source[i].tag, !OLD_REINSERT_LOOK_UP);
        else
          next.port[p].slot[target].source[i] := READY;
        endif;
      endfor;
    endif;

    -- lane register into the sub-queue
    if block.port[p].lane.valid then
      k := block.port[p].lane.op;
      position := ENTRIES;
      for e: entry_index_t do
        if !next.port[p].entry[e].valid then position := e; endif;
      endfor;
      if position = ENTRIES then error "lane without a free entry"; endif;
      next.port[p].entry[position].valid := true;
      next.port[p].entry[position].granted := false;
      next.port[p].entry[position].op := k;
      for i: 0..1 do
        if !program[k].source[i].valid then
          next.port[p].entry[position].source[i] := READY;
        else
          next.port[p].entry[position].source[i] := look_up(program[k].source[i].tag, true);
          -- older lane of the same group
          for q: port_t do
            if block.port[q].lane.valid then
              if block.port[q].lane.op = program[k].source[i].tag then
                next.port[p].entry[position].source[i] := NOT_READY;
              endif;
            endif;
          endfor;
        endif;
      endfor;
      undefine next.port[p].lane;
      next.port[p].lane.valid := false;
    endif;
  endfor;

  -- scoreboard from the copies and the load lanes, then new destinations
  for t: op_t do
    next.scoreboard[t] := scoreboard_next(t);
  endfor;

  -- ret_miss applied
  if apply_miss then
    for t: op_t do
      if next.scoreboard[t] = GRANT_POISON & !BREAK_GRANT_POISON_CLEAR then
        next.scoreboard[t] := NOT_READY;
      endif;
    endfor;
    for p: port_t do
      cover "a ret_miss comes while a drain runs" drain_active(p);
      for e: entry_index_t do
        if next.port[p].entry[e].valid & !BREAK_GRANT_POISON_CLEAR then
          if OLD_MISS_LOOK_UP & block.port[p].lane.valid then
            if next.port[p].entry[e].op != block.port[p].lane.op then
              for i: 0..1 do
                if next.port[p].entry[e].source[i] = GRANT_POISON then
                  next.port[p].entry[e].source[i] := NOT_READY;
                endif;
              endfor;
            endif;
          else
            for i: 0..1 do
              if next.port[p].entry[e].source[i] = GRANT_POISON then
                next.port[p].entry[e].source[i] := NOT_READY;
              endif;
            endfor;
          endif;
        endif;
      endfor;
      if !OLD_POISON_BROADCAST then
        for d2: 0..2 do
          if next.port[p].bus[d2].valid & next.port[p].bus[d2].poison then
            clear_broadcast(next.port[p].bus[d2]);
          endif;
        endfor;
        if next.port[p].copy.valid & next.port[p].copy.poison then
          clear_broadcast(next.port[p].copy);
        endif;
      endif;
      for c2: ckpt_t do
        next.port[p].drain_reserved[c2] := next.port[p].reserved[c2];
        if OLD_DRAIN_COUNT & new_reservation[p] then
          if program[reserved_op[p]].ckpt = c2 then
            next.port[p].drain_reserved[c2] := next.port[p].reserved[c2] - 1;
          endif;
        endif;
      endfor;
      for s2: slot_index_t do
        if next.port[p].slot[s2].valid then
          next.port[p].slot[s2].covered := true;
          if next.port[p].slot[s2].read & !BREAK_GRANT_POISON_CLEAR then
            for i: 0..1 do
              if next.port[p].slot[s2].source[i] = GRANT_POISON then
                next.port[p].slot[s2].source[i] := NOT_READY;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endfor;
    for t: op_t do
      if check[t].live then
        if check[t].reserved | check[t].deferred then
          check[t].covered := true;
          if OLD_DRAIN_COUNT & check[t].reserved & new_reservation[check[t].port] then
            if reserved_op[check[t].port] = t then check[t].covered := false; endif;
          endif;
        endif;
      endif;
    endfor;
  endif;

  for p: port_t do
    if block.port[p].lane.valid then
      next.scoreboard[block.port[p].lane.op] := NOT_READY;
    endif;
  endfor;

  -- a rotation in the last cycle covers its whole pair again, as a ret_miss
  -- does, because the rotated op is written behind ops it did not cover
  for p: port_t do
    if block.port[p].rotated then
      for c2: ckpt_t do
        next.port[p].drain_reserved[c2] := next.port[p].reserved[c2];
      endfor;
      for s2: slot_index_t do
        if next.port[p].slot[s2].valid then next.port[p].slot[s2].covered := true; endif;
      endfor;
      for t: op_t do
        if check[t].live then
          if check[t].port = p & (check[t].reserved | check[t].deferred) then check[t].covered := true; endif;
        endif;
      endfor;
    endif;
  endfor;

  -- restore applied: everything of the checkpoint, including what moves in
  -- this cycle
  if apply_restore != NO_RESTORE then
    for p: port_t do
      for e: entry_index_t do
        if next.port[p].entry[e].valid then
          if restored(next.port[p].entry[e].op, apply_restore) then
            undefine next.port[p].entry[e];
            next.port[p].entry[e].valid := false;
            freed[p] := freed[p] + 1;
          endif;
        endif;
      endfor;
      for d2: 0..2 do
        if next.port[p].bus[d2].valid then
          if restored(next.port[p].bus[d2].tag, apply_restore) then clear_broadcast(next.port[p].bus[d2]); endif;
        endif;
      endfor;
      if next.port[p].copy.valid then
        if restored(next.port[p].copy.tag, apply_restore) then clear_broadcast(next.port[p].copy); endif;
      endif;
      if next.port[p].grant.valid then
        if restored(next.port[p].grant.op, apply_restore) then clear_stage(next.port[p].grant); endif;
      endif;
      if next.port[p].issue.valid then
        if restored(next.port[p].issue.op, apply_restore) then clear_stage(next.port[p].issue); endif;
      endif;
      for s2: slot_index_t do
        if next.port[p].slot[s2].valid then
          if restored(next.port[p].slot[s2].op, apply_restore) then
            next.port[p].slot[s2].valid := false;
          endif;
        endif;
      endfor;
      for c2: ckpt_t do
        if apply_restore = RESTORE_BOTH | c2 = 1 then
          next.port[p].reserved[c2] := 0;
          next.port[p].drain_reserved[c2] := 0;
        endif;
      endfor;
    endfor;
    for t: op_t do
      if check[t].live then
        if restored(t, apply_restore) then
          assert check[t].cancelled "restore clears an op it did not cancel";
          clear_check(t);
        endif;
      endif;
    endfor;
  endif;

  for p: port_t do
    -- A slot cleared by a select or a restore inside the span stays a hole
    -- until the head or the tail reaches it.
    for s2: slot_index_t do
      if !next.port[p].slot[s2].valid then clear_slot(next.port[p].slot[s2]); endif;
    endfor;
    trim(next.port[p]);
    sort_entries(next.port[p]);

    -- registered free space, one cycle behind
    next.port[p].space := SLOTS - block.port[p].span - reserved_total(p);
    next.port[p].credit := freed[p];
  endfor;

  -- execution takes the issue ports
  for p: port_t do
    if block.port[p].issue.valid then
      k := block.port[p].issue.op;
      if check[k].live then
        if !check[k].cancelled then
          if block.port[p].issue.poison then
            held_push(p, k);
          elsif program[k].class = LOAD then
            load[k] := LOAD_WAIT;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- neighbours' inputs presented in this cycle
  next.load_slice := block.load_pin;
  for n: lane_index_t do
    undefine next.load_pin[n];
    next.load_pin[n].valid := false;
  endfor;
  for j: load_op_t do
    if load_event[j] != 0 then
      lane := lane_of(j);
      next.load_pin[lane].valid := true;
      next.load_pin[lane].op := j;
      if load[j] = LOAD_WAIT & load_event[j] = 1 then
        next.load_pin[lane].poison := false;
        check[j].done := true;
        load[j] := NO_LOAD;
      elsif load[j] = LOAD_WAIT then
        next.load_pin[lane].poison := true;
        misses := misses + 1;
        load[j] := LOAD_MISSED;
      else
        cover "load A returns first, with the consumers of both misses deferred"
          j = 2 & load[0] = LOAD_MISSED & parked(1) & parked(3);
        cover "load B returns first, with the consumers of both misses deferred"
          j = 0 & load[2] = LOAD_MISSED & parked(1) & parked(3);
        next.load_pin[lane].poison := false;
        check[j].done := true;
        load[j] := NO_LOAD;
        miss_due := true;
      endif;
    endif;
  endfor;

  next.miss_slice := block.miss_pin;
  next.miss_pin := miss;
  if miss then miss_due := false; endif;

  for p: port_t do
    if deferral[p] then
      next.port[p].defer.valid := true;
      next.port[p].defer.op := held[p].op[0];
      held_pop(p);
    endif;
  endfor;

  for p: port_t do
    credits[p] := credits[p] + block.port[p].credit;
  endfor;
  if dispatch != 0 then
    for n: 0..1 do
      if n = 0 | dispatch >= 3 then
        k := next_op;
        if dispatch = 1 | (dispatch = 3 & n = 0) then
          lane_port := 0;
        else
          lane_port := 1;
        endif;
        undefine check[k];
        check[k].live := true;
        check[k].port := lane_port;
        check[k].cancelled := false;
        check[k].done := false;
        check[k].issued := false;
        check[k].reserved := false;
        check[k].deferred := false;
        next.port[lane_port].lane.valid := true;
        next.port[lane_port].lane.op := k;
        credits[lane_port] := credits[lane_port] - 1;
        next_op := next_op + 1;
      endif;
    endfor;
  endif;

  next.restore_slice := block.restore_pin;
  next.restore_pin := restore;
  if restore != NO_RESTORE then
    restores := restores + 1;
    rollback := OPS;
    for t: op_t do
      if restored(t, restore) then
        if t < rollback then rollback := t; endif;
        if check[t].live then
          check[t].cancelled := true;
          check[t].done := false;
          if t < LOADS then load[t] := NO_LOAD; endif;
        endif;
      endif;
    endfor;
    for p: port_t do held_purge(p, restore); endfor;
    if RESEND_AFTER_RESTORE then
      if rollback < next_op then next_op := rollback; endif;
    else
      dropped := restore;
    endif;
  endif;

  block := next;
end;

-- what the neighbours may present in a cycle

-- dispatch: 0 none, 1 next op to port 0, 2 next op to port 1, 3 next two
-- ops to ports 0 and 1. The ports are alike, so the older lane of a pair
-- always goes to port 0.
-- An op of a restored checkpoint at the pins one cycle after the restore
-- would be cancelled too, so rename sends the new path from cycle 2 on.
function held_off(k: op_t): boolean;
begin
  return restored(k, block.restore_pin) | restored(k, dropped);
end;

function dispatch_allowed(dispatch: 0..3): boolean;
begin
  switch dispatch
  case 0: return true;
  case 1, 2:
    return next_op < OPS & credits[dispatch - 1] > 0 & !held_off(next_op);
  else
    return next_op + 1 < OPS & credits[0] > 0 & credits[1] > 0
           & !held_off(next_op) & !held_off(next_op + 1);
  endswitch;
end;

-- event: 0 none, 1 clean data (a hit, or the memory return of a miss), 2 a miss
function load_allowed(k: load_op_t; event: 0..2): boolean;
begin
  if event = 0 then return true; endif;
  if program[k].class != LOAD | load[k] = NO_LOAD then return false; endif;
  if load[k] = LOAD_WAIT then return event = 1 | misses < MAX_MISSES; endif;
  return load[k] = LOAD_MISSED & event = 1;
end;

function loads_allowed(load0: 0..2; load1: 0..2; load2: 0..2): boolean;
var misses_now: 0..3;
begin
  if !load_allowed(0, load0) | !load_allowed(1, load1) | !load_allowed(2, load2) then return false; endif;
  misses_now := 0;
  if load0 = 2 then misses_now := misses_now + 1; endif;
  if load1 = 2 then misses_now := misses_now + 1; endif;
  if load2 = 2 then misses_now := misses_now + 1; endif;
  return misses + misses_now <= MAX_MISSES;
end;

function memory_return_now(load0: 0..2; load1: 0..2; load2: 0..2): boolean;
begin
  return (load0 = 1 & load[0] = LOAD_MISSED) | (load1 = 1 & load[1] = LOAD_MISSED)
         | (load2 = 1 & load[2] = LOAD_MISSED);
end;

-- From the cycle a restore is presented, execution and the load unit send
-- nothing for the ops it cancels.
-- The retire unit restores only in the program whose op 3 re-defers behind
-- op 1, and only while an op of the checkpoint is reserved or in its bank
-- pair, to keep the run within its time.
function restore_window(r: restore_t): boolean;
begin
  if r = NO_RESTORE then return true; endif;
  if program[1].class != TRIPLE | !program[3].source[1].valid then return false; endif;
  for k: op_t do
    if restored(k, r) & parked(k) then
      if !check[k].cancelled then return true; endif;
    endif;
  endfor;
  return false;
end;

function neighbours_stop(restore: restore_t; load0: 0..2; load1: 0..2; load2: 0..2;
                         defer0: boolean; defer1: boolean): boolean;
begin
  if restore = NO_RESTORE then return true; endif;
  if load0 != 0 & restored(0, restore) then return false; endif;
  if load1 != 0 & restored(1, restore) then return false; endif;
  if load2 != 0 & restored(2, restore) then return false; endif;
  if defer0 then
    if restored(held[0].op[0], restore) then return false; endif;
  endif;
  if defer1 then
    if restored(held[1].op[0], restore) then return false; endif;
  endif;
  return true;
end;

function complete(): boolean;
begin
  for k: op_t do
    if restored(k, dropped) then
      if check[k].live then return false; endif;
    elsif k >= next_op | !check[k].live | check[k].cancelled | !check[k].done then
      return false;
    endif;
  endfor;
  for p: port_t do
    if credits[p] != ENTRIES then return false; endif;
  endfor;
  return true;
end;

-- A covered head that waits while a covered op behind it could go, and
-- nothing but a miss still outstanding can move it.
function drain_held(): boolean;
var s: slot_index_t;
begin
  if miss_due then return false; endif;
  for p: port_t do
    if held[p].count > 0 then return false; endif;
  endfor;
  for j: load_op_t do
    if load[j] = LOAD_WAIT then return false; endif;
  endfor;
  for p: port_t do
    if block.port[p].span > 1 then
      if block.port[p].slot[block.port[p].head].valid & block.port[p].slot[block.port[p].head].covered then
        for d: 1..SLOTS-1 do
          if d < block.port[p].span then
            s := (block.port[p].head + d) % SLOTS;
            if block.port[p].slot[s].valid & block.port[p].slot[s].covered & block.port[p].slot[s].read then
              if block.port[p].slot[s].source[0] != NOT_READY & block.port[p].slot[s].source[1] != NOT_READY then
                return true;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return false;
end;

-- checks

function entries_used(p: port_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_index_t do
    if block.port[p].entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function lanes_used(p: port_t): credit_t;
begin
  if block.port[p].lane.valid then return 1; endif;
  return 0;
end;

function holding(p: port_t; c: ckpt_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: op_t do
    if check[k].live then
      if check[k].reserved & check[k].port = p & program[k].ckpt = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- place of an op in its port's bank pair, from head to tail
function fifo_position(p: port_t; k: op_t): 0..SLOTS;
begin
  for d: 0..SLOTS-1 do
    if d < block.port[p].span then
      if block.port[p].slot[(block.port[p].head + d) % SLOTS].valid
         & block.port[p].slot[(block.port[p].head + d) % SLOTS].op = k then
        return d;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function deferred_uncovered(k: op_t): boolean;
begin
  if !check[k].live then return false; endif;
  if check[k].cancelled then return false; endif;
  -- a rotation covers its pair at the end of the next cycle
  if block.port[check[k].port].rotated then return false; endif;
  return (check[k].reserved | check[k].deferred) & !check[k].covered;
end;

function miss_outstanding(): boolean;
begin
  if miss_due | block.miss_pin | block.miss_slice then return true; endif;
  for j: load_op_t do
    if load[j] = LOAD_MISSED then return true; endif;
  endfor;
  return false;
end;

-- port symmetry: port 0 is kept as the busier one by a simple count

function port_weight(p: port_t): 0..1023;
begin
  return entries_used(p) * 128 + block.port[p].span * 32 + credits[p] * 8 + held[p].count * 2
         + queue_count(p);
end;

procedure swap_ports();
var saved_port: port_state_t; saved_credit: credit_t; saved_held: held_t;
begin
  if !SWAP_PORTS | port_weight(0) >= port_weight(1) then return; endif;
  saved_port := block.port[0];
  block.port[0] := block.port[1];
  block.port[1] := saved_port;
  saved_credit := credits[0];
  credits[0] := credits[1];
  credits[1] := saved_credit;
  saved_held := held[0];
  held[0] := held[1];
  held[1] := saved_held;
  for k: op_t do
    if check[k].live then check[k].port := 1 - check[k].port; endif;
  endfor;
end;

-- start: one program for each variant

-- Load B (op 0) misses and op 1 is deferred on it. Load A (op 2) misses and
-- op 3 is deferred on it, so in one bank pair op 3 stands behind op 1.
ruleset first: 0..1; last: 0..1 do
startstate "program"
begin
  undefine program;
  for k: op_t do
    program[k].class := SINGLE;
    program[k].source[0].valid := false;
    program[k].source[1].valid := false;
    if k < 3 then program[k].ckpt := 0; else program[k].ckpt := 1; endif;
  endfor;

  -- load B, then a three-cycle op or a load on its value
  program[0].class := LOAD;
  if first = 0 then program[1].class := TRIPLE; else program[1].class := LOAD; endif;
  program[1].source[0].valid := true;
  program[1].source[0].tag := 0;

  -- load A, then an op on it alone or on it and op 1
  program[2].class := LOAD;
  program[3].source[0].valid := true;
  program[3].source[0].tag := 2;
  if last = 1 then
    program[3].source[1].valid := true;
    program[3].source[1].tag := 1;
  endif;

  undefine block;
  for p: port_t do
    undefine block.port[p].lane;
    block.port[p].lane.valid := false;
    for e: entry_index_t do block.port[p].entry[e].valid := false; endfor;
    for d: 0..2 do block.port[p].bus[d].valid := false; endfor;
    block.port[p].copy.valid := false;
    block.port[p].grant.valid := false;
    block.port[p].issue.valid := false;
    for c: ckpt_t do
      block.port[p].reserved[c] := 0;
      block.port[p].drain_reserved[c] := 0;
    endfor;
    block.port[p].space := SLOTS;
    block.port[p].defer.valid := false;
    for s: slot_index_t do block.port[p].slot[s].valid := false; endfor;
    block.port[p].head := 0;
    block.port[p].span := 0;
    block.port[p].waited := 0;
    block.port[p].rotated := false;
    block.port[p].credit := 0;
    credits[p] := ENTRIES;
    held[p].count := 0;
    undefine held[p].op;
  endfor;
  for k: op_t do
    block.scoreboard[k] := NOT_READY;
    clear_check(k);
  endfor;
  for j: load_op_t do
    load[j] := NO_LOAD;
  endfor;
  for n: lane_index_t do
    block.load_pin[n].valid := false;
    block.load_slice[n].valid := false;
  endfor;
  block.miss_pin := false;
  block.miss_slice := false;
  block.restore_pin := NO_RESTORE;
  block.restore_slice := NO_RESTORE;
  block.defer_disable := false;
  next_op := 0;
  misses := 0;
  restores := 0;
  miss_due := false;
  dropped := NO_RESTORE;
  rounds := 0;
end;
endruleset;

-- one rule for each cycle, over every input the neighbours may present

-- Lane 0 carries load B (event 1 clean, 2 miss) and op 1 when it is a load
-- (3 clean, 4 miss), and lane 1 carries load A (1 clean, 2 miss).
function lane_event(lane0: 0..4; lane1: 0..2; k: load_op_t): 0..2;
begin
  if k = 2 then return lane1; endif;
  if k = 0 & lane0 <= 2 then return lane0; endif;
  if k = 1 & lane0 > 2 then return lane0 - 2; endif;
  return 0;
end;

ruleset dispatch: 0..3; lane0: 0..4; lane1: 0..2; defer0: boolean; defer1: boolean;
        miss: boolean; restore: restore_t do
rule "cycle"
  (restore = NO_RESTORE | (restores < MAX_RESTORES & (restore != RESTORE_BOTH | RESTORE_BOTH_RUNS)))
  & (!defer0 | held[0].count > 0) & (!defer1 | held[1].count > 0)
  & (lane0 = 0 | (lane0 <= 2 & load[0] != NO_LOAD) | (lane0 > 2 & load[1] != NO_LOAD))
  & (lane1 = 0 | load[2] != NO_LOAD)
  & (dispatch = 0 | next_op < OPS)
  & (!miss | miss_due | load[0] = LOAD_MISSED | load[1] = LOAD_MISSED | load[2] = LOAD_MISSED)
  & dispatch_allowed(dispatch)
  & restore_window(restore)
  & loads_allowed(lane_event(lane0, lane1, 0), lane_event(lane0, lane1, 1), lane_event(lane0, lane1, 2))
  & (!miss | miss_due
     | memory_return_now(lane_event(lane0, lane1, 0), lane_event(lane0, lane1, 1), lane_event(lane0, lane1, 2)))
  & neighbours_stop(restore, lane_event(lane0, lane1, 0), lane_event(lane0, lane1, 1),
                    lane_event(lane0, lane1, 2), defer0, defer1)
==>
var
  load_event: array[load_op_t] of 0..2;
  deferral: array[port_t] of boolean;
  before: block_t;
  idle: boolean;
begin
  for j: load_op_t do
    load_event[j] := lane_event(lane0, lane1, j);
  endfor;
  deferral[0] := defer0;
  deferral[1] := defer1;
  idle := dispatch = 0 & lane0 = 0 & lane1 = 0 & !defer0 & !defer1 & !miss & restore = NO_RESTORE;
  if dispatch != 0 | lane0 != 0 | lane1 != 0 | miss | restore != NO_RESTORE then rounds := 0; endif;
  if idle then
    before := block;
  endif;
  cycle(dispatch, load_event, deferral, miss, restore);
  if idle then
    if block = before then
      if !outside_work() & !complete() then
        error "deadlock: nothing moves and no neighbour has work";
      endif;
      if drain_held() then
        error "a drain holds a ready op behind a miss that is still outstanding";
      endif;
    endif;
  endif;
  swap_ports();
end;
endruleset;

-- ownership

invariant "credits are conserved"
  forall p: port_t do
    credits[p] + block.port[p].credit + lanes_used(p) + entries_used(p) = ENTRIES
  end;

invariant "reservation counters match the ops that hold them"
  forall p: port_t do forall c: ckpt_t do
    block.port[p].reserved[c] = holding(p, c)
  end end;

invariant "reserved and written slots fit the bank pair"
  forall p: port_t do block.port[p].span + reserved_total(p) <= SLOTS end;

invariant "the bank pair head and tail are on valid slots"
  forall p: port_t do
    block.port[p].span > 0 ->
      (block.port[p].slot[block.port[p].head].valid
       & block.port[p].slot[(block.port[p].head + block.port[p].span - 1) % SLOTS].valid)
  end;

invariant "a slot is covered exactly when its op is"
  forall p: port_t do forall s: slot_index_t do
    block.port[p].slot[s].valid ->
      (check[block.port[p].slot[s].op].deferred
       & block.port[p].slot[s].covered = check[block.port[p].slot[s].op].covered)
  end end;

-- every table entry belongs to an op that is still live, so a restore has
-- cleared all of its own ops once it is applied
function holds_dead_op(p: port_t): boolean;
begin
  if block.port[p].lane.valid then
    if !check[block.port[p].lane.op].live then return true; endif;
  endif;
  for e: entry_index_t do
    if block.port[p].entry[e].valid then
      if !check[block.port[p].entry[e].op].live then return true; endif;
    endif;
  endfor;
  for d: 0..2 do
    if block.port[p].bus[d].valid then
      if !check[block.port[p].bus[d].tag].live then return true; endif;
    endif;
  endfor;
  if block.port[p].copy.valid then
    if !check[block.port[p].copy.tag].live then return true; endif;
  endif;
  if block.port[p].grant.valid then
    if !check[block.port[p].grant.op].live then return true; endif;
  endif;
  if block.port[p].issue.valid then
    if !check[block.port[p].issue.op].live then return true; endif;
  endif;
  if block.port[p].defer.valid then
    if !check[block.port[p].defer.op].live then return true; endif;
  endif;
  for s: slot_index_t do
    if block.port[p].slot[s].valid then
      if !check[block.port[p].slot[s].op].live then return true; endif;
    endif;
  endfor;
  for i: 0..HELD_DEPTH-1 do
    if i < held[p].count then
      if !check[held[p].op[i]].live then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "a restore leaves nothing of its ops behind"
  forall p: port_t do !holds_dead_op(p) end;

-- order

-- A re-deferred producer goes to the tail. A consumer still ahead of it must
-- follow: with a poisoned source it re-defers, and a covered one that waits
-- goes round.
function follows(b: op_t; i: 0..1; a: op_t; p: port_t): boolean;
var s: slot_index_t;
begin
  s := (block.port[p].head + fifo_position(p, b)) % SLOTS;
  if !OLD_HEAD_WAIT & block.port[p].slot[s].covered then return true; endif;
  if block.port[p].slot[s].read then
    return block.port[p].slot[s].source[i] = LOAD_POISON | block.port[p].slot[s].source[i] = GRANT_POISON;
  endif;
  return block.scoreboard[a] = LOAD_POISON | block.scoreboard[a] = GRANT_POISON;
end;

invariant "a deferred producer stands ahead of a consumer that waits for it"
  forall p: port_t do forall a: op_t do forall b: op_t do forall i: 0..1 do
    (check[b].live & check[a].live & fifo_position(p, b) < SLOTS & fifo_position(p, a) < SLOTS
     & program[b].source[i].valid & program[b].source[i].tag = a & check[b].waiting[i])
    -> (fifo_position(p, a) < fifo_position(p, b) | follows(b, i, a, p))
  end end end end;

-- deadlock

invariant "no deferred op is left without a ret_miss to come"
  forall k: op_t do deferred_uncovered(k) -> miss_outstanding() end;

-- the cases that the checks must reach

cover "a booked broadcast cycle masks a request"
  exists p: port_t do exists e: entry_index_t do
    block.port[p].entry[e].valid & !block.port[p].entry[e].granted
    & block.port[p].entry[e].source[0] != NOT_READY & block.port[p].entry[e].source[1] != NOT_READY
    & booked(p, latency(block.port[p].entry[e].op,
        block.port[p].entry[e].source[0] != READY | block.port[p].entry[e].source[1] != READY))
  end end;

cover "a re-inserted op waits on both sources"
  exists p: port_t do exists s: slot_index_t do
    block.port[p].slot[s].valid & block.port[p].slot[s].read
    & block.port[p].slot[s].source[0] != READY & block.port[p].slot[s].source[1] != READY
  end end;

cover "a poisoned load is deferred"
  exists p: port_t do exists s: slot_index_t do
    block.port[p].slot[s].valid & program[block.port[p].slot[s].op].class = LOAD
  end end;

cover "a drain waits for a reservation"
  exists p: port_t do exists c: ckpt_t do block.port[p].drain_reserved[c] > 0 end end;

cover "re-insertion and the sub-queue request together"
  exists p: port_t do
    reinsert_requesting(p) & (exists e: entry_index_t do requesting(p, e) end)
  end;

cover "the consumers of both misses are deferred in one bank pair"
  exists p: port_t do
    block.port[p].span = 2 & block.port[p].slot[0].valid & block.port[p].slot[1].valid
    & load[0] = LOAD_MISSED & load[2] = LOAD_MISSED
  end;
