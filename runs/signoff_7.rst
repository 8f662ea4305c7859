Sign-off run 7
==============

The seventh whole sign-off run was to be the release run of ECO 1 (release
1.2). It was started with ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at commit a7ba564, about 00:31 machine time. ``make signoff`` rebuilt
route-16 from the committed sources (final DEF md5 bf80bb5a, so ``make
check-route16`` passed and sign-off run 6 stands for route-16), then ECO 1 on
it (final DEF md5 53c891d6, the same as in the working build and in an
earlier clean clone), the patched RTL's synthesis and the ECO's pin order
files, and started ``signoff run signoff/bellatrix_iq_eco1.toml -j 4
--record`` about 00:36.

The run has no verdict. It was stopped when the session's work was landed,
after 3 hours 21 minutes, with the timing audits (sdc, constrained,
exceptions and clocks) still at work and goals and record not yet judged, so
``runs/signoff.csv`` holds no figures of the ECO and the project's checks that
``make signoff`` runs after it did not run in this clone. Every check that had
ended had passed. The run was slower than run 6 (161 minutes in all): its
bench, coverage, mutant and gate-level builds went one after the other, and
for its first hour it shared the machine with CI run ci-7, so the audits
started only about 2 hours 11 minutes in, where run 6 had passed everything
else after 83 minutes. When it was stopped at 03:57, its audits had
traced every port in both passes in modes func and mbist and 1,978 of 2,054
ports of the first pass in mode shift. A second run of the four audit checks
alone (output folder eco1_audits), started at 02:28 on the working build with
the same ECO layout, was stopped at the same time with func and mbist done and
1,038 of 2,054 ports of shift's second pass; it had given no verdict either.

Results
-------

========================  ==========  ==============================================================
check                     result      figures and notes
========================  ==========  ==============================================================
lock, rebuilt             pass        1 of 1 and 4 of 4; the pin order files equal release 1.1's
frozen                    pass        7 of 7: ports, pins, pin order, outline, clock tree, placement
                                      and base layers unchanged from route-16
design, size              pass        14 of 14 (12 runs); 78,878 of the 160,000 cells planned
structure, grid           pass        7 of 7 each
placement, macros         pass        4 of 4 and 11 of 11
lvs                       pass        7 of 7
equiv, rtl                pass        6 of 6 and 7 of 7; rtl: 47 of 47,464 compare points rest on
                                      20,000 random cycles (the bank pairs' ``space_ok``)
crossings                 pass        6 of 6
power, ir                 pass        4 of 4 (231.78 mW in the run of those checks alone); drop
                                      2.24% on VDD and 1.89% on VSS, as in route-16
parasitics, electrical    pass        3 of 3 and 19 of 19
slack, corners            pass        54 of 54 and 14 of 14 (table below)
coverage, bench           pass        3 of 3 and 16 of 16
routing                   pass        6 of 6
gatesim                   pass        24 of 24, on the synthesized and the routed netlist, the MBIST
                                      session included
drc                       pass        3 of 3; 74 of 370 windows, 97,913 unjudged markers in the 14
                                      rules that stock blocks break (97,898 in run 6)
mutants                   pass        2 of 2; 50 of 50 drawn mutants caught and one equivalent (a
                                      clock gate's test enable stuck at 0). None of the 51 fell in
                                      the flag's logic. The long-standing survivor, the full flag
                                      stuck at 0 in a pair's write enable, was drawn and caught by
                                      ``test=redefer +defer_drop``
sdc, constrained,         not judged  still at work when the run was stopped
exceptions, clocks
goals, record             not judged  they follow the other checks
========================  ==========  ==============================================================

Worst slack by mode and corner (ps), from the run's timing reports:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
mbist  +36.7     +177.7    +249.3    +28.4    +18.7    +10.6
shift  +6,986.2  +7,120.7  +7,197.9  +28.4    +18.7    +10.6
=====  ========  ========  ========  =======  =======  =======

Against route-16 in run 6 the setup slack at the slow corner is 12.0 ps lower
(the tapped deferral valid nets, run record of ECO 1, section Worst paths),
and at the typical corner 9.5 ps lower. Hold is the same at every corner.

The project's checks that ``make signoff`` runs after sign-off passed on the
same ECO layout in the working build (``make eco1-checks``, run record of
ECO 1). The whole run is still owed: ``make signoff`` in a clean checkout,
started first in a session and given the machine to itself.
