Bellatrix-IQ integration notes
==============================

Bellatrix-IQ is delivered as one routed hard block for each core, so the chip
carries 64 instances. It fills a strip between rename to the north and register
read and execution to the south, with the retire unit at its east end and the
chip's control bus and test access at its west end. The port behaviour is
specified in the interface document (Bellatrix-IQ interface), the design in the
specification. Every figure below names the layout or run it comes from. The
layout is route-16, which the flow builds from commit 7a482d6 on with the
current RTL (final DEF md5 bf80bb5a). Its RTL is route-14's, and sign-off
run 6 judged it.

Placement and orientation
-------------------------

The block is 368.280 um by 93.690 um (34,504 um²), with its core of 366.120 um
by 91.530 um inside. It must be placed unmirrored (orientation N). Its pins are
assigned to the edge that faces each neighbour, so a mirror about the x axis
would put dispatch on the execution side, and one about the y axis would put the
retire pins on the control-bus side. The x position must put the block's M9
supply pins on the chip's M9 straps (section Power).

Pins and budgets
----------------

Every input is registered in the cycle it arrives and every output leaves
from a register, so each neighbour sees the block one register deep. Signal pins are
0.024 um wide and stand on a 0.096 um grid. The files in ``doc/pins`` give the
exact order of each edge, one row a pin with its layer and the offset of its
centre from the south-west corner along the edge. They are generated from the
final DEF (``make pins``), and sign-off holds them equal to rebuilt ones. The
committed files are route-16's, and the table below is taken from them. Each
group keeps its edge and region, but the layout orders the pins inside each
region afresh for every placement, so pins move whenever the RTL or the
floorplan changes. From route-15 to route-16, with the same RTL and a wider
middle column, 2,214 of the 2,283 pins moved. The dispatch and credit pins
stayed over the middle column but 648 of them moved, by up to 48.4 um
(``disp_uop[114]`` from 165.4 to 213.8 um). The retire pins moved by up to
18.4 um (``ret_restore[1]`` from 60.4 to 78.8 um), 1,416 south pins by up to
29.8 um and 147 west pins by up to 42.6 um (``scan_in[2]`` from 44.7 to
2.0 um). The chip must therefore take the pin order files from the same run
as the LEF.

The neighbours take release 1.1's pin order files, which are route-16's in
``doc/pins``. ECO 1, a metal-only change planned on route-16, keeps them,
since the frozen checks of its own sign-off configuration hold its pins, their
order and the outline to route-16's.

The issue and deferral ports are grouped by slice. Slice i spans 77.03 um of
the core from x = 15.08 + 77.03i um, plus 40 um for slices 2 and 3, so the
slices run from 15.08 to 92.11, 92.11 to 169.14, 209.14 to 286.17 and 286.17
to 363.20 um. The middle column between slices 1 and 2, from 169.14 to
209.14 um, holds the scoreboard and the dispatch lanes (route-16,
``flow/slices.tcl``).

=====  ==========================  =====  =====  ==============  ===============================
Edge   Neighbour                   Pins   Layer  Span (um)       Groups, west to east or
                                                                 south to north
=====  ==========================  =====  =====  ==============  ===============================
north  rename                      670    M5     149.2 to 229.1  ``disp_*`` of all four lanes
                                                                 and ``credit_count``, centred
                                                                 on the middle column,
                                                                 ``credit_count`` at 149.2 to
                                                                 164.7, ``core_rst_n`` and
                                                                 ``core_clk`` at 182.2 and 186.1
south  register read, execution    1,428  M5     15.1 to 363.2   ``issue_*`` and ``defer_*`` of
                                                                 port i under slice i, ``load_*``
                                                                 at 176.2 to 184.6
east   retire unit                 3      M4     30.4 to 78.8    ``ret_restore`` at 30.4 and
                                                                 78.8, ``ret_miss`` at 75.1
