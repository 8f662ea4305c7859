Routed block at ENTRIES 29
==========================

This run took the placement at ``ENTRIES`` 29 (see :doc:`placement`) to a
GDS, with the two changes that followed :doc:`first_route`: the macros of a
stack stand 2.16 um apart, and hold is repaired to a 6 ps margin. It also
balanced the axi_clk tree to the core_clk tree for the first time. All
figures are the flow's own, at the slow corner with the flow's extraction,
not sign-off's.

Clock tree
----------

The core_clk tree reaches its registers in 324 to 362 ps by the tree
builder's estimate. Eleven BUFx4 cells at the axi_clk root moved that tree's
mean arrival from 77 ps to 340.5 ps, against 336.2 ps for core_clk, so the
crossing registers now see the same clock edge within a few ps.

=================================== =============== ===============
figure                              route-0         route-1
=================================== =============== ===============
axi_clk mean arrival                77 ps           340.5 ps
core_clk mean arrival               337 ps          336.2 ps
hold buffers after the tree         8,582           5,746
hold buffers after global routing   not counted     2,456 more
setup WNS after the tree            -89.9 ps        -56.2 ps
=================================== =============== ===============

Shift paths still take most hold buffers after the tree (2,473), then data
inputs of flops (1,053). The fakeram pins took 112 and the regfile pins 49.

Routing and the final block
---------------------------

Global routing took 124 s and detailed routing 277 s on 4 threads, and the
GDS merge 35 s. Detailed routing ended with no violation. Global routing still
reported overflow on the way (3,791 tracks in its last pass), which detailed
routing absorbed.

=============================== ====================================
figure                          route-1
=============================== ====================================
router violations               0
signal wire                     1,017,620 um
cells (no taps, fill or decap)  105,442, macros included
standard-cell area              14,261 um2
cells and macros in the core    70.9%
setup WNS / TNS                 -149.3 ps / -51,568 ps (761 endpoints)
hold WNS                        +7.6 ps, no violation
slew violations                 23
static drop (final report)      56.5 mV on VDD, 48.1 mV on VSS
=============================== ====================================

The routed block misses setup by far more than the placed one (-67 ps). The
worst path shows why: it launches at ``u_dispatch.g_lane[3].word_q[92]``,
whose clock comes through a clock gate and arrives at 398 ps, and it is
captured at ``g_slice[0].u_slice.u_subqueue.source_state[73]``, whose clock
arrives at 267 ps. The 131 ps between them is lost on top of 900 ps of
dispatch and scoreboard logic. The tree builder had balanced the gated
branches to within 38 ps on its own wire estimate, which the routed clock
nets did not keep. The next run estimates clock wires on M5, as they are
routed, and bounds the tree's skew to 30 ps.

The cell count exceeds the specification's budget of about 105,000 cells for
the final netlist by 442, and the 8,200 hold buffers are the largest share of
the growth from 94,390 placed cells.

The static drop of the final report is 9% of 0.63 V on VDD, against the
specification's 2.5%. It comes from the flow's own power estimate with the
supplies fed at the M9 straps, and has not been checked by sign-off; the
grid (M5 and M6 at 5.4 um, M7 at 10.8 um, M8 at 21.6 um and M9 at 43.2 um)
needs denser upper straps or wider rails before it can meet the limit.

Clock wires on M5 and a skew bound
----------------------------------

The next run (route-2) changed only the clock tree: its wires are estimated
on M5 (``set_wire_rc -clock -layer M5``) and its skew is bounded to 30 ps.
The tree came out 358 to 381 ps deep with 22.8 ps of skew by the builder's
estimate, and eleven buffers again balanced axi_clk (352.5 ps against
360.4 ps).

