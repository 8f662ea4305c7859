Global-route overflow after route-14
=====================================

Route-14 starts detailed routing with 2 tracks of global-route overflow, on
two horizontal gcell edges of M2 under the south-east and south-west corners
of slice 1's stacks (x 116.9 and 130.5 um, y 8.6 to 10.8 um). The router
reports both as over the adjusted capacity with free tracks left, and
detailed routing ends with no violation. We ran twelve trials from route-14's
netlist (commit 6544fff) to find the cause, and then four with a column of
its own for the scoreboard and the dispatch lanes. That column is kept. At
36 um (route-15) it starts detailed routing with 1 track of overflow, and at
40 um (route-16) with none.

What crosses the two edges
--------------------------

The congestion report names 49 nets on the two edges. Most of them are slice
1's sub-queue logic, and several are long east-west wires.

* The payload pin registers of every slice stand near the dispatch lanes, at
  x 207 to 253 um, whatever their slice. Slice 0's ``wdata_pin`` registers sit
  at x 207 to 225 um, 140 um from their macros at x 71 to 91 um, and their
  wires to the macro pins run west along the south band under slice 1's
  stacks. Each register takes the crossbar's word from all four lanes, so the
  placer keeps it by the lanes.
* The lane registers of all four dispatch lanes stand at x 207 to 242 um,
  beside the scoreboard, while the pins of lane p lie over slice p. Lane 0's
  word runs up to 185.5 um from its pins (``make port-reach``).
* The scoreboard and the dispatch logic fill slice 1's sub-queue column, so
  the placer put slice 1's sub-queue west of its own stacks. Its wires to its
  payload pair and issue pins then run under the stacks, on the same band.

Trials
------

Each trial changes route-14's flow as given and runs it from the stage that
changed to detailed routing. The overflow is read from the router's log after
each global route of the stage: the first route, and the incremental routes
after design repair, timing repair and power recovery. The last figure is the
one that detailed routing starts from. Where a row begins with dots, only the
last three figures were kept. In overflow-6 only two routes logged an
overflow.

===========  ==========================================================  ===================  ==========================================
trial        change from route-14                                        overflow, tracks     where the last overflow lies
===========  ==========================================================  ===================  ==========================================
route-14     none                                                        21, 7, 2, 2          M2 under slice 1's stack corners
overflow-1   south band under each stack held to 40%, as the north band  ..., 3, 4, 2         slice 1's payload corner, north band
overflow-2   the same at 60%                                             ..., 6, 5, 5         south band x 123 to 217, north band
overflow-3   M2 capacity adjustment 0.20, not the platform's 0.25        9, 7, 4, 4           south band and slice 1's sub-queue
overflow-4   south pins at least 3 tracks apart, not 2                   21, 7, 2, 2          the same edges as route-14
overflow-5   south pins at least 4 tracks apart                          26, 24, 11, 11       both bands over slices 1 and 2
overflow-6   overflow-1 and overflow-3 together                          3, 1 (see above)     not recorded
overflow-7   overflow-1 with one band under each stack pair and channel  11, 11, 12, 11       both bands
overflow-8   a region over each payload pair for its pin registers       24, 22, 4, 4         north band, x 120 to 206
overflow-9   overflow-8 and overflow-1 together                          131, 38, 21, 21      both bands
overflow-10  dispatch and credit pins over slices 1 and 2                18, 11, 11, 11       south band under slice 1
overflow-11  a region over each slice for its own cells                  \-                   global placement stopped (GPL-0301)
overflow-12  overflow-1, overflow-8 and overflow-10 together             13, 7, 3, 3          north band at slice 2's west stack
===========  ==========================================================  ===================  ==========================================

Overflow-8 held the pin registers beside their macros, and the crossbar's long
wires moved to the north band. Overflow-10 follows the plan's "lane registers
in the middle" with the pins as well. It cut the setup repair at global route
from 246 endpoints and 2,546 buffers to 40 endpoints and 1,159 buffers, and the
hold buffers of that stage from 1,811 to 695, but the overflow rose to 11. In
overflow-11  the regions acted as fences: the rest of the logic had only the
ends of the block left (515% utilization there).

The overflow after repair moves with each change and stays between 1 and 21
tracks. It is always single tracks over the adjusted capacity, with free
tracks left, at the corners of the stacks and payload macros. The cause is the
crowding of slice 1 and the east-west crossbar traffic on the two bands, not
one setting. The fix that the trials point to is a floorplan revision: a
column for the scoreboard and the dispatch lanes between slices 1 and 2, with
the dispatch pins above it, so that slice 1's sub-queue keeps its own column.

