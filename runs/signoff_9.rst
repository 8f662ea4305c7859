Sign-off run 9
==============

The ninth whole sign-off run was the release run of ECO 1 (release 1.2). It
was started with ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at
commit a1ed187, at 06:39 machine time and in the first minutes of a session.
``make signoff`` rebuilt route-16 from the committed sources (``make
check-route16``: final DEF md5 bf80bb5a, so sign-off run 6 stands for
route-16), then ECO 1 on it (final DEF md5 53c891d6, as in runs 7 and 8), the
patched RTL's synthesis and the ECO's pin order files, in 14 minutes, and
started ``signoff run signoff/bellatrix_iq_eco1.toml -j 4 --record`` at about
06:53.

The run has no verdict. It was stopped when the session's work was landed, at
12:13, after 5 hours 20 minutes of sign-off. By then 21 checks had passed and
none had failed. Mutants, gate-level simulation, rtl and drc were still at
work (the simulator of the synthesized netlist was compiling), and the four
timing audits had not started. The run
builds a simulator of the bench several times (bench, coverage, the mutants'
bench, and the gate-level runs of both netlists), and the bench top becomes
one C++ file of 12.4 MB despite the run's options that split the output. The
compiler took 39 to 54 minutes at ``-O1`` for each of the builds that ended
(coverage 54, the routed netlist's 47, the bench 39), on one core each. Those builds set the run's length here, so a whole run of the ECO
does not fit the six hours of a session on this machine, even when started
first. For the same reason ``runs/signoff.csv`` holds no figures of the ECO,
and the project's checks that ``make signoff`` runs after it did not run in
this clone.

The route-16 part of the run took 14 minutes; CI run ci-9 shared the machine
from 08:00 to 08:45 (record of the runs), with 40.7 GB in use at the peak.

A second run of the four audit checks alone (``--only
sdc,constrained,exceptions,clocks``, output folder ``eco1_audits``) was
started at 10:25 on the same clone and ECO layout. It was stopped at the same
time with the audits of func and mbist at the slow corner still at work, and
gave no verdict either.

Results
-------

The checks in the order that the run reported them, with the seconds since
the start of sign-off at which each ended:

========================  ==========  ==============================================================
check                     result      figures and notes
========================  ==========  ==============================================================
lock, rebuilt             pass        1 of 1 and 4 of 4 (0 s)
antenna                   N/A         the kit has no antenna rules
placement, size           pass        4 of 4 and 2 of 2; 78,878 of the 160,000 cells planned
structure, grid           pass        7 of 7 each
design                    pass        14 of 14 (258 s)
frozen                    pass        7 of 7: ports, pins, pin order, outline, clock tree, placement
                                      and base layers unchanged from route-16 (643 s)
lvs                       pass        7 of 7 (3,873 s)
crossings                 pass        6 of 6 (14,888 s)
power                     pass        4 of 4 (15,279 s)
parasitics, electrical    pass        3 of 3 and 19 of 19
slack, corners            pass        54 of 54 and 14 of 14 (15,607 s, table below)
macros, coverage          pass        11 of 11 and 3 of 3
equiv, ir                 pass        6 of 6 and 2 of 2
bench                     pass        16 of 16 (12 runs, 18,643 s)
routing                   pass        6 of 6 (18,950 s)
mutants, gatesim, rtl,    not judged  still at work when the run was stopped
drc
sdc, constrained,         not judged  not started
exceptions, clocks
goals, record             not judged  they follow the other checks
========================  ==========  ==============================================================

Worst slack by mode and corner (ps), from the run's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
mbist  +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
shift  +6,986.2  +7,120.7  +7,197.9  +28.4    +18.7    +10.6
=====  ========  ========  ========  =======  =======  =======

These are the figures of run 7 to 0.1 ps, on the same final DEF. The worst
paths are given in the run record of ECO 1, section Worst paths.

Across runs 7 and 9 every check of the configuration but the four timing
audits, goals and record has passed on this ECO layout, but never all in one
run, so release 1.2 is not signed off. The next run needs the simulator
builds shortened first. In the bench's build, 182,327 of the file's 182,497
lines are one function, the coroutine of the bench top's main ``initial``
block with every task that it calls inlined, which no split option can
divide. Tasks kept out of line, or the directed cases moved to modules of
their own, should let the compiler work on small functions in parallel. This
was read from the generated C++ and not tried.

