ECO 1
=====

ECO 1 makes STATUS bit 13 the sticky defer_drop flag of release 1.2
(Bellatrix-IQ interface, section AXI4-Lite). It is a metal-only change on
route-16's routed database, and the frozen design's RTL, bench and scripts are
left as they are, so ``make final`` still builds route-16.

=======================  ==================================================================
file                     use
=======================  ==================================================================
``rtl.patch``            the RTL change, applied to a copy in ``build/eco1/src``
``bench.patch``          the reference model and bench for release 1.2, applied to copies
``bench_runs.txt``       the ECO's bench runs, for its design file (``build/eco1/design.json``)
``defer_drop.targets``   the functions that the change taps in route-16's netlist, for
                         ``scripts/eco_map.py``
``registers.map``        the spare flops that hold the change's registers, by the names of
                         the resynthesized RTL, for the equivalence check
=======================  ==================================================================

``flow/eco1.tcl`` wires the spare cells, ``signoff/bellatrix_iq_eco1.toml`` is
the ECO's sign-off configuration, and the run record "ECO 1: dropped-deferral flag on route-16"
gives the mapping and the results. ``make eco1`` builds the layout,
``make eco1-sim`` runs the bench on the patched RTL, and ``make signoff``
signs off the ECO on a rebuilt route-16.
