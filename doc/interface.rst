Bellatrix-IQ interface
======================

Bellatrix-IQ sits between rename on its north edge and register read and
execution on its south edge. The retire unit drives its east edge, and the
chip's control bus, scan and MBIST status use its west edge. Every input is
registered in the cycle in which it is at the pins, some behind gates
(integration notes, section Pins and budgets), and every output comes from a
register, so each neighbour sees the block one register deep. ``disp_valid``
and ``defer_valid`` also feed the MBIST start check directly, across the strip
(section MBIST registers). The AXI response valids are also gated by
``axi_rst_n`` itself (section Resets). Buses with several lanes are
packed vectors, with lane ``i`` in bits ``[i*W +: W]`` for a lane of ``W``
bits.

We count cycles of core_clk. A request is at the pins in cycle 0 when the rising
edge that ends cycle 0 samples it. An output is at the pins in cycle n when it
changes at the rising edge that starts cycle n. ``ENTRIES`` is the number of
entries in each sub-queue, 16 in this build, and ``CREDIT_DELAY`` is 4. Both
are set in the RTL package.

Ports
-----

The budgets are the specification's and count from the mean clock arrival at the
block's registers in modes func and mbist. An input budget is the delay outside
the block before the pin, and an output budget is the delay outside the block
after the pin.

================  ====  ====  ========  =====  ===========  ==========================================
Port              Dir   Bits  Clock     Edge   Budget (ps)  Use
================  ====  ====  ========  =====  ===========  ==========================================
core_clk          in    1               north               core clock, 952 ps
core_rst_n        in    1     none      north               core reset, asynchronous, active low
disp_valid        in    4     core_clk  north  475 in       one bit a dispatch lane
disp_uop          in    640   core_clk  north  475 in       dispatch words, 4 x 160
credit_count      out   24    core_clk  north  475 out      credits returned, 4 x 6, one field a sub-queue
issue_valid       out   4     core_clk  south  430 out      one bit an issue port
issue_uop         out   720   core_clk  south  430 out      issue words, 4 x 180
defer_valid       in    4     core_clk  south  380 in       one bit a deferral lane
defer_uop         in    680   core_clk  south  380 in       deferral words, 4 x 170
load_valid        in    2     core_clk  south  520 in       one bit a load-return lane
load_tag          in    16    core_clk  south  520 in       returned destination tags, 2 x 8
load_poison       in    2     core_clk  south  520 in       1 for a miss, 0 for a hit
ret_restore       in    2     core_clk  east   520 in       bit c restores checkpoint c
ret_miss          in    1     core_clk  east   520 in       miss return, starts a drain
axi_clk           in    1               west                AXI clock, 1,904 ps
axi_rst_n         in    1     none      west                AXI reset, asynchronous, active low
s_axi_*           both  112   axi_clk   west   665 in, out  AXI4-Lite slave (section AXI4-Lite)
scan_en           in    1     none      west                scan shift enable
test_mode         in    1     none      west                test mode
scan_in           in    32    both      west                scan chain inputs, one bit a chain
scan_out          out   32    both      west                scan chain outputs, one bit a chain
mbist_done        out   1     core_clk  west   static       MBIST_CONTROL bit 1
mbist_fail        out   1     core_clk  west   static       MBIST_CONTROL bit 2
================  ====  ====  ========  =====  ===========  ==========================================

The payload
-----------

The first 92 bits of the dispatch, deferral and issue words hold the same
payload. The block reads only the destination tag and its valid bit. It carries
the opcode, the immediate and the reorder index unchanged to the issue word.

=========  =====  =====================================================
Bits       Width  Field
=========  =====  =====================================================
[63:0]     64     immediate
[74:64]    11     opcode
[82:75]    8      destination tag
[83]       1      destination valid
[91:84]    8      reorder index
=========  =====  =====================================================

An op whose destination valid bit is 0 never broadcasts and books no broadcast
cycle.

Dispatch
--------

Rename sends up to four ops a cycle, one on each lane whose ``disp_valid`` bit
is 1. Lane 0 holds the oldest op of the cycle and lane 3 the youngest.

==========  =====  =================================================================
Bits        Width  Field
==========  =====  =================================================================
[91:0]      92     payload
[99:92]     8      source 1 tag
[100]       1      source 1 valid
[108:101]   8      source 2 tag
[109]       1      source 2 valid
[111:110]   2      sub-queue, which is also the issue port
[112]       1      checkpoint
[114:113]   2      latency class
[159:115]   45     reserved
==========  =====  =================================================================

The reserved bits are neither registered nor read, so rename may drive any value
on them. They fill the 160-bit lane that the requirements fix, and leaving them
out saves 180 flops against the scan budget. A source whose valid bit is 0 is
not used and counts as ready.

======  ==============  ===============================================================
Class   Latency         Broadcast of the destination
======  ==============  ===============================================================
0       one cycle       from the grant register, in the cycle after select
1       two cycles      one cycle later
2       three cycles    two cycles later
3       load            none when the load issues clean (the load-return lane wakes its
                        consumers), like class 0 when it issues poisoned
======  ==============  ===============================================================

