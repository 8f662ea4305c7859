Bellatrix-IQ specification
==========================

Bellatrix-IQ is the issue queue and deferred-slice buffer of one server core.
It takes up to four renamed micro-ops a cycle from rename, holds them in four
sub-queues until their sources are ready, and issues up to four a cycle to
register read, one on each issue port. An op that depends on a missed load still
wakes and issues, marked poisoned. Execution sends it back on a deferral lane
with its other operand captured, and the block parks it in a 1,024-entry SRAM
buffer until the retire unit reports the miss return. The buffer then
re-inserts the parked ops, four a cycle, and they issue again with their
operands complete. Two checkpoints can each be restored in one cycle. The scheme
follows *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5,
where deferred instructions leave the pipeline, carry their ready operands with
them as immediates and are re-dispatched once their inputs arrive.

The block is one flat level in ASAP7, top module ``bellatrix_iq``, at 1.05 GHz
at SS, 0.63 V, 100 C. It has about 80,000 cells and 32 SRAM macros. What is
seen at the ports, every word field and every register bit are given in the
interface document (Bellatrix-IQ interface), and this document gives the
design behind them. Cycle numbers count core_clk cycles from the cycle in which
a request is at the block's pins, as there.

Normal operation
----------------

Rename sends each op with the sub-queue it has chosen, which is also the port
that will issue it. The block looks up the op's two source tags in its
scoreboard of the 256 physical registers, writes the op into a free entry of
its sub-queue and its payload into the sub-queue's payload macros. The entry
then watches six wakeup buses: the grant bus of each of the four ports and the
two load-return lanes. When both sources are ready, the entry requests, and the
sub-queue selects its oldest requesting entry each cycle. The winner's payload
is read from the macros, and the op leaves on its issue port three cycles after
its select. The entry is freed and its credit goes back to rename.

The winner's destination tag is broadcast on its port's grant bus, so a
dependent single-cycle op in the same sub-queue is selected in the very next
cycle. The other sub-queues see each grant bus through a register, one cycle
later. Loads do not use the grant bus when they issue clean. Execution reports
their result on a load-return lane, a hit with poison 0 or a miss with poison 1.

A poison bit rides with every tag. Consumers of a missed load wake poisoned and
issue anyway, so the queue never fills with ops that wait for memory. Their own
results are broadcast poisoned, which poisons the next level of consumers in
turn. Execution returns each poisoned op on the deferral lane of its port, and
the op is written into that port's bank pair of the slice buffer. When the
retire unit raises ``ret_miss``, every bank pair drains. Its oldest entries sit
ready in a small re-insertion queue of flops, and they take their port's select
ahead of the sub-queue, one a cycle, and issue clean. An op whose source still
waits for a load that has not returned issues poisoned again and goes back to
the buffer for the next miss return.

Units
-----

==========================  ================================================================  ============  ==============
Unit                        Function                                                          Flops         Cells (est.)
==========================  ================================================================  ============  ==============
dispatch                    lane registers, crossbar to the sub-queues, credit and            470           3,000
                            violation checks
scoreboard                  two state bits for each of 256 tags, 8 dispatch and 8             520           12,000
                            re-insertion look-ups a cycle
sub-queue (4)               entries, wakeup compare, age matrix, broadcast booking,           4 x 1,850     4 x 11,500
                            select, grant register, payload macros, issue register
bank pair (4)               deferral register, two banks of three macros, FIFO pointers,      4 x 1,350     4 x 4,000
                            slot valid and checkpoint bits, reservation counters,
                            re-insertion queue of four entries
checkpoint control          restore and miss-return registers and their fan-out               40            600
MBIST                       controller and 32 collars                                         150           6,000
register file               AXI4-Lite slave, mode, status, counters, MBIST registers          350           1,500
total                                                                                         about 14,700  about 85,000
==========================  ================================================================  ============  ==============

The figures are planned. The first synthesis replaces them (section Sizes and
margins).

The sizing parameter ``ENTRIES`` sets the entries of each sub-queue. Its range
is 16 to 40 and its planned value was 32. Its value is chosen
within that range to come nearest the 80,000-cell estimate while the flops fit
the scan chains, the netlist fits sign-off and the synthesized block fills the
outline fixed at RTL freeze to 62% within 2 points. It is 16, the low end of
the range (section Sizes and margins). Every unit is written for any value in
the range. Above 32 the payload moves to fakeregfile_64x64
macros, still two for each sub-queue.

Pipelines
---------

Dispatch to issue
~~~~~~~~~~~~~~~~~

A ready op in an empty sub-queue takes five cycles, against a target of six.

=====  =====================================================================================
Cycle  Work
=====  =====================================================================================
0      lanes at the north pins, sampled into the lane registers
1      crossbar, credit check, scoreboard look-up with bypass, entry allocation, entry
       write, destination marked not ready, payload write registered at the collar
2      the entry compares, requests and is selected, and the payload read address is
       registered. The payload macro writes at the end of the cycle
3      the grant register holds the op, and the macro reads at the end of the cycle. The
       entry is freed then and its credit is registered at the pins
4      read data into the issue register, ``credit_count`` at the pins
5      ``issue_valid`` at the south pins
=====  =====================================================================================

In general an op selected in cycle ``s`` is at the issue pins in ``s + 3`` and
its credit in ``s + 2``.

The look-up in cycle 1 takes each source's state from three places, in this
order of priority:

1. An older lane of the same cycle whose destination is the source. The
   source is not ready.
2. A broadcast of the tag in cycle 1 that the scoreboard has not yet taken in
   (its grant copies and load pin registers), or one on the sub-queue's own
   grant bus. The source takes the state that the broadcast gives.
3. The scoreboard.

A broadcast in cycle 1 is thus seen by the look-up, and one in cycle 2 by the
entry itself, so no broadcast falls between them.

Wakeup and select
~~~~~~~~~~~~~~~~~

Each source of an entry is in one of four states: not ready, ready, ready and
poisoned by a load lane, or ready and poisoned by a grant bus. A broadcast of
the source's tag sets the state it carries, clean or poisoned, and the latest
broadcast wins. In particular a clean broadcast makes a poisoned source ready
and clean again. An entry requests when both of its valid sources are
ready, poisoned or not, and no mask holds it. The booking below masks any entry,
and the buffer space rule and CONTROL.defer_disable mask a poisoned one
(section Deferral and buffer space). An entry's poison is the OR of its sources'
poison.

The grant register of a sub-queue holds the winner's destination tag, its
poison and its latency class. In the next cycle the tag goes out on the grant
bus, every entry of the sub-queue compares it, woken entries request, the age
matrix picks the oldest request, and the result is loaded back into the grant
register. That loop is one cycle and it is the block's critical path. Dependent
single-cycle ops therefore issue in consecutive cycles within a sub-queue.

Broadcast booking
~~~~~~~~~~~~~~~~~

An op selected in cycle ``s`` broadcasts its destination on its port's grant bus
in cycle ``s + 1`` (class 0), ``s + 2`` (class 1) or ``s + 3`` (class 2). A load
that issues poisoned broadcasts in ``s + 1``, with poison 1, like a class 0 op. A
load that issues clean, and any op without a valid destination, broadcasts
nothing. A grant bus carries one tag a cycle, so each sub-queue keeps a
three-cycle shift register of booked broadcast cycles. A sub-queue entry's
request is masked while the cycle its broadcast needs is booked. For example, a
class 2 op selected in cycle 10 books cycle 13, and a class 0 op that could be
selected in cycle 12 waits until cycle 13. The mask is one gate in the loop.

The mask costs issue slots on a ready stream that mixes classes. A sub-queue
whose only ready entries are class 0 ops in the cycle after a class 1 select
selects nothing, and the fewer entries a sub-queue holds, the more often that
happens. The issue rate of four a cycle is measured on a stream of
single-cycle ops (section Verification figures). For mixed streams the design
review gives estimates from a cycle model of these rules, for example about
3.84 issues a cycle at 16 entries when classes 1 and 0 alternate. The mask
also lets younger ops of higher classes pass a ready class 0 op for as long as
they keep coming. The design review lists both cases.

A re-inserted op is never masked. It books the first free cycle from the one its
class needs up to ``s + 3``. Cycle ``s + 3`` is always free, because only the
selects of cycles ``s - 1`` and ``s - 2`` can have booked a cycle after ``s``,
and none of them later than ``s + 2``. The broadcast may thus come up to two
cycles after the op's result, which only makes its consumers wake later.

