Bellatrix-IQ model checking
===========================

The poison, deferral, re-insertion, restore and credit rules of Bellatrix-IQ
are checked in two Murphi models under ``murphi/``. The messages model
(``messages.m``) treats the block and its neighbours as agents that exchange
messages in any order, and a message that its receiver does not expect is an
error. The pipeline model (``pipeline.m``) runs the block cycle by cycle with
its tables and with the stalls and bypasses of the specification. Both are
checked with Rumur, and ``make model`` runs them outside CI.

Both models check the same four things:

* ownership: no op is lost or duplicated, every op issues clean exactly once
  unless its checkpoint is restored, credits are conserved, and the reservation
  counters match the ops that hold a reservation;
* data: an op issues clean only after its producers' results exist, and the
  operand a deferral captures is the producer's value, so a re-inserted op gets
  its waiting sources woken clean;
* order: deferrals of a port reach the bank pair in issue order, slots are
  re-inserted in FIFO order, and a deferred producer always stands ahead of its
  deferred consumer;
* deadlock: no deferred op is left outside every drain with no ``ret_miss`` to
  come, no reserved slot leaks, a bank pair never overflows, and no run stops
  before every op has completed and every credit is back at rename.

Both models run a small program of four ops, at the smallest size at which
requests collide. Register ``i`` is the destination of op ``i``. Rename picks
the port of every op, and the neighbours pick every timing.

In the messages model op 0 is a load. Op 1 is either an op on the load's
result, a load whose address is that result, or a second, independent load. Op
2 reads ops 1 and 0, and op 3 reads op 0 or op 2.