west   control bus, test access    182    M4     1.2 to 92.6     ``scan_*``, ``test_mode`` and
                                                                 ``mbist_*`` at 1.2 to 46.8,
                                                                 ``axi_rst_n``, ``s_axi_*`` and
                                                                 ``axi_clk`` (at 79.1) at 46.9
                                                                 to 92.6
=====  ==========================  =====  =====  ==============  ===============================

The budgets are the specification's, plus the block's own for MBIST status and
scan. Each is the delay outside the block, counted from the mean clock arrival
at the block's registers, and every port also accepts 0 ps as its least delay
outside (hold). The margin is the worst port slack of the flat block at these
budgets, setup at the slow corner and hold at the fast one (route-16,
``make check-views``, mode func, read from the flat block's port slack tables
that the check writes).

=================================  ========  ==========  ============  ===========
Ports                              Clock     Budget      Setup margin  Hold margin
=================================  ========  ==========  ============  ===========
``disp_*`` in                      core_clk  475 ps      216.9 ps      21.0 ps
``credit_count`` out               core_clk  475 ps      241.2 ps      33.1 ps
``issue_*`` out                    core_clk  430 ps      230.6 ps      34.4 ps
``defer_*`` in                     core_clk  380 ps      79.1 ps       24.3 ps
``load_*`` in                      core_clk  520 ps      193.1 ps      37.1 ps
``ret_*`` in                       core_clk  520 ps      220.4 ps      26.7 ps
``s_axi_*`` in and out             axi_clk   665 ps      952.5 ps      15.3 ps
``mbist_done``, ``mbist_fail``     core_clk  475 ps      196.7 ps      63.6 ps
``scan_in``, ``scan_out``          both      1/4 period  174.4 ps      22.1 ps
=================================  ========  ==========  ============  ===========

Mode mbist gives the same margins, except 29.3 ps of hold on ``defer_*``,
whose data pins are mostly untimed in that mode (section Modes). The worst
setup port is ``defer_valid[0]`` and the worst hold port ``s_axi_araddr[11]``.
The reserved dispatch bits (bits 115 to 159 of each lane) and the unread AXI
bits have no timed path and no margin.

The first cell behind a pin is not always beside it, and the margins above
already pay for the wire. Every dispatch lane reaches all four sub-queues
through the crossbar, so the lane registers stand beside the scoreboard in the
middle column, under the dispatch pins and at most 66.3 um from them. The
retire inputs and the valid bits of the issue and deferral lanes fan out over a
whole slice or the whole block. The table gives the Manhattan distance from a
pin's centre to the centre of the first cell behind it that is not a buffer
(route-16, ``make port-reach``). A chip that places its own registers near the
block's pins should count these wires to the block's side.

=================================  ==================================  ========  ========
Pins                               First cell                          Mean, um  Max, um
=================================  ==================================  ========  ========
``disp_uop`` (460 with a load)     lane registers                      26.9      66.3
``disp_valid``                     lane clock gates, lane valid        60.6      63.0
``credit_count``                   credit registers                    4.9       12.1
``issue_uop``                      issue registers                     9.3       56.2
``issue_valid``                    issue valid registers               62.4      81.2
``defer_uop``                      muxes ahead of the registers        22.0      100.9
``defer_valid``                    gates ahead of the registers        73.3      103.3
``load_*``                         registers, gates ahead of them      13.4      49.1
``ret_miss``, ``ret_restore``      gates ahead of the registers        110.6     131.5
``s_axi_*``                        registers, gates ahead of them      14.1      26.7
``scan_in``, ``scan_out``          first and last flop of each chain   210.9     418.3
=================================  ==================================  ========  ========

Signals use M1 to M7 inside the block, and the abstract blocks those layers over
the whole outline. M8 and M9 are left to the chip except where the block has
its own straps.

Clocks
------