==========================  ==============  ==========================================
Re-inserted op              Cycle it needs  Cycle it books when that one is taken
==========================  ==============  ==========================================
class 0, or load poisoned   ``s + 1``       ``s + 2``, or ``s + 3`` if both are taken
class 1                     ``s + 2``       ``s + 3``
class 2                     ``s + 3``       never taken
==========================  ==============  ==========================================

We do this because the re-insertion queue lets only its oldest entry go. Under
the mask, a class 0 op behind class 2 ops in the buffer waits for their
broadcast cycles, and every op behind it waits too (section Drain and
re-insertion).

Across sub-queues
~~~~~~~~~~~~~~~~~

Each grant bus is registered again next to each of the other three sub-queues,
and the copy in cycle ``t`` carries the broadcast of cycle ``t - 1``. A consumer
in another sub-queue therefore wakes one cycle later than a local one, and
dependent single-cycle ops issue two cycles apart across sub-queues. Each entry
compares both source tags against six buses: its own grant bus, the three
copies and the two load buses. The load-return lanes are registered at the pins
and again in each slice, so the load bus in cycle ``t`` carries the lanes that
were at the pins in cycle ``t - 2``.

The scoreboard is updated from its own copies of all four grant buses and from
the load pin registers, one cycle ahead of the slices' load buses. Its states are
the entry states under other names:

==============  ==================================================================
State           Set by
==============  ==================================================================
not ready       dispatch of an op that writes the tag, and the miss-return update
                for a grant-poisoned tag
ready           a clean broadcast, and core reset for every tag
load poison     a broadcast with poison 1 on a load bus
grant poison    a broadcast with poison 1 on a grant copy
==============  ==================================================================

Within one cycle the broadcasts are applied first, then the miss-return update,
then the dispatch. A dispatch that sets a tag not ready thus wins over a
broadcast of the same tag in the same cycle, which can only come from the tag's
previous, cancelled producer.

Deferral and buffer space
~~~~~~~~~~~~~~~~~~~~~~~~~

A poisoned op issues like any other. Execution returns it on deferral lane
``p``, the port that issued it, in issue order, and a re-inserted op that issues
poisoned is returned in the same way (section Re-insertion and drain). The
deferral register at the pins is also the write data register of the bank
pair's six macros. A deferral at the pins in cycle ``d`` is written at the FIFO
tail, into the even or odd bank by the slot's parity, at the end of cycle
``d + 1``. The slot's checkpoint bit is also kept in a flop (section Cleared
slots and the head).

The deferral lanes have no back-pressure, so space is reserved at select. Each
bank pair keeps one reservation counter for each checkpoint. A poisoned op of
checkpoint ``c`` counts as a reservation from the cycle after its select. In
that cycle it is in the port's grant register, and the counter of ``c`` takes
it in at the end of the cycle, so the space rule and the empty check below add
a poisoned grant register to the two counters. Its deferral write takes one
away, and a restore of ``c`` clears the counter. A poisoned op
of a sub-queue is selected only while its bank pair has room for it at the tail:

    free = 256 - span - reserved

where ``reserved`` is the sum of both counters and the poisoned grant register,
and ``span`` is a count of the
ops that the pair holds: the slots from the read pointer to the tail, cleared
slots included, the slot reads in flight, the entries of the re-insertion queue
and the re-inserted ops selected clean that have not yet reached the issue
register. An op thus counts in the span from its write until it is at the issue
register again, and one that is re-inserted and selected poisoned leaves the
span in the cycle after its select, which is the cycle in which its reservation
is counted. The value is registered, so select in cycle ``t`` sees ``free`` as
it stood in cycle ``t - 1``, and a poisoned op is selected only while that value
is at least 2, that is while ``span + reserved`` was at most 254. The extra
slot covers the select of cycle ``t - 1``, which the registered value does not
yet count. The span is counted rather than the valid slots, because a restore
leaves holes between live entries of the other checkpoint that the tail cannot
reuse. The interface document gives these cycles at the pins (section
Deferral).

STATUS reads a bank pair as empty while its head and tail meet and it holds no
reservation, no slot read in flight and no re-insertion entry. The reservation
includes the poisoned grant register, so an op selected poisoned keeps the pair
from reading empty from the cycle after its select. This covers a re-deferral,
a rotation and a poisoned op of the sub-queue alike. An op in the grant
register that a restore cancels in that cycle does not count.

A deferral write takes one from a counter only while it is above 0. Each
counter has nine bits, because one checkpoint can hold all 256 reservations,
and ``span + reserved`` is formed in ten bits and compared as a whole, so
``free`` behaves as a signed value and nothing wraps. The sum can exceed 256
only after a neighbour rule was broken (see below). ``free`` is then below 0
and no poisoned op of the sub-queue is selected. The span itself reaches at
most 262: 256 slots, four places of the re-insertion queue and two clean
re-issues on their way to the issue register.

While CONTROL.defer_disable is 1, no poisoned op of a sub-queue is selected.
The bit does not act on re-inserted ops (section Re-insertion and drain).

A re-inserted op that is selected poisoned (a re-deferral) needs no free slot
and is not held by the rule. Its place in the span passes to its reservation
in one cycle, and its deferral write passes it back to the span, so
``span + reserved`` does not change. Only a poisoned select of a sub-queue
raises the sum, and it needs two free slots, one for itself and one for the
select before it. The sum therefore never exceeds 256, and a bank pair fills to
exactly 256. Every slot between the head and the tail is part of the span, and
every deferral was reserved, so a deferral always finds a slot at the tail that
holds no unread op, and the tail never overwrites a live slot.

A completely full pair (256 ops, free = 0) does not deadlock. The sub-queue's
poisoned ops wait until free is 2 again, but nothing in the drain waits for
free. The banks go on reading into the re-insertion queue, each clean re-issue
frees a slot, and a re-deferral keeps the count where it was. For example, a
full pair holds 252 ops in its banks and the four oldest in its re-insertion
queue, and every one of them waits for load B. A ``ret_miss`` for load A
re-defers all 256 in turn. The first one is selected in cycle ``U``, and from
cycle ``U + 1`` it counts as a reservation instead of a held op (``span`` 255,
``reserved`` 1). Once its deferral is written it counts in the span again
(``span`` 256, ``reserved`` 0). The write needs a slot that holds no unread op,
and there are at least four, because the ops in the re-insertion queue are
counted in the span but were read out of their slots. The pair stays at 256 until B returns, and its sub-queue's
poisoned ops wait with it.

A deferral that no reservation covers breaks the neighbour rules. The bank pair
writes it if the tail slot holds no unread op, and otherwise drops it and
leaves the tail where it is. Every slot from the read pointer to the tail is
unread, cleared ones included, so the tail slot is unread exactly when 256
slots are. A dropped deferral is not written, DEFER_COUNT does not count
it and it is never re-inserted, and no live slot is overwritten. From release
1.2 it sets STATUS bit 13 (section Dropped-deferral flag). The write
enable looks only at the tail slot, and a write takes one from the reservation
counter of its checkpoint whichever op it is, so after unreserved writes a later
deferral that keeps the rules can find the tail slot unread and is dropped too.
Note that the ops in the re-insertion queue have left their slots. For example,
256 legal deferrals into an idle pair leave the four oldest in the re-insertion
queue and 252 in the banks. Of five more deferrals without reservations, the
first four are written and the fifth is dropped. DEFER_COUNT then reads 260,
and the next ``ret_miss`` re-inserts 260 ops. The space rule counts the four
extra ops as well, so no poisoned op of the sub-queue is selected until the
drain has made room.

Re-insertion and drain
~~~~~~~~~~~~~~~~~~~~~~

Re-inserted ops never use sub-queue entries, payload macros or credits. Each
bank pair keeps a re-insertion queue of four flop entries that holds its
oldest valid slots in FIFO order. It has four entries because the look-up is
registered, so a slot read takes four cycles from its request to a filled,
looked-up entry (section Drain and re-insertion). The queue is filled
from the banks in the background, so it is already full when a miss return
arrives.

Each entry looks up its waiting tag in the scoreboard in the cycle after it is
filled, and its second tag too when the operand kind is 2, so both sources of an
op whose two loads missed are checked. From then on each source has the four
states of a sub-queue source and compares its tag against the six buses, and
the miss-return update turns a grant-poisoned source into not ready (rule 2 of
section Miss return and poison).

