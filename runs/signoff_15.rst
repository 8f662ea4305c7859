Sign-off run 15
===============

Sign-off run 15 ran the release bars on route-18 (release 1.4). It was
started with ``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` in a
clean clone at commit 69cc641 at 23:29 machine time, on the otherwise idle
machine. The commits after a66b03c (sign-off run 14) add the two
``test=defer`` cases for mutants 29 and 109 and change only documents and
records besides. ``make signoff`` rebuilt the same final DEF (md5 7dcc8121)
and ended with exit 0 at 00:49, 80 minutes after it started.

The run gave **SIGNOFF PASS** with ``--release`` after 3,993 s (67 minutes) of
sign-off: 30 checks passed, and frozen, antenna, levels and faults do not
apply. ``report.json`` marks the run as a release run and lists no check as
not run. The record check compared 35 of the run's figures with
``runs/signoff.csv`` (written by run 14) and passed. The mutant check caught
30 of 30 drawn mutants (one more proved equivalent and replaced) and 20 of 20
in control logic, so mutants 29 and 109 no longer survive. The project's
checks that ``make signoff`` runs after it all passed: scan (32 chains, the
longest of 383 flops), both four-state runs, threshold-voltage share (20.6%
SLVT), floorplan (all nine items, 62.5% from synthesis), equivalence
(EQUIVALENT) and ``make check-views``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  exceptions   3 of 3 items passed, 3989 s
   PASS  sdc          30 of 30 items passed, 3993 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS bellatrix_iq: 30 passed; not applicable: frozen, antenna, levels, faults

Not run
-------

The power and IR figures rest on the specification's estimate of the macros'
power, which sign-off adds to the power that the macros' own Liberty gives,
and the macro paths on typical-only timing views.