A re-inserted op selected in cycle ``s`` is never held back by the grant bus. It
broadcasts in the first cycle from the one that its class gives up to
``s + 3`` in which the bus is free, so its consumers may wake up to two cycles
later than the table gives. For example, three re-inserted class 2 ops selected
in cycles 10 to 12 broadcast in 13 to 15, and the class 0 ops selected after
them in 13, 14 and 15 broadcast in 16, 17 and 18.

Each sub-queue takes at most one op a cycle, and only against a credit. The
block keeps its own count of the credits that rename holds for each sub-queue.
A credit on ``credit_count`` in cycle ``c`` joins that count for the lanes at
the pins from cycle ``c + 1``, the first cycle in which rename may use it. For
example, when rename holds no credit for sub-queue ``q`` and one comes back in
cycle 10, a lane to ``q`` in cycle 10 is dropped and counted, and one in cycle
11 is written. The block takes the lanes of one cycle in lane order, and each
lane to sub-queue ``q`` uses one of rename's credits for ``q`` while any is
left. The first lane to ``q`` in a cycle is written if it had a credit. Every
other lane to ``q`` in that cycle, and a first lane without a credit, is
dropped and counted in VIOLATION_COUNT. A dropped lane that had a credit
returns it on ``credit_count`` in cycle 2. A dropped lane without a credit
returns nothing.

Credits
-------

``credit_count[6q+5:6q]`` is the number of credits returned for sub-queue ``q``
in that cycle. It never exceeds ``ENTRIES``, because that is the number of
credits a sub-queue has in all. A credit is returned exactly once for each op
that was written into a sub-queue entry and for each credited lane that the
block dropped:

===============================================  ==============================================
Event                                            Credit on ``credit_count``
===============================================  ==============================================
an entry leaves its sub-queue by select          one cycle before the op's ``issue_valid``
a credited lane is dropped as a violation        cycle 2 after the lane was at the pins
entries and lanes cleared by ``ret_restore``     cycle 3 after the restore was at the pins
core reset ends, or an MBIST session ends        ``ENTRIES`` for every sub-queue, once
===============================================  ==============================================

Re-inserted ops use no entry and no credit. An entry that is freed by select and cleared
by a restore in the same cycle returns one credit, in cycle 3 of the restore. While
the core domain is in reset, and while an MBIST session runs, ``credit_count`` is
0. The initial credits appear in cycle ``R + CREDIT_DELAY``, where ``R`` is the
first cycle after the core reset or the session ends (section Resets). Rename
starts each of these with no credits.

Issue
-----

``issue_valid[p]`` is 1 for one cycle for each op that port ``p`` issues.
While it is 0, ``issue_uop`` holds the last word that the port issued (after
reset, until the first issue, its value is not defined), and execution must
ignore it.

==========  =====  =================================================================
Bits        Width  Field
==========  =====  =================================================================
[91:0]      92     payload
[99:92]     8      source 1 tag
[100]       1      source 1 valid
[108:101]   8      source 2 tag
[109]       1      source 2 valid
[110]       1      poison
[112:111]   2      latency class
[113]       1      checkpoint
[177:114]   64     operand
[179:178]   2      operand use: 0 none, 1 the operand replaces source 1, 2 it replaces source 2
==========  =====  =================================================================

An op from a sub-queue carries the sources, latency class and checkpoint of its
dispatch word. Its poison bit is the OR of the poison of its valid sources when
it was selected. Its operand use is 0 and its operand field is 0. The sources of
a re-inserted op are rebuilt from its deferral word as the next section shows.
Its poison bit is 0 unless one of its sources was still poisoned when it was
selected, by a load whose miss has not returned or by the broadcast of an op
that was itself issued poisoned again, or it was rotated (section Restore and
miss return). It is then 1, and execution returns the op on its deferral lane
like any other poisoned op.

A ready op that is dispatched into an empty sub-queue in cycle 0 is issued in
cycle 5, unless a re-inserted op of that port takes the select. Dependent
single-cycle ops issue in consecutive cycles within one sub-queue and two cycles
apart across sub-queues. A consumer issues 2 (or 3
across sub-queues) cycles after a class 1 producer and 3 (or 4) after a class 2
producer. A consumer that waits only for a load-return lane that is at the pins
in cycle 0 is issued in cycle 5 at the earliest, on any port.

Deferral
--------

Execution returns every op that was issued with poison 1 on the deferral lane of
the port that issued it, once, with the value of its other source captured. The
block writes it into that port's bank pair and holds it until a miss return
re-inserts it.

==========  =====  =================================================================
Bits        Width  Field
==========  =====  =================================================================
[91:0]      92     payload of the issue word
[155:92]    64     operand: the other source's value, or the other poisoned tag in [99:92]
[163:156]   8      waiting source tag (a poisoned source)
[165:164]   2      operand kind
[166]       1      waiting position: 0 source 1 waits, 1 source 2 waits
[167]       1      checkpoint
[169:168]   2      latency class
==========  =====  =================================================================

The word has exactly 170 bits. It carries no port field, because the lane is the
port.