The look-up also sees the scoreboard's copy of the port's own grant bus, which
the array has not yet taken in. That copy carries the broadcast of the cycle in
which the entry was filled, which neither the array nor the entry's own compare
sees. The look-up takes nothing else from outside the array, because the entry
sees the other ports' copies in the look-up cycle itself and the load pin
registers one cycle later on its load bus, before it can request. For example,
when the queue streams one op a cycle, the entry filled in cycle ``s + 3`` is
selected in ``s + 5``. If the op selected in ``s`` is a class 2 op P, it
broadcasts in ``s + 3``, and a consumer of P five places behind it in the same
bank pair sees that broadcast only through the copy. Without it the consumer
would wait for a broadcast that never comes, and the drain would stop.

While a drain runs, the oldest entry of the port's re-insertion queue takes the
port's select ahead of every sub-queue entry as soon as the drain covers it and
all its valid sources are ready, poisoned or not. Only the oldest entry may go,
so the slots are freed in FIFO order and a younger ready entry waits behind an
older one. A cleared entry does not wait for its turn. Every cleared entry
that no live entry is older than leaves in the cycle in which a restore clears
it, or in the cycle after it lands cleared, and each gives its place back to
the bank reads in that cycle. A cleared entry behind a live one stays until
the live ones ahead of it have gone, because it still counts in the span
(section Deferral and buffer space). Its broadcast cycle never holds it
(section Broadcast booking). Its payload, operand and rebuilt sources reach
the issue register through flops
timed like a payload read. The banks stream one entry a cycle for each port,
reading the even and odd banks in turn.

=====  ===================================================================================
Cycle  Work
=====  ===================================================================================
0      ``ret_miss`` at the east pins, registered there
1      it crosses the strip to a register in each slice and next to the scoreboard
2      the miss-return update (section Miss return and poison) and the first select
3      grant register, operand and payload flops
4      issue register
5      ``issue_valid`` of the first re-inserted op, against a target of seven
=====  ===================================================================================

The table gives cycles, not places. The placer puts the register of cycle 0
where its loads are, well in from the east pins, and the wire from the pin is
part of the ``ret_*`` budget (integration notes, section Pins and budgets).

An entry's poison is the OR of its sources' poison, and a poisoned entry issues
poisoned. This happens when a source waits for a load whose miss has not yet
returned, or was woken by a poisoned broadcast of an op that was itself
re-deferred. The op then goes round again like a poisoned op of a sub-queue:

=======  ==========================================================================
Cycle    Re-deferral of an op selected poisoned from the re-insertion queue in ``s``
=======  ==========================================================================
s        the op leaves the re-insertion queue
s + 1    grant register. The op counts as a reservation instead of a held op, and
         its broadcast, with poison 1, is in the cycle it booked (``s + 1`` to
         ``s + 3``)
s + 3    ``issue_valid`` with poison 1
d        its deferral at the pins, from execution, in issue order with the others
d + 1    written at the tail, and the reservation counter takes one away
=======  ==========================================================================

It then waits in the buffer for the next ``ret_miss``, so an op whose load has
not returned does not hold up the ops behind it.

For example, loads A (destination p10) and B (p20) both miss. X adds 1 to p20
and Y adds 1 to p10, both on port 0, and both issue poisoned, X first. They are
written to slots 0 and 1 of bank pair 0, and the re-insertion queue holds them.
A's data returns, so p10 is broadcast clean on a load lane and wakes Y's entry,
and the retire unit raises ``ret_miss`` in cycle 0. In cycle 2 X's source is
still load-poisoned, so X is selected poisoned. Y is selected clean in cycle 3.
X is at ``issue_valid`` in cycle 5 with poison 1 and Y in cycle 6 with poison 0.
Execution returns X, which is written at the tail. Because X was selected in the
update cycle itself, rule 3 cancels its poisoned broadcast and rule 4 takes it
into this drain, so it is re-inserted once more at the drain's end. There it
re-defers again, broadcasts p21 with poison 1 and waits for B's ``ret_miss``.

An oldest entry with a source that is not ready waits for that source's
broadcast, but for four cycles at most. The producer of such a source was
selected poisoned up to the last update and the drain covers it (rule 4 of
section Miss return and poison), but it may now stand behind the waiting entry.
This happens when the producer was itself re-deferred: its new slot is at the
tail, behind consumers that were still in the buffer, and the update made those
consumers not ready.

Each re-insertion queue therefore counts the cycles in which its oldest entry
waits, that is, the entry is covered, looked up and not cleared, and a valid
source is not ready. The count restarts whenever the oldest entry changes,
which includes an entry cleared by a restore, and a wait before the drain
covers the entry does not count. An entry that waited in each of cycles
``t - 4`` to ``t - 1`` and is still not ready in cycle ``t`` is rotated in
``t``. If a broadcast wakes it in ``t``, it is selected as usual instead. Four
cycles cover a producer selected clean in the cycle before the entry starts to
wait or in the same cycle: its broadcast may slide to three cycles after its
select and reaches another port one cycle later, so the entry wakes in ``t`` at
the latest.

A rotated entry is selected with poison 1 and books and broadcasts nothing, so
its consumers keep waiting for its real result. It reserves a slot and goes
round like a re-deferral, and one cycle after its select the drain covers the
whole pair again, as at a miss-return update: every op in the banks, in the
re-insertion queue and in flight, and every reservation of the pair. Rules 1 to
3 are not applied. The rotated op thus comes back in the same drain, behind its
producer. A rotation selected in cycle 1 of a restore of its own checkpoint
never issues, but its cover still applies in cycle 2. In cycle 2 the restore
has already cleared the entry, so no rotation of that checkpoint is selected.

For example, take the previous example with a third op Z on port 0 that adds 1
to p21. Z issued poisoned after X, from X's poisoned broadcast, and sits in
slot 1, between X and Y. In cycle 2 X is selected poisoned. The update makes
p21 not ready, so Z waits as the oldest entry in cycles 3 to 6 and is rotated in
cycle 7. Y is selected clean in cycle 8. X comes back first, still waits for B
and re-defers with its broadcast. Z then finds p21 grant-poisoned, re-defers
behind X and waits with it for B. Without the rotation, Z would wait at the
head for X, which stands behind it.

CONTROL.defer_disable does not act on the re-insertion queues, whose entries
re-defer and rotate with the bit at 1 as at 0. If the bit held them, Z above
would wait at the head for X with the bit set in cycle 3, since it could be
neither selected poisoned nor rotated, and its pair would stop until the bit
is cleared.

A rotation costs a select and a slot write, and the cover re-inserts every op
of the pair again, also those that re-deferred after the update and still wait
for another miss. Each of them takes one more select and is re-deferred again.
While the pair drains, the port's sub-queue gets the select only in the cycles
in which the head waits. The common case is a re-inserted load. It issues clean and broadcasts
nothing on the grant bus, and its result comes on a load lane, so a consumer
right behind it in the pair waits longer than four cycles and is rotated. For
example, a pair of 128 re-inserted loads, each followed by its consumer, takes
about six cycles a pair on the first pass and 128 more for the rotated
consumers, roughly 900 cycles in all (an estimate, not measured).

A deferral write and a drain read that need one bank in one cycle give the write
the cycle and delay the read by one. Section Drain and re-insertion gives what
this costs a drain.

Miss return and poison
~~~~~~~~~~~~~~~~~~~~~~

Let ``U`` be cycle 2 after ``ret_miss`` was at the pins. At the end of cycle
``U``, together:

1. Every scoreboard tag in grant poison becomes not ready, including one set
   in cycle ``U``.
2. Every source poisoned by a grant bus becomes not ready, in the sub-queues
   and in the re-insertion queues, including sources woken in cycle ``U``,
   entries written in cycle ``U`` and entries looked up in cycle ``U``.
3. Every poisoned broadcast still to come of an op selected in cycle ``U`` or
   earlier, from a sub-queue or from a re-insertion queue, is cancelled: a
   poisoned grant register, a booked poisoned broadcast and a poisoned grant
   copy, in a slice or next to the scoreboard. From cycle ``U + 1`` no bus carries
   such a broadcast. The cancelled broadcast's cycle stays booked.