``core_clk`` (952 ps) enters at the middle of the north edge and ``axi_clk``
(1,904 ps) on the west edge. ``axi_clk`` must be the chip's divide-by-two of
``core_clk``, edge aligned, with its rising edges on every other rising edge of
``core_clk``. The crossings between the two are timed as ordinary synchronous
paths against the two clock pins, so the chip must balance the pins to each
other. The worst crossing paths leave room for ``axi_clk`` to reach its pin up to
25 ps later or 46 ps earlier than ``core_clk`` (hold of the crossings at the
fast corner, 25.2 ps from core_clk to axi_clk and 46.0 ps back, route-16,
``make check-views``). Their setup and their hold at the slow corner leave
more.

The block's own tree then adds the insertion delay below, read from the timing
models (zero input slew, rising edge, route-16, ``make views``). The mean
arrival is the one that ``make check-views`` counts the budgets from.

=======  ========  =================  ==========================
Corner   Clock     Insertion delay    Mean arrival at registers
=======  ========  =================  ==========================
slow     core_clk  131.2 to 293.8 ps  270.7 ps
slow     axi_clk   292.8 to 301.0 ps  297.1 ps
fast     core_clk  79.6 to 183.5 ps   166.4 ps
fast     axi_clk   172.6 to 177.3 ps  175.1 ps
=======  ========  =================  ==========================

The least core_clk figures are those of the SRAM macros' clock pins, which are
hung on the tree ahead of their collar registers. The tree stage puts each of
the 40 macro clock pins 53.1 to 140.5 ps ahead of the mean arrival at its
collar registers at the slow corner, and 34.7 to 89.5 ps ahead at the fast
one (route-16, the macro clock report in the tree stage's log of ``make cts``,
with placement parasitics). The two pins with the longest lead, those of the
first two slice buffer macros of bank 0 in slice 3, hang on the net below the
root buffer.

The port budgets count from the mean arrival, so the chip's tree must bring
``core_clk`` to the block's pin that much ahead of the neighbours' registers at
each corner, which means a source latency of -271 ps at the slow corner and
-166 ps at the fast one against those registers. The timing models carry the
block's latency in their arcs, so the chip times them with propagated clocks
and no latency of its own for the block.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, each
synchronized by two flops on its own clock. A domain enters reset at the second
rising edge of its clock after the pin falls and leaves it at the second rising
edge after the pin rises. Each pin must be held low for at least 8 cycles of its
clock with the clock running, and ``test_mode`` must be steady from the fall of
a reset pin until two clock edges after its rise. Rename, execution and the
retire unit share ``core_rst_n`` with the block.

At power-up both pins are held low with both clocks running, and they may be
released in either order. The block returns its initial credits in cycle R + 4,
where R is the first core cycle out of reset, and rename may send from R + 5.
No STATUS bit shows their return, because the register file serves no
core-domain access before it. STATUS bit 13 showed it in route-13's RTL;
release 1.1 reads it as 0, and from release 1.2 (ECO 1) it is the defer_drop
flag, which has nothing to do with the credits. A reset of one domain alone
leaves the other running, as the interface document describes in its section
Resets.

``s_axi_bvalid`` and ``s_axi_rvalid`` fall with ``axi_rst_n`` itself, without
the synchronizer, as the AXI protocol asks of a slave in reset. The path from
the pin to both outputs is combinational, and the block's constraints bound it
to one core cycle with the 665 ps output budget counted.

In the timing model the reset pins have a setup arc to their synchronizer,
which counts the block's clock latency. The block bounds each reset pin to one
core cycle from the pin to its synchronizer without clock latency, so the chip
must bound these pins by 952 ps less the maximum insertion delay above, which
is 651 ps on route-16, to keep the same margin.

Rules for the neighbours
------------------------

The block does not check the rules of the interface document (Bellatrix-IQ
interface, section Rules for the neighbours), so the chip must make rename,
execution and the retire unit keep them. Two of them are new since route-13.
The retire unit raises ``ret_restore[c]`` alone only while no live op of the
other checkpoint is younger than an op of ``c``, and a restore of the older
checkpoint raises both bits. Execution returns on its deferral lane every op
that was issued with poison 1, which now includes re-inserted ops that issued
poisoned again and rotated ops whose sources are clean when they execute. A
rotated op that is never returned keeps its reserved slot until a restore of
its checkpoint, so its bank pair has one slot less and does not read empty in
STATUS until then.

