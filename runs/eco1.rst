ECO 1: dropped-deferral flag on route-16
========================================

ECO 1 makes STATUS bit 13 (defer_drop) a sticky flag that a dropped deferral
sets (Bellatrix-IQ interface, section AXI4-Lite). It is made the way a
taped-out block is changed: on route-16's routed database, with the spare
cells that route-16 already holds, while ``make`` still builds route-16 itself
unchanged (final DEF md5 bf80bb5a). The RTL change is ``eco/rtl.patch`` and
the bench change ``eco/bench.patch``, which ``make eco1-src`` applies to
copies under ``build/eco1/src``. ``flow/eco1.tcl`` is the change itself, run
by ``make eco1`` on route-16's final database.

The change is metal-only. Every cell that it uses was placed as a spare in
route-16, and no cell was added, moved, resized or removed, fill included.

Mapping onto route-16's netlist
-------------------------------

The patched RTL keeps the flag as three sticky bits, one for ports 0 and 1 and
one each for ports 2 and 3, and a register ``clear_pending`` that takes a core
reset or a served COUNTER_CLEAR one cycle late. There are four spare flops, one
in each slice, and every other arrangement needs more: one bit for each port
plus the pending clear is five flops, and one central bit cannot be reached in
time from slice 3 (below). STATUS bit 13 is the OR of the three bits.

``scripts/eco_map.py`` simulates route-16's netlist on 4,096 random register
states and inputs, with scenarios that make rare functions true in a share of
them (a STATUS read, a counter clear, a full bank pair on each port), and lists
the nets whose value equals a function written over the registers in
``eco/defer_drop.targets``. No net carries the drop itself
(``defer_valid & ~reset & full``), so it is built in each slice from three
nets that do exist:

======================  =========================================  ===============================================
function                nets of route-16 (driver)                  where
======================  =========================================  ===============================================
write enable of pair p  ``_075246_`` (AND2), ``_065022_`` (AND2),  the D input of each port's ``defer_event``
                        ``_074210_`` (AND2), ``_062167_`` (INV)    register, the pair's write enable in that cycle
deferral valid          ``net1083`` to ``net1086``                 the input buffer of ``defer_valid[p]``
block reset             ``net5645``, ``net8588``, ``net8583``,     copies of the core reset or an MBIST session,
                        ``net8579`` (inverters)                    the nearest to each spare group
counter reset           ``_052520_`` (AO21)                        the synchronous reset of the four counters,
                                                                   core reset or a served COUNTER_CLEAR
STATUS select           ``net12119`` (buffer)                      read address 0x008 decoded
read gate               ``_035029_`` (inverter)                    the gate that every register's read data
                                                                   passes to the response register
read data bit 13        ``_053088_`` (AO221)                       the other registers' bit 13, at input B2 of
                                                                   the response register's AO32 (``_118236_``)
======================  =========================================  ===============================================

The drop of port p is the deferral valid, not the write enable and not the
block reset. Each spare group sits in the middle of its slice, at y 46 um, at
x 62, 139, 256 and 333 um. The cells are used as follows:

=====  ====================================================  =============================
slice  function                                              spare cells
=====  ====================================================  =============================
0      pending clear (the flop, D from the counter reset),   flop, inv_0, nor_0, nand_0,
       its true copy towards the east, drop of port 0,       mux_0, mux_1
       STATUS select AND read gate, and bit 13 ORed into
       the read data
1      sticky bit of ports 0 and 1, drop of port 1, OR of    flop, inv_0 to inv_3, nor_0,
       the two drops, repeater of the pending clear, OR of   nand_0, nand_1, mux_0, mux_1
       all bits towards slice 0
2      sticky bit of port 2, its drop behind two gates that  flop, inv_0 to inv_3, nor_0,
       hold the pin's hold time, repeater of the pending     nor_1, nand_0, nand_1, mux_0,
       clear, OR of the bits of ports 2 and 3                mux_1
3      sticky bit of port 3, its drop behind two AO22s for   flop, inv_0 to inv_2, nor_0,
       the hold time                                         nor_1, nand_0, nand_1, mux_0,
                                                             mux_1
=====  ====================================================  =============================

37 of the 44 spare cells are used: all four flops, all eight AO22s, 12 of 16
inverters, 7 of 8 NAND2s and 6 of 8 NOR2s. Left are inverters inv_1 to inv_3
and the NAND2 nand_1 and NOR2 nor_1 of slice 0, the NOR2 nor_1 of slice 1 and
the inverter inv_3 of slice 3. A later ECO has no spare flop.