4. Each bank pair's drain takes in every op that the pair holds at the end of
   cycle ``U``, in its banks, its re-insertion queue or in flight, and every op
   of its port that was selected poisoned in cycle ``U`` or earlier and is not
   yet written, re-deferred ops included, unless a restore cancels it.
   The drain goes on until each of them has been written and re-inserted.
   Entries written later for ops selected after ``U`` stay in the buffer for the
   next ``ret_miss``.

Rules 1 and 2 already act on the select of cycle ``U``: an entry whose source
is grant-poisoned is not ready in that cycle, so no grant-poisoned op is
selected in ``U``.

Rule 4 needs to know which deferrals still to come belong to the drain. Each
bank pair keeps, for each checkpoint, a nine-bit count of covered ops whose
deferral is not yet written. The update sets it to the checkpoint's
reservations made up to cycle ``U - 1``, and a poisoned select of cycle ``U``
adds one in ``U + 1``. Execution returns a port's deferrals in issue order, so
the covered ones of each checkpoint come before every later one, and each
deferral write of that checkpoint takes one from its count while the count is
above 0. The drain ends at the slot of the last write that took one. A restore
of ``c`` clears the count of ``c`` together with its reservation counter. A
cancelled op thus never holds the drain open, and an op selected after the
update is never taken in, even when the tail moves back over cleared slots and
a later deferral is written into one of them. For example, with two covered
reservations a and b of checkpoint 0 and a restore of checkpoint 0 applied
after a's deferral is written, the count drops to 1 at a's write and to 0 at
the restore, and an op e of checkpoint 1 selected poisoned after the update is
written behind the drain's end.

The drain bit of STATUS does not look at the slots themselves. Each bank pair
counts, for each checkpoint, its live slots from their write until the cycle
after their read lands in the re-insertion queue, and how many of them the
drain covers. The landing is registered before it is counted, to keep the
counts off the macro read path, and the re-insertion entry already holds the
op in that cycle. The covered count takes every live slot whenever the
drain's end moves to the tail, which happens at an update, a rotation and a
write that takes one from a count of covered ops, and it loses one as each
covered live slot lands. A restore of ``c`` clears both counts of ``c``. The bit is 1 in the cycle after
one of these holds: a covered count or a count of covered ops not yet written
is above 0, the re-insertion queue holds a covered entry that is not cleared,
or the cycle is the one after an update or after a rotation's select. The last
term holds the bit while a rotated op is only in the grant register, before
its cover is seen. A rotation that a restore of its checkpoint cancels in
that cycle counts in neither term. Its cover still applies, but only the
counts and the queue can then keep the bit up. Cleared slots are in none of these counts, so when a restore
cancels every op left in a drain, the bit reads 0 from the second cycle after
the restore is applied, however many cleared slots the head has still to pass.

Load-poisoned tags and sources keep their state, because their miss is still
outstanding. Every deferred op will run again and broadcast again, so every
state that a grant bus poisoned must wait for that broadcast. Rule 3 closes the
gap after the update. For example, a class 2 op selected poisoned in cycle
``U`` broadcasts in ``U + 3``. Without the rule its consumer would wake poisoned
then, be selected after ``U``, fall outside the drain and wait for a miss return
that never comes.

A second ``ret_miss`` during a drain extends it to the ops selected poisoned up
to its own update cycle, so the ops that the first drain re-deferred before
that cycle are re-inserted again in the same drain. A re-inserted op that is selected poisoned in
``U`` is re-inserted once more at the end of the drain of ``U``, and its
poisoned broadcast is cancelled like any other. A re-deferred op broadcasts
poison on the grant bus, so its consumers wake grant-poisoned and follow it
into the buffer, behind it in each bank pair. A rotation (section Re-insertion
and drain) extends the drain of its own pair in the same way as rule 4, one
cycle after its select, but applies none of rules 1 to 3. A load that issues poisoned broadcasts its destination
with poison 1, so its consumers are grant-poisoned, and at the update they wait
for the load's next result. The re-inserted load then either hits and
broadcasts clean on a load lane, or misses and broadcasts with poison 1 there.

A drain ends while the neighbours keep their rules. Each ``ret_miss`` covers a
fixed set of ops, and an op that re-defers after the last update waits for the
next one. A rotation covers its pair again, but an entry is rotated only while
the producer of one of its sources has still to broadcast, and it then goes
behind every op that the pair holds, its producer included when that is in the
same pair. A producer is older than its consumers, so the oldest op of a chain
of dependent ops is never rotated, and each op issues in the first pass through
its pair that it starts after its producers have broadcast. A pass takes at
most five cycles an op (four of waiting and a select) plus its bank conflicts.
The number of passes is at most the length of the longest such chain among the
covered ops, plus one for every pass that ends before a re-inserted load's
result is back on a load lane. A restore that cancels a producer and leaves its
consumer in the other checkpoint would break this, because that producer never
broadcasts and the consumer is rotated in every pass. The neighbour rules of
the interface document rule it out (section Restore).

Restore
~~~~~~~

``ret_restore[c]`` at the pins in cycle 0 is registered at the east pins,
crosses the strip in cycle 1 and is applied in one cycle at the end of cycle 2.
The restore cancels the ops tagged ``c`` that were at the disp pins in cycle 1
or earlier. At the end of cycle 2:

* every sub-queue entry of ``c`` is freed, including one selected in cycle 1 or
  2, and each freed entry returns one credit in cycle 3;
* lanes of ``c`` in the lane registers are dropped and their credits returned in
  cycle 3;
* grant registers, booked broadcasts (one booked by a select in cycle 2
  included), grant copies and issue pipeline stages that hold an op of ``c``
  are cleared, so no cancelled op issues or broadcasts
  from cycle 3 on;
* every buffer slot, slot read in flight and re-insertion entry of ``c`` is
  cleared, and the tail moves back over cleared slots at the tail end, but
  never behind the next slot to be read;
* the reservation counter of ``c`` and its count of covered ops not yet
  written are cleared, including a reservation made in cycle 2;
* the wait count of a re-insertion queue whose oldest entry is of ``c``
  restarts.

A booked broadcast cycle that a restore clears is free for selects from cycle 3 on, unlike
one cancelled by the miss-return update, which stays booked. A re-deferral of
``c`` in flight is cancelled like any poisoned op. If it was
selected in cycle 1 or 2, or is still in the grant register or the issue
pipeline, it does not issue. If it issued earlier, execution sends no deferral
for it. Its reservation is cleared with the counter in either case, so the
span and the reservation count both drop it. A re-deferral of the other
checkpoint goes on and is written as usual.

The scoreboard is not changed. The destination tags of cancelled ops go back to
rename, and a later dispatch that reuses one sets it not ready. Restoring
``c`` never touches ops of the other checkpoint. The retire unit restores both
by raising both bits in one cycle, and it must do so whenever the other
checkpoint holds ops younger than those of ``c`` (interface document, section
Rules for the neighbours). Those ops may be consumers of cancelled ops, and a
consumer left in the buffer would wait for a broadcast that never comes. The neighbour rules of the interface document
keep cancelled ops from coming back: from the cycle the restore is at the pins,
execution sends no deferral and no load return for them.

Cleared slots and the head
~~~~~~~~~~~~~~~~~~~~~~~~~~

A restore does not visit the slots. Each bank pair keeps a clear mark for each
checkpoint, and a restore of ``c`` moves the mark of ``c`` to the tail, after
the tail has moved back, so every slot of ``c`` from the head up to the mark
reads as cleared. Slots written later lie past the mark and are live. The last
slot written for each checkpoint is kept too, because the tail moves back to
just past the last live slot of the other checkpoint. That slot is always live.

Each slot's checkpoint bit is also held in a flop, 256 a pair. The tail slot
takes the checkpoint bit of the deferral pins in every cycle in which the pair
is not full, whether or not a deferral is written, so the deferral valid
does not reach the 256 enables. The bit of a written slot is therefore
valid from the cycle after its write. The flops have no reset and are not scan
flops (section Test logic). A bit outside the slots from the head to the tail
may hold anything, and no logic reads it there.

From the marks and these bits the pair finds, in every cycle, the first live
slot at or after the head. While it holds no live op ahead of the head (no
live entry in the re-insertion queue, no live slot read in flight and no
re-inserted op on its way to the issue register), the head goes to that slot
and reads it in the same cycle, passing every cleared slot before it at once.
When no slot is live, the head goes to the tail. A restore counts in the cycle
in which it is applied, so the slots that it clears are passed in that cycle.
The passed slots lie ahead of every op that the pair holds, so the span
(section Deferral and buffer space) never counted them. While a live op is
held, the head reads one slot a cycle, cleared or not, because cleared slots
between held ops count in the span. Those leave the re-insertion queue once
no live entry is ahead of them (section Re-insertion and drain), and if the
live ops ahead of them issue first, the head passes the rest at once.

