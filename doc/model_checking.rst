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

Both models use the same small program, at the smallest size at which requests
collide. Op 0 is a load. Op 1 is either an op on the load's result, a load
whose address is that result, or a second, independent load. Op 2 reads ops 1
and 0, and op 3 reads op 0 or op 2. Register ``i`` is the destination of op
``i``. Rename picks the port of every op, and the neighbours pick every timing.

========================  ========================  ========================
Size                      messages model            pipeline model
========================  ========================  ========================
ports                     2                         2
entries a sub-queue       2                         2
slots a bank pair         3                         2
re-insertion entries      2                         2
checkpoints               2                         2
registers (ops)           4                         4
missed loads              up to 2                   up to 2
restores a run            1                         1
program variants          48 (op 1, op 3,           6 (op 1, op 3)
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

A clock that always ticks hides a stuck state from Rumur, so the cycle rule
checks it: a cycle with no input that leaves the state unchanged, while no
neighbour has work and the program has not completed, is a deadlock. The two
ports are alike, so each state is stored with the busier port first
(``SWAP_PORTS``). Set it false to keep port names in traces.

Results
-------

``make model`` on this machine, four threads each, with other jobs running:

==========  =========  ========  =======================================
Model       States     Time (s)  Result
==========  =========  ========  =======================================
messages    3,949,106  49        no error, five covers reached
pipeline    2,932,194  264       no error, six covers reached
==========  =========  ========  =======================================

The pipeline model is close to the five-minute limit. If it grows, the first cut
is the variant of op 3 reading op 0.

Each ``cover`` line in a model names a case the checks must reach (a restore
hole, a poisoned op held back for space, a re-inserted op waiting on both
sources, a deferred poisoned load, a drain waiting for a reservation, a booked
broadcast cycle masking a request, re-insertion and the sub-queue requesting
together). A cover that is never reached fails the run.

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

Bad inputs
----------

Each model must fail when a rule is broken on purpose. ``make model`` runs both
with ``BREAK_GRANT_POISON_CLEAR`` (``ret_miss`` leaves grant poison alone) and
passes only if both fail. The other switches were run once by hand:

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
=========  ==========================  ============================================

What the models leave out
-------------------------

The models keep to the rules above, and a smaller size leaves some cases out:

* Core reset, MBIST sessions, protocol violations on the lanes, the AXI
  registers and the event counters are not modelled. The testbench covers them.
* One restore a run and at most two misses. A second restore, and a third miss,
  are not explored.
* The pipeline model has two slots a bank pair, so the holes of a restore between
  live slots cannot occur there (with two entries a sub-queue, no op of the
  later checkpoint can be deferred between two of the earlier one). The messages
  model, with three slots, reaches them and checks the span rule against them.
* The pipeline model fixes the checkpoint split (ops 0 to 2 in checkpoint 0)
  and leaves CONTROL.defer_disable at 0. The messages model varies both.
* The pipeline model's re-insertion queue has two entries, looks up its sources
  in the cycle a slot is read, and frees the slot at that read. The
  specification has four entries, a registered look-up in the next cycle, and a
  span that still counts slots in the queue. Its rules are stricter than the
  model's in each case, but the extra cycle of the registered look-up is not
  checked.
* The pipeline model updates the scoreboard from the load buses in the slices,
  one cycle later than the specification's load pin registers, and has one
  issue stage less (``issue_valid`` one cycle after the grant register).
  Neither changes a rule, since every look-up bypasses what the scoreboard has
  not yet taken in.

Running
-------

``make model`` runs ``murphi/run.sh``, which needs the Debian package
``rumur`` and a C compiler. It generates each checker with four threads, builds
it with ``cc -O2 -mcx16``, runs it with a time-out of 420 s, and fails when a
model finds an error, misses a cover, times out or cannot be built. The outputs
go to ``build/model/``. ``murphi/run.sh MODEL`` runs one model, and
``murphi/run.sh MODEL SWITCH`` runs it with a switch set true and passes when
the model fails.