Execution returns every op issued with poison 1, also a rotated op (section
Restore and miss return) whose source registers are all clean when it executes.
The word must then name one of the op's valid register sources as waiting, and
the block takes any such word. For example, execution names source 1 (waiting
position 0) when it is valid, and source 2 otherwise. The other source is
captured as usual (kind 1), or its tag is sent with kind 2, or the kind is 0
when the op has one register source. An operand that the issue word already
carries (operand use 1 or 2) is captured again as kind 1. A rotated op that is
not returned keeps its reservation until a restore of its checkpoint, and the
bank pair then has one slot less for every such op.

Each bank pair has 256 slots, and the block reserves one for every op that it
issues poisoned, so a deferral that keeps the rules always finds one. Space
decides when a poisoned op of a sub-queue may issue. For bank pair ``p`` let

    free = 256 - span - reserved

where ``span`` counts the ops that bank pair ``p`` holds, unread slots between
them that a restore cleared included, and ``reserved`` counts the ops of port
``p`` selected poisoned whose deferral is not yet written. Both are counts, so
``free`` can go below 0 (see below). The cycles in which an op counts are fixed
at the pins:

=========================================================  =====================  =====================
Op                                                         In ``span``            In ``reserved``
=========================================================  =====================  =====================
deferral at the pins in cycle ``d``                        from ``d + 2``         until ``d + 1``
re-inserted op at ``issue_valid`` in ``i`` with poison 0   until ``i - 1``        never
re-inserted op at ``issue_valid`` in ``i`` with poison 1   until ``i - 3``        from ``i - 2``
sub-queue op at ``issue_valid`` in ``i`` with poison 1     never                  from ``i - 2``
ops of ``c`` at a restore at the pins in cycle 0           see the example below  until 2
=========================================================  =====================  =====================

A poisoned op of sub-queue ``p`` is at ``issue_valid`` in cycle ``i`` only if
``free``, computed from the counts of cycle ``i - 4``, was at least 2. So
``span + reserved`` stays at most 256 while the neighbours keep the rules
below. The re-inserted ops are never held by this rule. For example,
a pair full of 256 ops alternating checkpoints 0 and 1 keeps ``span`` 255 after
a restore of checkpoint 1, because only the last slot is at the tail end, so
``free`` is 1 and a poisoned op of sub-queue ``p`` waits until the drain has
freed a slot.

A deferral for which no slot was reserved breaks the rules below. Every
deferral, reserved or not, is written if the slot at the tail holds no unread
op, that is, while fewer than 256 slots of the pair hold unread ops, cleared
ones included, and dropped otherwise. A dropped deferral is not counted in
DEFER_COUNT and is never re-inserted, no live slot is overwritten, and it sets
STATUS.defer_drop (section AXI4-Lite). The block counts reservations and does
not match them to ops, so after unreserved deferrals a later deferral that
keeps the rules can also find the tail slot unread, and it is dropped in the
same way. The four ops in a port's re-insertion queue have already left their
slots. ``reserved`` does not go below 0, so an unreserved write makes
``span + reserved`` larger than 256 and ``free`` negative. For example, after
256 deferrals that keep the rules into an idle bank pair, five more without a
reservation are sent. The first four are written and the fifth is dropped (the
re-insertion queue holds the four oldest ops) and sets STATUS.defer_drop.
DEFER_COUNT reads 260, and the next ``ret_miss`` re-inserts 260 ops on that
port. ``free`` is -4 until the drain has issued six of them clean, and no
poisoned op of sub-queue ``p`` is selected before that.

====  =============  ==================================================================
Kind  Meaning        Re-inserted issue word
====  =============  ==================================================================
0     one source     waiting source valid with the waiting tag, other source valid 0,
                     operand use 0, operand 0
1     value          waiting source valid with the waiting tag, other source valid 0,
                     operand = captured value, operand use = the other source
2     second tag     both sources valid, the waiting tag in the waiting position and
                     bits [99:92] in the other, operand use 0, operand 0
3     (unused)       not sent
====  =============  ==================================================================

For example, a store of p31 to the address p30 + 8 with p30 poisoned comes back
with waiting position 0, waiting tag p30, kind 1 and p31's value in the operand.
It is re-inserted with source 1 = p30, source 2 not valid, operand use 2 and the
offset 8 still in the immediate. A source that is not valid in a re-inserted op
has tag 0. A re-inserted op keeps its payload, latency
class and checkpoint.

Load-return lanes
-----------------

A load-return lane broadcasts the destination tag of a load that accessed
memory. Poison 0 means a hit or returned data, and consumers wake clean. Poison
1 means a miss, and consumers wake poisoned and still issue. A tag that was
broadcast with poison 1 is broadcast again with poison 0 when its data returns.
The two lanes never carry the same tag in one cycle.

Restore and miss return
-----------------------

Each cycle in which ``ret_restore[c]`` is 1 restores checkpoint ``c`` once. It
cancels every op tagged ``c`` that is at the disp pins in cycle 1 or earlier and
that has not yet left the block. Those ops are cleared from the lanes, sub-queues,
issue pipeline, buffer and re-insertion queues at the end of cycle 2. A
cancelled op can still be at ``issue_valid`` up to cycle 2 and never later. Ops
of the other checkpoint are not touched. To roll back both, the retire unit sets
both bits in one cycle.

