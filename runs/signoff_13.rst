Sign-off run 13
===============

Sign-off run 13 was the first whole sign-off of route-18, the layout of the
16-entry RTL (run record Sub-queues at 16 entries). It was started with ``make
signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` in a clean clone at commit
d31efbc at 20:28 machine time, on the otherwise idle machine. ``make signoff``
rebuilt the layout from the committed sources in about 12 minutes, with the
same final DEF as the build that route-18's figures come from (md5 7dcc8121),
and ended at 21:40.

The run gave **SIGNOFF FAIL** after 3,525 s of sign-off: 28 checks passed and
one failed. The failure was ours, not the design's. Commit d31efbc still held
route-17's pin order files, and the rebuilt check compares them with the ones
that the run writes from the rebuilt layout::

   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail doc/pins/east.txt: differs from build/pins/east.txt
   SIGNOFF FAIL bellatrix_iq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Route-18's pin files were committed at 2fa8324, and they are identical to the
ones that run 13 rebuilt. The project's own checks that ``make signoff`` runs
after sign-off all passed: scan (32 chains, the longest of 383 flops), both
four-state runs, threshold-voltage share (20.6% SLVT), floorplan (all nine
items, 62.5% from synthesis), equivalence and ``make check-views``.

Results of the checks that ran
------------------------------

Worst slack in ps, setup at each corner and hold:

=====  ==============  ==============  ==============  ============
mode   setup SS        setup TT        setup FF        hold (worst)
=====  ==============  ==============  ==============  ============
func   +40.7           +182.5          +238.3          +8.5 (FF)
mbist  +40.7           +182.5          +238.3          +8.5 (FF)
shift  +6,980.3        +7,129.5        +7,219.4        +8.5 (FF)
=====  ==============  ==============  ==============  ============

The worst setup path at the slow corner now runs in slice 1's bank pair, from
``clear_mark[13]`` to ``inflight1_ckpt``, where route-17's ran through the
sub-queue's wakeup and booking loop. The worst hold path is an AXI address
input (``s_axi_araddr[2]`` to ``read_address[0]``).

=============================  ==================  ==================
figure                         route-17 (run 11)   route-18 (run 13)
=============================  ==================  ==================
setup WNS, SS                  +12.8 ps            +40.7 ps
hold WNS, FF                   +5.4 ps             +8.5 ps
cells, sign-off's size check   103,460             85,586
cell area                      16,685 um²          13,730 um²
utilization of the core        not kept            69.9%
power, typical corner          234.3 mW            228.6 mW
static drop VDD / VSS          2.25% / 1.89%       2.24% / 1.88%
line / branch coverage         99.7% / 98.8%       99.7% / 99.1%
mutants caught                 50 of 51            29 of 30 and 19 of 20
=============================  ==================  ==================

Two mutants survived, and the bench has a case for each since commit 7edf253
(run record Sign-off run 14):

* survivor 29, bit 2 of the prefix OR in the find-first of a group of slots
  in slice 1's bank pair (``rtl/biq_bank_pair.sv``) stuck at 0. No case put
  the first live slot after a restore at the third place of a group, with the
  fourth live too.
* survivor 109, the miss-return update's step from grant poison to not ready
  in the scoreboard (``rtl/biq_scoreboard.sv``) removed. No case dispatched a
  consumer after the update while its producer still waited in the buffer.

Not run
-------

The release bars were not run. The power and IR figures rest on the
specification's estimate of the macros' power, which sign-off adds to the
power that the macros' own Liberty gives, and the macro paths on typical-only
timing views.
