Runs
====

Every run of the synthesis and layout flow that decided something has a row
here, failed ones too, and a record of its own where the row is not enough.
Timing is at the slow corner with the constraints named in the row. Slack is
in ps. Area is the standard-cell area in um2 without the macros (9,485 um2 by
their LEF outlines). Cells count every instance of the netlist, macros
included, and from placement on taps and buffers too. A dash means the stage
does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - cells
   * - synth-1 (:doc:`first_synthesis`)
     - synthesis, ENTRIES 32
     - -123 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,708
     - 82,812
   * - synth-2 (:doc:`first_synthesis`)
     - synthesis, ENTRIES 32, LVT flops, test_mode untimed
     - 0 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,874
     - 84,929
   * - synth-3
     - synthesis of the committed RTL, ENTRIES 32
     - 1 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,867
     - 84,956
   * - place-0 (:doc:`placement`)
     - detailed placement of synth-2, no setup repair
     - -136.3
     - -28,483
     - \-
     - \-
     - \-
     - \-
     - \-
   * - place-1 (:doc:`placement`)
     - detailed placement of synth-3 with setup repair
     - -78.4
     - -6,998
     - 9.7 (ideal clocks)
     - 0.099 (global placement)
     - \-
     - 13,817
     - 99,062
   * - route-0 (:doc:`first_route`)
     - detailed routing of the committed RTL (ENTRIES 32)
     - -92.3 (global route)
     - \-
     - 1.7 (after the tree, margin 15)
     - 1,463 tracks (global route)
     - 16
     - \-
     - \-
   * - synth-4
     - synthesis of the committed RTL, ENTRIES 29
     - 5 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,203
     - 80,324
   * - place-2 (:doc:`placement`)
     - detailed placement of synth-4 with setup repair
     - -67.1
     - -4,415
     - 19.3 (ideal clocks)
     - 0.100 (global placement)
     - \-
     - 13,142
     - 94,390
   * - route-1 (:doc:`route_entries29`)
     - GDS of synth-4, axi_clk balanced, stack gap, hold margin 6 ps
     - -149.3
     - -51,568
     - 7.6
     - 3,791 tracks (global route)
     - 0
     - 14,261
     - 105,442
   * - route-2 (:doc:`route_entries29`)
     - GDS of synth-4, clock wires on M5, skew bound 30 ps
     - -70.7
     - -18,714
     - 0 violations
     - \-
     - 0
     - 14,386
     - 106,144
   * - route-3 (:doc:`route_entries29`)
     - GDS of the registered-grant RTL, denser upper straps, regfile grid
     - -61.9
     - -11,809
     - 0 violations
     - \-
     - 0
     - 14,503
     - 107,202
   * - synth-5
     - synthesis of the registered-grant RTL, ENTRIES 29
     - 3 (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 81,780
   * - place-3 (:doc:`placement`)
     - detailed placement of synth-5 with setup repair
     - -89.6
     - -12,166
     - 19.8 (ideal clocks)
     - 0.100 (global placement)
     - \-
     - \-
     - \-
   * - route-4 (:doc:`route_entries29`)
     - GDS of synth-5 (registered grant) with the route-3 flow
     - -92.8
     - -10,804
     - 0 violations
     - \-
     - 0
     - 14,332
     - 106,182
   * - synth-6
     - synthesis of the folded-select RTL, ENTRIES 29, LVT alone
     - 4 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,193
     - 79,623
   * - place-4 (:doc:`slvt_and_eco`)
     - detailed placement of synth-6 with LVT and SLVT, repair without the
       list of cells to avoid (SLVT flops, barred cells), discarded; WNS
       read without the SLVT timing views (:doc:`clock_lead`)
     - +114.4
     - 0
     - 10.8 (ideal clocks)
     - 0.100 (global placement)
     - \-
     - \-
     - \-
   * - place-5 (:doc:`slvt_and_eco`)
     - detailed placement of synth-6, repair with the list, 20.3% SLVT; WNS
       read without the SLVT timing views (:doc:`clock_lead`)
     - +84.8
     - 0
     - 10.8 (ideal clocks)
     - 0.100 (global placement)
     - \-
     - \-
     - 89,141
   * - route-5 (:doc:`slvt_and_eco`)
     - GDS of place-5 with an LVT clock tree, 17.3% SLVT; sign-off setup
       +31.6, hold -12.5 on scan inputs
     - +24.8
     - 0
     - 0 violations
     - \-
     - 0
     - 14,743
     - 104,328
   * - route-7 (:doc:`slvt_and_eco`)
     - GDS with scan buffers named without brackets, after the timing ECO
       (1,890 hold buffers), 17.0% SLVT; sign-off setup +32.3, hold +6.3
     - +24.8
     - 0
     - +6.3
     - \-
     - 0
     - 14,889
     - 106,218
   * - sign-off run 1 (:doc:`signoff_1`)
     - whole sign-off of route-7, started at commit f6a063d; FAIL on
       structure (37 unlisted unread AXI inputs) and reset crossings
     - +96.5 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, FF)
     - \-
     - 0
     - 14,889
     - 106,218
   * - synth-7 (:doc:`reset_sync`)
     - synthesis with clock-asserted reset synchronizers, bypass as a mux
     - 3 (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 79,559
   * - route-8 (:doc:`reset_sync`)
     - GDS of synth-7; sign-off crossings still fail through the bypass
       mux's consensus term
     - +26.8
     - 0
     - +6.8
     - \-
     - 0
     - \-
     - 106,515
   * - synth-8 (:doc:`reset_sync`)
     - synthesis with the unate test-mode bypass (RTL of a0153d2; ccfaae6
       gives the same netlist)
     - 2 (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 79,892
   * - route-9 (:doc:`reset_sync`)
     - GDS of synth-8, 22.6% SLVT; crossings pass
     - +37.7
     - 0
     - +6.6
     - \-
     - 0
     - 14,891
     - 108,057
   * - sign-off run 2 (:doc:`signoff_2`)
     - whole sign-off of route-9, started at a0153d2, stopped after 105
       minutes with the timing audits unfinished; electrical fails on the port
       buffer of core_rst_n, bench checks on an old testbench
     - +37.2 (sign-off, func SS)
     - 0
     - +6.5 (sign-off, FF)
     - \-
     - 0
     - 14,891
     - 108,057
   * - route-10 (:doc:`signoff_2`)
     - route-9 with the ECO's buffer at core_rst_n, at 34c9cdb
     - +37.7
     - 0
     - +6.6
     - \-
     - 0
     - \-
     - 108,058
   * - sign-off run 3 (:doc:`signoff_3`)
     - whole sign-off of route-10 at 322d5f7: SIGNOFF PASS, 28 checks
     - +35.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - \-
     - 0
     - 14,892 (sign-off)
     - \-
   * - place-6 (:doc:`clock_lead`)
     - detailed placement of synth-8 (that of route-9 to route-13), timed
       with the LVT and SLVT views
     - +35.9
     - 0
     - +10.4 (ideal clocks)
     - \-
     - \-
     - \-
     - \-
   * - route-11 (:doc:`clock_lead`)
     - route-10 with the macro clock lead (60 ps at the slow corner) and the
       frozen outline, not kept
     - +41.6
     - 0
     - +6.7
     - 3,521 tracks (global route)
     - 0
     - 14,893
     - 106,649
   * - route-12 (:doc:`clock_lead`)
     - route-11 with the lead lengthened where macro hold is short; port
       registers up to 43.8 ps from the mean, not kept
     - +25.8
     - 0
     - +6.7
     - 3,307 tracks (global route)
     - 0
     - 14,799
     - 105,714
   * - route-13 (:doc:`clock_lead`)
     - route-12 with a tap buffer in front of each macro's leaf buffer
     - +22.5
     - 0
     - +6.2
     - 3,518 tracks (global route)
     - 0
     - 14,700
     - 104,239
   * - route-14 (:doc:`route_closure`, :doc:`signoff_4`)
     - the changed RTL; chains stitched again after the tree, spare cells,
       steering blockages, global-route capacities of M4 to M7
     - +36.8 (sign-off run 4)
     - 0
     - +5.8 (FF, sign-off run 4)
     - 2 tracks (global route)
     - 0
     - 14,050
     - 98,137 (no taps or fill)
   * - sign-off run 4 (:doc:`signoff_4`)
     - whole sign-off of route-14 by make signoff at deeb2f4: SIGNOFF PASS,
       29 checks, release 1.0
     - +36.8 (sign-off)
     - 0
     - +5.8 (sign-off)
     - \-
     - 0
     - 14,050 (sign-off)
     - \-
   * - overflow-1 to overflow-12 (:doc:`route_overflow`)
     - twelve trials on route-14's netlist against its 2 tracks of
       global-route overflow, run to detailed routing or before; none kept
     - \-
     - \-
     - \-
     - 1 to 21 tracks (global route)
     - \-
     - \-
     - \-
   * - overflow-13 to overflow-15 (:doc:`route_overflow`)
     - a column between slices 1 and 2 for the scoreboard and the dispatch
       lanes, at 46 and 36 um; run to detailed routing or before
     - \-
     - \-
     - \-
     - 0 to 5 tracks (global route)
     - \-
     - \-
     - \-
   * - route-15 (:doc:`route_overflow`)
     - the 36 um column, dispatch pins over it, a port buffer at every
       switching input
     - +33.7 (sign-off slack check)
     - 0
     - +7.5 (FF, sign-off slack check)
     - 1 track (global route)
     - 0
     - \-
     - 94,506 (no taps or fill)
   * - sign-off run 5
     - whole sign-off of route-15 by make signoff at aa4384b, stopped after
       10 checks had passed and 2 did not apply (lock to crossings), when
       route-16 took its place; a first start at c0934b2 had been ended by a
       stop of the machine after 19 checks had passed, and its output was
       lost with the machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-16 (:doc:`route_overflow`, :doc:`signoff_6`)
     - route-15 with a 40 um column and slices of 77.03 um
     - +48.7 (sign-off run 6)
     - 0
     - +10.6 (FF, sign-off run 6)
     - 0 (global route)
     - 0
     - 13,942
     - 95,716 (no taps or fill)
   * - sign-off run 6 (:doc:`signoff_6`)
     - whole sign-off of route-16 by make signoff at 017543d: SIGNOFF PASS,
       29 checks, release 1.1
     - +48.7 (sign-off)
     - 0
     - +10.6 (sign-off)
     - \-
     - 0
     - 13,942 (sign-off)
     - \-
   * - sign-off run 7 (:doc:`signoff_7`)
     - whole sign-off of ECO 1 by make signoff at a7ba564: stopped without a
       verdict, 25 checks passed, the timing audits still at work
     - +36.7 (sign-off)
     - 0
     - +10.6 (sign-off)
     - \-
     - 0
     - \-
     - \-
   * - sign-off run 8
     - whole sign-off of ECO 1 by make signoff at fdaea61, ended by a stop of
       the machine about 2 hours in, with the timing audits at work; 16
       checks had passed by its log (lock to power), and its output was lost
       with the machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - sign-off run 9 (:doc:`signoff_9`)
     - whole sign-off of ECO 1 by make signoff at a1ed187: stopped without a
       verdict after 5 hours 20 minutes, 21 checks passed, mutants,
       gate-level simulation, rtl and drc still at work and the timing
       audits not started
     - +36.7 (sign-off)
     - 0
     - +10.6 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - sign-off run 10 (:doc:`signoff_10`)
     - whole sign-off of ECO 1 by make signoff at e288499: SIGNOFF PASS,
       30 checks in 3 hours 48 minutes, release 1.2
     - +36.7 (sign-off)
     - 0
     - +10.6 (sign-off)
     - \-
     - 0
     - 13,942 (sign-off)
     - \-
   * - eco1 (:doc:`eco1`)
     - ECO 1 on route-16, metal only: 37 spare cells wired, 66 nets routed
       again, no cell added, moved or removed
     - +36.7 (sign-off slack check)
     - 0
     - +10.6 (FF, sign-off slack check)
     - \-
     - 0
     - 13,942 (sign-off)
     - 95,716 (no taps or fill)
   * - route-17a (:doc:`route_17`)
     - route-16's floorplan and flow on the RTL of 48b67c4, the flag of
       ECO 1 in the main RTL
     - +31.0 (sign-off slack check)
     - 0
     - +6.9 (FF, sign-off slack check)
     - \-
     - 0
     - \-
     - \-
   * - route-17b (:doc:`route_17`)
     - the same on the RTL of e8a016b, fixes of five defects of release 1.2
     - +39.0 (sign-off slack check)
     - 0
     - +8.8 (FF, sign-off slack check)
     - \-
     - 0
     - \-
     - \-
   * - route-17c (:doc:`route_17`)
     - the same on the RTL of e62799b, with the bank pairs' slot checkpoint
       bits and the search for the first live slot
     - +43.5 (sign-off slack check)
     - 0
     - +6.4 (FF, sign-off slack check)
     - 1 track (global route)
     - 0
     - \-
     - 105,166 synthesized
   * - route-17 (:doc:`route_17`)
     - the layout of release 1.3, RTL of 38a3dec, committed at 4f994a2
     - +12.8 (sign-off slack check)
     - 0
     - +5.4 (FF, sign-off slack check)
     - 3 tracks (global route)
     - 0
     - \-
     - 104,754 synthesized
   * - sign-off run 11 (:doc:`signoff_11`)
     - whole sign-off of route-17 by make signoff at 4f994a2: SIGNOFF PASS,
       29 checks in 1 hour 37 minutes, release 1.3; make check-floorplan open
       on the starting utilization
     - +12.8 (sign-off)
     - 0
     - +5.4 (sign-off)
     - \-
     - 0
     - 16,685 (sign-off)
     - 103,460 (sign-off, buffers and ties aside)
   * - sign-off run 12 (:doc:`signoff_12`)
     - release bars on route-17 by make signoff at 02123ac: SIGNOFF PASS with
       --release, 30 checks in 1 hour 36 minutes, final DEF as in run 11;
       make check-floorplan open on the starting utilization
     - +12.8 (sign-off)
     - 0
     - +5.4 (sign-off)
     - \-
     - 0
     - 16,685 (sign-off)
     - about 103,460 (sign-off, buffers and ties aside)
   * - area-study (:doc:`area_study`)
     - synthesis only: a group-flag search for the bank pair's head jump on
       route-17's RTL, starting utilization 68.0% (route-17: 70.2%)
     - -90 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 13,315
     - 97,297
   * - synth-16 to synth-20 (:doc:`entries16`)
     - synthesis of the RTL of 69ffcbc with ENTRIES 16 to 20; starting
       utilization 62.5%, 62.8%, 63.2%, 64.8%, 65.1%
     - 1, 2, 0, 2, 1 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 10,888 at 16
     - 86,638 at 16
   * - route-18 (:doc:`entries16`)
     - route-17's floorplan and flow on the 16-entry RTL of f7a58c3, final
       DEF md5 7dcc8121
     - +31.6 (flow)
     - 0
     - +9.0 (flow)
     - 25 tracks (global route)
     - 0
     - \-
     - 86,638 synthesized
   * - sign-off run 13 (:doc:`signoff_13`)
     - whole sign-off of route-18 by make signoff at d31efbc: SIGNOFF FAIL,
       28 checks passed, rebuilt failed on route-17's committed pin files;
       the project's checks passed
     - +40.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - \-
     - 0
     - 13,730 (sign-off)
     - 85,586 (sign-off, buffers and ties aside)
   * - sign-off run 14 (:doc:`signoff_14`)
     - whole sign-off of route-18 by make signoff at a66b03c: SIGNOFF PASS,
       29 checks in 57 minutes, release 1.4; the project's checks passed
     - +40.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - \-
     - 0
     - 13,730 (sign-off)
     - 85,586 (sign-off, buffers and ties aside)
   * - sign-off run 15 (:doc:`signoff_15`)
     - release bars on route-18 by make signoff at 69cc641: SIGNOFF PASS with
       --release, 30 checks in 67 minutes, final DEF as in run 14, every
       drawn mutant caught; the project's checks passed
     - +40.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - \-
     - 0
     - 13,730 (sign-off)
     - 85,586 (sign-off, buffers and ties aside)

The hand-off views of route-13 and their checks have a record of their own
(:doc:`hand_off_views`). So do those of the layout of commit f71aedf
(:doc:`hand_off_views_f71aedf`).

CI time
-------

``make ci`` runs 18 steps. Until commit fa87fa2 it ran at most three of them
at a time (``CI_JOBS`` 3), so synthesis could wait for a slot behind the
source checks, and it judged the routed layout in one sign-off run of
placement, macros, grid, routing and slack on 4 cores. That CI took about 40
to 45 minutes, of which ``layout-ci`` took 32 and ``early`` 15, and its
critical path was the flow followed by ``layout-ci``.

Inside ``layout-ci`` the routing check runs the router's checker strip by
strip (4 strips at each of 3 tile sizes, 4 cores each, because the first
size reports markers at tile edges that the other sizes must clear), and
slack runs nine single-core timing sessions (three modes at three corners).
Sharing 4 cores, each strip waited for a wave of timing sessions to end. Now
every step starts as soon as the steps it waits for have ended, and the long
sign-off runs go as disjoint groups side by side, each with its own output
folder and cores: mutants apart from lock, design, bench and coverage, and
slack apart from placement, macros, grid and routing. The thread counts are
set in the Makefile (flow 8, routing group 4, slack 5, mutants 4, function
checks 3, early 3, equivalence 3).

Run ci-1 (commit 0fc8b37, slack on 9 cores, empty home folder) was stopped
by the memory watch after 10.3 minutes, when the nine timing sessions of
slack, about 2.5 GB each, and other work on the machine left under 8 GB free.
Its step times and the progress of the stopped runs, read from their logs,
are below. The strips of the routing check took 40 to 60 s each at a load
of 20, and the slack sessions 5.7 minutes, so ``layout-ci`` would have ended
about 15 minutes into the run. Slack has since run on 5 cores (b7d63e3).

Run ci-2 (commit 848e03b, slack on 5 cores) was stopped by the same watch
after 6.4 minutes, while another sign-off run with timing sessions of its own
shared the machine. Its flow ended at 3.9 minutes, and the routed layout's
runs had reached slack's first wave and the second strip of the routing
check.

.. list-table::
   :header-rows: 1

   * - step
     - before (min)
     - ci-1 (min)
     - ci-1, end after start (min)
     - ci-2 (min)
     - ci-3 (min, end after start)
   * - synth to final (flow)
     - 5 to 8
     - 4.5
     - 4.5
     - 3.9
     - 3.8, 3.8
   * - signoff-ci
     - \-
     - 1.4 (bench fails)
     - 1.4
     - 1.4 (bench fails)
     - 1.5 (bench fails), 1.5
   * - early
     - 15
     - stopped at 9.5 (2 of 3 audits done)
     - about 11.7 (estimate)
     - stopped at 4.8
     - 8.7, 10.3
   * - layout-ci
     - 32
     - stopped at 6.9 (slack done, routing at tile size 21.3)
     - about 15 (estimate)
     - stopped at 2.5
     - 9.6 (slack 572 s, routing 357 s, macros 207 s), 13.4
   * - equiv
     - \-
     - 2.2 (not equivalent)
     - 6.7
     - stopped
     - 2.1 (not equivalent), 6.0
   * - check-scan
     - \-
     - 4.7
     - 9.2
     - stopped
     - 0.2 (fails, see below), 4.0
   * - check-floorplan, check-vt, check-xprop-netlist
     - \-
     - 0.8, 0.0, 0.1
     - 5.2
     - 0.7, 0.0, 0.1
     - 0.8, 0.0, 0.1
   * - whole CI
     - 40 to 45
     - stopped at 10.3
     - \-
     - stopped at 6.4
     - 13.5

Run ci-3 (commit 3bd2625, slack on 5 cores, empty home folder) ran to its
end in 13.5 minutes, with at least 17 GB free throughout. Its critical path
is the flow (3.8 minutes) followed by ``layout-ci`` (9.6), in which slack's
two waves of timing sessions took 572 s and the routing check 357 s (here the
markers of the first tile size all cleared at the second, so the third size
did not run). Before, the critical path was the flow followed by the whole
``layout-ci``, about 40 minutes. The early checks took 8.7 minutes against 15.

In ci-3 ``check-scan`` failed after 0.2 minutes because ``check-floorplan``,
started beside it, traced the scan chains into ``build/scan`` at the same
time, and the shift bench read a half-written netlist. ``check-floorplan``
now waits for ``check-scan`` (8b5a623), which was not measured again.

No run shows the time of a passing bench: at these commits every
bench run fails (``reset_axi``, ``axi``, ``mbist`` and the random seeds), so
bench, coverage and mutants ended after about 85 s. Equivalence failed too (not
equivalent, 12 golden registers without partner) after 2.1 to 2.2 minutes, where
a passing proof takes longer. Both are failures of the design at these
commits, not of CI, and their times with a passing bench and proof are not
measured.

Run ci-4 (commit ca385ad, ``.ci/run`` with an empty home folder, in a fresh
clone) ran beside sign-off run 4, so it was given ``CI_JOBS=3`` and
``FLOW_THREADS=4`` in place of 16 and 8. All 18 steps passed in 18.4 minutes,
with the bench, coverage and mutants passing (``signoff-ci`` 14.2 minutes),
equivalence proved (0.7), ``layout-ci`` 10.2, ``early`` 8.7 and
``check-scan`` 6.2 after ``check-floorplan`` had waited for it. The flow took
6.7 minutes at 4 threads. Its time at the Makefile's own settings on an idle
machine, with the bench passing, was not measured.

Run ci-5 (commit 4c838ce, ``.ci/run`` with an empty home folder, in a fresh
clone, on the otherwise idle machine at the Makefile's own settings) passed
all 18 steps in 15.8 minutes. The longest step is now ``signoff-ci`` (bench,
coverage and mutants, 15.2 minutes), which starts at once, so it sets the
critical path. The flow took 5.5 minutes and ``layout-ci`` 10.3 after it,
``early`` 9.8, ``check-scan`` 5.0.

Run ci-6 (commit 8706456, ``.ci/run`` with an empty home folder, in a fresh
clone, at the Makefile's own settings) ran beside the last hour of sign-off
run 6, whose timing audits then held two cores. All 18 steps passed in 22.3
minutes (1,336 s). ``signoff-ci`` set the critical path again: the bench took
22 minutes there, against 8 in a run of sign-off's bench check alone at
commit aa4384b, since its build shared the cores with the flow, ``early`` and
``layout-ci``. The flow
took 4.2 minutes, ``layout-ci`` 9.0 and ``early`` 8.4. CI's time on an idle
machine was not measured again after ci-5.

Run ci-7 (commit 93aefc6, ``.ci/run`` with an empty home folder, in a fresh
clone, with ``CI_JOBS=4``) ran beside sign-off run 7, whose bench, mutant and
gate-level builds then shared the cores. All 21 steps passed in 26.1 minutes
(1,565 s), ECO 1's three new ones among them: its layout on route-16 (0.4
minutes), the frozen check against route-16 (2.9) and its bench on the
patched RTL (26.1), which set the critical path, since it builds a model of
its own beside ``signoff-ci``'s (20.8). Two earlier starts did not finish. One
at a7ba564 was stopped within a minute, to give that bench step 40
minutes rather than 15 (b0add81). One at b0add81 failed its ECO layout step at
once, because under CI's parallel make the ECO's pin order files wanted its
final DEF before the rule that writes it with the GDS had run (fixed in
93aefc6); it was then stopped when it and the sign-off run built their
benches at once and the machine had 10 GB left.

Run ci-9 (commit c8b34b6, ``.ci/run`` with an empty home folder, in a fresh
clone, with ``CI_JOBS=3`` and ``FLOW_THREADS=4``) ran beside sign-off run 9,
the release run of ECO 1, with a watch that would have stopped CI if less than
5 GB of memory had been left. The watch did not act. The machine had 40.7 GB
in use at its peak, at 08:24, with both runs building benches. 20 of 21 steps
passed in 44.7 minutes (2,682 s). ``signoff-ci`` failed by its 40-minute
time-out: its mutant run passed in 1,850 s, but the function run spent 24
minutes building the frozen design's bench and its bench runs were still at
work when the time ran out. This is a failure of CI at this commit and is not
counted as a pass. ECO 1's bench on the patched RTL, with the cases of
deferrals at a drain read, at a restore and behind unreserved ones, passed in
7.0 minutes (``make eco1-sim`` at 4 threads, against 26.1 in ci-7), the ECO
layout in 0.9 and its frozen check in 4.2. ``early`` took 18.5 minutes,
``layout-ci`` 21.5 and ``check-scan`` 14.3. CI's time on an idle machine at
this commit was not measured.

CI at commit ca0a035, as the project's CI recorded it, passed 20 of 21 steps
in 40.3 minutes (2,415 s) and failed in ``signoff-ci`` by its 40-minute
time-out. Its mutant run passed in 1,773 s, and the function run (lock,
design, bench, coverage) was still building the frozen design's bench when the
time ran out.

Bench build
~~~~~~~~~~~

The simulator inlines every task into the block that calls it, and the bench
ran all its tests from one ``initial`` block, so the bench top compiled as one
C++ function: 182,327 of the 182,497 lines of ECO 1's bench top, 8.7 MB for
the frozen design's. Sign-off splits its output into files and functions, but
not a coroutine of that kind, so each of its bench builds spent most of its
time on one core at -O1. Since commit e288499 each test has an ``initial``
block of its own, started once the run is set up, and the defer_drop cases
that follow ``test=redefer`` have one too. Every test is wrapped in an ``if``
to keep it in one function, because the simulator splits the top-level
statements of a long block into functions and was seen to declare a fork's
join in one and use it in the next (a C++ build error). The largest function
is now about 37,000 lines. All twelve runs of both benches print the same
lines as before, up to the simulator's run times.

====================================  ===========================  ==========================
build with sign-off's options         one test block               a block per test (e288499)
====================================  ===========================  ==========================
frozen design's bench, C++ build      1,385 s (scratch build)      141 s
ECO 1's bench, C++ build              39 to 54 min (run 9)         256 s
sign-off's bench check, whole         \-                           220 s (frozen), 312 s (ECO)
CI ``signoff-ci`` (ci-9, ci-11)       time-out at 40 min           9.5 min
====================================  ===========================  ==========================

The scratch builds ran beside each other on 4 threads each, with the
frozen design's older build sharing the machine with three others, so its
figure is high by some margin. ``make eco1-sim`` keeps its unoptimised build.

Run ci-10 (commit e288499, ``.ci/run`` with an empty home folder, in a fresh
clone, ``CI_JOBS=3`` and ``FLOW_THREADS=4``) ran beside the first hour of
sign-off run 10 and was stopped by the memory watch at 14:16, after 23
minutes, when 4.5 GB were left. Twelve steps had passed, ``signoff-ci`` among
them in 10.2 minutes. The watch stopped CI's process group, but steps that run
under a time-out have process groups of their own, and they were stopped by
hand a few minutes later. The run has no verdict. The watch now stops every
process whose folder is in the CI clone or its build folder.

Run ci-11 (commit e288499, as ci-10, with that watch) ran beside sign-off run
10 from 14:33 and passed all 21 steps in 32.1 minutes (1,924 s).
``signoff-ci`` took 9.5 minutes: bench 549 s, coverage 567 s and mutants
552 s, 50 of 51 drawn mutants caught and one set aside (a clock gate's test enable
stuck at 0), against 1,773 s for mutants at ca0a035. The critical path is now
the flow followed by ``layout-ci`` (18.4 minutes) and ``check-scan`` (15.1),
and ``early`` took 16.3. The machine had 39.7 GB in use at its peak, at 14:55.
The watch did not act. CI's time on an idle machine at this commit was not
measured.

Run ci-12 (commit a75a7cb, ``.ci/run`` with an empty home folder, in a fresh
clone, at the Makefile's own settings on the otherwise idle machine) passed
all 21 steps in 32.3 minutes (1,935 s), above the 30 minutes that CI aims at.
``signoff-ci`` took 10.3 minutes and ECO 1's bench 3.4. The critical path is
the flow (10.5 minutes to the final stage) followed by ``layout-ci`` (21.8),
and ``early`` took 20.4 beside it. The machine had 29.5 GB in use at its peak.

Run ci-13 (commit 1077955, release 1.3's RTL, ``.ci/run`` with an empty home
folder, in a fresh clone, ``CI_JOBS=3`` and ``FLOW_THREADS=4``) ran beside the
timing audits of sign-off run 11 from 05:55. Fifteen steps had passed when the
memory watch stopped it at 06:14, with 5 GB left, while ``layout-ci`` and
``check-scan`` were at work: ``signoff-ci`` in 15.9 minutes (bench, coverage
and mutants on the new bench), ``early`` in 12.2, ``equiv`` in 1.0 and the flow
to its final stage. ``check-scan`` was stopped by the watch and shows as a
failure. The run has no verdict, and CI's time at this commit was not
measured. ``layout-ci`` runs sign-off's placement, macro, grid, routing and
slack checks, which sign-off run 11 passed on the same final DEF, and ``make
check-scan`` passed on it outside CI.

Run ci-14 (commit 19c9f64, ``.ci/run`` with an empty home folder, in a fresh
clone, at the Makefile's own settings on the otherwise idle machine) passed
17 of 18 steps and ended with exit 0 in 24.5 minutes (1,472 s), within the 30
minutes that CI aims at. ``check-floorplan`` failed on the starting
utilization of 70.2%, which ``signoff/pending`` lists, so it counts as open.
ECO 1's three steps are no longer part of CI. ``signoff-ci`` took 14.8
minutes with the larger bench, ``early`` 10.7, and the critical path is the
flow (11.7 minutes to its final stage) followed by ``layout-ci`` (12.9). At
least 18.8 GB of memory were available throughout, sampled every 30 s.

Run ci-15 (commit 02123ac, ``.ci/run`` with an empty home folder, in a fresh
clone, at the Makefile's own settings on the otherwise idle machine) passed
17 of 18 steps and ended with exit 0 in 24.4 minutes (1,465 s), with
``check-floorplan`` open as ``signoff/pending`` lists. It is the first CI run
with the area study's make include, which CI does not run. ``signoff-ci``
took 14.8 minutes, ``early`` 10.9, the flow 11.9 to its final stage and
``layout-ci`` 12.4. Memory was not sampled.

Run ci-16 (commit dce2cb6, ``.ci/run`` with an empty home folder, in a fresh
clone, at the Makefile's own settings on the otherwise idle machine) passed
all 18 steps with nothing carried by ``signoff/pending`` and ended with exit
0 in 15.2 minutes (912 s). It is the first CI run at 16 entries: the flow
took 4.6 minutes to its final stage, ``signoff-ci`` 11.2, ``early`` 10.2 and
``layout-ci`` 10.7. Its mutant check caught 30 of 30 drawn mutants (one
more proved equivalent and replaced) and 20 of 20 in control logic, mutants 29 and 109 among
them, both by ``test=defer`` (run record Sign-off run 14). Memory was not
sampled.