CONTROL.defer_disable holds back only the poisoned ops of the sub-queues.
Re-inserted ops still issue poisoned and rotate with the bit at 1, so
execution must return deferrals in that setting too.

Modes
-----

The SDC of each mode is written from the final database into
``build/views/bellatrix_iq_MODE.sdc``, with the case analysis below.

=====  ============  ===========  =============  ================================
Mode   Clocks        ``scan_en``  ``test_mode``  Case analysis
=====  ============  ===========  =============  ================================
func   952, 1904 ps  0            0              the MBIST select is left free
mbist  952, 1904 ps  0            0              select bit 12 of the MBIST bus
                                                 register held on, in the
                                                 controller and its copy in each
                                                 of the four slices
shift  10 ns, 10 ns  1            1              each reset pin resets its domain
                                                 directly
=====  ============  ===========  =============  ================================

In mode mbist the deferral registers, which double as the collars' write data
registers, take the test data, so 676 of the ``defer_uop`` pins have no timed
path (1,378 timed ports, against 2,054 in func, route-16, ``make
check-views``). The block therefore has a timing model of its own for that
mode.

Scan
----

The block has 32 chains, ``scan_in[i]`` to ``scan_out[i]``, 14,675 scan flops in
all. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
The chains are stitched again in clock-tree order after the tree is built, so
their lengths and order change with every layout (route-16, ``make
check-scan``, which traces every chain and shifts through it in simulation).

=========  =====  ========  ==========================================
Chains     Flops  Clock     Ports
=========  =====  ========  ==========================================
0 to 29    472    core_clk  ``scan_in[0..29]``, ``scan_out[0..29]``
30         447    core_clk  ``scan_in[30]``, ``scan_out[30]``
31         68     axi_clk   ``scan_in[31]``, ``scan_out[31]``
=========  =====  ========  ==========================================

Two chains invert their data between ``scan_in`` and ``scan_out``, because
an odd number of their flops pass it on from QN: chains 26 and 30. The test
patterns must take that from the layout of the same run. The four reset
synchronizer flops and the four spare flops are on no chain. In func and mbist
the scan ports keep a quarter of their clock's period on each side, 238 ps on
core_clk and 476 ps on axi_clk.

MBIST
-----

A session march-tests all 32 macros at speed on core_clk and takes exactly
2,575 core cycles, 2.45 us at 1.05 GHz (testbench run test=mbist on the RTL,
sign-off run 6). The register offsets and fields are in
``doc/bellatrix_iq_regs.h``, generated with the testbench's package from
``doc/registers.toml`` (``make registers``). A session runs over the AXI4-Lite
slave as follows:

#. Stop rename and execution and let the block empty. STATUS bits 7:0 read all
   ones once no sub-queue or bank pair holds an entry or a reservation. A
   rotated op that execution has not returned keeps its pair's bit at 0
   until a restore of its checkpoint. Rename gives up the credits it holds,
   because the block returns the full set again when the session ends.
#. Write 1 to MBIST_CONTROL (0x100). OKAY starts the session. SLVERR means that
   the block was not yet empty or a session was running, and nothing starts.
#. Poll MBIST_CONTROL until bit 1 (done) reads 1. Bit 0 reads 1 while the
   session runs.
#. Read bit 2 (fail) and MBIST_FAIL_MAP (0x104). Bit 3b + m of the map is stack
   position m of slice buffer bank b, and bit 24 + 2q + h is half h of the payload
   of sub-queue q. MBIST_CYCLES (0x108) reads 2,575.

Done and fail stay until the next start or core reset, and ``mbist_done`` and
``mbist_fail`` carry them to a test controller that does not use the bus. A
core reset ends a running session. The session passed on route-13's routed
netlist in sign-off's gate-level simulation (output folder s3-route13). On
route-16 it passed in sign-off run 6's gate-level simulation (test=mbist on
the synthesized and the routed netlist, from three random starts and from all
ones).