Each cycle in which ``ret_miss`` is 1 starts a drain of every bank pair. A
``ret_miss`` at the pins in cycle ``m`` re-inserts every deferred op that was at
``issue_valid`` with poison 1 in cycle ``m + 5`` or earlier, unless a restore
cancels it. Ops issued poisoned after that wait in the buffer for the next
``ret_miss``. The ops of a port are re-inserted in the order in which they were
deferred, at most one a cycle. When the oldest op of a pair had its deferral at
the pins in cycle ``m - 3`` or earlier and its sources are ready at the
update, it is at ``issue_valid`` in cycle ``m + 5``, provided that every
restore that cancelled ops deferred ahead of it on that port was at the pins in
cycle ``m - 4`` or earlier. If such a restore was at the pins in ``m - 4`` and
a deferral of that port at the pins in ``m - 2`` is written to the bank of the
op's slot, the op is at ``issue_valid`` in ``m + 6``, as for any deferral write
that needs the bank of the drain's next read (below). A deferral at the pins in
cycle ``d`` during a drain that covers it is at ``issue_valid`` again in
``d + 8`` at the earliest.

A re-inserted op whose source is still poisoned issues with poison 1, is
deferred again and waits for a later ``ret_miss``, and the ops behind it go on.
One issued with poison 1 in cycle ``m + 5`` or earlier is covered by the same
``ret_miss`` and is re-inserted once more before the drain ends.

A re-inserted op whose source is not ready waits for the broadcast that makes
it ready and holds the later ops of its port. It is selected in the cycle in
which that broadcast reaches it (section Dispatch gives the cycles), provided it
has waited at most four cycles before, and is at ``issue_valid`` three cycles
later. The wait counts from the first cycle in which the op is the oldest of
its port, covered by a drain and looked up. If the op has waited four cycles
and its source is still not ready in the fifth, it is rotated in that fifth
cycle: it is at ``issue_valid`` three cycles later with poison 1, it
broadcasts nothing, and execution returns it like any other poisoned op. One
cycle after the rotation's select the drain of that pair covers everything the
pair then holds or has reserved: its slots, its re-insertion queue, the ops on
their way to the issue pins and every op of the port selected poisoned up to
that cycle whose deferral is not yet written. The same drain therefore
re-inserts the rotated op once more, together with the ops that had re-deferred
and would otherwise have waited for a later ``ret_miss``. A rotation selected in
cycle 1 of a restore of its own checkpoint does not issue, but its cover still
applies. The wait count of an op cleared by a restore ends with it.

Re-insertion ignores CONTROL.defer_disable, so re-deferrals and rotations
happen with the bit at 1 as at 0.

Each deferral write that needs the bank of the drain's next read delays that
read, and every later re-inserted op of that port, by one cycle, while the
drain streams one op a cycle. The specification gives the drain times that
follow (section Sizes and margins).

AXI4-Lite
---------

The slave runs on axi_clk, which is core_clk divided by two with its rising
edges on every other rising edge of core_clk. It holds one write and one read
and serves them one at a time. When a write and a read both wait, the kind that
was not served last goes first, and after an AXI reset the write goes first. A
read and a write that reach one register in the same cycle therefore take effect
in that order, and each sees the register either wholly before or wholly after
the other. ``s_axi_awprot`` and ``s_axi_arprot`` are not read. Addresses are
byte addresses of 32-bit registers, and bits [1:0] are ignored. Writes honour
``s_axi_wstrb`` byte by byte, and a byte whose strobe is 0 keeps its value. All
writable fields are in byte 0. Reserved bits read 0 and ignore writes, and a
write to a read-only register is answered OKAY and has no effect. Responses are
OKAY (0), SLVERR (2) or DECERR (3):

* DECERR for an address that is not in the map, for reads and writes, also
  during core reset.
* SLVERR for every register but ID while the core domain is in reset, and for an
  access that the register file would serve at edge A3 of a core reset (section
  Resets) or later. The access has no effect and the read data are 0. An access
  served at A2 or earlier is answered normally. An access taken while the core
  domain is in reset is answered by the slave itself, like ID, and one cut off
  by the reset is answered once the reset reaches the slave.
* SLVERR for a start written to MBIST_CONTROL while a session runs or while the
  block is not empty. Nothing starts.

Let A0 be the axi_clk edge at which the slave takes ``s_axi_arvalid``, or the
later of ``s_axi_awvalid`` and ``s_axi_wvalid``. The register file serves the
access at the core_clk edge three core cycles later, A0 + 3. A write takes
effect at that edge, and a read returns the registers as they are just after
it. The response is valid from the axi_clk edge A0 + 4 and stays valid until the
master takes it. ID and DECERR answers come from the slave itself and are valid
from A0 + 2. Each ready output falls when its channel is taken and rises again
after the response handshake of that access, so a second write or read waits.

=======  ===============  ====  ===========  ===============================================
Address  Register         Type  Reset        Bits
=======  ===============  ====  ===========  ===============================================
0x000    ID               RO    0x42495110   [31:8] 0x424951, [7:0] ``ENTRIES``. Answered
                                             by the AXI domain, also during core reset
0x004    CONTROL          RW    0x00000001   [0] count_enable, [1] defer_disable
0x008    STATUS           RO    see text     [3:0] sub-queue empty, [7:4] bank pair empty,
                                             [11:8] drain active, [12] MBIST busy,
                                             [13] defer_drop
