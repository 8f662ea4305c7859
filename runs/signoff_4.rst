Sign-off run 4
==============

The fourth whole sign-off run judged route-14, the layout of the RTL with
re-insertion booking, re-deferral and rotation (run record Route-14). It was
started with ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at
commit deeb2f4, which first rebuilt the layout from the committed sources (final
DEF md5 e7ad7802, the same as the build it was checked against), then ran
``signoff run signoff/bellatrix_iq.toml -j 4 --record`` and the project's own
checks. The sign-off run took 167 minutes
(10,008 s, from 02:21 to 05:08 machine time) and gave **SIGNOFF PASS**: 29
checks passed, and frozen, antenna, levels, faults and record do not apply (the
configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, no fault is listed, and the record was written rather than
compared). Every project check that ``make signoff`` runs after it passed, and
``make signoff`` exited 0. This is release 1.0.

Results
-------

================ ============ ============================================================
check            result       figures and notes
================ ============ ============================================================
lock, rebuilt    pass         2 of 2 and 4 of 4; the pin order files equal rebuilt ones
placement, size  pass         size: 78,019 of the 160,000 cells planned (sign-off's count)
structure        pass         7 of 7; 223 unread inputs, all listed; no new item from the
                              spare cells
grid             pass         7 of 7
design           pass         14 of 14
crossings        pass         6 of 6; ``core_rst_n`` listed with a reason, not verified
lvs              pass         7 of 7; macros taken as their LEF pins, and metal and vias
                              traced to the cells' pins, as the kit has no LVS deck
equiv, rtl       pass         6 of 6 and 7 of 7; rtl: 48 of 47,452 compare points rest
                              on 20,000 random cycles (the bank pairs' ``space_ok``)
power, ir        pass         232.0 mW; drop 2.19% on VDD and 1.84% on VSS, against 2.5%
bench            pass         16 of 16 (12 runs, among them test=redefer)
macros           pass         11 of 11
parasitics       pass         3 of 3
electrical       pass         19 of 19
slack, corners   pass         54 of 54 and 14 of 14; setup +36.8 ps, hold +5.8 ps
coverage         pass         3 of 3
routing          pass         6 of 6
gatesim          pass         24 of 24, on the synthesized and the routed netlist, the
                              MBIST session included
drc              pass         3 of 3; the deck ran on 74 of the die's 370 windows
mutants          pass         2 of 2; one survivor (below)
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
check-vt         pass: 98,137 cells, SLVT 22.2%
check-floorplan  pass, 9 of 9 (die 3.931:1, 70.2% utilization, stacks and payload
                 pairs, 2,283 pins, longest chain 472, nothing above M7)
equiv            pass: the routed netlist equals the RTL
check-views      pass: timing models within 0.53 ps of the flat block at every
                 port (func and mbist, slow and fast), abstract, netlist and SPEF
================ ============================================================

The end of the run's output::

    PASS  exceptions   3 of 3 items passed, 10004 s
    PASS  clocks       24 of 24 items passed, 10006 s
    PASS  constrained  26 of 26 items passed, 10006 s
    PASS  sdc          30 of 30 items passed, 10008 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=79737 die_area_um2=34504 core_area_um2=33511 cell_area_um2=14050
      wire_length_um=1.0364e+06 power_mw=232.02 period_ns=0.952 setup_slack_ns=0.036842
      hold_slack_ns=0.005822 timed_endpoints=97638 exceptions=9 excepted_endpoints=3642
    SIGNOFF PASS bellatrix_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack by mode and corner
------------------------

Worst slack from the sign-off timing reports (``timing/MODE/CORNER``), in ps:

====== ============= ============= ============= ============= ============= =============
mode   setup SS      setup TT      setup FF      hold SS       hold TT       hold FF
====== ============= ============= ============= ============= ============= =============
func   +36.8         +182.6        +259.5        +27.7         +14.3         +5.8
mbist  +36.8         +182.6        +259.5        +27.7         +14.3         +5.8
shift  +6,965.8      +7,104.4      +7,182.0      +27.7         +14.3         +5.8
====== ============= ============= ============= ============= ============= =============

Static drop
-----------

The ir check fed each rail at its 17 M9 pin shapes. VDD drops 15.3 mV (2.19%
at 0.7 V), worst at the payload register file of slice 0 (g_payload[0]), and
the worst standard cell 12.7 mV (1.82%), a clock leaf buffer. VSS rises 12.9 mV
(1.84%) at the other payload register file of slice 0. Both pass the locked
2.5%, and both miss the block's own share of 1.5% in the integration notes.

Mutants
-------

The mutants check passed with one survivor, the full flag of slice 1's bank
pair stuck at 0 in its write enable, because the case of deferrals beyond the
reservations filled pair 3 only. The case now runs on every pair (commit
280dca6). A run of sign-off's bench and mutants checks at that commit (output
folder mut) caught it with ``test=redefer``, and all 50 drawn mutants were
caught there (one more was replaced as equivalent).

What was not checked
--------------------

The DRC deck ran on 74 of the die's 370 windows and left 93,018 markers of 15
rules that stock blocks also break unjudged. The macros are black boxes with
only a typical timing view, so paths through them, their power and the drop at
their pins are estimates. The crossings check lists ``core_rst_n`` with a reason
and does not verify it.
