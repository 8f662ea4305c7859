Route-17: one layout for the flag and the six fixes
====================================================

Release 1.2 was route-16 with ECO 1, a metal-only change that wired STATUS
bit 13 with spare cells. Directed cases against the interface then found six
defects in its RTL, and one of them, the bank pair's head passing cleared slots
one a cycle, needs a checkpoint bit for every buffer slot and a search for the
first live slot, far beyond the seven spare cells left. So the flag's patches
went into the main RTL, the six fixes joined them, and the block was laid out
again with route-16's floorplan, constraints and flow scripts in the outline
fixed at RTL freeze. Every run below is the flow at 8 threads (``make final``)
followed by sign-off's slack check alone (``signoff run --only slack``), on
the machine's build folder of the integration branch.

Runs
----

==========  ========  =====================================  ==========  ==========  ============  =========
Run         RTL       Content                                Setup, SS   Hold, FF    Global route  Synthesis
==========  ========  =====================================  ==========  ==========  ============  =========
route-16    017543d   release 1.1 (sign-off run 6)           +48.7       +10.6       0 tracks      79,737
route-17a   48b67c4   the flag in the main RTL               +31.0       +6.9        \-            \-
route-17b   e8a016b   five fixes and the queue's cleared     +39.0       +8.8        \-            81,181
                      entries leaving together
route-17c   e62799b   the slot checkpoint bits and the       +43.5       +6.4        1 track       105,166
                      search for the first live slot
route-17    38a3dec   a restore-cancelled op in the grant    +12.8       +5.4        3 tracks      104,754
                      register holds no STATUS bit
==========  ========  =====================================  ==========  ==========  ============  =========

Slack is in ps from sign-off's slack check, the worst of modes func, mbist and
shift. Synthesis counts the cells of the synthesized netlist. Every run
routed with 0 router violations.

Route-17a's worst path came from ``defer_valid[3]`` through the full test of
slice 3's bank pair into its end mark, as in ECO 1, whose taps on the
deferral valid nets had cost route-16 12 ps. Route-17c moved the marks off the deferral valid (they now
follow the head one cycle later), and its worst path is inside slice 2's bank
pair, from a clear mark to ``has_last``. Route-17's worst setup path is the
sub-queue's wakeup and booking loop in slice 3
(``u_booking.bus_tag[6]`` to ``bus_tag[3]``, +12.8 ps), and its worst hold path
is a deferral word pin into slice 3's deferral register (+5.4 ps at the fast
corner). Route-17 differs from route-17c only by a few gates in each bank pair,
so the loss of 30 ps is a different placement, not a longer path: the flow
places and repairs every cell again from synthesis.

Cost of the search
------------------

The search for the first live slot adds 1,024 plain flops and about 5,600
cells to each bank pair (a synthesis of one pair alone gave 8,176 cells
against 2,571). Synthesis of the whole block went from 81,181 to 104,754 cells
and from 20,307 to 22,951 um² with the macros. In the outline fixed at RTL
freeze that is a starting utilization of 70.2%, against the 62% within 2
points that ``make check-floorplan`` holds, and 78.1% after routing. The check
fails on that item alone, and ``signoff/pending`` lists it. The checkpoint
bits stay out of the scan chains, which had about 625 free places on the
core_clk chains. Scan stays at 32 chains, the longest of 480 flops
(``make check-scan``).

Global route
------------

Route-17 starts detailed routing with 3 tracks over on 3 gcell edges, where
route-16 had none. Two are on M2 at the south edge near x 80 um, between slice
0's and slice 1's payload macros, where clock leaf nets meet the sub-queue's
issue wires, and one is near x 314 um in slice 3 under a deferral word pin.
The router reports free tracks on all of them and ends with no violation. We
did not try to remove them. The layout aims at none before detailed routing,
so this stays open.

Not run
-------

Route-17a to route-17c ran only the slack check of sign-off. Sign-off run 11
judged route-17 in full and gave SIGNOFF PASS (its own record).
