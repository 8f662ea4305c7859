Sign-off run 10
===============

The tenth whole sign-off run was the release run of ECO 1 (release 1.2), the
first after the bench's tests were given an ``initial`` block each (record of
the runs, section Bench build). It was started with ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone at commit e288499 at 13:44 machine
time. ``make signoff`` rebuilt route-16 from the committed sources (``make
check-route16``: final DEF md5 bf80bb5a, so sign-off run 6 stands for
route-16), then ECO 1 on it (final DEF md5 53c891d6, as in runs 7 to 9), the
patched RTL's synthesis and the ECO's pin order files, in 13 minutes, and
started ``signoff run signoff/bellatrix_iq_eco1.toml -j 4 --record`` at 13:56.
CI run ci-11 shared the machine from 14:33 to 15:05, and ci-10 from 13:53
until the memory watch stopped it at 14:16.

The run gave **SIGNOFF PASS** after 13,690 s (3 hours 48 minutes) of
sign-off: 30 checks passed, and antenna, levels, faults and record do not
apply (the kit has no antenna rules, no macro is a hardened block, no fault is
listed, and the record was written rather than compared). The goals passed 13
of 13, the frozen figures among them: 0 cells added, removed, resized or
moved, and 66 nets routed again against at most 70. The run wrote 26 figures
of the ECO to ``runs/signoff.csv``. The project's checks that ``make
signoff`` runs after it then passed on the ECO: scan chains, the four-state
runs of the RTL and the netlist, threshold-voltage share, floorplan,
equivalence of the routed ECO netlist with the patched RTL (EQUIVALENT, the
spare flops renamed by ``eco/registers.map``), and the hand-off views. ``make
signoff`` exited 0 at 18:01, 257 minutes after it started. This is release
1.2.

The bench builds no longer set the run's length. Every check but the four
timing audits had ended 7,533 s (2 hours 6 minutes) into sign-off, where run
9 had passed 21 checks after 5 hours 20 minutes with four still at work. The
audits of func and mbist at the slow corner started at 14:45 and 15:01, and
that of shift only at 16:22, once the func audit had ended, so the audits set
the run's length now.

Results
-------

The last lines of the run's report:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 13683 s
   PASS  clocks       24 of 24 items passed, 13685 s
   PASS  constrained  26 of 26 items passed, 13685 s
   PASS  sdc          30 of 30 items passed, 13690 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bellatrix_iq_eco1: 30 passed; not applicable: antenna, levels, faults, record


The checks in the order that the run reported them, with the seconds since
the start of sign-off at which each ended:

========================  ==========  ==============================================================
check                     result      figures and notes
========================  ==========  ==============================================================
lock, rebuilt             pass        1 of 1 and 4 of 4 (0 s)
antenna                   N/A         the kit has no antenna rules
placement, size           pass        4 of 4 and 2 of 2; 78,878 of the 160,000 cells planned
structure, grid           pass        7 of 7 each; 223 unread inputs, all listed
design                    pass        14 of 14 (242 s)
frozen                    pass        7 of 7: ports, pins, pin order, outline, clock tree, placement
                                      and base layers unchanged from route-16 (560 s)
crossings, lvs            pass        6 of 6 and 7 of 7 (813 s)
parasitics, electrical    pass        3 of 3 and 19 of 19
slack, corners            pass        54 of 54 and 14 of 14 (2,856 s, table below)
macros, equiv             pass        11 of 11 and 6 of 6
coverage, power           pass        3 of 3 and 4 of 4 (4,581 s)
routing, ir               pass        6 of 6 and 2 of 2; IR drop as in route-16
bench                     pass        16 of 16 (12 runs, 5,405 s), the defer_drop cases of
                                      commit c8b34b6 among them
rtl                       pass        7 of 7; 47 of 47,464 compare points rest on 20,000 random
                                      cycles (the bank pairs' ``space_ok``)
gatesim                   pass        24 of 24, on the synthesized and the routed netlist (6,039 s)
drc                       pass        3 of 3; 74 of 370 windows, 97,913 unjudged markers in the 14
                                      rules that stock blocks break (7,020 s)
mutants                   pass        2 of 2; 50 of 51 drawn mutants caught and one set aside (a
                                      clock gate's test enable stuck at 0) (7,533 s)
exceptions, clocks        pass        3 of 3 and 24 of 24 (13,685 s)
constrained, sdc          pass        26 of 26 and 30 of 30 (13,690 s); the two reset pins are timed
                                      by set_max_delay alone, with no port budget
goals                     pass        13 of 13: the bench's targets, die area, and the frozen
                                      figures (0 cells added, removed, resized or moved; 66 nets
                                      routed again, at most 70)
========================  ==========  ==============================================================

Worst slack by mode and corner (ps), from the run's timing summaries
(``timing/MODE/CORNER/sta.tsv``):

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
mbist  +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
shift  +6,986.2  +7,120.7  +7,197.9  +28.4    +18.7    +10.6
=====  ========  ========  ========  =======  =======  =======

These are the figures of runs 7 and 9, on the same final DEF.

What the run left out, by its own notes: the kit has no LVS deck, so metal
and vias were traced to the cells' pins and the RAM macros taken as their LEF
pins; drc ran on 74 of the die's 370 windows and leaves 97,913 markers in the
rules that stock blocks break unjudged; equiv and rtl compare with scan_en
and test_mode at 0 and not the scan outputs, and rtl rests 47 compare points
on random cycles; power and IR drop take the macros' power from the
specification's estimate; the reset pins are timed by set_max_delay alone.
The bench cases of design review row 62 (a drop at A1 and A2 of a core reset,
a COUNTER_CLEAR taken at B1 and B2 of an AXI reset) came after e288499, so
this run and its gate-level simulation did not run them.
