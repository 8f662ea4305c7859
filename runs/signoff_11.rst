Sign-off run 11
===============

Sign-off run 11 was the release run of route-17 (release 1.3), the new layout
of the RTL that holds the dropped-deferral flag and the fixes of six defects of
release 1.2 (run record Route-17). It was started with ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` in a clean clone at commit 4f994a2
at 05:03 machine time. ``make signoff`` rebuilt the layout from the committed
sources (final DEF md5 34949124, the same as the build it was planned on) and
its pin order files in 12 minutes, and started ``signoff run
signoff/bellatrix_iq.toml -j 10 --record`` at about 05:15. CI run ci-13 shared
the machine from 05:55 to 06:14.

The run gave **SIGNOFF PASS** after 5,809 s (1 hour 37 minutes) of sign-off:
29 checks passed, and frozen, antenna, levels, faults and record do not apply
(this configuration freezes nothing, the kit has no antenna rules, no macro is
a hardened block, no fault is listed, and the record was written rather than
compared). The goals passed 8 of 8. The run wrote 33 figures to
``runs/signoff.csv`` under bellatrix_iq. With 10 cores the three timing audits
started together 28 minutes into sign-off and ended within four minutes of
each other, where run 10 on 4 cores ran them one after another and took 3
hours 48 minutes in all.

The project's checks that ``make signoff`` runs after it then passed on
route-17, all but one: scan chains (32 chains, the longest of 480 flops, and
the 1,024 slot checkpoint bits counted apart), the four-state runs of the RTL
and the routed netlist, threshold-voltage share (21.8% SLVT), equivalence of
the routed netlist with the RTL (EQUIVALENT) and the hand-off views
(``make check-views``). ``make check-floorplan`` failed on one of its nine
items, the starting utilization of 70.2% against 62% within 2 points, which
``signoff/pending`` lists (run record Route-17), so ``make signoff`` exited 2
at 07:00, 117 minutes after it started.

Results
-------

The last lines of the run's report:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5805 s
   PASS  clocks       24 of 24 items passed, 5806 s
   PASS  constrained  26 of 26 items passed, 5807 s
   PASS  sdc          30 of 30 items passed, 5809 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bellatrix_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks in the order that the run reported them, with the seconds since
the start of sign-off at which each ended:

========================  ==========  ==============================================================
check                     result      figures and notes
========================  ==========  ==============================================================
lock, rebuilt             pass        2 of 2 and 4 of 4 (0 s); the pin order files equal route-17's
placement, size           pass        4 of 4 and 2 of 2; 103,460 cells, buffers and ties aside
grid, structure, design   pass        7 of 7, 7 of 7 and 14 of 14 (73 s); 223 unread inputs, all
                                      listed
crossings, equiv, lvs     pass        7 of 7, 6 of 6 and 7 of 7 (798 s)
bench                     pass        16 of 16, 12 runs (1,189 s); the cases of the six defects
                                      and of the review among them
rtl                       pass        7 of 7; 24 of 51,322 compare points rest on 20,000 random
                                      cycles (the bank pairs' ``space_ok``)
coverage                  pass        3 of 3; lines 99.7%, branches 98.8%
parasitics, electrical    pass        3 of 3 and 19 of 19
slack, corners            pass        54 of 54 and 14 of 14 (1,687 s, table below)
macros, power             pass        11 of 11 and 4 of 4; 234.3 mW at the typical corner
routing, gatesim          pass        6 of 6 (0 violations, 0 opens) and 24 of 24, on the
                                      synthesized and the routed netlist, MBIST included
ir, drc                   pass        2 of 2 (2.25% VDD, 1.89% VSS) and 3 of 3; 74 of 370
                                      windows, 107,826 unjudged markers in the 16 rules that stock
                                      blocks break (2,145 s)
mutants                   pass        2 of 2; 50 of 51 drawn mutants caught, one equivalent (a
                                      clock gate's test enable stuck at 0) (2,237 s)
exceptions, clocks,       pass        3 of 3, 24 of 24, 26 of 26 and 30 of 30 (5,809 s)
constrained, sdc
goals                     pass        8 of 8
========================  ==========  ==============================================================

Worst slack in ps, setup at each corner and hold:

=====  ==============  ==============  ==============  ============
mode   setup SS        setup TT        setup FF        hold (worst)
=====  ==============  ==============  ==============  ============
func   +12.8           +170.3          +223.2          +5.4 (FF)
mbist  +12.8           +170.3          +223.2          +7.8 (FF)
shift  +7,005.5        +7,144.8        +7,228.0        +5.4 (FF)
=====  ==============  ==============  ==============  ============

The worst setup path at the slow corner is the sub-queue's wakeup and booking
loop in slice 3 (``u_booking.bus_tag[6]`` to ``bus_tag[3]``). The worst hold
path is a deferral word pin into slice 3's deferral register
(``defer_uop[653]`` to ``data_register[143]``).

Not run
-------

``signoff run --release`` (the release bars) was not run, as for releases 1.1
and 1.2. The power and IR figures rest on the specification's estimate of the
macros' power, and the macro paths on typical-only timing views.
