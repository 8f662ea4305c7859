Sub-queues at 16 entries
========================

Route-17's RTL started at 70.2% in the outline fixed at RTL freeze, against
the 62% within 2 points that ``make check-floorplan`` holds. The bank pairs'
slot checkpoint bits and their search for the first live slot, which the head
jump needs, caused most of it, and the area study showed that no form of the
jump fits under 64% at 29 entries (run record Area study). The jump stays, and
the sizing parameter ``ENTRIES`` makes the room instead: the requirements accept
16 to 40 entries a sub-queue, and the specification sets the value nearest the
80,000-cell estimate within the outline, scan and sign-off bounds.

Trial synthesis
---------------

The RTL of commit 69ffcbc was synthesized as the flow does at 16 to 20
entries, each run on 3 threads side by side, and each netlist was read by the
floorplan check in route-17's core, which has the outline fixed at RTL freeze.

=======  ========  ==========  ============  ===========  ===============
ENTRIES  Cells     Registers   Area, um²     Starting     Synthesis
                               with macros   utilization  estimate
=======  ========  ==========  ============  ===========  ===============
16       86,638    12,953      20,372.4      62.5%        met, 1 ps
17       86,991    13,161      20,459.5      62.8%        met, 2 ps
18       87,757    13,373      20,617.4      63.2%        met, 0 ps
19       92,600    13,589      21,129.6      64.8%        met, 2 ps
20       93,283    13,809      21,260.9      65.1%        met, 1 ps
29       104,754   15,969      22,951.3      70.2%        met, 0 ps
=======  ========  ==========  ============  ===========  ===============

The 29-entry row is route-17's synthesis. From 19 entries on the check fails.
The step from 18 to 19 entries costs about 4,800 cells, far more than the
other steps, and we did not trace which structure synthesis built differently
there. Of the three values that pass, 16 is nearest the 80,000-cell estimate
and nearest 62%, so ``ENTRIES`` is now 16.

Testbench at 16 entries
-----------------------

The first bench run at 16 entries failed ``test=defer``. Its random drain
pattern sends 256 ops a port and then 24 more that wait in the sub-queue once
the bank pair is full. At 16 entries only 16 of them fit, the last 8 of each
port stayed at rename without credits, the bench's wait for the sends never
ended and the stall check reported 40 ops that waited over 1,500 cycles::

    ERROR cycle 3328: op 3245 on port 2 still waits 1722 cycles after dispatch
    64 model errors, 0 bench errors
    BENCH FAIL

The block did what the specification asks. The count of extra ops is now
``ENTRIES - 5``, which keeps 24 at 29 entries, and all 12 runs then passed
with the same figures as at 29 entries:

=================================  ===========  ===========
Figure                             29 entries   16 entries
=================================  ===========  ===========
issue_rate                         4.000        4.000
issue_latency                      5            5
dep_gap_local, dep_gap_remote      1, 2         1, 2
drain_cycles                       260          260
reinsert_latency                   5            5
reinsert_latency_waiting_head      9            9
mbist_cycles                       2,575        2,575
=================================  ===========  ===========

A review of the change added a ``test=mbist`` session with one payload macro
stuck at word 20, which no entry uses at 16 entries. MBIST must still report
that macro (design review row 92). All 12 runs pass with it. To see the bench
fail on a collar that cannot reach words 16 to 31, a scratch copy of the RTL
cut the top bit of the payload collar's MBIST address. ``test=mbist`` then
failed, already in its clean session, whose march reads back wrong data
through the aliased words::

    ERROR cycle 2668: mbist_done 1 mbist_fail 1 after the session
    BENCH FAIL

So that cut is caught with or without the new session, which adds a stuck
word above the last entry.

Route-18
--------

Route-18 is the 16-entry RTL (commit f7a58c3) through route-17's floorplan and
flow scripts, unchanged, on 8 threads. Figures are the flow's own, at the slow
corner with the flow's extraction and hold at the fast corner.

===================================  ===============  ===============
Figure                               route-17         route-18
===================================  ===============  ===============
synthesized cells                    104,754          86,638
starting utilization (check)         70.2%            62.5%
utilization in the routed layout     78.1%            69.3%
hold buffers after the tree          not kept         3,563
global route overflow, last pass     3 tracks         25 tracks on
                                                      24 gcell edges
router violations                    0                0
setup WNS after the ECO stage        +12.8 (sign-off) +31.6
hold WNS after the ECO stage         +5.4 (sign-off)  +9.0
SLVT share (``make check-vt``)       21.8%            20.6%
longest scan chain                   480              383
===================================  ===============  ===============

Detailed routing took 37 s and the whole flow from floorplan to GDS about 4
minutes. Global routing ends with more overflow than route-17 (25 tracks, 22 of
them on M2, and the tightest gcells at (315, 15) um, in slice 3 near the
south edge), which detailed routing absorbed with no violation. We did not look into it further, because the
layout routed and nothing in this change aimed at it. ``make check-floorplan``
passes all nine items on route-18, with chains of at most 383 flops.