For example, bank pair 1 holds 60 ops of checkpoint 0 and behind them one op X
of checkpoint 1 that waits for a load, and its re-insertion queue holds the
four oldest ops. A restore of checkpoint 0 is at the pins in cycle ``r`` and
applied in ``r + 2``. In that cycle the four entries leave, and the head passes
the other 56 slots and reads X's slot. X fills the queue in ``r + 4`` and is
looked up in ``r + 5``. With ``ret_miss`` at the pins in ``m = r + 4``, X is
selected in ``m + 2`` and is at ``issue_valid`` in ``m + 5``. The read must
come by ``m - 2``, so a restore later than ``m - 4`` cannot give ``m + 5``, and
a deferral write on the bank of X's slot in ``r + 2`` delays it by one cycle.

The search has two levels of 16. Every input comes from a register: the head,
the tail, the clear marks, the checkpoint bits and the restore. Each pointer is
decoded into a group and an index thermometer, and every slot forms from them
whether it lies in the window from the head to the tail and, for each
checkpoint, whether it lies between that checkpoint's mark and the tail. A
slot is live when it is in the window and past the mark of its own checkpoint,
and a restore empties the second range of its checkpoint at the group decode.
The group level takes the OR of each group of 16 live bits and picks the first
group from the head's group up, or else, wrapped, from group 0. The slot level
finds the lowest live slot of every group, and in the head's group also the
lowest at or above the head, and encodes it, so the group level's choice
selects a slot number. No adder is on the path, and the slot after it, the
head after the read, is formed from the selected one-hot. We estimate 22 gate
levels from the registers to the slice-buffer address registers: 7 to the live
bits (3 of decode, 2 of range, 2 to select by checkpoint and mask), 2 for the
group OR, 6 for the group choice, 4 to select the encoded slot number, and 3
for the read, bank and MBIST collar muxes. Buffers for the fanout of the
restore, the head and the marks to 256 slots add about three more. The macro
enable of a read does not wait for the test against a write on its bank,
because the write takes the enable and the address anyway.

Pointers carry two lap bits, so a mark that the head has passed reads as
behind the head rather than far ahead of it. Such a mark stands for the head:
no slot before it is cleared or covered by the drain. The next cycle brings the
mark up to the head, and a mark past a pulled-back tail comes back to the tail.
The marks therefore do not follow the head's move in the same cycle, which
keeps them off the deferral and read paths. A slot read in flight carries
whether it was live and its checkpoint, so a restore in the two cycles of the
read marks it cleared without waiting for the macro word. A slot read is
covered by the drain when the drain's end is not behind the head in the cycle
after the read.

Credits
~~~~~~~

The block counts, for each sub-queue, the credits that rename holds. The count
is 0 in reset, each credit returned adds one, and each lane to that sub-queue
takes one while any is left. A lane that finds the count at 0 had no credit.
Rename may use a credit from the cycle after it is at ``credit_count``, and a
lane at the pins in that cycle reaches the lane registers one cycle later, so
the count takes each credit two cycles after ``credit_count`` shows it, through
a second register of the credit outputs (24 flops). A lane that tries to use a
credit earlier is dropped as a violation, which is also what happens to a lane
in the cycle of the initial credits.
This count tells which dropped lanes were credited, so ``credit_count`` returns
exactly the credits that rename spent. In core reset and during an MBIST
session the count and ``credit_count`` are 0, and ``CREDIT_DELAY`` (4) cycles
after either ends the block returns ``ENTRIES`` credits for every sub-queue in
one cycle.

A sub-queue never holds more than ``ENTRIES`` ops, because each written op
spent one of the count's credits and each freed entry gives one back, so the
count and the valid entries of a sub-queue add up to at most ``ENTRIES``. An
MBIST session starts only while the block is empty and clears every entry and
the count, and rename drops its credits when it starts. For example, with
``ENTRIES`` 16 a session started while rename holds 16 credits for sub-queue 0
leaves rename with none and the count at 0, a lane sent during the session is
ignored, and four cycles after the session ends 16 credits come back on every
port. A lane at the pins before the cycle after them finds the count at 0 and
is dropped as a violation.

Rules found by model checking
-----------------------------

The poison, deferral, re-insertion, restore and credit rules are checked in two
Murphi models, one of the messages and one of the pipeline, described in the
model checking document (Bellatrix-IQ model checking). Each rule below came from a counterexample of those
models, and each model keeps a switch that brings back the rule as first
written, to repeat it:

* A clean broadcast, from a load lane or a grant bus, wakes a poisoned source
  clean again, not only a source that is not ready (section Wakeup and select).
  Without it an op that woke poisoned before its load's data returned could
  issue poisoned after the miss return and be stranded.
* The miss-return update cancels the poisoned broadcasts still to come from ops
  selected up to that cycle (rule 3 of section Miss return and poison).
* A dispatch look-up in the update cycle turns grant poison into not ready,
  like the entries already in the sub-queue (rule 2).
* The drain takes in a reservation made in the update cycle itself (rule 4).
* The re-insertion look-up sees the scoreboard's copy of the port's own grant
  bus (section Re-insertion and drain).
* An oldest re-insertion entry that has waited four cycles for a source that is
  not ready is rotated, and the rotation covers its pair again (section
  Re-insertion and drain). Without it a producer that re-defers in an update
  cycle, or is re-deferred before a second ``ret_miss``, stands behind its own
  consumer, which the update made not ready, and the drain never ends.

Memories
--------

=================  ==================  =====  ================================================  =======================================
Memory             Macro               Count  Organization                                      Ports
=================  ==================  =====  ================================================  =======================================
payload            fakeregfile_32x46   8      two for each sub-queue side by side, 92 bits an   write from dispatch, read at select,
                                              entry, entry number as address                    separate clocks, both core_clk
slice buffer       fakeram7_128x64     24     eight banks of three side by side, 192 bits a     one read or write a cycle
                                              slot (170 used), two banks a port
=================  ==================  =====  ================================================  =======================================

Slot ``n`` of bank pair ``p`` lives in bank ``2p + (n mod 2)`` at address
``n div 2``. Bits [169:0] of the 192-bit word hold the deferral word, and stack
position ``m`` holds bits [64m+63:64m]. Bits [191:170] carry no functional
data. The payload half 0 holds payload bits [45:0] and half 1 bits [91:46].
At 16 entries only addresses 0 to 15 of each payload macro hold entries. The
collar keeps the macro's five address bits, and MBIST tests all 32 words.
Above 32 entries the 64x64 regfile takes the same 46 bits of each half, with
the upper 18 bits written as 0. The payload write mask is tied high.

Every macro pin is driven from a register. The payload collar registers the
write (cycle 1 of dispatch) and the read address (the select cycle), and the
macro acts at the next edge. The slice-buffer collar registers ``ce``, ``we``
and the address, and the deferral register drives the data pins.

An entry is freed one cycle after its select, once its payload read has been
sampled, so a payload write never meets a read of the same address. The earliest
write into a freed entry comes two cycles after that read. A new entry's payload
is written one cycle before the earliest read of it. A buffer slot becomes
readable only after it has been written, so a drain read never meets the write of
its own slot. The project's behavioural models of both macros carry a stuck-at
fault that the testbench can inject, and they state what a read of an address
written in the same cycle returns, although the design never does that.

Clocks, resets and modes
------------------------

=========  ========  ======================================================================
Clock      Period    Source
=========  ========  ======================================================================
core_clk   952 ps    chip clock
axi_clk    1,904 ps  the chip's divide-by-two of core_clk, edge aligned and synchronous
=========  ========  ======================================================================