0x010    ISSUE_COUNT      RO    0            ops issued, 32 bits, wraps
0x014    DEFER_COUNT      RO    0            deferral writes, 32 bits, wraps
0x018    VIOLATION_COUNT  RO    0            lanes dropped as violations, 32 bits, wraps
0x01C    RESTORE_COUNT    RO    0            restores applied, each checkpoint bit once
0x020    COUNTER_CLEAR    WO    0            write 1 to [0] to clear the four counters
                                             and STATUS.defer_drop, reads 0
0x100    MBIST_CONTROL    RW    0            write [0] = 1 starts a session. Read [0] busy,
                                             [1] done, [2] fail
0x104    MBIST_FAIL_MAP   RO    0            bit i: macro i failed in the last session
0x108    MBIST_CYCLES     RO    0            core_clk cycles from start to done of the last
                                             session
=======  ===============  ====  ===========  ===============================================

The same map stands in ``doc/registers.toml``, from which ``make registers``
generates the C header ``doc/bellatrix_iq_regs.h`` for test software and the
package that the testbench reads. ``make check-registers`` holds this table
to it.

Every register but ID sits in the core domain. Its reset value is taken at core
reset, and an AXI reset alone leaves it as it is. An MBIST session resets the
functional logic but not the register file, so CONTROL and the four counters
keep their values across a session.

CONTROL bit 0 (count_enable) lets the four event counters run. Bit 1
(defer_disable) is a chicken bit: while it is 1, no poisoned op of a sub-queue
is selected, and such ops wait in their sub-queue until their sources are ready
and clean. The bit does not act on re-inserted ops (section Restore and miss
return). A write takes effect in the slices one core cycle after the register
file serves it.

STATUS bit q is 1 while sub-queue q holds no valid entry. Bit 4 + p is 1 while
the head and the tail of bank pair p meet, so that no slot lies between them,
cleared or not, and the pair holds no reservation, no slot read in flight and
no re-insertion entry, cleared or not. An op selected poisoned counts as a
reservation from the cycle after its select (section Deferral). Bits [7:0] show
the sub-queues and bank pairs as they stood in the cycle that ends at the
serving edge, one cycle earlier than the other registers.

Bit 8 + p is 1 while bank pair p drains: from cycle ``m + 4`` after a
``ret_miss`` in cycle ``m``, up to and including the cycle after the select of
the last op that the drain covers, so it reads 0 from the cycle before that op
is at ``issue_valid``. A rotation extends it in the same way. For a pair with
nothing to drain the bit is 1 for cycle ``m + 4`` alone. A read served at the
edge that ends cycle ``X`` returns bits [11:8] as they are in cycle ``X + 1``,
so the first read that shows the drain of a ``ret_miss`` in cycle ``m`` is one
served at the edge that ends cycle ``m + 3``. Bit 12 is the MBIST busy bit.
Bit 13 (defer_drop) is 1 once a deferral has been dropped (section Deferral).
Bits [31:14] are reserved
and read 0. There is no bit for the return of the initial credits, because the
register file serves no core-domain access before that return, so such a bit
would read 1 on every access.

The defer_drop flag is sticky. A deferral at the pins in cycle ``d`` that the
block drops sets it, and it reads 1 from cycle ``d + 1``, so a STATUS read
that the register file serves at the edge that ends cycle ``d``, or at any
later edge, returns 1 until the flag is cleared. Drops on several bank pairs in
one cycle set it once. The flag is set whatever CONTROL.count_enable is.

A write of 1 to COUNTER_CLEAR bit 0 clears the four counters and the flag, but
not at the same edge. If the register file serves it at edge E, the counters
clear at E and the flag at E + 1. For the counters the clear wins over an event
in the cycle that ends at E. For the flag a drop in the cycle that ends at E,
or in an earlier one, is cleared in the same way, but a drop in the cycle that
ends at E + 1 is kept, and the flag reads 1 after the clear. We keep it because
a lost deferral matters more than a stale flag, so software that reads 1 after
its clear knows that a deferral was lost after the clear took effect. The
register file serves one access at a time, so no read falls between E and
E + 1. There is no read-and-clear. If software last read STATUS at edge S, a
drop in a cycle that ends after S and no later than E is cleared without
software having seen it.

A core reset clears the flag at the edge after A3 (section Resets), one edge
after the other registers take their reset value. No access sees the flag
between those edges, because the register file serves none from A3 on, and a
drop at the pins at A1 or A2 is cleared with the rest. Deferrals at the pins
from A3 on, up to and including the cycle before ``R``, are ignored, and an
ignored deferral is no drop. Every bank pair is empty in cycle ``R`` and takes
at most one deferral a cycle, and a drop needs 256 unread slots in its pair, so
no drop can happen at the pins before cycle ``R + 256``. A STATUS read served
after a core reset returns defer_drop 0 until the first drop.

An AXI reset alone neither sets nor clears the flag, and a STATUS read served
after it returns the flag as it stands at the serving edge, with any drop or
clear during the AXI reset included. A COUNTER_CLEAR taken at B1 or B2 may or
may not be served (section Resets). If it is served, the counters and the flag
are both cleared, the flag one edge later, and otherwise neither is. Once a
clear has been served at E, the flag clears at E + 1 whatever the AXI reset
does, because the pending clear is held in the core domain.

