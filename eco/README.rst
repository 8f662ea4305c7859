ECO 1
=====

ECO 1 makes STATUS bit 13 the sticky defer_drop flag of release 1.2
(Bellatrix-IQ interface, section AXI4-Lite). It is a metal-only change on
route-16's routed database, and the frozen design's RTL, bench and scripts are
left as they were, so ``make final`` built route-16 at that commit.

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

``flow/eco1.tcl`` wires the spare cells, ``flow/picture_eco.py`` draws its
wires, ``scripts/eco_map.py`` and ``scripts/eco_design.py`` find the tapped
nets and write the ECO's design file, ``tools/eco.mk`` holds its make rules and
``signoff/bellatrix_iq_eco1.toml`` is its sign-off configuration. The run
record "ECO 1: dropped-deferral flag on route-16" gives the mapping and the
results.

The flag now stands in the main RTL and bench, and the layout that ``make``
builds is a new one, so these files are no longer part of the build or CI, and
the patches no longer apply to the current sources. They run at commit
5f673ba, release 1.2: there ``make eco1`` builds the ECO layout on route-16,
``make eco1-sim`` runs the bench on the patched RTL, and ``make signoff``
signs off the ECO on a rebuilt route-16.
