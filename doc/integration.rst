Bellatrix-IQ integration notes
==============================

Bellatrix-IQ is delivered as one routed hard block for each core, so the chip
carries 64 instances. It fills a strip between rename to the north and register
read and execution to the south, with the retire unit at its east end and the
chip's control bus and test access at its west end. The port behaviour is
specified in the interface document (Bellatrix-IQ interface), the design in the
specification. Every figure below names the layout or run it comes from.

Release 1.4 is route-18, the layout that the flow builds from commit d31efbc
on (final DEF md5 7dcc8121). Each sub-queue holds 16 entries, so the ID register
reads 0x42495110, and software tells release 1.4 from earlier releases by
that value (Bellatrix-IQ interface, section AXI4-Lite). Sign-off run 14
signed route-18 off with SIGNOFF PASS at commit a66b03c. Sign-off run 13,
on the same final DEF, also ran ``make views`` and ``make check-views``, and
the figures below name it. Sign-off's slack check gives +40.7 ps of setup at
the slow corner and +8.5 ps of hold at the fast one in both runs.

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
files are route-18's, and the table below is taken from them. Each group
keeps its edge and region, but the layout orders the pins inside each region
afresh for every placement, so pins move whenever the RTL or the floorplan
changes. The chip must therefore take the pin order files from the same run
as the LEF.

Release 1.4's pin order files differ from those of release 1.3. From route-17
to route-18, with the smaller sub-queues and the same floorplan, 2,230 of the
2,283 pins moved, each on its own edge and layer. On the north edge 667 of
the 670 pins moved, by up to 37.0 um (``disp_uop[265]`` from 168.3 to
205.3 um). All three retire pins moved south, ``ret_restore[0]`` by 42.9 um
(from 87.9 to 45.0 um). On the south edge 1,403 pins moved by up to 37.8 um
(``issue_uop[73]`` from 20.8 to 58.7 um), and on the west edge 157 by up to
43.6 um (``s_axi_araddr[11]`` from 90.7 to 47.1 um).

Sign-off run 14 found the committed files equal to the ones it rebuilt.

The issue and deferral ports are grouped by slice. Slice i spans 77.03 um of
the core from x = 15.08 + 77.03i um, plus 40 um for slices 2 and 3, so the
slices run from 15.08 to 92.11, 92.11 to 169.14, 209.14 to 286.17 and 286.17
to 363.20 um. The middle column between slices 1 and 2, from 169.14 to
209.14 um, holds the scoreboard and the dispatch lanes (route-18,
``flow/slices.tcl``).

=====  ==========================  =====  =====  ==============  ===============================
Edge   Neighbour                   Pins   Layer  Span (um)       Groups, west to east or
                                                                 south to north
=====  ==========================  =====  =====  ==============  ===============================
north  rename                      670    M5     149.2 to 229.1  ``disp_*`` of all four lanes
                                                                 and ``credit_count``, centred
                                                                 on the middle column,
                                                                 ``credit_count`` among them at
                                                                 149.2 to 196.7, ``core_rst_n``
                                                                 and ``core_clk`` at 182.2 and
                                                                 182.4
south  register read, execution    1,428  M5     15.1 to 363.2   ``issue_*`` and ``defer_*`` of
                                                                 port i under slice i, ``load_*``
                                                                 at 180.4 to 192.1
east   retire unit                 3      M4     45.0 to 84.4    ``ret_restore[0]`` at 45.0,
                                                                 ``ret_miss`` at 62.8,
                                                                 ``ret_restore[1]`` at 84.4
west   control bus, test access    182    M4     1.2 to 92.6     ``scan_*``, ``test_mode`` and
                                                                 ``mbist_*`` at 1.2 to 46.8,
                                                                 ``axi_clk`` at 46.9,
                                                                 ``axi_rst_n`` and ``s_axi_*``
                                                                 at 47.0 to 92.6
=====  ==========================  =====  =====  ==============  ===============================

The budgets are the specification's, plus the block's own for MBIST status and
scan. Each is the delay outside the block, counted from the mean clock arrival
at the block's registers, and every port also accepts 0 ps as its least delay
outside (hold). The margin is the worst port slack of the flat block at these
budgets, setup at the slow corner and hold at the fast one (route-18, mode
func, ``scripts/port_slack.tcl`` on the final database and its extraction,
as ``make check-views`` ran it for the flat block in sign-off run 13).

