Sign-off run 6
==============

The sixth whole sign-off run judged route-16, the layout with the 40 um middle
column (run record Global-route overflow after route-14), which starts detailed
routing with no global-route overflow. It was started with ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone at commit 017543d, which first rebuilt
the layout from the committed sources (final DEF md5 bf80bb5a, the same as two
builds before it), then ran ``signoff run signoff/bellatrix_iq.toml -j 4
--record`` and the project's own checks. The sign-off run took 161 minutes
(9,638 s, from about 13:33 to 16:13 machine time; ``make signoff`` took 171
minutes with the rebuild and the project's checks) and gave **SIGNOFF PASS**:
29 checks passed, and frozen, antenna, levels, faults and record do not apply
(the configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, no fault is listed, and the record was written rather than
compared). Every project check that ``make signoff`` runs after it passed, and
``make signoff`` exited 0. This is release 1.1.

Sign-off run 5, on route-15 at commit aa4384b, was stopped after 10 of its
checks had passed, once route-16 had shown no overflow at global route and a
better routed ECO (setup +48.8 ps and hold +10.8 ps, against +31.8 and +7.8).
A separate run of the slack, electrical, routing and ir checks on route-16
(output folder c40pre), started before the stop, passed afterwards. Run 5's
results are not used.

Results
-------

================ ============ ============================================================
check            result       figures and notes
================ ============ ============================================================
lock, rebuilt    pass         2 of 2 and 4 of 4; the pin order files equal rebuilt ones
placement, size  pass         size: 78,019 of the 160,000 cells planned (sign-off's count)
structure        pass         7 of 7; 223 unread inputs, all listed
grid             pass         7 of 7
design           pass         14 of 14
crossings        pass         6 of 6; ``core_rst_n`` listed with a reason, not verified
lvs              pass         7 of 7; macros taken as their LEF pins, and metal and vias
                              traced to the cells' pins, as the kit has no LVS deck
equiv, rtl       pass         6 of 6 and 7 of 7; rtl: 48 of 47,452 compare points rest
                              on 20,000 random cycles (the bank pairs' ``space_ok``)
power, ir        pass         231.8 mW; drop 2.24% on VDD and 1.89% on VSS, against 2.5%
bench            pass         16 of 16 (12 runs)
macros           pass         11 of 11
parasitics       pass         3 of 3
electrical       pass         19 of 19
slack, corners   pass         54 of 54 and 14 of 14; setup +48.7 ps, hold +10.6 ps
coverage         pass         3 of 3
routing          pass         6 of 6
gatesim          pass         24 of 24, on the synthesized and the routed netlist, the
                              MBIST session included
drc              pass         3 of 3; the deck ran on 74 of the die's 370 windows
mutants          pass         2 of 2; 50 of 50 drawn mutants caught, one more replaced
                              as equivalent (a clock gate's test enable stuck at 0)
exceptions       pass         3 of 3; 9 exceptions, 3,642 endpoints under them
clocks           pass         24 of 24
constrained      pass         26 of 26; ``axi_rst_n`` and ``core_rst_n`` timed by
                              set_max_delay alone, with no port budget
sdc              pass         30 of 30
goals            pass         8 of 8, the die area of at most 34,505 um2 included
record           n/a          26 figures written to runs/signoff.csv
================ ============ ============================================================

The project's own checks that followed:

================ ============================================================
check            result
================ ============================================================
check-scan       pass: 32 chains, longest 472 flops, chain 31 the 68 axi_clk flops;
                 14,675 scan flops all on chains, 4 spare flops and the 4 reset
                 synchronizer stages off them
check-xprop      pass, on the RTL and on the routed netlist
check-vt         pass: 95,716 cells, SLVT 24.8%
check-floorplan  pass, 9 of 9 (die 3.931:1, 69.9% utilization, stacks and payload
                 pairs, 2,283 pins, longest chain 472, nothing above M7)
equiv            pass: the routed netlist equals the RTL
check-views      pass: timing models within 0.56 ps of the flat block at every
                 port (func and mbist, slow and fast), abstract, netlist and SPEF
================ ============================================================

The end of the run's output::

    PASS  exceptions   3 of 3 items passed, 9632 s
    PASS  clocks       24 of 24 items passed, 9632 s
    PASS  constrained  26 of 26 items passed, 9632 s
    PASS  sdc          30 of 30 items passed, 9638 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=79737 die_area_um2=34504 core_area_um2=33511 cell_area_um2=13942
      wire_length_um=9.7145e+05 power_mw=231.77 period_ns=0.952 setup_slack_ns=0.048708
      hold_slack_ns=0.010585 timed_endpoints=97638 exceptions=9 excepted_endpoints=3642
    SIGNOFF PASS bellatrix_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack by mode and corner
------------------------

Worst slack from the sign-off timing reports (``timing/MODE/CORNER``), in ps:

====== ============= ============= ============= ============= ============= =============
mode   setup SS      setup TT      setup FF      hold SS       hold TT       hold FF
====== ============= ============= ============= ============= ============= =============
func   +48.7         +187.2        +258.2        +28.4         +18.7         +10.6
mbist  +48.7         +187.2        +258.2        +28.4         +18.7         +10.6
shift  +6,987.4      +7,122.1      +7,197.8      +28.4         +18.7         +10.6
====== ============= ============= ============= ============= ============= =============

Against route-14 in sign-off run 4, setup at SS is 11.9 ps better (+36.8), hold
at FF 4.8 ps better (+5.8), the wire 6% shorter (971,450 um against 1,036,410)
and the cell area 0.8% smaller (13,942 um2 against 14,050).

Worst paths
-----------

Run 6's record keeps only the worst slack of each mode and corner, so we ran
its slack check again on route-16 to read the paths: ``signoff run
signoff/bellatrix_iq.toml --only slack --out build/so/slack16 -j 4`` at commit
f4f3ec4, whose RTL, constraints and layout scripts are those of 017543d, on a
build with the same final DEF (md5 bf80bb5a). It passed 54 of 54 items in
834 s::

    PASS  slack        54 of 54 items passed, 834 s
            note: paths that touch fakeram7_128x64, fakeregfile_32x46 are estimates: the timing views are typical only
    figures: period_ns=0.952 setup_slack_ns=0.048708 hold_slack_ns=0.010585

Its worst slack at every mode and corner equals the table above to 0.1 ps,
so the run agrees with run 6. The five worst setup paths in mode func at the
slow corner (``timing/func/SS/setup.rpt``) are these, in ps. Mode mbist has
the same five.

=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======
#  Slack  Start               End (in ``g_slice[i].u_slice``)          Class             Launch  Budget  Cells  Wire  Capture
=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======
1  +48.7  ``defer_valid[1]``  ``u_bank_pair.end_mark[5]``, slice 1     port to register  305.5   380.0   424.6  12.0  265.1
2  +49.1  ``defer_valid[0]``  ``u_bank_pair.clear_mark[10]``, slice 0  port to register  305.5   380.0   412.5  10.4  252.6
3  +49.9  ``defer_valid[0]``  ``u_bank_pair.clear_mark[12]``, slice 0  port to register  305.5   380.0   411.8  10.4  252.6
4  +50.1  ``defer_valid[0]``  ``u_bank_pair.clear_mark[9]``, slice 0   port to register  305.5   380.0   411.8  10.4  252.6
5  +50.3  ``defer_valid[0]``  ``u_bank_pair.clear_mark[11]``, slice 0  port to register  305.5   380.0   411.7  10.3  252.5
=  =====  ==================  =======================================  ================  ======  ======  =====  ====  =======

All five run from a deferral valid input to a pointer mark of the same
slice's bank pair (the end mark, and bits 0 to 3 of checkpoint 1's clear
mark). Launch is the clock's arrival at the register that the input budget
counts from (``g_slice[0].u_slice.u_reinsert.stage1_word[80]``), Budget the
specification's 380 ps for the deferral inputs, and Capture the clock's
arrival at the end register. Launch and Capture differ by 40 to 53 ps,
about 28 ps of it from the 5% derates (late on the launch clock, early on the
capture clock). The arrival is Launch + Budget + Cells + Wire (1,122.1 ps on path 1),
and the required time 952 ps + Capture - 30 ps of uncertainty - the flop's
setup time (16.2 ps on path 1, 1,170.8 ps in all).

The report lists only the output pin of each cell, so the Delay of a line is
the wire into that cell plus the cell's own arc, and the split is not given.
We took each cell's arc from the kit's table at the slow corner, for the input
pin that the routed netlist connects to the line before, at that line's Slew
and this line's Cap, times the 1.05 late derate, and counted the rest of the
line as wire. The D pin's line is wire alone, and the port's line (its
driver, 14.7 ps on ``defer_valid[1]``) counts as cell. On 10 of the 14 cells
of path 1 the tables give the report's Delay to within 0.3 ps, so nearly all
of the data path is cells. Because a table read at the net's whole
capacitance rather than its effective one comes out a little high on a long
net (3 ps at the port buffer of path 1), the wire figures are low by a few
ps. Of path 1's 12 ps of wire, 10 ps lie on the net from the port buffer to
its four loads.

The worst hold path at the fast corner (``timing/func/FF/hold.rpt``, the same
in mode mbist) is an AXI4-Lite input:

=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======
Slack  Start                 End                                         Class             Launch  Budget  Cells  Wire  Capture
=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======
+10.6  ``s_axi_awaddr[10]``  ``u_control.u_axi_slave.write_address[8]``  port to register  166.6   0.0     43.9   0.4   188.0
=====  ====================  ==========================================  ================  ======  ======  =====  ====  =======

Its 43.9 ps of cells include a 14.0 ps hold buffer, and the required time is
Capture + 8 ps of uncertainty + 4.2 ps of hold time.

The five setup paths take the same logic in their slices. In the RTL it is the
cone from the deferral valid bit through the bank conflict of the write
(``write_now``, ``bank_taken``, ``advance``) into the next head pointer and
the range check of the marks, 13 to 16 gates after the port buffer with about
12 ps of wire, so moving cells would not help. To move path 1 we would change
the bank pair's RTL to compute each mark's next value for both values of
``advance`` from the registered pointers and select with ``advance`` in the
last stage, which takes the incrementer and the comparison out from behind the
port. Without an RTL change, swapping the seven LVT cells of path 1 for their
SLVT twins would save about 45 ps at the same slews and loads (from the same
tables, an estimate), and the SLVT share is 24.8% against 35%.

Static drop
-----------

The ir check fed each rail at its 17 M9 pin shapes. VDD drops 15.7 mV (2.24%
at 0.7 V), worst at the second payload register file of slice 3, and the worst
standard cell 12.6 mV (1.81%), a clock leaf buffer. VSS rises 13.2 mV (1.89%)
at the second payload register file of slice 2. Both pass the locked 2.5%, and
both miss the block's own share of 1.5% in the integration notes (route-14:
2.19% and 1.84%).

What was not checked
--------------------

The DRC deck ran on 74 of the die's 370 windows and left 97,898 markers of 14
rules that stock blocks also break unjudged. The macros are black boxes with
only a typical timing view, so paths through them, their power and the drop at
their pins are estimates. The crossings check lists ``core_rst_n`` with a reason
and does not verify it. The rtl check rests 48 of its 47,452 compare points
(the bank pairs' ``space_ok``) on 20,000 random cycles rather than a proof.

The commits after 017543d change the bench (a restore case for design review
row 43) and documents only. CI run ci-6 at commit 8706456 ran sign-off's bench,
coverage and mutants checks on that bench: 16 of 16, 3 of 3, and 50 of 50
drawn mutants caught.