Why not one central bit: the drop of port 3 is known at x 359 um about 514 ps
after the clock edge (its write enable, route-16's path into the
``defer_event`` register of port 3 has 136.6 ps of setup slack). A bit in
slice 0 would need another 270 um of wire and five gates in the same cycle,
which the estimate put at about 370 ps against 340 ps left. A sticky bit in
each slice instead needs the clear in every slice in the cycle of the clear,
and the counter reset is ready at the register file only about 630 ps after
the edge (262.6 ps of slack at ``issue_count[0]``), 330 um from slice 3. The
pending-clear register moves the clear a cycle later, so that it starts from a
flop in slice 0 and has a whole cycle to reach slices 1 to 3.

Wires
-----

The ECO touches 57 nets: 37 new ones and 20 existing ones that gained or lost a
pin. The detailed router also moved the wires of nine neighbouring nets that
the script did not name (``_026249_``, ``_026282_``, ``_031192_``, ``_046248_``,
``_049760_``, ``_052970_``, ``_055973_``, ``defer_uop[340]``, ``net4147``), so
66 nets differ from route-16. Components, pins and special nets of the final
DEF are byte for byte those of route-16. The touched nets hold 2,194 um of
wire (795 um on the new nets). The longest new wires are the pending clear
from slice 1 to slice 2 (127 um), the OR of the east bits from slice 2 to
slice 1 (124 um) and bit 13 from slice 0 back to the response register
(98 um); the longest existing net is port 1's write enable (141 um after the
tap). ``build/flow/reports/asap7/bellatrix_iq/eco1/eco1_nets.tsv`` lists every
net. Detailed routing ended with 0 violations.

A first version drove the 125 um OR from slice 2 with an AO22, and broke the
320 ps slew limit (337 ps at its far end); the long wires are now driven by
inverters. The same version took the deferral valid straight into the drop
gates, and the flop of slice 3 missed hold at the fast corner by 3.3 ps (slice
2 by 1.8 ps), since the port's hold budget is 0 ps at the mean clock arrival
and those flops are clocked up to 25 ps later. Two spare gates in front of
each of those drops bring them to +11.1 and +7.2 ps in the flow's own timing.

Runs
----

All at commit c144b18 or later, in the working build and in a clean clone,
with the same results. ``make eco1`` takes about 90 s after route-16: the
script's routing of the touched nets ended with 0 violations in seconds, and
the flow's final report and GDS merge follow. The ECO's final DEF has md5
53c891d6 in both builds, and route-16's is still bf80bb5a (``make
check-route16``, which was seen to fail on the ECO's DEF and on a missing
file).

===========================================  ======================================================
check                                        result
===========================================  ======================================================
sign-off's frozen and goals checks           frozen 7 of 7: ports, pins, pin order, outline,
                                             clock tree, placement and base layers, 0 changes each.
                                             cells added, removed, resized and moved 0, nets
                                             rerouted 66 (at most 70); goals fails only on the bench
                                             and area figures that this run does not measure
sign-off's slack, electrical, routing,       all pass: slack 54 of 54 (setup +36.7 ps, hold
placement, macro and grid checks             +10.6 ps), electrical 19 of 19, routing 6 of 6
                                             (output folder eco1_timing)
``make eco1-checks``                         check-scan (32 chains, longest 472, the four spare
                                             flops on none), check-xprop on the patched RTL,
                                             check-xprop-netlist on the ECO's netlist, check-vt
                                             (24.8%), check-floorplan (0 of 9 failed), equiv and
                                             check-views on the ECO's views: all pass
pin order files                              ``make eco1-pins`` gives files equal to ``doc/pins``
===========================================  ======================================================

Equivalence. The ECO's netlist is proved equal to the patched RTL (exit 0,
mode replace, registers free, scan_en held at 0). The registers of the change
sit in spare flops whose names are not the RTL's, and the check could not
pair them by behaviour: its first run listed ``spare_slice1_flop`` without a
partner and a bit of ``drop_seen`` as constant in its random runs (a drop
needs a full bank pair), and ended with no answer (exit 2). ``eco/registers.map`` names each spare flop as
the resynthesized RTL names its register, in the copy of the netlist that the
check reads (``scripts/rename_instances.py``; the layout keeps its names), and
the proof then took about a minute. With the map, a copy of the netlist in
which the AND of slice 1's sticky bit takes the pending clear instead of its
inverse ends with no answer (exit 2), so the check fails on it.

The layout that a check reads
-----------------------------

