LVT flops, SLVT repair and the routed ECO
=========================================

These runs took the RTL with the winner's send bit folded into the select
mux (synth-6) through the layout with a new set of threshold voltages, and
added a timing ECO after routing. Figures are the flow's own at the slow
corner unless a line says sign-off.

Threshold voltages
------------------

Until route-4, synthesis mapped logic to LVT and RVT, and the layout had LVT
and RVT with no SLVT at all. We now synthesize with LVT alone and give the
layout LVT and SLVT, so that repair can move critical logic to SLVT. Flops,
clock buffers and the tree must stay LVT: the tree builder gets an explicit
list of LVT buffers, and every SLVT flop is on the list of cells to avoid.

The first placement with these libraries (place-4) read +114.4 ps, but it
held 218 SDFHx1 and 110 SDFHx4 in SLVT and 1,665 INVxp33 cells that the
platform bars. The cause was that the floorplan stage and our repair after
detailed placement run a setup repair in a session where the list of cells
to avoid was never set, which is also how route-4's flops had turned RVT.
``floorplan.tcl`` and ``place_repair.tcl`` now set the list first, and
place-5 has no SLVT flop and no barred cell.

========================== ================== ==================
figure                     place-3            place-5
========================== ================== ==================
libraries                  LVT, RVT           LVT, SLVT
func WNS / TNS             -89.6 / -12,166    +84.8 / 0
mbist WNS / TNS            not kept           +84.8 / 0
shift WNS                  not kept           +7,056
hold (ideal clocks)        19.8               10.8
SLVT share of cells        0%                 20.3%
cells (no taps or fill)    not kept           89,109
========================== ================== ==================

These placement figures were read by a report that had the LVT and RVT
timing views but not the SLVT ones, so they are too good; the run record Macro
clock lead, frozen outline and placement timing has the correction.

The placed worst paths are now the bank pair's ``space_ok`` (+84.8 ps in
slice 3) and dispatch's ``held`` (+102 ps). The wakeup and select loop no
longer shows in the first thirty endpoints.

Clock tree and routing (route-5)
--------------------------------

With LVT buffers the core_clk tree reaches its 14,602 sinks in 288 to 310 ps
(skew 22.1 ps, 1,441 buffers), against about 350 ps before. axi_clk then
needs only four delay buffers at its root (285.3 ps against 294.0 ps of
core_clk). The faster tree and SLVT logic cost hold padding: 10,385 hold
buffers after the tree and 2,432 after global routing, against 5,588 and
2,054 in route-4.

================================= ================== ==================
figure                            route-4            route-5
================================= ================== ==================
routed setup WNS / TNS (flow)     -92.8 / -10,804    +24.8 / 0
hold violations (flow)            0                  0
router violations                 0                  0
cells (no taps, fill or decap)    106,182            104,328
standard-cell area                14,332 um2         14,743 um2
cells and macros in the core      70.6%              72%
SLVT share of cells               0%                 17.3%
static drop VDD / VSS             2.07% / 2.14%      2.11% / 2.14%
================================= ================== ==================

Sign-off's own slack on route-5 (``--only slack,electrical``) met setup by
31.6 ps, but missed hold on five endpoints at the fast corner in every mode,
the worst by 12.5 ps:

::

    -0.0125 scan_in[10] -> g_slice[1].u_slice.u_reinsert.g_entry[3].word_q[60]/SI
    -0.0056 scan_in[9]  -> g_slice[1].u_slice.u_subqueue.issue_word[162]/SI
    -0.0024 scan_in[31] -> u_control.u_axi_slave.write_data_held/SI
    -0.0012 scan_in[2]  -> g_slice[0].u_slice.u_subqueue.g_entry[7].dest_q[5]/SI
    -0.0008 wdata_pin[3] -> g_slice[3].u_slice.u_subqueue.g_payload[1] macro

The flow read +12.7 ps on the first of these. The difference is one wire:
the scan-in buffer stands at the west edge and drives 110 um to the chain's
first flop, which the flow timed at 13.9 fF, and sign-off at 0.57 fF, the
pin alone. Sign-off's timer could not match the buffer and its net to the
parasitics (``STA-1650 ... net scan_in\[0\]_buffer not found``), because
scan stitching had named them after the port, brackets included
(``scan_in[10]_buffer``). The stitching now names them ``scan_in_10_buffer``
and ``scan_in_10_chain``, and the same for the scan outputs.

Timing ECO
----------

``make eco`` runs between routing and the final stage. It reads the router's
result (kept as ``5_route_router.odb``), times it on extracted wires, takes
the fillers out, and calls the repair hook, which repairs setup and hold on
extracted wires, legalizes, routes the changed nets again and extracts once
more, keeping a round only if it gains. It then places the fillers again,
times the block once more and writes it back as the routed database, from
which the final stage writes ``final.def``, ``final.v`` and ``final.gds``.
Hold is repaired to the flow's margin of 6 ps.

On route-5 the flow read a hold slack of +1.7 ps after routing, under the
margin, and the ECO added 1,890 hold buffers to reach +6.3 ps. Setup stayed
at +24.8 ps, no new router violation was left, and the block grew to
106,186 cells (17.0% SLVT).

Sign-off slack of the routed block (route-7)
--------------------------------------------

route-7 is route-5's flow from placement on, with the renamed scan buffers
and the ECO. It routed with no router violation, also after the ECO's
reroute, and sign-off's slack and electrical checks (``--only
slack,electrical``) passed in every mode and corner:

================================== ================== ==================
figure (sign-off)                  route-5            route-7
================================== ================== ==================
setup WNS, worst mode and corner   +31.6 ps           +32.3 ps
hold WNS, worst mode and corner    -12.5 ps (FF)      +6.3 ps (FF)
hold misses                        5 (func, mbist)    0
slew, capacitance                  pass               pass
================================== ================== ==================

The worst setup path left is an input port, ``defer_valid[2]`` into the
bank pair's ``clear_mark`` registers of slice 2 (+32.3 ps at the slow corner
against the specification's 380 ps budget). The worst hold paths are from
the re-insertion queue into the bank pair's data register, +6.3 ps at the
fast corner. The worst hold into a macro pin is +6.5 ps at the fast corner
(``data_register[2]`` into bank 0, stack 0 of slice 0), reached with hold
buffers rather than a clock lead (see below). Of the 14,843 hold buffers in
the block, about 6,400 drive a scan input, so the order of the chains is
where the cell count can be won back.

Macro clock taps
----------------

We tried to hang the macros' clock pins on the register tree after it is
built, at taps that lead their collar registers by about 60 ps. The pins
were taken off their nets before the tree, and afterwards each went onto the
net of the tree, between its collar registers' leaf and the net it had
before, whose arrival came closest to 60 ps ahead. That did not work as a
simple step. The bank macros sit on the ungated tree while their collar
registers sit behind the slice's clock gate, so the candidate taps start at
the gate's input leaf, which stands away from the macros, and the payload
macros' collar registers share leaves with logic far from them. With the
added wire the leads came out between -180 ps and +50 ps at the fast corner
on a placed trial, and the wrong way for most macros. The macros therefore
stay on leaf nets of the tree next to their registers, as before, and hold
repair pads their inputs. A version that places a tap buffer next to each
macro and drives it from a tree level chosen by arrival would be the next
step.

What was not checked
--------------------

Sign-off was run with slack and electrical checks only, on route-5 before
the ECO and on route-7, and not on route-5 with the ECO. Leakage was not
compared between the old and new libraries. The early check passed on
route-7's placed DEF. The cell count of route-7 (106,218) is over the
specification's budget of about 105,000 for the final netlist.