The two clocks are synchronous, so the paths between the AXI slave and the
register file are timed as ordinary paths of one core cycle each way and need no
synchronizer. The slave passes each access to the register file as a four-phase
handshake, so every request is seen exactly once on core_clk and every reply is
stable when axi_clk samples it. Uncertainty is 30 ps for setup and 8 ps for hold
in every mode, with a 5% derate early and late, and 10% on the macros, whose
views are typical only.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain by two plain flops on its clock, so the domain's
reset asserts and releases at the second rising edge after the pin changes.
Every other flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. A synchronizer with an asynchronous clear would
carry the raw pin through its clear-to-output arc into the next-state logic of
every synchronous-reset flop, at any time within the cycle, so the assertion
is taken on the clock too. The price is two cycles of latency and a clock that
must run while the pin is low. Rename is reset by the same ``core_rst_n``.
Outside test mode the one place where a raw pin acts at once is the AXI
slave's two response valids. The AXI protocol wants them low while the slave is in reset, and
``axi_rst_n`` may fall at any time, so the pin gates ``s_axi_bvalid`` and
``s_axi_rvalid`` beside the west pins. The slave's handshake takes the gated
valids to clear its two response valid registers, so a response that the pin
has hidden is never taken. The channel's held registers let go of a response
as soon as the ready meets the registered valid, pin or not, and a channel
whose held registers are clear launches no access. A pin that falls near an
axi_clk edge can therefore leave only the two response valid registers either
way, which does no harm, because no access can be launched or served twice
from them and the synchronized reset clears them two edges later. The
constraints bound the path from the pin to both outputs to one core cycle,
the output budget included.

A core reset alone clears every queue, buffer, pipeline, counter and mode bit,
sets every scoreboard tag ready and ends an MBIST session. The AXI slave keeps
working and answers SLVERR for every register in the core domain. An AXI reset
alone clears the slave, drops its response valids with the pin and its ready
outputs as soon as the synchronized reset asserts. Mode, status, counters and
MBIST control live in the core domain, so an AXI reset neither loses an event
nor disturbs a running session, and queue traffic goes on.

No port accepts a transfer while the logic behind it is in reset. In core reset
the lanes, deferrals, load lanes, restore and miss return are ignored and the
credits are 0. In AXI reset the ready outputs are low. Core-domain registers
answer SLVERR while the core domain is in reset. An MBIST session holds the
functional core as in reset, because the core's own reset is core reset OR
session running. Each end of a session, by done or by core reset, clears the MBIST
select and every valid bit and starts the credit return again.

======  =================================  =============================================
Mode    Clocks                             Case analysis
======  =================================  =============================================
func    core_clk 952 ps, axi_clk 1,904 ps  scan_en 0, test_mode 0. The MBIST select is
                                           free, so both collar inputs and the select
                                           itself are timed at speed
mbist   core_clk 952 ps, axi_clk 1,904 ps  scan_en 0, test_mode 0, and the MBIST
                                           select held on at the outputs of the bus
                                           register in the controller and of its copy
                                           in each slice
shift   both 10 ns (100 MHz)               scan_en 1, test_mode 1
======  =================================  =============================================

Test logic
----------

Every flop except the reset synchronizers and the 1,024 slot checkpoint bits of
the bank pairs (section Cleared slots and the head) is a scan flop, so scan
does not test the checkpoint bits or the logic that loads them. The core_clk
chains would have room for them at 16 entries (section Sizes and margins), but
the scan swap leaves them plain. The flops are
stitched by location after the first global placement into 32 chains of at most
500 flops, and stitched again in clock-tree order once the tree is built, so
that each flop shifts into one that is clocked no later than itself. The axi_clk flops form chain 31 on their own, which leaves 31 chains
(15,500 places) for the core_clk flops. Clock gates are the kit's ICG cells with
their test enable on ``scan_en``. With ``test_mode`` at 1 each reset pin also
asserts its domain's reset directly, so the tester holds the domain in reset
from the pin. Release still comes through the synchronizer.

The MBIST controller sits at the west end. It runs march C- (ten accesses a
word) over the 128 addresses of every macro, once with a solid background and
once with a checkerboard, on all 32 macros in parallel. The 32-entry regfiles
take the first 32 addresses and ignore the others. For bit ``i`` of a word, the
data written and expected are ``data ^ (checkerboard & (addr[0] ^ i[0]))``, from the
fields of the MBIST bus. The bus is registered once in each slice.

A session takes 2 x 10 x 128 = 2,560 march cycles plus 15 cycles to clear the
fail flags, switch backgrounds and collect the last compares, which is 2,575
cycles, against a target of under 12,000.

A start is taken only while the block is empty. Each slice registers its own
idle state (no entry, slot, reservation, re-insertion entry or pipeline
register valid), and the AND of the four is registered again at the top
before it reaches the register file, so the register file sees the slices two
cycles late. The slices lie up to 366 um east of it, and the two registers keep
that distance off the start decision. To see what entered in the cycles that
the registers hide, the same top register also takes the OR of the
``disp_valid`` and ``defer_valid`` pins of the current cycle and, through two
more flops, of the two cycles before. A start served at the edge that ends
cycle ``X`` thus sees the slices of ``X - 2`` and the pins of ``X - 3`` to
``X - 1``, which covers every lane register and slice register valid in ``X``
(interface document, section MBIST registers). The price is a start refused up
to two cycles after the block has emptied.

The pins reach the top register through the OR alone, with no register of
their own on the way, so these are input paths of their ports and have the
inside budgets of section Timing: 447 ps from ``disp_valid`` and 542 ps from
``defer_valid``, or about 407 and 497 ps after setup and the 5% derate. The
dispatch pins stand over the middle column, about 148 to 228 um from the west
end of the core, and ``defer_valid[3]`` under slice 3, about 285 to 362 um from
it. No placement constraint holds the register, so the placer puts it where
these paths and its own path on to the register file fit, and timing checks
them like any other port path.

Each collar puts its mux ahead of the registers that drive the macro pins. The
comparator works on the read data in parallel with the functional capture and
sets a sticky fail flag, which the bus clears at the start of a session. No test
cell lies between a collar register and a macro pin, or between a macro output
and its functional capture, so the test logic costs the functional paths no
timing. The deferral register of a bank pair is also the collar's write data
register, with the MBIST pattern mux ahead of it. Macro index ``3b + m`` is bank
``b``, stack position ``m``, and ``24 + 2q + h`` is payload half ``h`` of
sub-queue ``q``.

Floorplan and clocking
----------------------

The outline is a rectangle of 4:1 with its long side east-west, set by the
strip between rename and execution. The outline is fixed at RTL freeze from the
synthesized cell area (section Sizes and margins).

.. code-block:: text

                       north: dispatch lanes and credits over the middle column, core_clk
     +------+----------------+----------------+--------+----------------+----------------+-----+
     | AXI  | slice 0        | slice 1        | middle | slice 2        | slice 3        | ret |
     | MBIST| pair 0  SQ 0   | pair 1  SQ 1   | SB, DL | pair 2  SQ 2   | pair 3  SQ 3   |     |
     +------+----------------+----------------+--------+----------------+----------------+-----+
            south: issue port i and deferral lane i under slice i, load tags in the middle

Each port is a vertical slice about 77 um wide, port 0 to port 3 from west to
east. A slice holds its bank pair, its sub-queue with the two payload macros,
and its issue and deferral registers, so deferral, re-insertion and issue stay
inside it, apart from the look-ups that re-inserted ops and dispatched ops
make in the scoreboard and the entry frees that reach the credit registers.
The scoreboard (SB) and the dispatch lanes with their crossbar (DL)
serve every slice and hold about as many cells as one slice, so they stand in
a column of their own, 40 um wide, between slices 1 and 2. The 668 dispatch
and credit pins need about 64 um of edge at two M5 tracks a pin, so they are
centred on the column over 80 um of the north edge, and ``core_clk`` and
``core_rst_n`` stand among them at the middle of the edge. Without that column the placer put them in slice
1's sub-queue column and moved slice 1's sub-queue west of its own stacks
(route-14). The column's width comes from the layout trials in the runs
record Global-route overflow after route-14. The six buffer macros of a slice stand in two stacks of three, one
bank each, mirrored so that their pins (left edge, M4) face a shared channel of
about 12 um that holds the collar registers and MBIST muxes. The macros of a
stack stand one 2.16 um grid step apart, because abutted macros bring the M4
pins at their seam closer than the M4 spacing rule allows. The sub-queue sits
beside the stacks, with its payload macros at its southern edge next to the
issue registers. The entries of a sub-queue are placed as one cluster, because
the wakeup and select loop must close inside it.

Only the grant buses, the load buses, the dispatch crossbar, the scoreboard
look-ups and entry frees, restore, miss return and the MBIST bus run
east-west. They cross the macros on M6, since the
macros block M1 to M4 only. North-south buses run on M5 and M7 and
through the channels.

