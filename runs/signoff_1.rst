Sign-off run 1
==============

This is the first whole sign-off run, ``signoff run signoff/bellatrix_iq.toml
-j 4 --record``, started at commit f6a063d on layout route-7 (see
:doc:`slvt_and_eco`). The netlist of route-7 was synthesized from the RTL of
that commit. Two checks failed, so the verdict is FAIL, although the run had
not printed its last line when this record was written.

Results
-------

============  =======  ===================================================================
check         result   figure or cause
============  =======  ===================================================================
lock          pass
design        pass     14 of 14 items
bench         pass     eleven runs; issue_rate 4.000, issue_latency 5, dep gaps 1 and 2,
                       reinsert_latency 5, drain_cycles 260, mbist_cycles 2575
coverage      pass     3 of 3 items
mutants       pass     2 of 2 items; survivors: STATUS bit 13 (credits_returned) stuck
                       at 1, and the bank pair's full flag stuck at 0 in its write enable
drc           pass     3 of 3 items, on 74 of the die's 370 windows; 92,806 markers in 14
                       rules that stock blocks break too, not judged
gatesim       pass     22 of 22 items: every bench run, the MBIST session among them, on
                       the synthesized and the routed netlist
size          pass     78,141 logic cells in the synthesized netlist
equiv         pass     6 of 6 items, with scan_en and test_mode held at 0
rtl           pass     7 of 7 items; 45 of 47,311 compare points rest on 20,000 random cycles
structure     fail     37 unread AXI inputs not listed (see below)
crossings     fail     the raw resets reach synchronous-reset flops (see below)
placement     pass
grid          pass
macros        pass     11 of 11 items
routing       pass     no router violation, open or short
lvs           pass     7 of 7 items
parasitics    pass
electrical    pass     19 of 19 items
power         pass
ir            pass     2.18% on VDD, 1.84% on VSS, at the typical corner (0.7 V)
slack         pass     every mode and corner; the only failures were two stale rows of
                       the open-items list, which are removed
corners       pass
============  =======  ===================================================================

Slack at sign-off, in ps (worst endpoint of each report):

=====  ======  ======  ======
mode   corner  setup   hold
=====  ======  ======  ======
func   SS      96.5    33.4
func   TT      149.8   17.9
func   FF      180.3   9.0
mbist  SS      96.5    33.4
mbist  TT      149.8   17.9
mbist  FF      180.3   9.0
shift  SS      9,143   33.4
=====  ======  ======  ======

The sign-off slack run on the same layout (:doc:`slvt_and_eco`) gives the
worst port path too: setup +32.3 ps from ``defer_valid[2]`` against its
380 ps budget, and hold +6.3 ps at the fast corner.

Structure
---------

::

    fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input":
    s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[10] and 32 more

The register file decodes whole 32-bit words and has writable bits only in
bits 1:0 of byte 0, so the two low address bits, write data bits 31:2 and
byte strobes 3:1 are never read. The configuration now lists them with that
reason (commit 26c5b45). This is not yet confirmed by a run.

Reset crossings
---------------

::

    fail reset/core_rst_n: axi_rst_n to u_control.u_axi_slave.prefer_read: stage 1 of 2
    (u_control.u_axi_slave.prefer_read) must feed one flip-flop of its own clock and
    nothing else, and feeds ... and 2370 more

Both reset synchronizers assert through the asynchronous clear of their two
stages, as the plan describes, and every other flop has a synchronous reset.
The clear-to-output arc of the second stage then carries the raw reset into
the next-state logic of 3,346 core_clk and 402 axi_clk flops in mode func, so
the check sees each of them as the first stage of a new synchronizer. This is
a real reset-domain crossing: at the assertion edge those flops can go
metastable, which is harmless only because the reset is held for 8 cycles.
The fix we plan is a synchronizer that asserts on the clock as well (two
plain flops), with the AXI ready outputs gated by its output. The ready
outputs then fall at the edge where the slave's registers take the reset,
which still meets the rule that no port accepts a transfer while the logic
behind it is in reset. The RTL, the interface document and the reset runs of
the bench change with it.

Not run or not finished
-----------------------

The checks clocks, sdc, constrained, exceptions, goals, faults and record had
not finished when this record was written, 1 hour 45 minutes into the run,
with the timing audits of modes func and mbist at the slow corner still
running. Their results are unknown, and runs/signoff.csv (written by
``--record``) does not exist yet. The early run on the placed layout had
passed sdc, constrained and exceptions on the same constraints.
