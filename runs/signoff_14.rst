Sign-off run 14
===============

Sign-off run 14 is the release run of route-18 (release 1.4). It was started
with ``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` in a clean clone
at commit a66b03c at 22:00 machine time, on the otherwise idle machine, after
sign-off run 13 had failed only on route-17's pin files. ``make signoff``
rebuilt the layout from the committed sources (final DEF md5 7dcc8121, as in
run 13) and ended with exit 0 at 23:10, 70 minutes after it started.

The run gave **SIGNOFF PASS** after 3,427 s (57 minutes) of sign-off: 29
checks passed, and frozen, antenna, levels, faults and record do not apply
(this configuration freezes nothing, the kit has no antenna rules, no macro is
a hardened block, no fault is listed, and the record was written rather than
compared). The run wrote 33 figures to ``runs/signoff.csv``. Every figure of
its report equals run 13's but the RTL simulation time, so the tables of run
13 stand for it (run record Sign-off run 13). The project's checks that
``make signoff`` runs after it all passed: scan (32 chains, the longest of 383
flops), both four-state runs, threshold-voltage share (20.6% SLVT), floorplan
(all nine items, 62.5% from synthesis), equivalence (EQUIVALENT) and ``make
check-views``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2314 s
   PASS  exceptions   3 of 3 items passed, 3424 s
   PASS  sdc          30 of 30 items passed, 3427 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bellatrix_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants
-------

The mutant check passed, but mutants 29 and 109 survived again, although
commit e40f4b1 had added a case for each. The run's mutated netlist shows why.
Mutant 29 changes the second step of the prefix OR of group 3 (slots 48 to
63) of bank pair 1, and mutant 109 changes the miss-return update of tag 8
alone, where the new cases used group 1 and tag 243. Commit 7edf253 moved the
cases to group 3 (a restore that clears the first 50 slots after reset) and
to tag 8. Scratch copies of the RTL with exactly these two changes fail
``test=defer`` on those cases::

    ERROR cycle 187: 50 cleared slots ahead of the oldest op: it issued in m + -126 after a restore in m - 4, expected m + 5
    ERROR cycle 2877: port 2 op 3795 issued poisoned with no poisoned source

The unchanged RTL passes all 12 runs. Run 14 itself ran the bench of a66b03c,
so its mutant figures are those of run 13. CI runs the same draw of mutants
on the later bench.

Not run
-------

The release bars (``--release``) were not run on route-18. The power and IR
figures rest on the specification's estimate of the macros' power, which
sign-off adds to the power that the macros' own Liberty gives, and the macro
paths on typical-only timing views.