=====  ======================================================================
Edge   Pins
=====  ======================================================================
north  ``disp_*`` and ``credit_*`` over 80 um centred on the middle column,
       ``core_clk`` and ``core_rst_n`` among them at the middle of the edge
south  ``issue_*``, ``defer_*`` (lane i under slice i), ``load_*`` in the middle
east   ``ret_*``
west   ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, ``scan_*``, ``test_mode``,
       ``mbist_*``
=====  ======================================================================

The power grid has M1 rails, M5 and M6 straps over the whole core, and M7
straps joined to M8 and M9 straps at the chip's pitch. The M9 straps are the
block's supply pins and the feed points of the IR-drop analysis. Signals stay on
M1 to M7. Static IR drop is held to 2.5% on each rail, with the macros at 3 mW
for each 128x64 and 2 mW for each 32x46. The integration notes
(Bellatrix-IQ integration notes, section Power) give the block's share of
that budget.

The core_clk tree starts at the middle of the north edge. The macros' clock
pins are hung on the register tree after it is built, at taps that lead their
collar registers by about 60 ps. That meets the macros' 50 ps hold without
delay cells, and the register-to-macro paths have the setup slack to pay for
it. The tree builder gives each macro clock pin a leaf buffer of its own.
Once the tree is built, a small tap buffer goes in front of that leaf buffer,
next to the driver of the net further up the tree whose arrival brings the
pin closest to 60 ps ahead of the mean arrival at the macro's collar
registers, at the slow corner. The tap, not the tree's net, drives the long
wire to the macro, so the registers under that net keep their arrival.
The lead is checked at the fast corner, where it shrinks, and
lengthened: while the worst hold slack over the inputs that a clock pin times
is under 15 ps before hold repair, the pin moves one net further up the tree,
as long as the worst setup slack over those inputs stays above 150 ps. Hold
repair pads any input still short after that. Registers at the ports are balanced to
within 30 ps of the mean arrival. The axi_clk tree is built to the core_clk
tree's latency at the registers that cross between the two domains. Flops map
to LVT, and SLVT is used in repair for at most 35% of cells.

Dropped-deferral flag
---------------------

A dropped deferral (section Deferral and buffer space) is not counted by
DEFER_COUNT, so software learns of a deferral lost to a broken neighbour rule
only from STATUS bit 13, defer_drop. It is a sticky flag that every drop sets
and that COUNTER_CLEAR and core reset clear. The interface document gives its
cycles (Bellatrix-IQ interface, section AXI4-Lite).
The flag is held as three sticky bits beside the slices, one for ports 0
and 1 together and one each for ports 2 and 3, and a pending-clear register.
STATUS bit 13 is the OR of the three bits. The pending-clear register takes a
core reset or a served COUNTER_CLEAR one cycle late, so a clear reaches the flag
one edge after the register file serves it. Each bit is set by a drop on its
ports and cleared while the pending clear is 1, and a drop in that cycle wins
over the clear, because a lost deferral matters more than a stale flag.

Sizes and margins
-----------------

Cells and sign-off capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planned count is about 85,000 cells before buffering at ``ENTRIES`` 32.
Sign-off fits about 110,000 synthesized cells at one level on the project's
machine, so the final netlist must stay under about 105,000 cells. The locked
ceiling is 160,000. At 16 entries synthesis gives 86,638 cells, 12,953 of them
flops (run record Sub-queues at 16 entries). From 19 entries on the block
starts above 64% in the outline fixed at RTL freeze (same record).

Flops against scan places
~~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk flops have 31 chains of 500, or 15,500 places. At 16 entries
synthesis gives 12,953 flops. Four of them are the reset synchronizers and
1,024 are the slot checkpoint bits of the bank pairs, which are plain flops out
of the chains, and 68 run on axi_clk. The 11,857 core_clk scan flops fill
chains 0 to 30 at up to 383 each and leave 3,643 places (23.5%). The deferral
registers double as the banks' collar data registers, and the reserved
dispatch bits are not registered, which saves flops and the area they take.
The axi_clk flops fit chain 31 with room to spare.

Outline
~~~~~~~

The outline area is the synthesized cell area plus the macro area, at 62%
utilization. The macros take 24 x 16.72 x 21.60 + 8 x 6.08 x 16.80 = 9,485 um²
(10,540 um² with 64x64 payload macros). With the planned cell area of about
12,000 um² that gives (12,000 + 9,485) / 0.62 = 34,653 um², or about 372 um by
93 um at 4:1. These are planned figures. The outline is fixed at RTL freeze
from the synthesized area by the same formula.

The RTL is frozen at commit ccfaae6. Its synthesis (synth-8 in the runs table,
79,892 cells) has 11,209 um² of cells, so (11,209 + 9,485) / 0.62 = 33,377 um²,
which the floorplan rounds up to whole rows and sites: a core of 366.120 um by
91.530 um (4.0:1, 33,511 um²) inside a die of 368.280 um by 93.690 um, which is
34,504 um² of die area. Route-9 and route-10 have this outline. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its commit.
At 16 entries the synthesized RTL
has 10,888 um² of cells and starts at 62.5% in this outline by ``make
check-floorplan`` (run record Sub-queues at 16 entries). A stack of three buffer macros is 3 x 21.6 + 2 x 2.16 = 69.1
um tall, which leaves about 22 um of the core's height for the deferral and
issue registers, and a slice's two stacks and channel take about 45 um of its
77 um width.

The core's 366.12 um are shared as follows. The west end keeps 14 um for the
AXI slave, the registers and the MBIST controller, and the east end 4 um for
the retire inputs. Route-14, with four equal slices, had about 18,000 of its
98,000 cells in the scoreboard and the dispatch lanes and about 18,800 in each
slice. A column whose free area per cell matched a slice's would be about 46 um
wide, but the bands over a slice's stacks are held to 40% for the east-west
buses, so the slices need more than their share. The layout trials (runs
record Global-route overflow after route-14) left the slices 3 tracks short of
routing at 46 um and one track over inside the column at 36 um, on a vertical
gcell edge that the dispatch and scoreboard wires cross between the pins and
the slices. At 40 um global routing ends with no track over. That gives four
slices of (366.12 - 18 - 40) / 4 = 77.03 um and the column of 40 um between
slices 1 and 2. Each slice's sub-queue column is then about 31.6 um wide
instead of 41.6, so the sub-queue cluster is taller and narrower. The cluster
keeps its area, so its height goes as one over the width, and the wire that
this adds to the wakeup and select loop, estimated at 8 to 11 ps for a column
of 32.6 um, becomes about 9 to 13 ps at 31.6 um. The slice edges fall between
placement sites (77.03 um is 1,426.5 sites of 0.054 um), which does not matter,
because they only bound the macro placement and the placement blockages, and
every macro snaps to a site.

Timing
~~~~~~

A path has 952 ps less 30 ps of uncertainty and about 20 ps of flop setup, and
the 5% late derate leaves (952 - 30 - 20) / 1.05 = 859 ps, about 860 ps, for
clock-to-output, logic and wires. The wakeup and select loop with the booking
gate is estimated at 31 FO4. At SS with LVT cells an FO4 is about 22 ps, so the
loop takes about 690 ps, which leaves about 170 ps for the wires inside a
sub-queue cluster. The first placement (run record Placement of the first full
netlist) found the loop at 30 cells and about 910 ps. The estimate leaves out
the buffer trees that carry the booking state and the select to every entry. A grant copy to the farthest sub-queue (about 270 um) has a
full cycle.

The macros have a typical-only timing view, with a read of 218 ps, and sign-off
derates them by 10%. Scaled to SS like the kit's LVT cells (about 1.33), the
read takes about 290 ps, which leaves about 570 ps for the read data into the
issue or re-insertion register. This figure is an estimate, because it rests on
a typical-only view.

Inside the block each port path has the period less the outside budget and the
uncertainty:

====================  ========  ======  ========
Ports                 Clock     Budget  Inside
====================  ========  ======  ========
``disp_`` inputs      952 ps    475 ps  447 ps
``load_`` inputs      952 ps    520 ps  402 ps
``defer_`` inputs     952 ps    380 ps  542 ps
``ret_`` inputs       952 ps    520 ps  402 ps
``issue_`` outputs    952 ps    430 ps  492 ps
``credit_`` outputs   952 ps    475 ps  447 ps
``s_axi_`` both ways  1,904 ps  665 ps  1,209 ps
====================  ========  ======  ========

