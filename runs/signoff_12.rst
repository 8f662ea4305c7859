Sign-off run 12
===============

Sign-off run 12 ran the release bars on route-17 (release 1.3), which no
earlier release had run. It was started with ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` in a clean clone at commit 02123ac
at 15:57 machine time, on the otherwise idle machine. The commits between
4f994a2 (sign-off run 11) and 02123ac change no RTL, constraint or layout
script. ``make signoff`` rebuilt the layout from the committed sources, and its
final DEF has the md5 34949124, the same as run 11's.

The run gave **SIGNOFF PASS** with ``--release`` after 5,777 s (1 hour 36
minutes) of sign-off: 30 checks passed, and frozen, antenna, levels and faults
do not apply (this configuration freezes nothing, the kit has no antenna
rules, no macro is a hardened block, and no fault is listed). ``report.json``
marks the run as a release run and lists no check as not run. The record
check compared 35 of the run's figures with ``runs/signoff.csv`` (written by
run 11) and passed. Every figure equals run 11's: setup +12.8 ps at the slow
corner, hold +5.4 ps at the fast one, 234.3 mW at the typical corner, and the
bench figures of the README.

The project's checks that ``make signoff`` runs after it gave the same
results as in run 11: scan chains (32 chains, the longest of 480 flops), both
four-state runs, threshold-voltage share (21.8% SLVT), equivalence
(EQUIVALENT) and ``make check-views`` passed. ``make check-floorplan`` failed
on one of its nine items, the starting utilization of 70.2% against 62% within
2 points, which ``signoff/pending`` lists (run record Area study). So ``make
signoff`` exited 2 after 7,051 s in all.

The last lines of the run's report:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5772 s
   PASS  constrained  26 of 26 items passed, 5774 s
   PASS  clocks       24 of 24 items passed, 5774 s
   PASS  sdc          30 of 30 items passed, 5777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS bellatrix_iq: 30 passed; not applicable: frozen, antenna, levels, faults

Not run
-------

The release bars were not run on releases 1.1 and 1.2. The power and IR
figures rest on the specification's estimate of the macros' power, and the
macro paths on typical-only timing views.