An MBIST session by itself neither sets nor clears the flag. Deferrals at the
pins while a session runs are ignored as in core reset (sections MBIST
registers and Resets give those cycles), so none is dropped. A COUNTER_CLEAR
served during a session clears the flag as usual.

A block whose ID reads 0x42495110 (16 entries) has the flag. Release 1.1 of
the block has no flag and reads bit 13 as 0, and its ID reads 0x4249511D like
that of releases 1.2 and 1.3, which have the flag. A 0 in bit 13 of release
1.1 does not show that no deferral was dropped, so software that finds
0x4249511D must know the block's release from the chip's own revision before
it reads bit 13.

The counters count while count_enable is 1 and hold while it is 0. Each event
belongs to one cycle, and the counter takes it at the edge that ends that
cycle:

===============  ==========================================  ==========================
Counter          Adds one for                                Event cycle
===============  ==========================================  ==========================
ISSUE_COUNT      each ``issue_valid`` bit, re-inserted ops   the cycle ``i`` in which
                 included                                    the bit is at the pins
DEFER_COUNT      each deferral written into a bank pair      ``d + 1`` for a deferral
                                                             at the pins in ``d``
VIOLATION_COUNT  each lane dropped under the dispatch rules  ``d + 2`` for a lane at
                                                             the pins in ``d``
RESTORE_COUNT    each ``ret_restore`` bit applied, so a      2 for a restore at the
                 restore of both checkpoints adds two        pins in cycle 0
===============  ==========================================  ==========================

An event in the cycle that ends at the serving edge of a CONTROL write counts
under the old count_enable, and one in the cycle after it under the new one.
A COUNTER_CLEAR served at that edge wins over an event of the cycle that ends
there, and an event of the next cycle is counted from 0. For example, a clear
served at the edge that ends cycle 7 loses an issue at the pins in cycle 7 and
a deferral at the pins in cycle 6, and counts a deferral at the pins in cycle
7.

MBIST registers
---------------

A session runs march C- over every macro word twice, first with a solid
background and then with a checkerboard, on all 32 macros at once. A start that
is served sets busy and clears done, fail, MBIST_FAIL_MAP and MBIST_CYCLES at
its serving edge. Busy falls and done rises at one edge, when MBIST_FAIL_MAP
and fail are taken, and fail is the OR of the map. Done and fail then stay until
the next start or core reset. MBIST_CYCLES counts the core cycles in which busy
is 1 and keeps its final value, which is 2,575 for every session.
``mbist_done`` and ``mbist_fail`` carry MBIST_CONTROL bits 1 and 2 to the pins.
A start is refused unless the block is empty, which means that no sub-queue
entry, reservation, buffer slot, re-insertion entry, lane or pipeline register
is valid. The check sees the slices two cycles late and makes up for it with the
``disp_valid`` and ``defer_valid`` pins, which feed it directly as well as
their own registers. For a start that the register file serves at the edge
that ends cycle ``X``, the block is not empty if any of these was valid in
cycle ``X - 2``, or
if it took a lane or a deferral at the pins in any of cycles ``X - 3`` to
``X - 1``. Everything that is valid at the serving edge is therefore seen, and
the block counts as not empty for two more cycles after its last op has left. For
example, an op at the disp pins of an idle block in cycle 0 is at
``issue_valid`` in cycle 5, a start served at any edge from the one that ends
cycle 1 to the one that ends cycle 7 is refused, and one served at the edge
that ends cycle 8 starts. A lane or deferral at the pins in cycle ``X`` itself
is lost like one during the session, because rename and execution must be idle
when a session starts (section Rules for the neighbours).

=========  ==================================  ========================================
Index      Macro                               Contents
=========  ==================================  ========================================
3b + m     bank b (0 to 7), stack position m   slice buffer word bits [64m+63:64m]
24 + 2q    sub-queue q (0 to 3), half 0        payload bits [45:0]
25 + 2q    sub-queue q, half 1                 payload bits [91:46]
=========  ==================================  ========================================

Bank ``b = 2p + s`` belongs to port ``p``, with ``s = 0`` for the even buffer
slots and ``s = 1`` for the odd ones. For example, bit 17 of MBIST_FAIL_MAP is
bank 5, stack position 2, the odd bank of port 2.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional use and during MBIST. In scan
shift both are 1, and both clocks run at 10 ns. The block has 32 chains of at
most 500 flops, ``scan_in[i]`` to ``scan_out[i]``. Chain 31 holds only the
axi_clk flops. The chains are stitched after placement, so their lengths and
their order come with the layout's run record, and a chain may invert its
data. With ``test_mode`` at 1 a reset pin asserts its domain's reset at once,
without the synchronizer, and the release still takes the two clock edges of
section Resets.
``scan_out`` has no meaning outside shift.

Resets
------

Each reset pin is synchronized in its own domain by two flops on its clock.
The synchronized reset asserts at the second rising edge of the clock after the
pin falls and releases at the second rising edge after the pin rises. Each
reset must be held low for at least 8 cycles of its clock, with the clock
running, and ``test_mode`` must not change while a reset pin is low or in the
two clock edges after it rises.