The pipeline model runs two outstanding misses. Op 0 is load B, and op 1 reads
it (a three-cycle op, or a load whose address is B's value). Op 2 is load A,
and op 3 reads A alone, or A and op 1. Both loads can miss, so op 1 is deferred
on B and op 3 on A, behind op 1 when they share a port. The load unit then
returns A first and B later, or B first, and the retire unit sends a
``ret_miss`` after each return. An op whose load is still out is re-deferred
when its pair drains, and op 3, which reads op 1, can find its producer
re-deferred behind it.

========================  ========================  ========================
Size                      messages model            pipeline model
========================  ========================  ========================
ports                     2                         2
entries a sub-queue       2                         2
slots a bank pair         3                         3
re-insertion entries      2                         2
checkpoints               2                         2
registers (ops)           4                         4
missed loads              up to 2                   up to 2
restores a run            1                         1
program variants          48 (op 1, op 3,           4 (op 1, op 3)
                          checkpoint split,
                          defer_disable)
========================  ========================  ========================

The messages model
------------------

Rename sends lanes with credits. The block writes them into its sub-queues,
selects ready entries (poisoned ones only under the buffer space rule),
broadcasts on its grant buses, writes deferrals, fills its re-insertion queues
and re-inserts while a drain runs. Execution returns each poisoned op on its
port's deferral lane in issue order. The load unit returns a hit, a miss, and
for a miss the clean data later, and the retire unit then sends ``ret_miss``.
The retire unit can restore checkpoint 1 or both. Every step is a rule of its
own, so a broadcast, a load return or a deferral can come at any point between
the others.

The block flags an error for a lane without a free entry, a deferral without a
reservation, a deferral into a full bank pair, a load return for an op that is
not a load in flight, and a credit that rename does not owe. The deferral lane
and the bank write are one step here, and the south and east inputs reach the
block in the order they were presented. A restore is applied only after the
lanes already sent, because in the pipeline those lanes are written before the
restore takes effect. Rename sends the new path only once the restore has been
applied. Ops only move forward and restores and misses are bounded, so the state
graph has no cycle, and Rumur's check for a state with no rule enabled shows
that every run completes.

The pipeline model
------------------

One rule is one ``core_clk`` cycle, over every combination of inputs the
neighbours may present in it: lanes, load-lane hits, misses and returns,
deferrals, ``ret_miss`` and a restore. The tables are those of the
specification: the lane registers, the sub-queue entries with a source state
each (not ready, ready, load poison, grant poison), the grant registers and the
three-cycle booking of each grant bus, the registered grant copies, the issue
stages, the scoreboard, the load, miss-return and restore pin and slice
registers, the reservation and drain counters of each port and checkpoint, the
registered free space, the deferral registers, the bank pairs with head, span,
holes and even and odd banks, the re-insertion queues and the credit counts.

The timing follows the specification. A lane is looked up in the cycle after
the pins, with the bypass of every grant bus, copy and load bus of that cycle
and of the older lane of its group. The grant copies and load buses reach other
sub-queues and the scoreboard one cycle after the local bus. ``ret_miss`` and
``ret_restore`` take effect at the end of cycle 2 after the pins (cycle ``U``
for ``ret_miss``). A deferral is written at the end of the cycle after the pins,
and a write that meets a drain read on one bank delays the read. A poisoned op
is selected only while the registered free space is at least 2. An entry is
freed one cycle after its select and returns its credit in the next cycle, and
rename can use a credit one cycle after it sees it.

A re-inserted op takes the port's select while the drain covers it and its
sources are ready, poisoned or not. With a poisoned source it issues poisoned,
takes a reservation without the space rule, books its broadcast on the first
free cycle and is deferred again at the tail. A covered head whose source is not
ready counts its cycles of waiting, and in its fifth it is rotated: selected
poisoned, with a reservation and no broadcast. One cycle later the rotation
covers its pair again, every slot, every op in flight and every reservation,
without the other steps of a miss-return update. The model keeps the wait
count and a flag for the cycle after a rotation in each bank pair.

A clock that always ticks hides a stuck state from Rumur, so the cycle rule
checks it: a cycle with no input that leaves the state unchanged, while no
neighbour has work and the program has not completed, is a deadlock. A rotation can repeat while a neighbour still holds a
deferral or a load result, so the cycle rule counts rotations only while the
neighbours are idle, clears the count at every clean issue and every input, and
flags a third rotation in a row as a drain that goes round without progress.
The two
ports are alike, so each state is stored with the busier port first
(``SWAP_PORTS``). Set it false to keep port names in traces.

Results
-------

``make model`` on this machine, two threads each, took 3 min 31 s in all,
checkers' builds included:

==========  =========  ========  =======================================
Model       States     Time (s)  Result
==========  =========  ========  =======================================
messages    3,949,106  81        no error, five covers reached
pipeline    456,078    91        no error, twelve covers reached
==========  =========  ========  =======================================

The pipeline model was cut to fit (section What the models leave out). Without
restores it has 318,494 states at two slots, and restores at every cycle with
both checkpoints took it to 1,245,644 states and over four minutes.

Each ``cover`` line in a model names a case the checks must reach, and a cover
that is never reached fails the run. The pipeline model has twelve. Besides
the cases of the one-miss model (a re-inserted op waiting on both sources, a deferred poisoned load, a drain
waiting for a reservation, a booked broadcast cycle masking a request,
re-insertion and the sub-queue requesting together, a ``ret_miss`` during a
drain), they name the two-miss cases: A returning first and B returning first
while the consumers of both misses are deferred, both consumers in one bank
pair with both misses out, a re-inserted op issuing poisoned while its load is
out, a rotation, and a re-inserted op whose broadcast slides past the cycle its
class needs.

Decisions the specification must state
--------------------------------------

Writing the models needed these rules, and the specification must state each:

#. Within one cycle the broadcasts are applied first, then the ``ret_miss``
   update, then the dispatch look-up's destination write.
#. A clean broadcast on a grant bus or a load lane makes a poisoned source ready
   and clean again, not only a source that is not ready.
#. The ``ret_miss`` update in cycle ``U`` cancels every poisoned broadcast still
   to come from ops selected in ``U`` or earlier: booked slots, grant registers
   and grant copies.
#. A dispatch look-up in cycle ``U`` turns grant poison into not ready, like the
   entries already in the sub-queue.
#. The drain takes in every reservation made up to and including cycle ``U``.
#. The re-insertion look-up bypasses the same buses as the dispatch look-up.
#. A restore clears, at the end of its cycle 2, every table entry of its
   checkpoint, including what moves in that cycle (an entry selected then, a
   reservation made then). The ops at the dispatch pins in cycle 1 or earlier
   are cancelled, so rename sends no op of that checkpoint in cycle 1 and
   resumes from cycle 2.
#. From the cycle the restore is at the pins, execution sends no deferral and
   the load unit no return for the cancelled ops, and a missed load's clean
   return is at the pins no later than its ``ret_miss``.
#. A drain covers the ops selected poisoned up to its update. Ops selected later
   wait for the next ``ret_miss``, and this is safe because such an op always
   has a miss outstanding.
#. The free-space compare needs a margin of one slot for the register lag, and
   counts the span from head to tail with its holes.
#. The select of the update cycle already sees the drain, so the oldest
   re-insertion entry can go in cycle ``U``, and a grant-poisoned source is not
   ready for it or for a sub-queue entry.
#. A re-deferral is not held by the space rule but takes a reservation, so the
   pair's ``span + reserved`` stays the same across it.
#. The wait count of a head runs only while the drain covers the head and a
   source is not ready. It restarts when the head changes, becomes ready or is
   rotated.
#. The rotation's cover of its pair takes in what a miss-return update takes in
   (slots, ops in flight, reservations), one cycle after the rotating select,
   and leaves every source and broadcast as it is.

Counterexamples
---------------

The rules as first written failed in five places. Each switch named below,
set true, brings the old rule back and repeats the trace
(``murphi/run.sh MODEL SWITCH``). Cycles count from the first lane, and each
trace is one the checker printed, shortened.

**Poisoned source not woken clean** (``OLD_POISON_WAKE``, both models). The
pipeline trace: load 0 misses, its miss at the pins in cycle 6. In cycle 7 ops
2 and 3 are sent, with the clean data of load 0 and ``ret_miss`` at the pins in
the same cycle. In cycle 8 ops 1 and 3, both on port 0, hold a source poisoned
by the load lane. Cycle 9 is ``U`` and the clean data reaches the sub-queue.
Op 1 wins the select and joins the drain, but op 3's source only compares
while it is not ready, so it stays poisoned. Op 3 is selected poisoned in cycle
10, after the update, and waits in the buffer for a ``ret_miss`` that never
comes. The messages model found the same fault with grant poison: a producer
deferred after one ``ret_miss`` is re-inserted during that drain and
broadcasts clean, its consumer's source stays grant-poisoned, and the next
``ret_miss`` turns it into not ready after the broadcast has gone. Fix:
decision 2. Bench case: ``test=defer``, case poisoned source woken clean.

**Poisoned broadcast after the update** (``OLD_POISON_BROADCAST``, both
models). Load 0 misses (cycle 6), and its clean data and ``ret_miss`` are at the
pins in cycle 7. Op 1, a load on register 0, is selected poisoned in cycle 9,
which is ``U``, and joins the drain. Its poisoned broadcast comes in cycle 10.
Op 2 on port 1, looked up in cycle 10, wakes grant-poisoned from it, is
selected poisoned in cycle 11 and is stranded. Fix: decision 3. Bench case:
``test=defer``, case poisoned broadcast after the miss return.

**Dispatch look-up in the update cycle** (``OLD_MISS_LOOK_UP``, pipeline). As
above, but ``ret_miss`` comes a cycle later and op 1 is selected poisoned in
cycle 9, one cycle before ``U``. Its poisoned broadcast goes out in cycle 10,
which is ``U``, and the update clears the sources it woke. Op 2, looked up in
cycle 10 with the bypass of that bus, is written grant-poisoned at the same
edge, and an update that clears only the entries already written misses it. Op
2 is selected poisoned after the update and is stranded. Fix: decision 4. Bench case: ``test=defer``, case dispatch in the
update cycle.

**Select in the update cycle** (``OLD_DRAIN_COUNT``, pipeline). Load 0 misses
(cycle 6). Op 1 is sent in cycle 7, together with the clean data and
``ret_miss``. Op 1 holds a load-poisoned source and is selected poisoned in
cycle 9, which is ``U``, while the clean data wakes its source in the same
cycle. A drain count taken before the cycle's reservation leaves op 1 out, and
it is stranded. Fix: decision 5. Bench case: ``test=defer``, case select in the
update cycle.

**Re-insertion look-up without bypass** (``OLD_REINSERT_LOOK_UP``, pipeline).
Load 0 misses (cycle 6) and op 1, a load on it, is selected poisoned in cycle 9
and deferred in cycle 12, together with the clean data of load 0. ``ret_miss``
is at the pins in cycle 13. In cycle 14 op 1 is read into the re-insertion queue
and looks up register 0, whose clean data is on the load bus in that same cycle
but not yet in the scoreboard. Without the bypass op 1 waits for a broadcast
that has gone, and the block stops. Fix: decision 6. Bench case:
``test=defer``, case re-insertion look-up in the load-return cycle.

The five switches above were run on the one-miss model and have not been run
again on the present one.

**Producer re-deferred behind its consumer** (``OLD_HEAD_WAIT``, pipeline). This
is the deadlock that the rotation removes, and it needs three slots a bank pair:
with two, the space rule keeps a second poisoned op of a sub-queue out of a
pair that holds one. Load B misses (cycle 6), and op 1, a three-cycle op on B,
is selected poisoned and broadcasts poison. Load A hits. Op 3, on A and op 1, is
sent in cycle 12, wakes grant-poisoned and is selected poisoned in cycle 14.
B's clean data and ``ret_miss`` are at the pins in cycle 13. Op 1, already in
the re-insertion queue, still sees B load-poisoned in cycle 15, which is ``U``,
and re-defers. Op 3's deferral is written in cycle 18 and op 1's in cycle 19,
behind it. The update has made op 3's source not ready, so op 3 waits at the
head for op 1, which stands behind it. The model first fails its order check
(a deferred producer stands ahead of a consumer that waits for it), and a copy
without that check stops in the deadlock. Fix: the rotation of a waiting head.
Bench case: ``test=defer``, producer and consumer in one bank pair.

Bad inputs
----------

Each model must fail when a rule is broken on purpose. The switches were run
one at a time, each on a copy of the model outside the repository
(``murphi/run.sh MODEL SWITCH`` does the same in ``build/model/``). ``make model``
runs only the two models, because a failing run of each bad input does not fit
in its five minutes as well. The pipeline rows from ``BREAK_SPACE_MARGIN`` to
``BREAK_GRANT_POISON_CLEAR`` were run on the one-miss model with two slots and
were not repeated on the present one:

=========  ==========================  ============================================
Model      Switch                      Failure
=========  ==========================  ============================================
messages   BREAK_SPACE_RULE            reserved and written slots exceed the bank
                                       pair (valid slots counted, not the span)
messages   BREAK_SECOND_LOOK_UP        op issued clean before its producer
messages   BREAK_GRANT_POISON_CLEAR    deferred op left without a ``ret_miss``
pipeline   BREAK_SPACE_MARGIN          reserved and written slots exceed the bank
                                       pair
pipeline   BREAK_BOOKING               two broadcasts booked on one grant bus cycle
pipeline   BREAK_GRANT_POISON_CLEAR    deferred op left without a ``ret_miss``
pipeline   BREAK_REDEFER_RESERVATION   reservation counters no longer match the
                                       ops that hold them (189,871 states)
pipeline   OLD_HEAD_WAIT               a deferred producer behind a consumer that
                                       waits for it (356,536 states), and without
                                       that check a deadlock (414,466 states)
=========  ==========================  ============================================

In the ``BREAK_REDEFER_RESERVATION`` trace load B misses and op 1, a
three-cycle op on B, is deferred. B's clean data and ``ret_miss`` are at the
pins in cycle 13. In cycle 15, which is ``U``, op 1 is the covered head of the
re-insertion queue and still sees B load-poisoned, because the clean data
reaches it only at the end of that cycle. It is selected poisoned, and its
reservation is not counted. With
the rotation disabled (``OLD_HEAD_WAIT``) and two slots a pair the model
passed, which is how the size of three slots was found (section Counterexamples).
The model also holds ``BREAK_REDEFER_SPACE`` (a re-deferral waits for free
space) and ``OLD_REINSERT_WAIT`` (a poisoned head waits for clean sources), which
have not been run on it.

What the models leave out
-------------------------

The models keep to the rules above, and a smaller size leaves some cases out:

* Core reset, MBIST sessions, protocol violations on the lanes, the AXI
  registers and the event counters are not modelled. The testbench covers them.
* One restore a run and at most two misses. A second restore, and a third miss,
  are not explored.
* In the pipeline model the retire unit restores only checkpoint 1 (op 3), only
  in the program where op 3 reads op 1 and op 1 is a three-cycle op, and only
  while op 3 holds a reservation or a slot. Rename then sends no new path, so a
  tag reused after a restore is not checked there. A restore of both
  checkpoints, at other times and with a new path, is left to the messages
  model. With restores at every cycle of every program and a new path the
  pipeline model took 1,245,644 states and over four minutes without the
  new path alone, so it was cut to this.
* The pipeline model has three slots a bank pair but at most two ops that can be
  poisoned (ops 1 and 3), so its pairs never fill and the space register never
  holds back a poisoned op there. The space rule, its margin and the holes of a
  restore are checked by the messages model. The one-miss version of the
  pipeline model had two slots and checked the margin (``BREAK_SPACE_MARGIN``),
  but two slots cannot hold a producer and its consumer, which the rotation
  needs, and the run cannot afford both sizes.
* The pipeline model fixes the checkpoint split (ops 0 to 2 in checkpoint 0)
  and leaves CONTROL.defer_disable at 0. The messages model varies both.
* The pipeline model's re-insertion queue is the first two read slots of the
  pair, and it looks up their sources in the cycle a slot is read. A read slot
  counts in the span until its op is selected, as in the specification. The
  specification has four entries and a registered look-up in the next cycle,
  and that extra cycle is not checked.
* The rotation is checked with four cycles of waiting, the specification's
  value. Whether fewer would do is not explored.
* The pipeline model updates the scoreboard from the load buses in the slices,
  one cycle later than the specification's load pin registers, and has one
  issue stage less (``issue_valid`` one cycle after the grant register).
  Neither changes a rule, since every look-up bypasses what the scoreboard has
  not yet taken in.

Running
-------

``make model`` runs ``murphi/run.sh``, which needs the Debian package
``rumur`` and a C compiler. It generates each checker with two threads, builds
it with ``cc -O2 -mcx16``, runs it with a time-out of 420 s, and fails when a
model finds an error, misses a cover, times out or cannot be built. The outputs
go to ``build/model/``. ``murphi/run.sh MODEL`` runs one model, and
``murphi/run.sh MODEL SWITCH`` runs it with a switch set true and passes when
the model fails.
