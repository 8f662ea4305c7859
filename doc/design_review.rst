Bellatrix-IQ design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed its
budgets and reported the faults they could show, each with its failing case. A
second review of the plan then added three cases. Every fix below is part of
the specification, and every finding names the test or run that covers it.
Rows 19 on come from a review of the re-insertion and drain path after the RTL
freeze, of the change that it led to and of a pipeline model of that change.
Rows 33 on come from a second review of the specification and interface of that
change. Rows 50 on come from a review of the floorplan's middle column, given
only the requirements and the changed specification, and rows 55 on from a
review of its widening from 36 to 40 um, given the same. Rows 58 on come from
the review of ECO 1, the dropped-deferral flag of release 1.2, given only the
requirements and the changed rows of the interface. Rows 69 to 74 are defects
of release 1.2 that directed cases against the interface found after its
sign-off, and rows 75 on come from a review of their fixes, given only the
requirements and the changed rows of the specification and interface. Rows 87
on come from a review of the change of ``ENTRIES`` from 29 to 16, given only
the requirements, the specification and the interface. Its select rates come
from a cycle model of the specification's select and booking rules, not from
the RTL. A test or run that does not exist yet is marked "to be written", and a
fix that only states behaviour that no test checks yet is marked "specified, no
test".

The bench runs are named by their plusargs (``test=defer``, ``test=random
+seed=N`` and so on). Run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 33 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - After reset rename holds all credits of an empty sub-queue while its
       bank pair holds deferred ops. A re-inserted op then has no entry that no
       credit has promised, so the drain never starts. Under a full dispatch
       stream it would not get a write cycle either.
     - high
     - Re-inserted ops use no sub-queue entry, payload macro or credit. A
       three-entry re-insertion queue of flops takes the port's select ahead of
       the sub-queue while a drain runs.
     - ``test=defer``: drain with rename holding every credit, drain under a
       four-a-cycle dispatch stream, figures drain_cycles and
       reinsert_latency
   * - 2
     - A class 2 op selected in cycle 10 and a class 0 op selected in cycle 12
       both need the grant bus in cycle 13. One tag is lost and its consumers
       never wake.
     - high
     - Each sub-queue books its broadcast cycles in a shift register and masks
       a request whose cycle is taken.
     - ``test=chains`` with mixed latency classes, and the reference model's
       check of one broadcast per grant bus a cycle
   * - 3
     - A consumer dispatched just after ``ret_miss`` finds its source ready and
       poisoned from a deferred op's first pass. It is deferred into a bank pair
       whose drain has ended and no further miss return comes.
     - high
     - The scoreboard tells load poison from grant poison. The miss-return
       update makes every grant-poisoned tag and source not ready, and the
       drain covers every op that reserved space up to that update.
       Execution broadcasts a missed load's clean tag no later than its
       ``ret_miss``.
     - ``test=defer``, stranded consumer case; pipeline model of
       Bellatrix-IQ model checking
   * - 4
     - An op whose two sources both missed is deferred, and only one tag is
       looked up at re-insertion. It waits for a broadcast that has passed or
       issues with a poisoned source.
     - high
     - Two scoreboard look-ups for each re-insertion entry, and both tags are
       compared against the six buses.
     - ``test=defer`` with ops whose two sources missed
   * - 5
     - Credits leak when a restore clears a lane, when an extra lane is
       dropped, and after a core reset alone. An entry freed by select and
       cleared by a restore in one cycle was counted twice.
     - high
     - ``credit_count`` returns one credit for each freed entry and each
       credited lane dropped, using the block's own count of rename's credits.
       The initial credits come ``CREDIT_DELAY`` cycles after reset, and rename
       shares ``core_rst_n``.
     - ``test=restore``, ``test=reset_core`` and ``test=axi`` (dropped extra
       lanes), with the reference model's check of every credit
   * - 6
     - A poisoned op reserves buffer space and is then cancelled by a restore,
       so the reservation is never released. A restore also cleared slots
       without moving the FIFO pointers, so a pair full of cleared slots stayed full.
     - high
     - One reservation counter for each checkpoint, cleared by its restore.
       No deferral of a cancelled op comes back. The tail moves back over
       cleared slots and the head skips them.
     - ``test=restore``: 300 restores with poisoned ops in flight, then a
       full-rate deferral burst
   * - 7
     - An MBIST start during traffic loses deferrals and sends march data out
       as issues. A core reset left the select on and an AXI reset dropped a
       running march. Counters on axi_clk missed events and the ready outputs
       were still high at the edge where reset took effect.
     - medium
     - MBIST control, mode, status and counters are in the core domain. A start
       is refused unless the block is empty, the ports act as in reset during a
       session, and each end of a session clears the select and every valid
       bit. Ready outputs fall with reset. The select is timed in mode func.
     - ``test=mbist`` (start refused while the block holds work and while a
       session runs, core reset during a session) and ``test=reset_axi``
   * - 8
     - The deferral word as first planned needed 169 bits before the source
       flags, which need at least two more.
     - medium
     - The port field was dropped, because the lane is the port.
     - the deferral word table of the interface document, which sums to
       exactly 170 bits
   * - 9
     - A store to p30 + 8 with data p31 and p30 poisoned would overwrite its
       offset with the captured p31.
     - medium
     - The captured operand has its own deferral field and issue field, used
       only by re-inserted ops.
     - ``test=defer``, store with base, offset and data
   * - 10
     - The rule for choosing ``ENTRIES`` could turn a cell estimate into a
       target, for example 35 entries and the larger payload macros from an
       estimate of 76,000 cells.
     - medium
     - None to the rule, which the requirements fix. The choice is bounded by
       scan capacity and sign-off capacity.
     - run record First synthesis of the whole block
   * - 11
     - The credit outputs keep 447 ps inside the block, not 490, and the macro
       read at SS is about 290 ps, not 218.
     - low
     - Both figures corrected. Neither changes the design.
     - specification, section Sizes and margins; run record Placement of the
       first full netlist
   * - 12
     - The axi_clk tree serves a few hundred sinks at the west end and the
       core_clk tree about 14,000 across the strip. A latency gap of 150 to
       200 ps would need hold padding on every crossing bit.
     - low
     - The axi_clk tree is built to the core_clk tree's latency at the
       crossing registers.
     - run records First clock tree and routing (axi_clk about 200 ps short)
       and Routed block at ENTRIES 29 (mean arrivals 340.5 and 336.2 ps after
       the fix)
   * - 13
     - Restore and miss return were registered at the east edge and used
       about 300 um away in the next cycle.
     - low
     - Each crosses the strip to a register in each slice and is used a cycle
       later. Re-insertion still issues in cycle 5, against 7.
     - reinsert_latency from ``test=defer``; run record Macro clock lead,
       frozen outline and placement timing: the worst of these paths has
       +462.6 ps at placement
   * - 14
     - The 60 ps clock lead of the macros shrinks to about 35 ps at the fast
       corner, which leaves a few ps to 20 ps of hold margin.
     - low
     - The lead is checked at the fast corner and lengthened if the margin
       falls under 15 ps. Built in route-13: a tap buffer in front of each
       macro's leaf buffer takes the tree net that brings the pin closest to
       60 ps ahead of its collar registers at the slow corner, and one net
       further up while the hold slack of its inputs before repair is under
       15 ps. Leads of 49 to 104 ps at the slow corner and 31 to 66 ps at the
       fast corner; worst macro-pin hold after routing +16.0 ps at the fast
       corner with the flow's parasitics (closed)
     - run record Macro clock lead, frozen outline and placement timing:
       leads at both corners, hold buffers at the clock-tree stage 8,049
       against 10,475 without the lead
   * - 15
     - After a restore, the reservation counters free slots that sit in holes
       between live entries of the other checkpoint. Select then lets more
       poisoned ops issue than the tail has room for, and the tail overwrites
       live entries.
     - high
     - A poisoned op is selected only while 256 less the FIFO span from head
       to tail, holes included, exceeds the reserved ops not yet written. The
       registered value is compared with a margin of one slot.
     - ``test=restore``, restore with a mixed-checkpoint buffer; messages
       model with the space rule broken (Bellatrix-IQ model checking)
   * - 16
     - A load whose address source is poisoned issues poisoned and never
       accesses memory, so nothing ever broadcasts its destination and its
       consumers never wake.
     - high
     - A load that issues poisoned broadcasts its destination with poison 1
       like a single-cycle op, so the miss-return update makes its tag not
       ready until the re-inserted load returns. The load lanes carry only loads
       that accessed memory.
     - ``test=defer``, load with a poisoned address
   * - 17
     - A load return for a load cancelled by a restore arrives after rename
       has reused its destination tag, and wakes the consumers of the new
       producer with a stale value.
     - high
     - Neighbour rule: from the cycle ``ret_restore`` is at the pins,
       execution sends no load return, hit or miss, and no deferral for an op
       that the restore cancels.
     - ``test=restore``, restore with a load in flight whose destination tag
       is reused at once
   * - 18
     - With the scoreboard look-up registered, a slot read takes four cycles
       from its request to a filled, looked-up re-insertion entry. The plan's
       three entries then sustain only three ops in four cycles, and a full
       buffer drains in about 345 cycles against 270.
     - high
     - The re-insertion queue has four entries, with reads in flight counted
       against them (an architecture change after the review, about 680 flops
       more, within the scan margin).
     - ``test=defer``, figure drain_cycles (260)
   * - 19
     - A full bank pair of repeating groups of three class 2 and three class 0
       ops drains in 343 cycles. The three class 2 ops book bus cycles
       ``s + 3`` to ``s + 5``, the next class 0 op needs ``s + 4`` and then
       ``s + 5``, and because only the oldest re-insertion entry may go the
       port idles for two cycles in every group of six.
     - medium
     - A re-inserted op is never masked by the booking. It books the first
       free bus cycle from the one its class needs up to ``s + 3``, which is
       always free. A full buffer of independent ops drains in 260 cycles for
       any class mix.
     - ``test=defer``, figures drain_cycles_groups and drain_cycles_random
   * - 20
     - Two misses are outstanding and the later one (A) returns first. The
       oldest entry of each re-insertion queue holds a dependent of B, which
       waits for B's clean broadcast, so A's dependents wait in the banks
       until B returns (first re-inserted issue 110 cycles after
       ``ret_miss``).
     - high
     - Re-insertion entries keep the four source states. A poisoned oldest
       entry issues poisoned, reserves a slot, broadcasts poison and is
       deferred again to wait for a later ``ret_miss``. Its consumers follow it
       into the buffer. The space rule hands its count from the span to its
       reservation, so a re-deferral needs no free slot and a full pair
       neither overflows nor deadlocks. The first re-inserted issue comes in
       ``m + 5`` (a dependent of B going round), and A's own dependents from
       ``m + 9``, behind the four dependents of B in each pair, which is two
       cycles over the single-miss bound and stays open.
     - ``test=defer``, figures reinsert_latency_overlap (5) and
       reinsert_latency_overlap_returned (9)
   * - 21
     - Credits across an MBIST session: a sub-queue must never hold more than
       ``ENTRIES`` ops, and exactly ``ENTRIES`` credits must come back per
       sub-queue after the session.
     - \-
     - Holds as specified, no change. The block's count of rename's credits
       is cleared by the session and refilled once, ``CREDIT_DELAY`` cycles
       after it ends.
     - ``test=mbist``, credits across a session
   * - 22
     - STATUS bit 13 reads 1 on every access, because no core-domain access is
       served before the initial credits, so a mutant that holds it at 1
       survives.
     - low
     - Bit 13 is reserved and reads 0, and its flop is removed.
     - ``test=redefer``, STATUS reads in core reset, at the start of cycle
       R + 4 and in every case
   * - 23
     - The bypass of the re-insertion look-up cannot be seen at the ports.
     - low
     - Only the scoreboard copy of the port's own grant bus is kept, because
       it carries the broadcast of the fill cycle, which nothing else shows
       the entry. A class 2 op re-inserted in ``s`` broadcasts in ``s + 3``,
       and its consumer five places behind it is filled in that cycle. Without
       the copy the consumer never sees the broadcast, so it is rotated and
       issues poisoned in ``m + 10`` and clean only on a later pass. The other
       copies and the load pins are seen by the entry itself and were removed
       from these look-ups.
     - ``test=redefer``, consumer five places behind a re-inserted class 2 op
   * - 24
     - The full flag in the bank pair's write enable is unreachable under the
       reservations, so a mutant that removes it survives.
     - low
     - The design keeps it. A deferral without a reservation is written while
       a slot holds no unread op and dropped when all 256 do, and never
       overwrites a live slot. 256 legal and five extra deferrals into an idle
       pair write four and drop the fifth.
     - ``test=redefer``, deferrals beyond the reservations
   * - 25
     - A producer re-deferred in the update cycle is written behind its own
       consumer in the same bank pair. The update makes the consumer not
       ready, it waits at the head for the producer, and the drain never
       ends. A second ``ret_miss`` does the same to a consumer that a
       re-deferral had poisoned, and across pairs the consumer holds its port
       for a whole drain.
     - high
     - An oldest entry that has waited four cycles with a source not ready is
       rotated: selected poisoned with no broadcast, deferred again, and one
       cycle later its pair is covered again like a miss return, so it comes
       back behind its producer in the same drain. Also found by the pipeline
       model.
     - ``test=redefer``, producer and consumer in one bank pair with one and
       two ``ret_miss``; pipeline model of Bellatrix-IQ model checking
   * - 26
     - Deferral writes every other cycle, as when every second op of a full
       pair re-defers, each delay a drain read by one cycle, and the drain
       takes 335 cycles.
     - medium
     - None yet. A register that holds a write for one cycle would remove the
       loss at 680 flops, which the scan margin does not have. The bound (260
       cycles plus one for each write that meets a read) is stated, and the
       case is open.
     - ``test=redefer``, drain of a full pair with re-deferrals (run at
       447c4dd): every second op re-defers, 326 to 350 cycles for ``k`` 2 to
       6 (336 at ``k`` = 3), within the stated worst case and open against
       270
   * - 27
     - A chain of class 0 ops behind class 2 ops in one pair gains nothing
       from the unmasked booking, because each waits for the slid broadcast of
       the one before (eight cycles a group of six).
     - medium
     - None. Dependent ops in a pair are held by their latency in any scheme.
       The drain figure is stated for ops that do not wait for each other.
     - \-
   * - 28
     - The interface did not give the space rule, so the issue cycle of a
       poisoned sub-queue op after a restore that leaves holes could not be
       checked from it.
     - medium
     - The interface gives ``free``, its registered timing and the threshold
       of 2, with a restore example.
     - ``test=restore`` and ``test=random``, the model's space check
   * - 29
     - With deferrals beyond the reservations, a counter that wraps below 0 or
       an unsigned ``free`` would block or overfill the pair for good.
     - medium
     - A counter stops at 0, and the rule is stated as ``span + reserved`` at
       most 254, so ``free`` below 0 holds the sub-queue until the drain has
       made room. The RTL already did both.
     - ``test=redefer``, deferrals beyond the reservations, in part: the
       drain after them is checked, the hold of poisoned ops while ``free``
       is below 0 is not
   * - 30
     - After a restore pulls the tail back, the documents did not say where
       the bank read pointer goes.
     - low
     - The tail never moves behind the next slot to be read, and reads in
       flight of the restored checkpoint are cleared at the fill. The RTL
       already did this.
     - ``test=restore``
   * - 31
     - Wording: history sentences, which written slots a drain covers, a
       restore row, the flop count, and whether a restore frees a booked bus
       cycle.
     - low
     - Reworded. Rule 4 names the slots held at the update. A cycle booked by
       a cancelled op is free from cycle 3 of a restore and stays booked after
       a miss-return cancel.
     - \-
   * - 32
     - The interface said the re-insertion queue absorbs a write-read bank
       conflict, the specification that the drain ends one cycle later.
     - medium
     - The interface states that every later re-inserted op of the port issues
       one cycle later.
     - ``test=defer``, drain with deferrals in flight
   * - 33
     - CONTROL.defer_disable set while a drain runs, in the X, Z, Y example
       with the bit set in cycles 3 to 6: X is re-deferred behind Z, Z waits
       at the head for X and may not rotate, so pair 0 stops and the core
       hangs until software clears the bit.
     - high
     - RTL fixed. The bit now masks only poisoned selects of the sub-queues.
       Re-insertion entries re-defer and rotate whatever its value. A directed
       simulation outside the testbench showed the pair stop before the fix,
       and Y issue clean in cycle 11 after it.
     - ``test=redefer``, rotation with defer_disable: the X, Z, Y drain on
       port 0 with the bit acting from cycle 2 or 3 (by the axi_clk phase) to
       the end of the drain. X issues poisoned in cycle 5, Z rotated and
       poisoned in 10, and Y clean in 11. Passes (run at 447c4dd)
   * - 34
     - When every op of a full pair re-defers, a read delayed by a write
       leaves a select gap that comes back to the write stream ``k + 4``
       cycles later, so the conflict repeats and the drain takes up to 288
       cycles, not 261. The alternating case ranges over 326 to 350 cycles,
       not one value.
     - medium
     - Specification reworded. The figures, counted on the RTL for ``k`` 2 to
       6, are stated as the specification's worst cases for a full pair with
       re-deferrals, and only the all-clean case (260) is held to the 270-cycle
       target. Open with row 26.
     - ``test=redefer``, drain of a full pair with re-deferrals (run at
       447c4dd, NOTE lines, no limit): every op re-defers 261, 286, 261, 282
       and 261 cycles for ``k`` 2 to 6, every second op 326, 336, 342, 346 and
       350, all within the stated worst cases (288, and 326 to 350)
   * - 35
     - Across a restore, the drain did not say how many covered deferrals are
       still to come. Counting "the tail at the update plus the reservations"
       would wait for a slot that is never written, or take in an op selected
       after the update.
     - medium
     - Specified. The RTL already kept, for each checkpoint, a count of
       covered ops not yet written, set at the update and at a rotation's
       cover, taken down by each deferral write of that checkpoint and cleared
       by its restore. STATUS bit 8 + p is given from ``m + 4`` to the cycle
       after the last covered select.
     - ``test=redefer``, restore with covered deferrals: a and b covered
       and unwritten at the update, b cancelled by a restore of checkpoint 1
       after a's deferral. STATUS bit 10 reads 0 in ``m + 3``, 1 in ``m + 4``
       and in the cycle after a's select, 0 in the cycle after that, and an
       op selected after the update waits for the next ``ret_miss``. Passes
       (run at 447c4dd)
   * - 36
     - reinsert_latency had no stated conditions. A ``ret_miss`` that follows
       another by 1 to 9 cycles finds its only op still on its way back and
       issues 7 to 15 cycles later, and a head that is not ready at the update
       rotates and delays its port to ``m + 10``.
     - medium
     - Specified. The figure is the first re-inserted op on any port,
       poisoned or not, with every covered op written before ``ret_miss`` and
       the oldest entries ready. The close-miss case and the ``d + 8``
       re-issue are outside the block's reach. The rotation case misses the
       requirement of 7 cycles (9, and 10 for the port's next op), and the
       specification states it as a miss with its reason.
     - ``test=defer``, reinsert_latency_waiting_head 9 and
       reinsert_latency_waiting_head_next 10, printed and not judged. The
       close-miss case has no test
   * - 37
     - The four-cycle wait was not defined where it is tight. A clean producer
       selected in the update cycle whose class 2 broadcast slides to
       ``U + 3`` reaches another port in ``U + 4``, the fifth cycle.
     - medium
     - Specified. The count runs while the oldest entry is covered, looked up
       and not ready, restarts when the oldest entry changes, and an entry
       woken in the fifth cycle is selected as usual rather than rotated. The
       RTL already did this.
     - ``test=redefer``, wake in the fifth cycle of the wait: the consumer
       issues clean in ``m + 9``, not rotated. Passes (run at 447c4dd)
   * - 38
     - The deferral word of a rotated op whose registers are all clean in
       execution was not defined, and an op not returned would keep its
       reservation until a restore.
     - medium
     - Interface specified. Every op issued with poison 1 is returned, a
       rotated one included, naming any valid register source as waiting. The
       block accepts any such word. An op not returned keeps its slot, which
       is stated.
     - specified, no test
   * - 39
     - Restoring one checkpoint while the other holds consumers of its ops
       leaves a consumer waiting for a broadcast that never comes, so it is
       rotated in every pass and the drain never ends.
     - medium
     - Neighbour rule added. The interface did not require it before:
       ``ret_restore[c]`` is raised alone only while no live op of the other
       checkpoint is younger than an op of ``c``, so a restore of the older
       checkpoint raises both bits. The models already restored only
       checkpoint 1 or both.
     - specified, no test. The testbench keeps the rule.
   * - 40
     - Four places give one read a cycle only if a place freed by a select is
       requested again in the same cycle, which was not stated. With the
       select registered first the rate is 4/5, and a full pair takes about
       320 cycles.
     - medium
     - Specified. The RTL already gives the place back in the cycle of the
       select, from the oldest entry's state at the start of the cycle, so the
       request stays out of the wakeup path.
     - ``test=defer``, figure drain_cycles (260)
   * - 41
     - A consumer right behind a re-inserted load always rotates, since the
       load broadcasts only on a load lane. Each rotation covers its pair
       again, the pair's re-deferred ops take one more select each, and the
       old argument that a drain ends ("each ``ret_miss`` covers a fixed set")
       no longer held.
     - medium
     - Specified, no RTL change. A drain still ends while the neighbours keep
       their rules: an op rotates only while a producer has still to
       broadcast, the oldest op of a chain never rotates, a pass takes at most
       five cycles an op, and the passes are bounded by the longest chain
       plus the passes that a load's return spans. About 900 cycles for 128
       load and consumer pairs is stated as an estimate. A wait that skips
       loads in flight would need a tag register a port and is not planned.
     - specified, no test
   * - 42
     - The interface said a rotation covers what the pair holds, which leaves
       out reservations in flight that FIFO order still re-inserts, and the
       re-deferral row missed a re-insertion caused by a later rotation.
     - medium
     - Interface reworded to the specification's cover, and the row extended.
     - specified, no test
   * - 43
     - The interface and specification gave different cycles for when an op
       leaves ``span`` and enters ``reserved``, so a model written from the
       interface would differ from the RTL by a cycle after a full pair.
     - medium
     - One table at the pins, in the interface only: a deferral counts in the
       span from ``d + 2``, a clean re-issue until ``i - 1``, a re-deferral
       until ``i - 3`` and in ``reserved`` from ``i - 2``, and the select of a
       poisoned sub-queue op at ``i`` reads ``free`` of ``i - 4``. This is what
       the RTL did.
     - ``test=restore``, ``test=defer`` and ``test=random +seed=1`` to ``3``
       against the model's space check, which follows the table from commits
       156c7ba and 2fb8b09: every run of the bench passes on the RTL.
       ``test=restore`` and ``test=defer`` fail on a scratch RTL that counts a
       poisoned op in ``reserved`` from ``i - 1``. The restore rows are covered
       by the case of a full pair across a restore in ``test=restore``, run at
       fc56a99: every pair is at 256 with reservations of the restored
       checkpoint until ``r + 2``, and an older poisoned op must be selected
       in ``r + 4``. A scratch RTL that ends those reservations after cycle 1
       selects it in ``r + 3`` with 0 free slots and fails there. The clearing
       of slots from ``r + 3`` is seen on the RTL only.
       ``test=redefer`` passes but does not step the model
   * - 44
     - Widths and ranges of ``span``, the counters and ``free`` were not
       given. ``span`` reaches 260 in the interface's own example, so it is a
       count and ``free`` is signed. The rule for an unreserved write named no
       slot.
     - medium
     - Specified: nine-bit counters, ``span + reserved`` in ten bits, a span of
       at most 262, and an unreserved deferral written if the tail slot holds
       no unread op and dropped otherwise. The RTL already did this.
     - ``test=defer``, deferrals beyond the reservations
   * - 45
     - Whether a rotation cancelled by a restore still covers its pair, and
       whether the wait count restarts at a restore, were not stated.
     - low
     - Specified. A rotation selected in cycle 1 of a restore of its own
       checkpoint does not issue but still covers its pair, and none is
       selected in cycle 2. The count restarts. The RTL already did this.
     - specified, no test
   * - 46
     - Whether an MBIST session resets CONTROL and the counters was not
       stated.
     - low
     - Specified. The register file is reset by core reset only, so both keep
       their values across a session.
     - specified, no test
   * - 47
     - Rule 3 named only the slices' grant copies, not the scoreboard's.
     - low
     - Reworded to name both. The RTL cancels both.
     - \-
   * - 48
     - Drain figures, the first-issue cycle and the bank-conflict cost were
       stated in both documents, and the statement that a run of writes costs
       one cycle was wrong.
     - low
     - The drain figures stand in the specification alone. The interface
       keeps the port-visible cycles (``m + 5``, ``d + 8``, one op a cycle,
       the four-cycle wait) and the conflict rule while the drain streams.
     - \-
   * - 49
     - The reason given for leaving out the write hold register did not show
       that the scan places are short.
     - low
     - The specification counts it: 680 flops against about 850 places left
       at 29 entries, which would leave about 170.
     - \-
   * - 50
     - The 668 dispatch and credit pins cannot stand over the 36 um middle
       column at two M5 tracks a pin: the pin placer needs 64 um there and
       stops (PPL-0111) on a 36 um region.
     - medium
     - The specification now centres the pins on the column over 80 um of
       the north edge, as the layout's pin script already did.
     - route-16, ``make check-floorplan`` (pins by edge), pin order files
   * - 51
     - ``core_clk`` and ``core_rst_n`` share their span with the dispatch
       pins, next to 668 switching pins.
     - low
     - Stated in the pin table. The clock pins keep the middle 4 um of the
       edge, and the tree's timing is held by sign-off's clock checks.
     - route-16, sign-off run 6
   * - 52
     - The narrower slice makes the sub-queue cluster taller, which adds an
       estimated 8 to 11 ps of wire to the wakeup and select loop.
     - low
     - Counted in section Sizes and margins. The layout's setup slack is the
       measure.
     - route-16, sign-off run 6 (setup at SS)
   * - 53
     - Two sentences of the floorplan were contradicted by the column: the
       scoreboard look-ups and entry frees now leave the slice, and they run
       east-west too.
     - low
     - Both sentences corrected.
     - \-
   * - 54
     - The column's width and the slice width were cited to a runs record,
       not derived.
     - low
     - Section Sizes and margins derives them from the cell counts of
       route-14 and the layout trials.
     - \-
   * - 55
     - The wire that the taller sub-queue cluster adds to the wakeup and
       select loop was given for a 32.6 um sub-queue column only. At 31.6 um
       a cluster of the same area is 1.15 to 1.17 times as much taller, so the
       8 to 11 ps become about 9 to 13 ps.
     - low
     - Section Sizes and margins gives 9 to 13 ps for 31.6 um. The layout's
       setup slack is the measure.
     - route-16, sign-off run 6 (setup at SS)
   * - 56
     - 77.03 um is 1,426.5 placement sites, so four equal slices cannot stand
       on the site grid, and the specification did not say how the floorplan
       rounds.
     - low
     - The slice edges only bound the macro placement and the blockages, and
       every macro snaps to a site. Section Sizes and margins says so.
     - route-16, ``make check-floorplan``
   * - 57
     - The scan places left at 29 entries were given as about 6% (918 places,
       with the axi_clk flops on their own chain) in one section and as 850
       in another, and two area sums were off by one (9,484 for 9,485 um²,
       33,376 for 33,377 um²).
     - low
     - The figures agree now (about 920 places, 240 of them left by the
       write hold registers that are not planned).
     - \-
   * - 58
     - Software cannot tell release 1.1 from release 1.2. ID reads the same
       in both, and release 1.1 reads STATUS bit 13 as 0 whatever was
       dropped, so a 0 there means nothing unless the release is known.
     - high
     - None to the registers, because the change keeps every other bit and
       port as it is. The interface states that software must know the
       block's release from the chip's own revision before it reads bit 13.
       Open.
     - none. The release shows at no port or register of the block, so no
       bench case can tell the two apart.
   * - 59
     - COUNTER_CLEAR clears the flag without reading it, so a drop after the
       last STATUS read and before the clear is lost, and software cannot
       read and clear in one access.
     - medium
     - None, because the change defines the clear by COUNTER_CLEAR. The
       interface states the window: a drop in a cycle that ends after the
       last STATUS read and no later than the clear's serving edge is
       cleared unseen. Open.
     - ``test=redefer +defer_drop``, a drop one cycle before the clear's cycle
   * - 60
     - The interface said that the first STATUS read served after a core
       reset returns defer_drop 0, which is false when a drop comes before
       that read.
     - medium
     - Reworded. A read returns 0 after a core reset until the first drop,
       and no drop can be at the pins before cycle ``R + 256``, because every
       pair is empty in cycle ``R`` and takes at most one deferral a cycle.
     - ``test=redefer +defer_drop``, each reset alone in mid-traffic and an access in
       the first cycle after each reset. No case reaches the
       ``R + 256`` bound.
   * - 61
     - The interface said that a STATUS read after an AXI reset returns
       defer_drop as it was before the reset, which is wrong when a drop or
       a clear comes during the AXI reset.
     - medium
     - Reworded. The read returns the flag as it stands, and an AXI reset
       neither sets nor clears it.
     - ``test=redefer +defer_drop``, each reset alone in mid-traffic and an access in
       the first cycle after each reset
   * - 62
     - A COUNTER_CLEAR taken at B1 or B2 "may or may not" clear the flag,
       which left open whether the counters and the flag can disagree, and
       whether an AXI reset after the clear is served stops the flag's clear.
     - low to medium
     - Stated. The counters and the flag are cleared together or not at all,
       the flag one edge later, and a clear served at E clears the flag at
       E + 1 whatever the AXI reset does, because the pending clear is held
       in the core domain.
     - ``test=redefer +defer_drop``, a drop and a clear in one cycle, for the flag's
       clear one edge after the counters', and a COUNTER_CLEAR taken at B1
       and at B2 of an AXI reset, after which the counters and the flag must
       agree. The RTL serves neither clear, so no case on it sees the flag
       cleared while an AXI reset starts.
   * - 63
     - The row for a deferral and a drain read at a full pair was not given
       in pin cycles, so the cycle from which a read lets a deferral in could
       not be checked.
     - medium
     - Restated at the pins. A deferral at the pins in cycle ``d`` is dropped
       if 256 slots of its pair hold unread ops at the start of cycle ``d``,
       and a drain read in cycle ``d`` frees its slot for a deferral from
       ``d + 1``. The row cites the specification, section Drain and
       re-insertion, for the first read after ``ret_miss``.
     - ``test=redefer +defer_drop``, a drop on each pair, and deferrals in
       the cycle of the first drain read at a full pair and in the two
       cycles after it
   * - 64
     - The drop rule was given for an unreserved deferral only. The block
       counts reservations and does not match them to ops, so after
       unreserved writes a reserved deferral can also find the tail slot
       unread and be dropped.
     - low to medium
     - Stated. Any deferral whose pair's tail slot holds an unread op is
       dropped, not counted and sets defer_drop, and an unreserved deferral
       can cause a later reserved one to be dropped.
     - ``test=redefer +defer_drop``, a reserved deferral dropped behind five
       unreserved ones, with the five of its own checkpoint and of the other
   * - 65
     - ``R`` was called the last cycle of core reset, against section Resets,
       where it is the first cycle out of reset, and the earliest drop cycle
       was given twice.
     - low
     - ``R`` is used as section Resets defines it, and cycle ``R + 256`` is
       given once, in section AXI4-Lite.
     - none, wording only (row 60 gives the cases)
   * - 66
     - The flag's text did not say which pin cycles belong to an MBIST
       session, nor what becomes of a deferral in them.
     - low
     - The interface cites sections MBIST registers and Resets for the cycles
       of a session, and states that deferrals in them are ignored as in
       core reset, not dropped.
     - ``test=redefer +defer_drop``, MBIST keeps the flag
   * - 67
     - Whether CONTROL.count_enable acts on the flag was not stated.
     - low
     - Stated. defer_drop is set whatever count_enable is.
     - ``test=redefer +defer_drop``, a drop with count_enable at 0
   * - 68
     - The flag's cycles were repeated in table rows, the interface named a
       layout for release 1.1, and "the drop wins" read as if the flag's
       clear differed from the counters', where the clear wins.
     - low
     - Each cycle is given once, in section AXI4-Lite, and the rows cite it.
       The release is named release 1.1. The text says that for the counters
       a clear served at E wins over an event in the cycle that ends at E,
       and that the flag clears at E + 1, so a drop in the cycle that ends at
       E is cleared like an event, and a drop in the cycle that ends at
       E + 1 is kept.
     - ``test=redefer +defer_drop``, a drop and a clear in one cycle and a drop one
       cycle before the clear's cycle

   * - 69
     - An op alone in bank pair p is selected poisoned (a re-deferral, a
       rotation or a poisoned op of the sub-queue). In the cycle after its
       select it is only in the port's grant register, and STATUS reads bit
       4 + p as 1 for one read. After a rotation bit 8 + p read 0 for one
       read in the same way.
     - medium
     - A poisoned grant register keeps the pair from reading empty, and a
       rotation holds the drain bit in the cycle between its select and its
       cover.
     - ``test=redefer``, nine STATUS reads around a re-deferral and a
       rotation
   * - 70
     - An idle block takes an op at the disp pins in cycle ``d``. An MBIST
       start served at the edge that ends ``d + 1`` (op in the lane register)
       or ``d + 3`` (op in the grant register) was accepted, and the session
       lost the op, because the start saw the slices two cycles late.
     - high
     - The start's check also takes the disp_valid and defer_valid pins of
       its own cycle and the two before, so a start is refused from
       ``d + 1`` to ``d + 7`` (interface, section MBIST registers).
     - ``test=mbist``, starts served at ``d + 1``, ``d + 2`` and ``d + 3``
   * - 71
     - A lane without a credit at the pins in ``R + 3`` or ``R + 4`` after a
       core reset or an MBIST session, or three or four cycles after the last
       credited lane in traffic, was written and not counted, because the
       count took a returned credit at the edge that loads credit_count.
     - medium
     - The count takes each credit from a second register of credit_count,
       so a credit at the pins in ``c`` counts for lanes from ``c + 1``.
     - ``test=reset_core`` and ``test=mbist``, lanes in ``R + 2`` to
       ``R + 4``. ``test=axi``, lanes in ``c + 1`` to ``c + 4``
   * - 72
     - With a response waiting and its ready low, axi_rst_n falls a setup
       time before B1, and s_axi_bvalid or s_axi_rvalid stayed 1 until just
       after B2, against the AXI protocol's reset rule.
     - medium
     - The raw pin gates both valids, and the response valid registers
       clear only on the gated valids. A set_max_delay of one core cycle,
       output budget counted, bounds the pin to both outputs.
     - ``test=reset_axi``, three resets beside a held write or read
       response, and a check in every run that both valids are 0 while the
       pin is low
   * - 73
     - Bank pair p holds ``N`` ops of checkpoint 0 ahead of one to four
       older ops of checkpoint 1. A restore of checkpoint 0 is at the pins in
       ``r`` and ``ret_miss`` in ``m = r + 4``. The oldest live op issued in
       ``m + 9``, ``m + 61`` and ``m + 201`` for ``N`` = 8, 60 and 200,
       because the head passed cleared slots one a cycle.
     - high
     - A checkpoint bit for each slot in flops and a search from the head:
       while no live op is held ahead of it, the head passes every cleared
       slot ahead of the oldest live op and reads that op in the cycle in
       which the restore is applied. The 1,024 bits stay out of the scan
       chains, which have no room for them, and raise the starting
       utilization to 70.3% (open).
     - ``test=defer``, reinsert_latency_restore for ``N`` = 8, 60 and 200
   * - 74
     - A restore cancels every op that a drain still covers. STATUS bit
       8 + p stayed 1 for about one cycle for each cleared covered slot
       (up to ``r + 56`` for 60 slots), because the bit looked at the drain's
       end mark.
     - medium
     - The bit comes from counts of live slots and of covered live slots of
       each checkpoint, which a restore clears.
     - ``test=redefer``, restores in ``m + 16`` and ``m + 30`` of drains of
       61 and 121 ops
   * - 75
     - The drain bit's counts did not say how a reload, a landing, a write
       and a restore combine at one edge, so the bit could be read as stuck
       at 1 after an update, a covered write or a restore with the
       ``ret_miss``, or as falling while a covered re-deferral waits.
     - high
     - The four cases were built on the bench and pass. A fifth, a rotation
       in cycle 1 of its own restore, read bit 8 and bit 4 one cycle late.
       A rotation or a poisoned select that a restore cancels in the grant
       register now holds neither bit.
     - ``test=redefer``, drain-bit reads around a landing, a covered write,
       a restore with the ``ret_miss`` and a rotation in cycle 1 of its
       restore
   * - 76
     - A restore whose cycle 2 falls from ``m - 1`` to ``m + 4`` clears the
       queue entries ahead of the oldest live op too late for ``m + 5``. The
       op issues in ``m + 8`` or ``m + 9``.
     - high
     - None in the block: the op must be read by cycle ``m - 2``. The
       interface bounds the ``m + 5`` rule to restores at the pins in
       ``m - 4`` or earlier, and the README lists the later restores as a
       miss of the requirement of 7 cycles.
     - ``test=defer``, reinsert_latency_restore_late for restores at the
       pins from ``m - 1`` to ``m + 2`` (8, 9, 9, 9), printed and not
       judged, and notes for ``m - 6`` to ``m - 2`` (5, 5, 5, 6, 7)
   * - 77
     - The waiting-head case states a miss of the requirement of 7 cycles,
       and the review doubted that legal traffic reaches it. A rotation wait
       of two cycles for a head that is not ready in the update cycle itself
       would meet 7.
     - medium
     - The bench builds the case from legal traffic (the pair holds Z, P, X
       and R after a rotation cover) and measures 9. A shorter wait was not
       taken: it would rotate heads whose producer in another pair
       broadcasts in the third or fourth cycle, and it would need its own
       review and model. The miss stays open.
     - ``test=defer``, reinsert_latency_waiting_head
   * - 78
     - The MBIST start check takes the raw disp_valid and defer_valid pins
       up to about 300 um into one register, with no budget, against the
       interface's rule that every input is registered next to its pin.
     - medium
     - The interface names these pins as the exception, and the
       specification gives the path's budget. The layout meets it.
     - sign-off's slack check
   * - 79
     - The valids' bound of one core cycle lets a master that samples at B1
       take a response that the text said is never taken, and gating every
       channel register with the pin could make a channel launch an access
       twice after a pin fall near an edge.
     - medium
     - The interface states the bound and what the slave does when the
       master takes the response at B1. The held registers end a transfer
       on the registered valid, so only the two response valid registers see
       the pin, and a channel whose held registers are clear launches
       nothing.
     - ``test=reset_axi``; the double launch needs a pin fall inside the
       edge's setup window, which no RTL simulation makes, so it rests on
       the design
   * - 80
     - The full-pair row counted the deferral of the previous cycle even when
       it was dropped, and contradicted the row of a restore and a deferral
       into a full pair.
     - medium
     - Both rows give the same timing: a deferral of cycle ``d - 1`` counts
       only if written, a slot counts as read from the cycle after its read,
       and a restore applied at the end of ``d`` counts for the deferral of
       ``d``.
     - ``test=redefer +defer_drop``, deferrals at a full pair
   * - 81
     - The leave rule of cleared re-insertion entries left open whether
       they leave with no drain running, behind a live entry, and with a
       restore in the update cycle.
     - medium
     - The specification states that every cleared entry that no live entry
       is older than leaves in the cycle of the restore or the cycle after
       it lands, and that one behind a live entry stays until the live ones
       ahead have gone.
     - ``test=restore`` and ``test=defer``, cleared entries ahead of live
       ones
   * - 82
     - The reservation of a poisoned op was counted from ``s + 1`` in some
       rows and ``s + 2`` in others.
     - low
     - Every row says from ``s + 1``: the op is held in the grant register
       and then in the counter, and ``reserved`` includes the grant register.
     - none, wording only
   * - 83
     - Only VIOLATION_COUNT had an event cycle against COUNTER_CLEAR and a
       CONTROL write.
     - low
     - The interface gives each counter's event cycle in a table.
     - ``test=axi``, counters against clears
   * - 84
     - STATUS bits 4 to 11 were not tied to the serving edge.
     - low
     - The interface gives the cycle that bits [7:0] and bits [11:8] show.
     - ``test=redefer``, STATUS reads at every edge around an update and a
       restore
   * - 85
     - The added flops were not counted against the scan places.
     - low
     - The specification gives the count of the synthesized RTL and the
       places left, with the slot checkpoint bits out of the chains.
     - ``make check-scan``
   * - 86
     - The rules for rename did not state from which cycle a returned credit
       may be used.
     - low
     - Stated: from the cycle after it is at credit_count.
     - ``test=axi``, lanes before a returned credit may be spent
   * - 87
     - A ready stream that mixes latency classes does not sustain four issues a
       cycle, and fewer entries lose more. The booking mask holds a class 0 op
       in the cycle after a class 1 select, and a cycle goes without a select
       when no other entry is ready. Estimated at 16 (and 29) entries: 3.84
       (3.92) issues a cycle with classes 1 and 0 alternating on every
       sub-queue, 3.73 (3.85) with classes 2, 2, 0, 0, 3.92 (3.98) with a
       random mix of classes 0 to 2, and 4.0 with class 0 alone.
     - medium
     - None in this change. The requirement is measured on a stream of
       single-cycle ops, and the specification (section Broadcast booking)
       states the loss on mixed streams. Letting sub-queue ops slide their
       broadcast like re-inserted ops would remove it, but it would break the
       dependent-op gaps wherever a broadcast slides.
     - ``test=workload`` (single-cycle stream, 4.000 at 16 entries); mixed
       streams to be written
   * - 88
     - A ready class 0 op can be passed by younger ready class 2 ops for as long
       as one arrives every cycle, because each select books the cycle that the
       class 0 op needs two cycles later. In the model the op is not selected
       in 400 cycles, at 16 and at 29 entries.
     - medium
     - None in this change. A registered hold bit for each sub-queue that masks
       the higher classes once the oldest ready entry has been masked twice
       would bound the wait to about four cycles. Listed as open.
     - to be written
   * - 89
     - A full buffer with re-deferrals still drains in more than 270 cycles
       (section Drain and re-insertion), and the reason given for not building
       the write-hold register, that its 680 flops did not fit the scan places
       left, no longer holds: at 16 entries 3,643 places are free.
     - high
     - None in this change. The specification states that the register is not
       built and that the cases stay open.
     - directed counts in the specification (at 29 entries); at 16 to be
       written
   * - 90
     - The reason for leaving the 1,024 slot checkpoint bits out of scan, no
       room in the chains, no longer holds at 16 entries (416 flops a chain
       with them).
     - low
     - None in this change. The specification states that the chains have
       room and that the bits stay plain, so scan does not test them.
     - ``make check-scan`` (lists them as plain flops)
   * - 91
     - The register table gave ID's reset value as 0x4249511D, which a block
       with 16 entries does not read.
     - low
     - Fixed: 0x42495110 in the interface, the register map, the C header and
       the bench package.
     - ``make check-registers``; the bench's ID read after core reset
   * - 92
     - At 16 entries only payload words 0 to 15 hold entries. If the collar's
       address were cut to four bits, MBIST would not reach words 16 to 31.
     - low
     - The collar keeps five address bits (specification, section Memories).
     - ``test=mbist``, a payload macro stuck at word 20 is reported

Model checking later added five rules of its own, among them that a clean
broadcast wakes a poisoned source clean and that the miss-return update cancels
the poisoned broadcasts still to come. The specification states them in section
Rules found by model checking, and the model checking document gives their
counterexamples.
