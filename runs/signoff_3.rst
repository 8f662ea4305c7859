Sign-off run 3
==============

The third whole sign-off run judged route-10, the layout of sign-off run 2
with the port buffer of ``core_rst_n`` (:doc:`signoff_2`). It was started at
commit 322d5f7 on a clean checkout with ``signoff run signoff/bellatrix_iq.toml
-j 4 --record``, and ran for 240 minutes (14,409 s). Its verdict is **SIGNOFF PASS**: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record do not apply
(the configuration freezes nothing, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is listed, and the record was
written rather than compared). The run wrote ``runs/signoff.csv``.

Results
-------

================ ============ ============================================================
check            result       figures and notes
================ ============ ============================================================
lock             pass         2 of 2
placement, size  pass         size: 78,200 of the 160,000 cells planned (sign-off's count)
design           pass         14 of 14
structure        pass         7 of 7; 223 unread inputs, all listed
grid             pass         7 of 7
lvs              pass         7 of 7; macros taken as their LEF pins; the kit has no LVS deck,
                              so metal and vias were traced to the cells' pins
equiv, rtl       pass         6 of 6 and 7 of 7; rtl: 45 of 47,311 compare points rest on
                              20,000 random cycles
crossings        pass         6 of 6; ``core_rst_n`` listed with a reason, not verified
coverage         pass         3 of 3
macros           pass         11 of 11
electrical       pass         19 of 19
parasitics       pass         3 of 3
slack, corners   pass         54 of 54 and 14 of 14; setup +35.0 ps, hold +6.5 ps
power, ir        pass         234.5 mW; drop 2.18% on VDD and 1.84% on VSS, against 2.5%
bench            pass         15 of 15
routing          pass         6 of 6
gatesim          pass         22 of 22, on the synthesized and the routed netlist
drc              pass         3 of 3; the deck ran on a sample of the die's windows
mutants          pass         2 of 2; two survivors (below)
exceptions       pass         3 of 3; 9 exceptions, 3,616 endpoints under them
clocks           pass         24 of 24
constrained      pass         26 of 26; ``axi_rst_n`` and ``core_rst_n`` timed by
                              set_max_delay alone, with no port budget
sdc              pass         30 of 30
goals            pass         7 of 7
record           n/a          20 figures written to runs/signoff.csv
================ ============ ============================================================

The end of the run's output::

    PASS  exceptions   3 of 3 items passed, 14393 s
    PASS  clocks       24 of 24 items passed, 14395 s
    PASS  constrained  26 of 26 items passed, 14395 s
            note: timed by set_max_delay alone, with no port budget: axi_rst_n, core_rst_n
    PASS  sdc          30 of 30 items passed, 14409 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=79860 die_area_um2=34504 core_area_um2=33511 cell_area_um2=14892
      wire_length_um=1.0345e+06 power_mw=234.51 period_ns=0.952 setup_slack_ns=0.035003
      hold_slack_ns=0.006493 timed_endpoints=97358 exceptions=9 excepted_endpoints=3616
    SIGNOFF PASS bellatrix_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner
------------------------

Worst slack from the sign-off timing reports (``timing/MODE/CORNER``), in ps:

====== ============= ============= ============= ============= ============= =============
mode   setup SS      setup TT      setup FF      hold SS       hold TT       hold FF
====== ============= ============= ============= ============= ============= =============
func   +35.0         +179.7        +245.1        +24.1         +12.9         +6.5
mbist  +35.0         +179.7        +245.1        +24.1         +12.9         +6.5
shift  +6,977.2      +7,098.0      +7,171.1      +24.1         +12.9         +6.5
====== ============= ============= ============= ============= ============= =============

The worst setup path at the slow corner is the input port ``defer_valid[2]``
into slice 2's bank pair ``end_mark[2]`` register (timing/func/SS/setup.rpt)::

    Startpoint: defer_valid[2] (input port clocked by core_clk)
    Endpoint: g_slice[2].u_slice.u_bank_pair.end_mark[2]$_SDFF_PP0_
                                            0.0350   slack (MET)

The worst hold path at the fast corner is ``s_axi_araddr[2]`` into the AXI
slave's ``read_address[0]`` register.

Bench, coverage and mutants
---------------------------

The bench passed 15 of 15 runs with the figures issue_rate 4.000,
issue_latency 5, dep_gap_local 1, dep_gap_remote 2, drain_cycles 260,
reinsert_latency 5 and mbist_cycles 2,575. Coverage passed its three items. Of 51 mutants, 48
were caught, one was found equivalent (a clock gate's test enable stuck at 0)
and two survived: ``credits_returned`` stuck at 1 (STATUS bit 13, which the
interface lets no read see at 0) and the bank pair's ``full`` flag stuck at 0
in its write enable, which the reservations make unreachable. The gate-level
runs passed 22 of 22, the MBIST session among them, on both netlists.

The timing audits
-----------------

The checks clocks, sdc, constrained and exceptions rest on one audit a mode,
which traces each port alone, once without and once with the exceptions. In
this run the audit of mode func ran from minute 44 to minute 147, that of mode
mbist alongside it, and that of mode shift from minute 143 to minute 240,
slower while other runs shared the machine. In their pass without the exceptions,
the audits listed the reset pins as inputs with no input delay and both
synchronizers' first stages as unconstrained endpoints; with the exceptions
in place, constrained passed with the note above.

Route-13
--------

The committed flow now builds route-13 (:doc:`clock_lead`), which differs from
route-10 from the clock tree on. It has not had a whole run. A run of single
checks (``--only``, output folder s3-route13) passed placement, size, design,
structure, grid, lvs, macros, equiv, parasitics, electrical (19 of 19), slack
(54 of 54), corners, routing, power, ir, gatesim (22 of 22, the MBIST session
among them) and drc, with setup +30.1 ps at the slow corner and hold +6.0 ps
at the fast corner, and the same drop (2.18% and 1.84%). Its timing audits
were not run. A run of size, design, placement and routing on route-13 with
``--record`` (output folder rec13) then renewed the cell area (14,497.7 um2
against 14,891.6) and the wire length (1.01979e6 um against 1.03451e6 um) in
``runs/signoff.csv``; the other figures are run 3's, and route-13's setup
(+30.1 ps against +35.0 ps), hold and power lie within the record's 2%.