Let ``core_rst_n`` fall a setup time before rising edge A1 of core_clk, and let
A2 and A3 be the next two rising edges. The core domain's reset asserts at A2,
and every register of the core domain takes its reset value at A3. Inputs at
the pins at A1 and A2 are taken as usual and then lost at A3, and outputs up to
A3 still show the block's normal work, which rename, execution and the retire
unit, reset by the same pin, may ignore. From A3 on, ``issue_valid``,
``credit_count``, ``mbist_done`` and ``mbist_fail`` are 0, and the block
ignores its lanes, deferrals, load-return lanes, restore and miss return. Every
queue, buffer and pipeline empties, and a running MBIST session ends. The AXI
slave goes on and answers SLVERR for every register but ID. If ``core_rst_n``
rises a setup time before rising edge E1, the first cycle out of reset, ``R``,
starts at the next rising edge E2. Inputs at the pins in cycle ``R`` are taken.
The initial credits are at the pins in cycle ``R + 4``, so rename can send its
first lanes in cycle ``R + 5``, and a lane before that is a violation. On the
AXI side, let F be the first axi_clk edge after E2. A core-domain access that
the slave takes at F or later is served normally, and one taken before F is
answered SLVERR.

Let ``axi_rst_n`` fall a setup time before rising edge B1 of axi_clk, and let
B2 and B3 be the next two rising edges. The pin gates ``s_axi_bvalid`` and
``s_axi_rvalid`` directly, as the AXI protocol requires of a slave during reset
(The AMBA AXI and ACE protocol specification, section Reset). Both are 0 at the
pins at the latest one core cycle (952 ps) after the pin falls, with the 665 ps
output budget counted in that cycle, so a master that samples at B1 may still
see a valid at 1 that falls just after B1. If it holds the matching ready at 1
and takes the response at B1, the access has been served and the slave ends the
transfer at B1 as after any handshake. Its held registers let go of the
response on the registered valid and the ready, so no access is launched or
served again. Its response valid register clears only on the gated valid, so it
may or may not clear at B1, and the synchronized reset clears it at B3. A
response that the master does not take at B1 is never taken, even when it
holds ``s_axi_bready`` or ``s_axi_rready`` at 1. The AXI domain's reset
asserts at B2. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0
from just after B2, because they are gated by the synchronized reset (the
protocol lets a slave drive its ready outputs to any value during reset), and
the slave's registers clear at B3. A transfer taken at B1 or B2, or in
progress, is abandoned without a response. A write that the register file
served before B3 has taken effect, and because a write taken at B1 or B2 may or
may not reach the register file before B3, the master must treat its effect as
unknown. Queue traffic, the core-domain registers and a running MBIST session
go on. The AXI domain leaves reset by the same two-edge rule on axi_clk, and
the ready outputs are 1 in its first cycle out of reset, so a request in that
cycle is taken.

While an MBIST session runs, the functional ports behave as in core reset.
When it ends, by done or by core reset, every valid bit is cleared and the
credit return starts again, as after a core reset. A session that ends by done
leaves reset in the first cycle in which ``mbist_done`` is 1, which is cycle
``R`` for the credit return.

Where requests meet
-------------------

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
two or more lanes to one sub-queue in a cycle   the first lane is written if it has a credit, and the
                                                others are dropped and counted (section Dispatch)
dispatch and re-insertion on one port's select  while a drain runs, a ready re-insertion entry wins and
                                                the sub-queue waits for that cycle
re-inserted op and a booked grant bus cycle     the re-inserted op is selected and broadcasts in the next
                                                free cycle, at most two cycles late (section Dispatch)
re-inserted op with a poisoned source           issued with poison 1, deferred again, and re-inserted by a
                                                later drain. The same drain re-inserts it once more if
                                                it was selected in cycle 2 of a ``ret_miss`` of that
                                                drain, or before a later rotation on its pair. The ops
                                                behind it go on
re-inserted op with a source not ready          waits up to four cycles for the broadcast, then is
                                                rotated (section Restore and miss return). A wake in
                                                the fifth cycle selects it as usual
re-inserted op and CONTROL.defer_disable        the bit is ignored, and the op re-defers or rotates as
                                                with the bit at 0
re-deferral into a pair that holds 256 ops      allowed. The re-deferred op gives up its own slot, so the
                                                pair stays at 256 and no slot is overwritten
deferral when the tail slot holds an unread op  dropped, reserved or not, not counted, and
                                                STATUS.defer_drop set. After unreserved deferrals a later
                                                deferral that keeps the rules can be dropped (section
                                                Deferral)
drops on several bank pairs in one cycle        none is counted, and defer_drop is set once
deferral write and drain read on one bank       the write takes the cycle, the read follows one cycle later,
                                                and while the drain streams, every later re-inserted op
                                                of that port issues one cycle later (section Restore and
                                                miss return)
deferral and drain read at a full pair          a deferral at the pins in cycle ``d`` is dropped if 256
                                                slots of its pair hold unread ops in cycle ``d``. They
                                                include every deferral at the pins up to cycle ``d - 1``
                                                that was written, and no dropped one. A slot counts as
                                                read from the cycle after the drain reads it, so a read
                                                in cycle ``d`` frees its slot for a deferral at the pins
                                                from ``d + 1``. A restore applied at the end of cycle
                                                ``d`` already counts for the deferral at ``d`` (next
                                                row). A drop takes no bank cycle, and the read goes on.
                                                The specification gives the first read after a
                                                ``ret_miss`` (section Drain and re-insertion)