The middle column
-----------------

Route-14 had about 18,000 of its 98,000 cells in the scoreboard and the
dispatch lanes, and about 18,800 in each slice. A column whose free area per
cell matched a slice's would be 46 um wide. The slices' bands over the stacks
are held to 40%, so they need more than that share, and the trials settled
the width.

===========  ==========================================================  ===================  ==========================================
trial        change from route-14                                        overflow, tracks     where the last overflow lies
===========  ==========================================================  ===================  ==========================================
overflow-13  a 46 um middle column, dispatch pins centred on it          0, 0, 5, 3           the slices
overflow-14  the same at 36 um                                           0, 0, 0, 0           none, but the routed ECO left ``core_rst_n``
                                                                                              open (see below)
route-15     overflow-14 with a port buffer at every switching input     1, 1, 1, 1           M3, south band at slice 2's west stack
             from placement on
overflow-15  route-15 with the south band under each stack at 40%        4, 4, 4, 4           the south band
route-16     route-15 with a column of 40 um and slices of 77.03 um      0, 0, 0, 0           none
===========  ==========================================================  ===================  ==========================================

In overflow-14, design repair during placement had taken out the buffer at
``core_rst_n``. The routed ECO adds one at every input that meets logic, and
the router could not reach the new buffer's input on M2 in four rounds, so
the net stayed open and extraction stopped. Route-15 adds those buffers right
after placement, held by dont_touch, and the tree and routing stages wire them
with the rest. That change alone turned overflow-14's zero into one track, so
the zero was not robust either.

Route-15's overflow lay in or next to the column. After the first route and
after design repair it was one track on a vertical gcell edge inside the
column (x 192.1 um, y 57.0 um), which 25 nets cross. They are the
scoreboard's and the dispatch lanes' wires, with pins spread from y 48 to 90
um, between the north pins and the slices. After timing repair and power
recovery it was one track on a horizontal edge at the column's east side, in
the south band under slice 2's west stack (x 208.6 um, y 5.1 um), where the
column's wires turn east to slice 2. At global route the column held 2,355
um2 of cells in its 3,295 um2 (71.5%), against about 55% in each slice
outside the macros. A wider column gives those wires more tracks in both
directions, so route-16 widens it by 4 um, 11% more, and takes 1 um from each
slice. The placer then drew 2,614 um2 of cells into the column (71.4% of its
area), and every global route of the stage ends with no track over.

=======================================  ==============  ==============  ==============
global route, slow corner                route-14        route-15        route-16
=======================================  ==============  ==============  ==============
first route, overflow                    21 tracks       1 track         0
die over 100% of what routing can fill   11.0%           6.8%            7.1%
wire length                              1,258,131 um    1,165,219 um    1,183,612 um
setup repair, endpoints and buffers      246, 2,546      21, 0           4, 0
hold buffers                             1,811           1,606           1,769
routed ECO, setup and hold WNS           +18.0, +6.2 ps  +31.8, +7.8 ps  +48.8, +10.8 ps
=======================================  ==============  ==============  ==============

The tree stage adds 3,832 hold buffers in route-15 and 3,806 in route-16,
against 3,512 in route-14. By class (``make hold-classes``), the port class
grows with the column. We take it to come from the input registers that now
stand closer to their pins (the dispatch lanes' registers at most 66 um away
in route-16, against 185 um in route-14), so that less wire and more buffers
make up the specification's minimum input delays. This was not traced path by
path.

=====================================  ========  ========  ========  ========  ========
layout                                 scan      port      macro     other     total
=====================================  ========  ========  ========  ========  ========
route-14                               261       2,933     8         310       3,512
route-15                               292       3,094     17        429       3,832
route-16                               239       3,308     56        203       3,806
=====================================  ========  ========  ========  ========  ========
 The SLVT share of route-16 is 24.8% of its 95,716
cells (``make check-vt``), against 14.5% of 94,506 in route-15, from the
sizing at global route and in the routed ECO, and within the specification's
35%. Route-16 starts detailed routing with no overflow, and detailed routing
ends with no violation. Like overflow-14's, its zero rests on single tracks:
a change to the netlist or the placement can bring one track back, and the
overflow is read again at every layout.

What was not checked
--------------------

The trials stopped at detailed routing or before it, and only overflow-10 and
overflow-12  were read for timing at global route. The positions of
overflow-6's last overflow were overwritten by a later trial before they were
read. Route-16 was tried at one width only, 40 um; no width between 36 and 40
um, or above 40 um, was run.