=============================== ================== ==================
figure                          route-1            route-2
=============================== ================== ==================
setup WNS after the tree        -56.2 ps           -73.3 ps
hold buffers (tree + routing)   5,746 + 2,456      6,811 + 2,705
router violations               0                  0
routed setup WNS / TNS          -149.3 / -51,568   -70.7 / -18,714
endpoints missing setup         761                656
hold violations                 0                  0
slew violations                 23                 3
cells (no taps, fill or decap)  105,442            106,144
standard-cell area              14,261 um2         14,386 um2
static drop VDD / VSS           8.96% / 7.65%      8.95% / 7.65%
=============================== ================== ==================

Routed, the worst path is now the wakeup and select loop across sub-queues:
it starts at ``g_slice[0].u_slice.grant_copy_valid[1]``, the registered copy
of sub-queue 1's grant, and ends at sub-queue 0's
``u_booking.grant_valid``. Its clock arrives at 410 ps and the capture's at
334 ps, so 76 ps of skew still stand on top of 913 ps of logic and wire:

::

    Startpoint: g_slice[0].u_slice.grant_copy_valid[1]$_SDFF_PP0_
    Endpoint: g_slice[0].u_slice.u_subqueue.u_booking.grant_valid$_SDFF_PP0_
       410.06 ^ g_slice[0].u_slice.grant_copy_valid[1]$_SDFF_PP0_/CLK
      1323.47   data arrival time
      1252.78   data required time
       -70.69   slack (VIOLATED)

Stage times on 8 threads: floorplan 17 s, global placement 60 s, detailed
placement with repair 72 s, clock tree with repair 153 s, global routing
105 s, detailed routing 194 s, final report 25 s, GDS merge 34 s.

Denser upper straps
-------------------

route-2's drop was worst at the payload regfiles (56 mV at their supply
pins, against 33 mV at the worst standard cell): a regfile is 6 um wide, so
the M5 straps at 5.4 um crossed each one about once per net. The next run
(route-3) gave the regfiles a macro grid of their own, with M5 straps every
1.08 um joined to their M4 bars and to M6, and halved the pitch of the M7,
M8 and M9 straps (5.4, 10.8 and 21.6 um). The netlist is the same as in
route-2.

=============================== ================== ==================
figure                          route-2            route-3
=============================== ================== ==================
static drop VDD / VSS           8.95% / 7.65%      2.07% / 2.14%
routed setup WNS / TNS          -70.7 / -18,714    -61.9 / -11,809
endpoints missing setup         656                550
slew violations                 3                  0
router violations               0                  0
hold buffers (tree + routing)   6,811 + 2,705      6,342 + 2,768
cells (no taps, fill or decap)  106,144            107,202
cells and macros in the core    71.2%              71.6%
signal wire                     not kept           1,006,240 um
=============================== ================== ==================

The drop of the final report is now under the specification's 2.5% on both
rails, by the flow's own power estimate (180 mW, 118 mW of it in the macros'
Liberty, where the specification estimates 88 mW). The routed worst path is
now in the bank pair's space check, from
``g_slice[2].u_slice.u_bank_pair.head[1]`` to ``space_ok`` (-61.9 ps), with
the wakeup and select loop close behind. Both are RTL depth. The cell count
is 2% over the budget of about 105,000.

The registered-grant RTL (synth-5, place-3) then went through the same flow
as route-4: setup WNS -92.8 ps and TNS -10,804 ps over 399 endpoints, no
router, hold or slew violation, the same drop (2.07% and 2.14%), 106,182
cells and 70.6% of the core. Eleven buffers balanced axi_clk (343.4 ps
against 346.8 ps), and hold took 5,588 buffers after the tree and 2,054
after global routing. Its worst path runs from the grant copy
``g_slice[1].u_slice.grant_copy_tag[21]`` into the new register
``u_booking.bus_tag[1]``: fewer endpoints miss, but the worst one by more.

Stage times of route-3 on 8 threads: floorplan 9 s, power grid 2 s, global
placement 40 s, detailed placement with repair 51 s, clock tree with repair
109 s, global routing 112 s, detailed routing 75 s, final report 15 s, GDS
merge 32 s.

What was not checked
--------------------

Sign-off's timing, power, drop and layout checks were not run on this
database. Hold at the fast corner was not examined apart from the final
report's combined figure.