=================================  ========  ==========  ============  ===========
Ports                              Clock     Budget      Setup margin  Hold margin
=================================  ========  ==========  ============  ===========
``disp_*`` in                      core_clk  475 ps      158.4 ps      18.9 ps
``credit_count`` out               core_clk  475 ps      225.5 ps      37.3 ps
``issue_*`` out                    core_clk  430 ps      244.7 ps      36.9 ps
``defer_*`` in                     core_clk  380 ps      74.8 ps       15.0 ps
``load_*`` in                      core_clk  520 ps      227.9 ps      24.3 ps
``ret_*`` in                       core_clk  520 ps      174.5 ps      14.8 ps
``s_axi_*`` in and out             axi_clk   665 ps      420.7 ps      9.4 ps
``mbist_done``, ``mbist_fail``     core_clk  475 ps      223.6 ps      65.9 ps
``scan_in``, ``scan_out``          both      1/4 period  176.3 ps      18.1 ps
=================================  ========  ==========  ============  ===========

Mode mbist gives the same margins, except 29.0 ps of hold on ``defer_*``,
whose data pins are mostly untimed in that mode (section Modes). The worst
setup port is ``defer_uop[337]`` and the worst hold port
``s_axi_araddr[2]``. The setup margin of ``s_axi_*`` is that of
``s_axi_bvalid`` on its path from ``axi_rst_n`` (section Resets), and the
clocked AXI paths leave at least 944.6 ps. The reserved dispatch bits (bits
115 to 159 of each lane) and the unread AXI bits have no timed path and no
margin.

The first cell behind a pin is not always beside it, and the margins above
already pay for the wire. Every dispatch lane reaches all four sub-queues
through the crossbar, so the lane registers stand beside the scoreboard in the
middle column, under the dispatch pins and at most 56.8 um from them. The
retire inputs and the valid bits of the issue and deferral lanes fan out over a
whole slice or the whole block. The table gives the Manhattan distance from
a pin's centre to the centre of the first cell behind it that is not a buffer
(route-18, ``make port-reach``). A chip that places its own registers near the
block's pins should count these wires to the block's side.

=================================  ==================================  ========  ========
Pins                               First cell                          Mean, um  Max, um
=================================  ==================================  ========  ========
``disp_uop`` (460 with a load)     lane registers                      17.1      56.8
``disp_valid``                     lane clock gates, and a gate that   33.4      34.1
                                   joins the four lane valids
``credit_count``                   credit registers                    17.9      41.4
``issue_uop``                      issue registers                     10.8      70.1
``issue_valid``                    issue valid registers               59.7      83.5
``defer_uop``                      muxes ahead of the registers        31.8      142.8
``defer_valid``                    gates ahead of the registers        86.6      142.7
``load_*``                         registers, gates ahead of them      37.6      48.2
``ret_miss``, ``ret_restore``      gates ahead of the registers        122.4     225.2
``s_axi_rdata``                    read data registers                 61.4      66.6
other loaded ``s_axi_*``           registers, gates ahead of them      31.9      36.2
``scan_in``, ``scan_out``          first and last flop of each chain   205.4     414.7
=================================  ==================================  ========  ========

The trace from ``scan_out[30]`` stops 208.2 um from the pin at a large
inverter (CKINVDCx20) that repair placed on the path, because the script does
not count that cell as a buffer. The chain's last flop stands about 379 um
from the pin, so the mean of the scan row reads low by about 3 um.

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
24 ps later or 42 ps earlier than ``core_clk`` (hold of the crossings at the
fast corner, 24.5 ps from core_clk to axi_clk and 42.5 ps back, route-18,
``scripts/port_slack.tcl`` on the flat block as for the port margins, in
sign-off run 13). Their setup and their hold at the slow corner leave more.

The block's own tree then adds the insertion delay below, read from the
minimum and maximum clock tree paths of route-18's timing models (zero input
slew, rising edge, ``make views`` in sign-off run 13). Modes func and mbist
give the same figures. The mean arrival at the registers is the one that the
port margins above count the budgets from (``scripts/port_slack.tcl``, as
``make check-views`` ran it in the same run).