Power
-----

The block's supply pins are 17 VDD and 17 VSS straps on M9, 1.6 um wide,
running the full height of the block (1.071 um to 92.619 um). Each net's straps
stand 21.6 um apart, the VSS straps from x = 8.28 um and the VDD straps from x =
19.08 um (left edges). The chip's M9 straps must land on them at the same pitch.
Below them the block has its own 17 horizontal M8 straps, 1.6 um wide, VDD
and VSS alternating 5.4 um apart from y = 4.28 um, so each net's straps stand
10.8 um apart (route-16 abstract, ``make views``). The abstract shows them as
obstructions, so the chip's M8 straps stop at the block's edges and the block
is fed through M9 alone. Inside, M7 straps at
5.4 um, M5 and M6 straps over the whole core and M1 and M2 rails complete the
grid.

The requirements hold static IR drop to 2.5% on each rail from the chip's bumps
to every cell, and the drops of the levels add. Fed at its M9 pins, route-16
drops 2.24% on VDD (15.7 mV at 0.7 V) and 1.89% on VSS (13.2 mV), worst at the
pins of payload register files of slices 3 and 2 (sign-off run 6, ir check).
The worst standard cell, a clock leaf buffer, drops 1.81% on VDD. That leaves
the chip 0.26% on VDD and 0.61% on VSS from the bumps to the block's M9 pins. The planned share of 1.5%
for the block and 1.0% for the chip is not met on VDD or VSS. Extra M7 straps
over the register files raised the VDD drop to 2.29% in a trial (run record of
route-14).

The analysis takes the macros at 3 mW for each fakeram7_128x64 and 2 mW for
each fakeregfile_32x46 at 1.05 GHz (88 mW in all), and the block drew 231.8 mW
in sign-off run 6 (143.8 mW in the standard cells, at the typical corner, with
activity from the workload run).

Spare cells
-----------

Route-16 holds one group of spare cells in each slice, near its middle, for a
metal-only change. Each group has four INVx2, two NAND2x1, two NOR2x1, two
AO22x1 (a 2:1 mux with one of the inverters) and one SDFHx1, all LVT. Every
input is tied low by the group's own TIELO cell, every output is open, and
every cell is named ``spare_slice<i>_*``. The spare flop is clocked by a leaf
of the core_clk tree, with its scan enable tied low, and is on no chain. The
groups lie at these places in route-16's final DEF (corners of the cells'
box, in um from the block's south-west corner):

=====  ========================  =============================
Slice  Cells                     Box (x, y)
=====  ========================  =============================
0      ``spare_slice0_*``        61.72, 45.63 to 63.07, 48.06
1      ``spare_slice1_*``        138.78, 45.63 to 140.13, 48.33
2      ``spare_slice2_*``        255.80, 45.63 to 257.15, 48.06
3      ``spare_slice3_*``        332.80, 45.63 to 334.15, 48.87
=====  ========================  =============================

A metal-only change reaches a spare by cutting its inputs from the group's
tie net, wiring them and its output to the nets of the change on M1 to M7,
and leaving the base layers as they are. The block's pins, outline and M8 and
M9 straps stay, so the abstract and the pin order files do not change, while
the GDS, netlist, SPEF and timing models are written again from the changed
database. A change far from the middle of a slice pays for the wire to the
group, which is at most about 47 um along the strip (from the west edge of
each slice to its group).

ECO 1 (release 1.2) used 37 of the 44 spare cells, every flop and every AO22
among them. Left for a later change are three inverters, one NAND2 and one
NOR2 in slice 0, one NOR2 in slice 1 and one inverter in slice 3, still tied
low. The run record of ECO 1 gives each cell's use.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``,
and ``make check-views`` checks them. Each check was seen to fail on a bad
input, as its script says. The checks below ran on route-16 with ``make
equiv`` (exit 0) and ``make check-xprop-netlist`` (pass) in the same build,
and those of the GDS in sign-off run 6.

