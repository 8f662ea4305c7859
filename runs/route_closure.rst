Route-14: global-route overflow, hold buffers and spare cells
=============================================================

Route-14 is the layout that the flow builds from commit 44e3476 on. It takes
the RTL with re-insertion booking, re-deferral and rotation, and four changes
to the flow since route-13: the scan chains stitched again in clock-tree order
after the tree, a group of spare cells in each slice, two soft placement
blockages that steer cells off the crowded bands, and new global-route
capacities for M4 to M7. Its final DEF has md5 e7ad7802, and the clean
rebuild of ``make signoff`` in sign-off run 4 gave the same file.

Global-route overflow
---------------------

Route-13 ended global routing with 3,518 tracks of overflow, most of them on M6
over the bank stacks of slices 1 and 2. The platform takes a quarter of every
layer's tracks for pin access, and the router rounds each gcell edge down to
whole tracks, so M4 kept 8 or 9 of its 11 or 12 tracks and M6 8 of its 9.
Neither holds a cell pin. Over the stacks M6 is the only horizontal layer, and
every east-west bus between the slices crosses there.

We gave M4 one track an edge for vias and M6, M5 and M7 their full capacity,
with the reason for each in the settings. That left the overflow at the
placement. The buses then detoured over the north band of the stacks, where
M2 and M4 cross a stack, and through the sub-queue columns, the only
north-south path between one slice's stacks and the next. Two soft partial
blockages hold the cells there to 40% (north band) and 60% (sub-queue columns)
during global placement, and are removed after detailed placement, because DEF
has no form for a blockage that is both soft and partial.

========================================  =========================  ===========  ===========
step (global route after repair)          overflow, tracks           setup, ps    hold, ps
========================================  =========================  ===========  ===========
route-13                                  3,518 (M6 over stacks)     \-           \-
M4 and M6 one track for vias              38                         \-           \-
M6 full capacity                          19 (M2 9, M4 8, M3, M5)    +22.1        +8.37
north band at 40%                         6                          +27.9        +6.73
sub-queue columns at 60%                  2 (M5, M7)                 +14.6        +6.59
M5 and M7 at 0.15                         1 (M2)                     +15.5        +8.30
blockages removed after placement         0                          +18.2        +7.97
changed netlist (route-14), M5, M7 0.15   3 (vertical)               \-           \-
route-14, M5 and M7 at 0                  2 (horizontal)             \-           \-
========================================  =========================  ===========  ===========

The rows up to "blockages removed" ran on the netlist of commit f2df5c2. On
the changed netlist the same settings left 3 tracks, and the last change left
2, at the south pin band near x 117 to 131 um. M4 at 0 as well gave 4. So
route-14 starts detailed routing with 2 tracks of overflow, which is open.
Detailed routing ends with no violation. The zero is fragile: a band limit of
20%, columns at 65% or one band for each pair of stacks each gave 14 to 17
tracks on the earlier netlist.

Hold buffers at the tree stage
------------------------------

``make hold-classes`` counts the hold buffers that the tree stage adds, by the
paths they serve (scan shift, port, macro, other).

=====================================  ========  ========  ========  ========  ========
layout                                 scan      port      macro     other     total
=====================================  ========  ========  ========  ========  ========
route-13                               5,204     \-        \-        \-        8,049
route-13, chains stitched again        237       2,556     118       206       3,117
route-14                               261       2,933     8         310       3,512
=====================================  ========  ========  ========  ========  ========

Scan shift was the largest class. The chains were stitched by location after
global placement, so a shift path crossed between leaf buffers at random and
its capture flop was often clocked later than its launch flop. After the tree,
the chains are stitched again, with the flops of one leaf net together and the
latest arrival first. The port class is now the largest. It comes from the
input ports' minimum delays of the specification's budgets and stays.

The first build with the stitching changed the logic: it cut a chain's way out
behind a flop's inverter or buffer that also fed the logic, so 1,454 registers
lost their next-state function. Sign-off's equivalence check of the tree
database found it, and the stitching now cuts only where the net has no other
load. With that, equivalence passed on the tree, routed and final databases
of the build of commit f71aedf (the changed netlist before the blockages), and
the gate-level simulation passed 22 of 22 runs on its final netlist. Route-14
is judged by sign-off run 4.

Spare cells
-----------

Each slice holds one group of spare cells at its middle: four INVx2, two
NAND2x1, two NOR2x1, two AO22x1 and one SDFHx1, all LVT, tied low by the
group's own TIELO cell, with open outputs. Every spare is named ``spare_*``,
so that a later configuration can except them. The flops stay off the scan
chains, and ``make check-scan`` counts them apart. Sign-off's structure check
passed with them (7 of 7) and raised no new item. Equivalence lists the four
spare flops as registers without a partner, on which no port rests.

Static drop
-----------

One attempt was made at the register files' supply pins, whose VDD rises
through their own M5 straps, about three core M6 straps and usually one M7
strap a net. Extra M7 straps in the register-file grid (0.544 um at 2.7 um
pitch, joined to M6 and M8) raised the global-route overflow to 9 tracks at
the placement of commit f2df5c2 and to 3 on route-14's netlist. Sign-off's ir
check on the route-14 netlist with those straps (output folder so-ir of the
trial build) read 2.29% on VDD (16.0 mV, at a payload register file of slice
1) and 1.67% on VSS, against 2.19% and 1.84% for route-14 in sign-off run 4.
VDD got worse, so the change was not kept. The drop stays at the register
files' supply pins, which the extra M7 straps do not reach any better than
the core's: their own M5 straps carry the current down, and those are 0.12 um
wide.