=======  ========  =================  ==========================
Corner   Clock     Insertion delay    Mean arrival at registers
=======  ========  =================  ==========================
slow     core_clk  139.6 to 283.9 ps  258.4 ps
slow     axi_clk   280.2 to 288.6 ps  284.6 ps
fast     core_clk  84.0 to 175.2 ps   158.8 ps
fast     axi_clk   166.2 to 170.6 ps  168.4 ps
=======  ========  =================  ==========================

The least core_clk figures are those of the SRAM macros' clock pins, which are
hung on the tree ahead of their collar registers. The tree stage puts each of
the 40 macro clock pins 50.1 to 135.7 ps ahead of the mean arrival at its
collar registers at the slow corner, and 30.4 to 85.5 ps ahead at the fast
one (route-18, the macro clock report in the tree stage's log of ``make cts``,
with placement parasitics, the same in sign-off run 13's rebuild). The longest
lead is that of the slice buffer macro at stack position 0 of bank 1 in slice
3. Its clock pin hangs on the net below the root buffer, as do those of the
macro at stack position 1 of bank 0 in slice 0 (115.7 ps ahead at the slow
corner) and the four clock pins of slice 3's payload macros (64.3 to 67.8 ps
ahead).

The port budgets count from the mean arrival, so the chip's tree must bring
``core_clk`` to the block's pin that much ahead of the neighbours' registers at
each corner, which means a source latency of -258 ps at the slow corner and
-159 ps at the fast one against those registers (route-18, sign-off run 13).
The timing models
carry the block's latency in their arcs, so the chip times them with
propagated clocks and no latency of its own for the block.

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
core-domain access before it. A reset of one domain alone leaves the other
running, as the interface document describes in its section Resets.

``s_axi_bvalid`` and ``s_axi_rvalid`` fall with ``axi_rst_n`` itself, without
the synchronizer, as the AXI protocol asks of a slave in reset. The path from
the pin to both outputs is combinational, and the block's constraints bound it
to one core cycle with the 665 ps output budget counted.

In the timing model the reset pins have a setup arc to their synchronizer,
which counts the block's clock latency. The block bounds each reset pin to one
core cycle from the pin to its synchronizer without clock latency, so the chip
must bound these pins by 952 ps less the maximum insertion delay above to keep
the same margin, which is 668 ps on route-18 (sign-off run 13).

Rules for the neighbours
------------------------

The block does not check the rules of the interface document (Bellatrix-IQ
interface, section Rules for the neighbours), so the chip must make rename,
execution and the retire unit keep them. The retire unit raises ``ret_restore[c]`` alone only while no live op of the
other checkpoint is younger than an op of ``c``, and a restore of the older
checkpoint raises both bits. Execution returns on its deferral lane every op
that was issued with poison 1, which includes re-inserted ops that issued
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
path (1,378 timed ports, against 2,054 in func, route-18,
``scripts/port_slack.tcl`` in sign-off run 13). The block therefore has a timing model of its own
for that mode.

Scan
----

The block has 32 chains, ``scan_in[i]`` to ``scan_out[i]``, 11,925 scan flops in
all. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
The chains are stitched again in clock-tree order after the tree is built, so
their lengths and order change with every layout (route-18, ``make
check-scan`` in sign-off run 13, which traces every chain and shifts through
it in simulation).

=========  =====  ========  ==========================================
Chains     Flops  Clock     Ports
=========  =====  ========  ==========================================
0 to 29    383    core_clk  ``scan_in[0..29]``, ``scan_out[0..29]``
30         367    core_clk  ``scan_in[30]``, ``scan_out[30]``
31         68     axi_clk   ``scan_in[31]``, ``scan_out[31]``
=========  =====  ========  ==========================================

Thirty chains invert their data between ``scan_in`` and ``scan_out``, because
an odd number of their flops pass it on from QN. Only chains 7 and 31 keep
it. The test patterns must take that from the layout of the
same run. The 1,024 checkpoint bits of the bank pairs' slots are plain flops
and are on no chain, and neither are the four reset synchronizer flops and the
four spare flops. In func and mbist the scan ports keep a quarter of their
clock's period on each side, 238 ps on core_clk and 476 ps on axi_clk.

MBIST
-----

A session march-tests all 32 macros at speed on core_clk and takes exactly
2,575 core cycles, 2.45 us at 1.05 GHz (Bellatrix-IQ interface, section MBIST
registers, and testbench run test=mbist on route-18's RTL in sign-off run 13).
The register offsets and fields are in ``doc/bellatrix_iq_regs.h``, generated
with the testbench's package from ``doc/registers.toml`` (``make
registers``). A session runs over the AXI4-Lite slave as follows:

#. Stop rename and execution and let the block empty. STATUS bits 7:0 read all
   ones once no sub-queue or bank pair holds an entry or a reservation. A
   rotated op that execution has not returned keeps its pair's bit at 0
   until a restore of its checkpoint. Rename gives up the credits it holds,
   because the block returns the full set again when the session ends.
#. Write 1 to MBIST_CONTROL (0x100). OKAY starts the session. SLVERR means that
   a session was running or the block was not yet empty, which it counts for
   two cycles after its last op has left, and nothing starts. The start may
   then be written again.
#. Poll MBIST_CONTROL until bit 1 (done) reads 1. Bit 0 reads 1 while the
   session runs.
#. Read bit 2 (fail) and MBIST_FAIL_MAP (0x104). Bit 3b + m of the map is stack
   position m of slice buffer bank b, and bit 24 + 2q + h is half h of the payload
   of sub-queue q. MBIST_CYCLES (0x108) reads 2,575.

Done and fail stay until the next start or core reset, and ``mbist_done`` and
``mbist_fail`` carry them to a test controller that does not use the bus. A
core reset ends a running session. On route-18 the session passed in sign-off
run 13's gate-level simulation (test=mbist on the synthesized and the routed
netlist, from three random starts and from all ones), where all 24 tests on
the two netlists passed.

Power
-----