With route-16 and the ECO in one build, the project's checks of the layout
could no longer take the newest DEF by date. They now read the file that
``LAYOUT`` names (by default route-16's final DEF, as the sign-off
configuration's ``layout``) and fail when it is missing. Run with ``LAYOUT``
pointing at the ECO's DEF before it was built::

    check-vt: FAIL, no layout at build/eco1/out/final.def (LAYOUT names the file to check)
    check-floorplan: FAIL, no layout at build/eco1/out/final.def (LAYOUT names the file to check)
    check-scan: FAIL, no layout at build/eco1/out/final.def (LAYOUT names the file to check)

``check-xprop-netlist``, ``equiv`` and ``layout-ci-wires`` failed the same way.
With the clock tree stage's DEF touched to be the newest, the old rule would
have checked it (93,515 cells, SLVT 16.6%) and passed; the new one still read
the final DEF (``check-vt: PASS, SLVT 24.8% of cells``). CI passes the DEF of
the last flow stage that passed in the run.

Worst paths
-----------

The figures in this section come from the slack check of the timing run in the
table above (``signoff run signoff/bellatrix_iq_eco1.toml --only
slack,electrical,routing,placement,macros,grid --out build/so/eco1_timing -j
4``, at commit c144b18 or later, on the ECO's final DEF with md5 53c891d6). We
split them into cells and wire with the kit's tables as for route-16 (the
record of sign-off run 6, section Worst paths), and the wire figures come out
a few ps low here too. The five worst setup paths in mode func at the slow
corner (``timing/func/SS/setup.rpt``) are these, in ps. Mode mbist has the
same five.

=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======
#  Slack  Start               End (in ``g_slice[i].u_slice``)          Class             Launch  Budget  Cells  Wire  Capture
=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======
1  +36.7  ``defer_valid[0]``  ``u_bank_pair.clear_mark[10]``, slice 0  port to register  305.6   380.0   419.3  16.0  252.8
2  +37.5  ``defer_valid[0]``  ``u_bank_pair.clear_mark[12]``, slice 0  port to register  305.6   380.0   418.7  15.9  252.8
3  +37.8  ``defer_valid[0]``  ``u_bank_pair.clear_mark[9]``, slice 0   port to register  305.6   380.0   418.7  15.9  252.8
4  +38.0  ``defer_valid[0]``  ``u_bank_pair.clear_mark[11]``, slice 0  port to register  305.6   380.0   418.5  15.9  252.7
5  +38.8  ``defer_valid[0]``  ``u_bank_pair.end_mark[5]``, slice 0     port to register  305.6   380.0   417.9  15.9  253.3
=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======

Launch, Budget and Capture mean what they mean in route-16's table. On path
1 the arrival is 1,121.0 ps and the required time 952 ps + Capture - 30 ps of
uncertainty - 17.1 ps of setup time, 1,157.7 ps.

These are route-16's paths 2 to 5 and the end mark of slice 0, which route-16
had at +51.1 ps, and each lost 12.3 to 12.4 ps. Route-16's worst path, from
``defer_valid[1]`` to the end mark of slice 1, lost 8.9 ps and is now the
eleventh at +39.8 ps. Every path from a deferral valid input into its own
bank pair lost slack, by a median of 12.1 ps in slice 0, 10.6 ps in slice 1,
5.1 ps in slice 2 and 8.9 ps in slice 3, because the loss sits on the net of
the input buffer, which the ECO tapped for the drop of that port:

==========================================================  ===========  ========  =====  =====  ====
Path                                                        Tapped net   Route-16  ECO 1  Cells  Wire
==========================================================  ===========  ========  =====  =====  ====
``defer_valid[0]`` to ``clear_mark[10]``, slice 0 (path 1)  ``net1083``  +49.1     +36.7  +6.8   +5.6
``defer_valid[1]`` to ``end_mark[5]``, slice 1              ``net1084``  +48.7     +39.8  +3.8   +5.1
==========================================================  ===========  ========  =====  =====  ====

Path 1 runs through ``net1083``, which now also feeds ``spare_slice0_nand_0``
in the middle of slice 0. The tap takes the net from 35 um and three pins to
95 um and four, and its load at the buffer from 8.6 to 19.5 fF. The router
branched the 60 um to the spare group off the far end of the trunk, next to
``remap17373``, so the wire into that inverter grew from 3.9 to 9.4 ps and the
path's wire from 10.4 to 16.0 ps, 5.6 ps of its 12.4 ps. The other 6.8 ps are
cell delay from the same load: 2.8 ps in the buffer and about 4 ps in the next
two gates, which see slower edges (the buffer's output slew rose from 18.6 to
34.2 ps). Every later stage of the path is unchanged to 0.1 ps, and Launch
moved by 0.1 ps and Capture by 0.2 ps. The slice 1 path runs through
``net1084`` (76 to 121 um, five to six pins) and now reaches ``remap15971``
through another load of that net (``remap16984`` rather than ``remap16150``),
with 5.1 of its 8.9 ps in wire.

Elsewhere the ECO took more slack, all of it on paths far from their limit.
The write enable nets of the pairs, tapped for the drops as well, cost the
``defer_event`` registers 52 ps in slice 0 and 62 ps in slice 1 (they keep
243 ps). The counter reset ``_052520_``, which now also reaches the pending
clear flop in slice 0 (86 um), costs the registers of the four counters up to
65 ps on their paths from ``u_control.u_axi_slave.read_address_held`` (94.7 ps
or more left). The read gate ``_035029_``, tapped by the AO22 that makes the
STATUS read, costs the upper read data bits up to 45 ps (319.9 ps or more
left), and bit 13, which now goes out to slice 0 and back through
``spare_slice0_mux_1``, lost 226 ps (below).

The worst hold path at the fast corner (``timing/func/FF/hold.rpt``, the same
in mode mbist) is route-16's, with the same figures to 0.1 ps:

=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======
Slack  Start                 End                                         Class             Launch  Budget  Cells  Wire  Capture
=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======
+10.6  ``s_axi_awaddr[10]``  ``u_control.u_axi_slave.write_address[8]``  port to register  166.6   0.0     43.9   0.4   188.0
=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======

The paths that the ECO made end at the four spare flops and at the read data
register of bit 13, whose D input now comes through ``spare_slice0_mux_1``.
The reports list only the worst paths, so we read these endpoints in a
one-thread timing session on the run's own database, parasitics and
libraries, with the constraints loaded the way the slack check loads them.
It gives the check's worst slacks at both corners to 0.1 ps (+36.7 ps setup
and +28.4 ps hold at the slow corner, +249.3 ps and +10.6 ps at the fast
corner). In mode func, in ps:

=========================================  ===========================================  ========  ========  =======  =======
End (D pin)                                Worst setup path from                        Setup SS  Setup FF  Hold SS  Hold FF
=========================================  ===========================================  ========  ========  =======  =======
``spare_slice0_flop`` (pending clear)      ``u_control.u_axi_slave.read_address_held``  +343.3    +615.1    +173.6   +83.2
``spare_slice1_flop`` (ports 0 and 1)      ``defer_valid[0]``                           +80.6     +286.6    +51.5    +28.3
``spare_slice2_flop`` (port 2)             ``defer_valid[2]``                           +231.7    +365.2    +55.9    +24.9
``spare_slice3_flop`` (port 3)             ``defer_valid[3]``                           +285.8    +398.3    +56.3    +22.2
``u_control.u_axi_slave.s_axi_rdata[13]``  ``u_control.u_regs.acknowledge``             +144.7    +512.2    +86.6    +40.5
=========================================  ===========================================  ========  ========  =======  =======

The worst hold path of each spare flop in slices 1 to 3 starts at the deferral
valid of its own port, and that of ``spare_slice0_flop`` at
``u_control.u_axi_slave.write_address[3]``. At the fast corner the drops of
slices 3 and 2 hold by 22.2 and 24.9 ps, more than the 11.1 and 7.2 ps of the
flow's own timing above. The worst hold path into ``s_axi_rdata[13]`` is the
register's own enable loop, and the new path through the AO22 holds by 210.1
ps at the slow corner and 111.8 ps at the fast corner (from
``spare_slice1_flop``). Its worst setup path, from the register acknowledge,
had +370.6 ps in route-16 and has +144.7 ps now, with 733.6 ps of data path
(33.7 ps of wire) after the detour to slice 0. The tightest new path is the
drop of port 0 into the sticky bit of slice 1 (+80.6 ps), made in slice 0 and
driven to slice 1 over 80 um of wire by the spare NAND2.

To move path 1 we would reroute ``net1083`` so that the branch to the spare
NAND leaves the trunk at the buffer and not next to ``remap17373``, which keeps
the change metal-only and should give back most of the 5.6 ps of wire (an
estimate). The 6.8 ps of cell delay come with the tap's load and go only with
a base-layer change, an input buffer of the tap's own or the bank pair change
given for route-16.
