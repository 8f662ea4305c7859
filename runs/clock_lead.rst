Macro clock lead, frozen outline and placement timing
=====================================================

These runs build the macros' clock lead of the specification (section
Floorplan and clocking, and design review finding 14) and pin the outline
that was fixed at RTL freeze. They start from the placement of synth-8, which
route-9 and route-10 have too (the placed DEF is byte-identical). Figures are
the flow's own, at the slow corner for setup and the fast corner for hold,
with the flow's extracted parasitics, unless a line says sign-off.

Placement timing with both flavours
-----------------------------------

The make include's Liberty lists for timing reports and the hand-off views
named the LVT and RVT libraries, while the layout uses LVT and SLVT. The
placement reports from place-4 on therefore timed every SLVT cell as a cell
without a timing view: their figures (+114.4 and +84.8 ps in the runs table)
are too good, and the hand-off Liberty views written before this change lack
the delay of every SLVT cell on a path. The lists now name LVT and SLVT. The
flow's own stages were never affected: they read the libraries from the
layout configuration.

The placement of synth-8 (place-6), timed again with both flavours, has a WNS
of +35.9 ps in modes func and mbist, +6,961 ps in mode shift, no negative
slack, and hold +10.4 ps with ideal clocks (``make place-report``).

Restore and miss return
-----------------------

Design review finding 13 moved the restore and miss-return registers so that
each crosses the strip from the east edge to a register in each slice, and is
used a cycle later. The placement report now lists these paths. In place-6 the
worst of them runs from ``u_checkpoint.miss_east`` to slice 0's
``miss_apply``, about 300 um, through a NOR gate and four repair buffers and
inverters:
arrival 415.9 ps, slack +462.6 ps at the slow corner with ideal clocks. All
twelve end in the slices with +462.6 to +730.8 ps.

Macro clock lead
----------------

The tree builder gives each of the 40 macro clock pins (24 bank macros with
one clock, 8 payload register files with a read and a write clock) a leaf
buffer of its own, placed near the collar registers. In route-10 each pin sat
between 10 ps ahead of and 10 ps behind its collar registers at the slow
corner, and hold repair padded the macro inputs.

``flow/macro_clock.tcl`` runs after the tree, before timing repair. For each
pin it walks up the tree from the leaf buffer's input net through the buffers
that feed it, and picks the net whose arrival is estimated to bring the pin
closest to 60 ps ahead of the mean arrival at its collar registers. Three
rounds measure the lead and step a pin that is more than 10 ps off one net up
or down; each pin keeps the net that came closest. Then, while the worst hold
slack over the inputs that a pin times is under 15 ps before hold repair, the
pin moves one net further up, as long as the worst setup slack over those
inputs stays above 150 ps (design review finding 14).

Three versions were routed:

- Route-11 moved the leaf buffer's own input to the chosen net, without the
  lengthening.
- Route-12 added the lengthening. It hung five leaf buffers, with the long
  wires to their macros, on nets of the third level of the tree, which slowed
  every register below them. The flops spread to 292 to 359 ps, and 145
  registers on port paths stood more than 30 ps from the mean arrival (up to
  +43.8 ps), against the specification's 30 ps. It was not kept.
- Route-13, the committed flow, puts a tap buffer (BUFx4) in front of each
  leaf buffer, next to the driver of the chosen net, so that the tree's net
  sees one small input and the tap drives the long wire. The clock port's own
  net is no candidate. Lengthening took two rounds (13 pins, then 3). Two
  register-file clock pins reached the net below the root buffer with their
  hold slack still under 15 ps, which hold repair then met.

=================================== ========== ========== ========== ==========
figure                              route-10   route-11   route-12   route-13
=================================== ========== ========== ========== ==========
lead, slow corner (ps)              -10 to +10 +58 to +82 +54 to +124 +49 to +104
lead, fast corner (ps)              about 0    from +30.5 +25 to +75 +31 to +66
worst macro-pin hold, fast (ps)     +10.5      +13.5      +14.1      +16.0
core_clk flops, slow (ps)           294 to 340 not read   292 to 359 287 to 336
port registers off the mean, slow   -15 to +31 not read   -23 to +44 -21 to +23
hold buffers at the tree stage      10,475     8,536      8,622      8,049
hold buffers in the final netlist   15,672     not read   13,426     12,751
setup WNS after the ECO (ps)        +37.7      +41.6      +25.8      +22.5
hold WNS after the ECO (ps)         +6.6       +6.7       +6.7       +6.2
cells (no taps or fill)             108,058    106,649    105,714    104,239
standard-cell area (um2)            14,891     14,893     14,799     14,700
SLVT share                          22.6%      23.5%      22.7%      20.0%
global-route overflow (tracks)      2,910      3,521      3,307      3,518
router DRC                          0          0          0          0
=================================== ========== ========== ========== ==========

The leads, the macro-pin hold, the flop and port-register arrivals (against
the mean over all core_clk flops) were read from each run's final database
and the flow's extracted parasitics, in the flow's STA, not sign-off's. The
setup figures are the routed ECO's. Read the same way as the others, route-13's
worst core_clk setup path has +30.6 ps, against +39.5 ps in route-10: a slice
3 load-bus tag into the booking register ``grant_wait``.

The global router ends every one of these runs with overflow against its
reduced capacities (2,910 to 3,521 tracks, all but two of them horizontal,
most on M6 over the bank stacks of slices 1 and 2), with no gcell edge short
of real tracks, and detailed routing then finishes with no violation.

A trial on the static drop
--------------------------

Sign-off run 3 on route-10 read its worst drop, 15.2 mV on VDD (2.18%), at
the pins of the payload register files, while the worst standard cell read
9.6 mV (1.37%). A trial on route-12 gave the register files M6 straps of their
own every 2.16 um and M5 straps of 0.216 um in place of 0.12 um. The flow's
own analysis then read 14.7 mV on VDD (against 13.0 mV) and 9.8 mV on VSS
(against 13.6 mV), and setup fell to +3.9 ps. It was not kept, and the cause
of the VDD result was not found.

Frozen outline
--------------

The floorplan script took the outline from the synthesized cell area each
run. It now takes the outline fixed at RTL freeze from the layout
configuration (core 366.120 x 91.530 um), checks that it lies on whole sites
and rows, and still prints what the formula would give. The floorplan DEF of
route-11 to route-13 is byte-identical to route-10's.

Checks on route-13
------------------

check-scan (32 chains, longest 470 flops), check-vt (SLVT 20.0% of 104,207
cells), check-floorplan (9 of 9 items), ``make equiv`` (the routed netlist
equal to the RTL, exit 0) and the four-state run of the routed netlist pass.
A sign-off run of single checks (``--only``, output folder s3-route13) passed
placement, size, design, structure, grid, lvs, macros, equiv, parasitics,
electrical (19 of 19), slack (54 of 54), corners, routing, power, ir, gatesim
(22 of 22) and drc: setup +30.1 ps at the slow corner (``defer_valid[3]``
into slice 3's ``end_mark[8]``), hold +6.0 ps at the fast corner, drop 2.18%
on VDD and 1.84% on VSS, 234.0 mW. Its timing audits were not run (see
:doc:`signoff_3`). CI's steps, run with an empty home folder in a fresh clone
of the flow's commit, passed 17 of 17 in about 40 minutes, and the final DEF that CI
built is byte-identical to route-13's.