The block's supply pins are 17 VDD and 17 VSS straps on M9, 1.6 um wide,
running the full height of the block (1.071 um to 92.619 um). Each net's straps
stand 21.6 um apart, the VSS straps from x = 8.28 um and the VDD straps from x =
19.08 um (left edges). The chip's M9 straps must land on them at the same pitch.
Below them the block has its own 17 horizontal M8 straps, 1.6 um wide, VDD
and VSS alternating 5.4 um apart from y = 4.28 um, so each net's straps stand
10.8 um apart (route-18's final DEF). The abstract shows them as
obstructions (route-18's abstract from ``make views`` in sign-off run 13, in
which ``make check-views`` finds all 17), so the chip's M8 straps stop at the block's
edges and the block is fed through M9 alone. Inside, M7 straps at 5.4 um, M5
and M6 straps over the whole core and M1 and M2 rails complete the grid.

The requirements hold static IR drop to 2.5% on each rail from the chip's bumps
to every cell, and the drops of the levels add. Fed at its M9 pins, route-18
drops 2.24% on VDD (15.7 mV at 0.7 V) and 1.88% on VSS (13.1 mV), worst at the
pins of payload register files of slices 3 and 2 (sign-off run 13, ir check).
The worst standard cell, the output buffer of ``issue_uop[446]`` at the south
edge, drops 1.69% on VDD (11.9 mV, in the same check's voltage map). That
leaves the chip 0.26% on VDD and 0.62% on VSS from the bumps to the block's M9
pins. The planned share of 1.5% for the block and 1.0% for the chip is not met
on VDD or VSS.

The analysis takes the macros at 3 mW for each fakeram7_128x64 and 2 mW for
each fakeregfile_32x46 at 1.05 GHz (88 mW in all). Route-18 drew 228.6 mW in
sign-off run 13's power check, at the typical corner with activity from the
workload run, and the drop analysis above is fed with the same total. The
check adds the 88 mW to the 117.4 mW that the macros' own Liberty views give,
so 205.4 mW of the total is counted for the macros and 23.2 mW for the
standard cells.

Spare cells
-----------

Route-18 holds one group of spare cells in each slice, near its middle, for a
metal-only change. Each group has four INVx2, two NAND2x1, two NOR2x1, two
AO22x1 (a 2:1 mux with one of the inverters) and one SDFHx1, all LVT. Every
input is tied low by the group's own TIELO cell, every output is open, and
every cell is named ``spare_slice<i>_*``. The spare flop is clocked by a leaf
of the core_clk tree, with its scan enable tied low, and is on no chain. The
groups lie at these places in route-18's final DEF (corners of the cells'
box, in um from the block's south-west corner):

=====  ========================  =============================
Slice  Cells                     Box (x, y)
=====  ========================  =============================
0      ``spare_slice0_*``        61.72, 45.63 to 63.07, 47.79
1      ``spare_slice1_*``        138.78, 45.63 to 140.13, 48.06
2      ``spare_slice2_*``        255.80, 45.63 to 257.15, 48.06
3      ``spare_slice3_*``        332.80, 45.63 to 334.15, 48.06
=====  ========================  =============================

A metal-only change reaches a spare by cutting its inputs from the group's
tie net, wiring them and its output to the nets of the change on M1 to M7,
and leaving the base layers as they are. The block's pins, outline and M8 and
M9 straps stay, so the abstract and the pin order files do not change, while
the GDS, netlist, SPEF and timing models are written again from the changed
database. A change far from the middle of a slice pays for the wire to the
group, which is at most about 47 um along the strip (from the west edge of
each slice to its group).

All 44 spare cells of route-18 are free.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``,
and ``make check-views`` checks them. Each check was seen to fail on a bad
input, as its script says. The checks below ran on route-18 in sign-off run
13, after ``make equiv`` (exit 0) and ``make check-xprop-netlist`` (pass) in
the same build, and sign-off's own drc and lvs checked the GDS in that run.

=======  ===================================================  ================================
View     Contents (``build/views/bellatrix_iq*``)              Check
=======  ===================================================  ================================
GDS      the routed block with the macros merged in, and its  sign-off's drc and lvs in run
         DEF                                                  13: pass (drc on 74 of 370
                                                              windows)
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
                                                              e6a0a14a): pass
SPEF     slow, typ and fast (``_CORNER.spef``)                105,511 of the DEF's 105,519
                                                              nets, all but the 8 unloaded
                                                              outputs below: pass
SDC      modes func, mbist and shift (``_MODE.sdc``), as
         read on the routed block at the slow corner
=======  ===================================================  ================================

The abstract is compared with pin order files rebuilt from the same DEF, and
sign-off compares the committed files with those. A net with one connection and
no wire (a driver without a load) is listed by the SPEF check instead of
failing it, as long as it is an unused input port or the unloaded output of a
cell off the clock tree. Route-18 has 231 such nets (``make check-views`` in
sign-off run 13). Of these, 223 are unused input ports (180 dispatch bits and
43 AXI4-Lite bits), which the SPEF holds with their pin capacitance alone.
The other 8 are
the carry outputs (CON) of full adders of which only the sum output (SN) is
used. They have nothing to extract, so the SPEF holds no D_NET for them.

In the model check each model is timed in a chip top that holds one instance,
under the budgets above with propagated clocks and the chip's 5% derates, and
each port's slack is compared with that of the flat block under the same
budgets. The worst differences are -0.70 ps (setup) and -0.63 ps (hold) at
the slow corner, both on ``scan_out[26]``, and -0.42 ps (setup,
``s_axi_arready``) and -0.22 ps (hold, ``scan_out[8]``) at the fast corner,
the same in both modes (route-18, ``make check-views`` in sign-off run 13). A
negative difference means that the model is the more pessimistic. The model
reads better than the flat block by more than 0.01 ps only on setup, by at
most 0.32 ps (``s_axi_rdata[13]`` at the slow corner) and on ports with at
least 246 ps of slack, which are ``s_axi_rdata``, ``s_axi_rresp``,
``issue_uop`` and ``credit_count`` bits. The clock pins are not compared,
since their slack is the block's worst inner path, which the model holds as a
minimum period (920.4 ps on core_clk at the slow corner, 31.6 ps under the
period, route-18, ``make views`` in sign-off run 13). The reset pins are not compared for the
reason in section Resets.

The delay arcs of the models carry no derate, and their check arcs already
include the block's own derated paths, so the chip applies its 5% derates to
the instance as to any cell. No port path passes through a macro, so the
typical-only macro views do not enter the models, and no typical model is
written. The kit's extraction rules hold one RC model, so the three SPEF files
come from one extraction.

Release 1.4's views are written from route-18's final database with ``make
views``. They replace every view of release 1.3, the abstract and the pin
order files included (section Pins and budgets).

Estimates and open items
------------------------

* The SRAM macros are the kit's fakeram7 and fakeregfile models, with a
  typical-only Liberty view (derated by 10%) and an empty cell in the GDS.
  Inner timing through them, power and the drop at their pins are estimates.
* The IR-drop share leaves the chip 0.26% on VDD and 0.62% on VSS (route-18,
  sign-off run 13).
* The macro clock leads are the tree stage's, with placement parasitics, and
  were not read again from the routed database.