restore and dispatch at the pins in one cycle   the lane of that checkpoint is cancelled and its credit
                                                returned in cycle 3, as is a lane in cycle 1
restore and deferral                            a deferral of the restored checkpoint before the restore
                                                is written and then cleared. None may follow it
restore and a deferral into a full pair         a restore at the pins in cycle 0 is applied at the end of
                                                cycle 2, and a deferral at the pins in cycle 2 already
                                                finds the tail pulled back over the cleared slots at the
                                                tail end. It is written if fewer than 256 unread slots
                                                are left and dropped otherwise, which sets defer_drop. A
                                                deferral in cycle 0 or 1 finds the tail where it was
restore during a drain                          cleared slots and re-insertion entries are skipped, and
                                                the drain goes on with the ops that remain
restore and ``ret_miss`` in one cycle           both apply in cycle 2, and the drain covers only the ops
                                                that the restore leaves
both ``ret_restore`` bits in one cycle          both checkpoints are cleared in cycle 2, and
                                                RESTORE_COUNT adds two
``ret_miss`` during a drain                     the drain goes on to cover the ops issued poisoned up to
                                                five cycles after the new ``ret_miss``, re-inserted ops
                                                issued poisoned included
restore during a re-deferral                    a re-deferred op of the restored checkpoint that has not
                                                issued by cycle 2 never issues. One that issued is not
                                                deferred again, except a deferral already at the pins
                                                before cycle 0, which is written and then cleared. Ops of
                                                the other checkpoint go on
load return and ``ret_miss`` in one cycle       allowed. The clean broadcast and the drain take effect
                                                in the same cycle
AXI read and write to one register              see section AXI4-Lite
MBIST start while a session runs                SLVERR, and the running session goes on
MBIST start and ops in the block                SLVERR and nothing starts while a lane or deferral was
                                                taken at the pins in the three cycles before the serving
                                                cycle, or anything was valid two cycles before it. A
                                                lane or deferral in the serving cycle is lost (section
                                                MBIST registers)
lane and a returned credit in one cycle         the lane cannot use that credit. It is written only
                                                against an older credit, and is otherwise dropped and
                                                counted (section Dispatch)
AXI reset while a response waits                the valid is 0 at the pins one core cycle after the pin
                                                falls at the latest. A master that samples the valid at 1
                                                at the first axi_clk edge after the fall may take the
                                                response there, and otherwise it is never taken (section
                                                Resets)
deferral during core reset or an MBIST session  ignored, so it is no drop and leaves defer_drop as it is
                                                (section AXI4-Lite)
first cycle after core reset                    inputs are taken. A lane has no credit yet and is a
                                                violation. An AXI access follows section Resets, and
                                                STATUS.defer_drop reads 0 until the first drop (section
                                                AXI4-Lite)
first cycle after AXI reset                     the request is taken and served normally. A STATUS read
                                                returns defer_drop as it stands, since an AXI reset
                                                neither sets nor clears it
core reset during an MBIST session              the session ends, busy and done read 0
COUNTER_CLEAR and an event in one cycle         the clear wins over an event of the cycle that ends at its
                                                serving edge, and the event is not counted. The counters
                                                give each event's cycle (section AXI4-Lite)
COUNTER_CLEAR and a dropped deferral            the flag clears one edge after the counters. A drop up to
                                                the edge at which the counters clear is cleared, and a
                                                drop in the cycle after that edge is kept (section
                                                AXI4-Lite)
restore of a checkpoint that has no ops         RESTORE_COUNT adds one and nothing else changes
==============================================  ==========================================================

Rules for the neighbours
------------------------

The block does not check these rules, and the testbench keeps them.

* Rename is reset by ``core_rst_n``. It sends at most one lane to a sub-queue in
  a cycle and only against a credit, which it may use from the cycle after the
  credit is at ``credit_count``. A lane that breaks this is dropped and
  counted.
* Rename drops every credit it holds when core reset starts or an MBIST session
  starts, and starts again from the credits the block returns.
* Execution returns every op issued with poison 1 on the deferral lane of its
  port, exactly once, and the deferrals of one port in issue order. This
  includes a rotated op whose sources are clean in execution (section
  Deferral).
* ``ret_restore[c]`` is raised alone only while no live op of the other
  checkpoint is younger than an op of ``c``. A restore of the older checkpoint
  raises both bits. A consumer of a cancelled op that stayed in the buffer would
  otherwise wait for a broadcast that never comes, and its drain would not end.
* From the cycle in which ``ret_restore[c]`` is at the pins, execution sends no
  deferral and no load return, hit or miss, for an op of checkpoint ``c`` that
  the restore cancels.
* The load-return lanes carry only loads that accessed memory, a hit with poison
  0 and a miss with poison 1. A load issued with poison 1 is deferred and returns
  nothing on a load lane.
* A missed load's tag is broadcast with poison 0 on a load lane no later than the
  ``ret_miss`` that reports it.
* An MBIST session is started only while rename and execution are idle.
