Placement of the first full netlist
===================================

This is the first layout of the committed RTL, at ``ENTRIES`` 32 and then
29, each taken through the floorplan, scan swap, macro placement, taps, power
grid, global placement, scan stitching, repair and detailed placement
(``make place``). The sections below give the run at 32 and end with the one
at 29.
Timing is at the slow corner with ideal clocks, wires estimated from the
placement, 5% derate, 10% on the macros and 30 ps setup uncertainty.

Floorplan
---------

Synthesis gave 11,867 um2 of cells. With the 9,485 um2 of the 32 macros at
62% that is a core of 34,438 um2, so the core is 371.574 by 92.880 um (344
rows) and the die 373.734 by 95.040 um. The four port slices are 88.4 um wide
from x = 15.1 um, after 14 um at the west end for the AXI slave, the register
file and the MBIST controller. Each bank pair stands in the middle of its
slice height as two mirrored stacks of three macros with a 12 um channel
between their pin edges, and the payload regfiles face each other across an
8 um channel at the southern edge of the sub-queue.

.. image:: ../doc/layout.png

The picture shows the latest routed block (route-7, :doc:`slvt_and_eco`).
After the scan swap, repair and the port buffers, the placed block holds
99,062 cells (macros included, taps and end caps not) with 13,817 um2 of
standard cells. Cells and macros fill 67.5% of the core. Global placement
ended with an overflow of 0.099.

Scan
----

All 15,424 plain flops were swapped for SDFH and stitched after global
placement: chains 0 to 30 hold 495 or 496 core_clk flops each, chain 31 the
68 axi_clk flops. ``scan_en`` reaches the flops through a buffer tree.

Timing
------

========= ========== ============ ==========
mode      WNS (ps)   TNS (ps)     hold (ps)
========= ========== ============ ==========
func      -78.4      -6,998       9.7
mbist     -78.4      -5,597       9.7
shift     6,876      0            9.7
========= ========== ============ ==========

The target at placement is -48 ps in func and mbist, so this run misses it by
30 ps. Without the setup repair after detailed placement (the first attempt)
the same netlist read -136 ps, and the paths below are what repair left.

Every endpoint worse than -55 ps is in the wakeup and select loop of a
sub-queue. The worst path starts at the broadcast booking's register
``u_booking.grant_wait[1]`` and ends at ``u_booking.grant_valid`` of the same
sub-queue, through 30 cells: it arrives at 963 ps against 885 ps required.
It runs from the booking state through the masked requests of the entries,
the age-matrix select of the oldest ready entry and the mux of the grant's
tag, poison and latency, with buffer trees where the booking state and the
select fan out to the 32 entries (fan-outs of 16 and 17). A few lines of the
report:

::

    0.0   54.5  ^ u_booking.grant_wait[1]$_DFF_P_/QN  (SDFHx4)
    ...
    17   281.4  v rebuffer25876/Y (INVx5)
    ...
    16   667.5  v rebuffer15934/Y (INVx4)
    ...
         963.3  v u_booking.grant_valid$_DFF_P_/D (SDFHx4)
         885.0    data required time
         -78.4    slack (VIOLATED)

The same select drives the payload read address (``g_payload[h].u_payload
.raddr_pin``, -66 ps) and the dispatch hold (``u_dispatch.held``, -56 ps).
The cause is logic depth inside one sub-queue, which sizing and buffering
have already worked on. A fix belongs in the RTL, for example taking the
booking mask from a register one cycle ahead, or taking the payload read
address straight from the one-hot select.

Stage times
-----------

On 6 threads: floorplan 14 s, macros 8 s, taps 2 s, power grid 3 s, global
placement 80 s (with scan stitching), repair 19 s, detailed placement and its
setup repair 93 s.

ENTRIES 29
----------

``ENTRIES`` was then set to 29 from the first synthesis. The rebuilt netlist
has 80,324 cells and 14,636 registers, against a projection of 80,600 and
14,650, and the same flow gives:

=============================== ================= =================
figure                          ENTRIES 32        ENTRIES 29
=============================== ================= =================
synthesized cells               84,956            80,324
standard cells, synthesis       11,867 um2        11,203 um2
core                            371.574 x 92.880  366.120 x 91.530
die                             373.734 x 95.040  368.280 x 93.690
placed cells                    99,062            94,390
placed standard cells           13,817 um2        13,142 um2
cells and macros in the core    67.5%             67.5%
core_clk flops per chain        495 or 496        464 to 470
func WNS / TNS                  -78.4 / -6,998    -67.1 / -4,415
mbist WNS / TNS                 -78.4 / -5,597    -67.1 / -3,924
shift WNS                       6,876             6,901
=============================== ================= =================

The smaller age matrices took 11 ps off the loop, which is still 19 ps short
of the -48 ps target. A later RTL that registers the grant bus (81,780
cells and 14,632 registers after synthesis) placed at -89.6 ps (TNS
-12,166 ps), its worst path running from an entry's ``source_tag_q`` to the
new register ``u_booking.bus_tag[5]``. That is place-3 in the runs table. The
worst path is the same loop in sub-queue 1, now from
``u_booking.grant_valid`` to ``u_booking.grant_dest[7]`` through 25 cells, with fan-outs of 31 and 26 where the booking state and the select
spread over the entries.

What was not checked
--------------------

Clock tree, routing and extracted parasitics are not in these figures. Hold
is against ideal clocks. The MBIST select holds the bank pairs' clock gate
enable at 1 in mode mbist, and the layout's timer then passes no clock
through that gate (the sign-off timer does), so mode mbist here leaves those
registers untimed.