So every port is registered in the cycle it arrives, and restore and miss
return get a cycle of their own to cross the strip to each slice. The register
need not stand beside its pin: the placer puts it near its loads, and the wire
from the pin counts against the port's budget.

Drain and re-insertion
~~~~~~~~~~~~~~~~~~~~~~

A full bank pair holds 256 ops. The drain issues one re-inserted op a cycle
while three things hold: the banks deliver one slot a cycle, the oldest entry is
ready when its turn comes, and nothing else holds its select. With the first
select in cycle 2 and the first issue in cycle 5, the last of 256 ops then
issues in cycle 5 + 255 = 260, which leaves 10 cycles against the target of 270.

The bank reads keep up. A read that takes ``L`` cycles from its request to a
filled, looked-up entry, with reads in flight counted against the ``Q`` places of
the queue, limits the rate to ``Q / L``. The registered scoreboard look-up makes
``L`` = 4 (the read request, the macro read, the fill and the look-up). With the
plan's three places the drain would take about 256 x 4 / 3 = 341 cycles, so the
queue has four places. Four places give one read a cycle only because a place
freed by a select is requested again in the cycle of that select. The bank pair
counts a place as free when the oldest entry is sure to go in this cycle, which
it knows from the entry's state at the start of the cycle (ready and not undone
by the update, or a rotation due), so the read request does not wait for the
wakeup compare of the select. Without this hand-off the rate would be 4/5 and a
full pair would take about 320 cycles.

The broadcast cycle no longer holds a re-inserted op (section Broadcast
booking). Under the mask of the sub-queue, a buffer made of groups of three
class 2 ops and three class 0 ops took eight cycles a group, 256 x 8 / 6 = 341
cycles in all:

=====  ==============================  ==============================
Cycle  Masked: select, bus cycle       Never masked: select, bus cycle
=====  ==============================  ==============================
10     class 2 a, 13                   class 2 a, 13
11     class 2 b, 14                   class 2 b, 14
12     class 2 c, 15                   class 2 c, 15
13     none (14 is booked)             class 0 a, 16
14     none (15 is booked)             class 0 b, 17
15     class 0 a, 16                   class 0 c, 18
16     class 0 b, 17                   class 2 d, 19
17     class 0 c, 18                   class 2 e, 20
18     class 2 d, 21                   class 2 f, 21
=====  ==============================  ==============================

Every re-inserted op takes one select, clean or poisoned, so re-deferrals do not
slow the drain by themselves. A source that is not ready does: the oldest entry
waits for its broadcast, for up to four cycles before it is rotated. Ops that
depend on each other within a pair are held by their latency, and in addition
by the slide of the broadcast. For example, if the three class 0 ops of each
group above form a chain, the second one wakes on the first one's broadcast in
cycle 16, and a group again takes eight cycles. The drain figure is therefore
given for a buffer whose ops do not wait for each other.

The remaining 10 cycles are for deferral writes. A write that meets a drain
read on its bank delays the read by one cycle, and at one read a cycle the queue
has no spare place, so every later op of the pair issues one cycle later.
Writes during a drain come from ops issued poisoned after the update and from
re-deferrals. A delayed read leaves a cycle without a select, which reaches the
write stream ``k + 4`` cycles later (``k`` from an op's issue to its deferral at
the pins) and can put a write back on the bank of a read. A run of
re-deferrals therefore does not cost a single cycle, as first assumed, and a
drain of 256 ops takes 260 cycles plus one for each write that meets a read.

The figures below were counted on the RTL of commit f5c8da9 in a directed
simulation outside the testbench: one bank pair filled with 256 (or 255)
single-source ops, ``ret_miss`` with every op ready or waiting as stated, and
execution returning each deferral ``k`` cycles after its issue. They give
``ret_miss`` to the last re-inserted issue of the pair, and the first
re-inserted op issued in cycle 5 in every case.

====================================================  =============  ==================
Buffer                                                ``k`` 2 to 6   ``k`` = 3
====================================================  =============  ==================
every op issues clean                                 260            260
every op re-defers (the second miss still out)        260 to 288     260 or 286
every second op re-defers                             326 to 350     335 or 336
====================================================  =============  ==================

Where two values are given, they depend on the parity of the tail at the
update. Only the first row meets the target of 270, and it is the case that
the drain_cycles figure measures. The other two are the specification's
stated worst cases for a full pair with re-deferrals, and the design review
lists them as open. Dependent ops and rotations add to them (section
Re-insertion and drain). A register that holds a write for one cycle while the
read takes its bank would remove the loss, at 170 flops a pair. It is not
built, and the design review lists these cases as open. At 16 entries the
chains would have room for its 680 flops (section Sizes and margins). The
figures were counted with 29 entries a sub-queue. Re-inserted ops use no
sub-queue entry, so the sizing parameter does not enter them, but they were
not counted again at 16.

The first re-inserted issue is in cycle 5 when the oldest entry of some pair
is covered, looked up and ready at the update. Cleared slots ahead of it cost
nothing when the restore that cleared them was at the pins in cycle -4 or
earlier (section Cleared slots and the head). A covered op whose deferral is
still on its way at ``ret_miss`` issues at the earliest 8 cycles after its
deferral is at the pins (written in ``d + 1``, read, filled and looked up by
``d + 4``, selected in ``d + 5``). With two misses close together this gives
more than 7. For example, an op X alone in its pair that waits for load A is
re-deferred by the ``ret_miss`` of load B in cycle 0, issues in 5 and is at the
deferral pins in 8, so it issues again in 16 at the earliest. A ``ret_miss``
of A in cycles 1 to 9 then sees its first re-inserted issue 7 to 15 cycles
later. An oldest entry that is not ready at the update waits four cycles, is
rotated in cycle 6 and issues poisoned in 9, and the port's next op issues in
10. When no other pair has a ready head, for example when this pair is the
only one that holds ops, cycle 9 is the first re-inserted issue. This is
ordinary traffic: op Z at the head of its pair consumes X, X was re-deferred
behind Z by an earlier ``ret_miss``, and the next update makes Z's source,
woken poisoned by X's grant, not ready. The block misses the requirement of 7
cycles in this case by 2 cycles, because a rotation waits for the broadcast
that a late producer may still send, and we keep that wait so that a head
whose producer issues clean in time is not re-deferred. A covered op that is
still in execution at ``ret_miss``, as in the close-miss example, is outside
the block's reach. The reinsert_latency figure covers every other case, with
cleared slots ahead of the oldest op included (section Verification figures).

Power
~~~~~

The macros take 24 x 3 + 8 x 2 = 88 mW at 1.05 GHz. Logic is estimated at 60 to
100 mW. The sign-off power and IR-drop analysis takes its activity from the
workload run.

Verification figures
--------------------

The testbench compares every issue, credit and register read with a reference
model. Its runs print these figures, each from the one run named:

==============================  ==============  ==================================================  =========
Figure                          Run             Measure                                             Target
==============================  ==============  ==================================================  =========
issue_rate                      test=workload   issues a cycle over 1,000 steady cycles of a        >= 4.0
                                                ready stream
issue_latency                   test=chains     dispatch to issue of a ready op, empty sub-queue    <= 6
dep_gap_local                   test=chains     cycles between dependent single-cycle issues, one   <= 1
                                                sub-queue
dep_gap_remote                  test=chains     the same across sub-queues                          <= 2
drain_cycles                    test=defer      ``ret_miss`` to the last re-inserted issue of a     <= 270
                                                full buffer of independent ops that are all ready
                                                at the return, the worst of one class, groups of
                                                three class 2 and three class 0, and a random mix
                                                of classes
reinsert_latency                test=defer      ``ret_miss`` to the first re-inserted op at         <= 7
                                                ``issue_valid`` on any port, poisoned or not, the
                                                worst of one miss, of two outstanding misses
                                                with the later one returning first, and of cleared
                                                slots ahead of the oldest live op, every covered
                                                op written before ``ret_miss`` and the oldest
                                                entries ready at the update
reinsert_latency_waiting_head   test=defer      the same with the oldest entry of the only pair     <= 7,
                                                that holds ops not ready at the update, so that     missed
                                                it is rotated (section Drain and re-insertion)
mbist_cycles                    test=mbist      start to done of one session, all 32 macros         <= 11,999
==============================  ==============  ==================================================  =========

The planned values are 4.0, 5, 1, 2, about 260, 5, 9 and 2,575.