=======  ===================================================  ================================
View     Contents (``build/views/bellatrix_iq*``)              Check
=======  ===================================================  ================================
GDS      the routed block with the macros merged in, and its  sign-off's drc and lvs in run 6:
         DEF                                                  pass (drc on 74 of 370 windows)
LEF      outline, every signal pin on its edge and layer, M1  pins, sides, layers, offsets,
         to M7 and the threshold-voltage layers blocked, the  obstructions and supply pins
         M8 straps, the M9 supply pins                        equal the DEF's: pass, 2,283
                                                              pins, 17 M8 straps, 17 VDD and
                                                              17 VSS M9 shapes
Liberty  timing models of modes func and mbist at the slow    every port's setup and hold
         and the fast corner (``_MODE_CORNER.lib``)           slack within 2 ps of the flat
                                                              block's: pass, 4,108 (func) and
                                                              2,756 (mbist) slacks a corner
netlist  routed, without taps, fill and decap                 the netlist that equivalence
                                                              proved and the four-state
                                                              simulation passed (SHA-256
                                                              f2256f0a): pass
SPEF     slow, typ and fast (``_CORNER.spef``)                every one of the DEF's 99,263
                                                              nets: pass
SDC      modes func, mbist and shift (``_MODE.sdc``), as
         read on the routed block at the slow corner
=======  ===================================================  ================================

The abstract is compared with pin order files rebuilt from the same DEF, and
sign-off compares the committed files with those. A net with one connection and
no wire (a driver without a load) has nothing to extract, so the SPEF holds no
D_NET for it, and the SPEF check lists such nets instead of failing on them.
Route-16 has 223, all unused input ports (180 dispatch bits and 43 AXI4-Lite
bits), and no unloaded cell output (``make check-views``).

In the model check each model is timed in a chip top that holds one instance,
under the budgets above with propagated clocks and the chip's 5% derates, and
each port's slack is compared with that of the flat block under the same
budgets. The worst differences are -0.53 ps (setup, ``scan_out[12]``) and
-0.56 ps (hold, ``s_axi_rdata[2]``) at the slow corner, and -0.33 ps (setup,
``scan_out[13]``) and -0.23 ps (hold, ``issue_uop[503]``) at the fast
corner, all with the model the more pessimistic and the same in both modes
(route-16, ``make check-views``). The clock pins are not compared, since their
slack is the block's worst inner path, which the model holds as a minimum
period (896.7 ps on core_clk at the slow corner, route-16, ``make views``).
The reset pins are not compared for the reason in section Resets.

The delay arcs of the models carry no derate, and their check arcs already
include the block's own derated paths, so the chip applies its 5% derates to
the instance as to any cell. No port path passes through a macro, so the
typical-only macro views do not enter the models, and no typical model is
written. The kit's extraction rules hold one RC model, so the three SPEF files
come from one extraction.

Release 1.2 is route-16 with ECO 1, and its views come from the ECO's final
database (``make views`` with the ECO's database and layout, into
``build/eco1/views``). Its abstract and pin order files equal release 1.1's,
since the ECO keeps the pins, their order and the outline, and so the
neighbours keep the files they took. The netlist, SPEF, GDS and timing models
change: the netlist holds the ECO's 37 new nets (99,300 nets in the DEF and in
each SPEF), equivalence proved it (SHA-256 982b6f49), and the model check gave
the same worst differences as route-16's to 0.01 ps (-0.53 and -0.56 ps at the
slow corner, -0.34 and -0.23 ps at the fast corner). The check of each view
passed on it (``make eco1-checks``).

Estimates and open items
------------------------

* The SRAM macros are the kit's fakeram7 and fakeregfile models, with a
  typical-only Liberty view (derated by 10%) and an empty cell in the GDS.
  Inner timing through them, power and the drop at their pins are estimates.
* The IR-drop share leaves the chip 0.26% on VDD and 0.61% on VSS (sign-off
  run 6).
* The macro clock leads are the tree stage's, with placement parasitics, and
  were not read again from the routed database.
