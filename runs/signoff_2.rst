Sign-off run 2
==============

The second whole sign-off run judged route-9, the layout with the reset
synchronizers on the clock (:doc:`reset_sync`). It was started at commit
a0153d2 with ``signoff run signoff/bellatrix_iq.toml -j 4 --record``, before
the testbench had caught up with the new reset timing, so its bench checks ran
the old testbench. Those checks were run again at later commits with ``--only``
and their own output folders. The run was stopped after 105 minutes, with the
timing audits far from their end (see below), so it has no verdict and
``runs/signoff.csv`` was not written.

Results
-------

================ ============ ============================================================
check            result       figures and notes
================ ============ ============================================================
lock, design     pass
size             pass         78,200 of the 160,000 cells planned (sign-off's count)
structure        pass         223 unread inputs, all listed
placement, grid  pass
equiv, rtl       pass         45 of 47,311 compare points rest on random cycles (rtl)
lvs, drc         pass         DRC on 74 of 370 windows, as the deck draws them
crossings        pass         each reset reaches only the first stage of its synchronizer
macros, routing  pass
parasitics       pass
slack, corners   pass         setup +37.2 ps (func and mbist, SS), hold +6.5 ps (FF)
power, ir        pass         drop 2.18% on VDD and 1.84% on VSS, against 2.5%
electrical       fail         ``core_rst_n`` meets logic with no buffer (see below)
bench            fail         old testbench: reset_core, reset_axi and mbist expected
                              the old immediate assertion
coverage         error        the same reset_core failure
mutants          error        the same reset_core failure, with no mutant on
gatesim          fail         the same three runs, on both netlists
clocks, sdc,     not finished the timing audits of modes func and mbist had reached
constrained,                  1,106 and 452 of the 2,283 ports of their first pass
exceptions                    after about 55 minutes, when the run was stopped
goals, record    not finished
================ ============ ============================================================

Bench checks on the new testbench
---------------------------------

================================== ============ =============================================
run (output folder)                commit       result
================================== ============ =============================================
``--only bench,coverage,mutants``  ccfaae6      pass: bench 15 of 15, coverage 3 of 3,
(s2-bench)                                      mutants 2 of 2
``--only gatesim`` (s2-gatesim)    ccfaae6      pass: 22 of 22 on route-9's netlists
``--only bench,coverage,mutants``  eb9b036      pass: bench 15 of 15, coverage 99.76% of
(s2-bench2)                                     lines and 99.65% of branches, mutants 93.3%
                                                (control logic 100%)
================================== ============ =============================================

The mutant survivors are the two of run 1: ``credits_returned`` stuck at 1
(STATUS bit 13, which the interface lets no read see at 0) and the bank pair's
``full`` flag in its write enable.

Port buffer of core_rst_n
-------------------------

Placement buffers every input port, and the setup repair after detailed
placement then removed 3,278 buffers, the one of ``core_rst_n`` among them. The
pin then met its synchronizer's first flop and the test-mode gate directly::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The routed ECO now gives a buffer to each input port that meets a flop or a
gate. On route-9's routed database it added exactly one, at ``core_rst_n``,
with the flow's setup at +37.7 ps and hold at +6.6 ps afterwards (route-10).
Sign-off on route-10 with ``--only electrical,slack,routing`` (own output
folder, commit 34c9cdb's ECO script) passed all three:

================ ========================= =========================
figure           route-9 (run 2)           route-10 (``--only``)
================ ========================= =========================
electrical       18 of 19 (port_buffers)   19 of 19
setup slack      +37.2 ps                  +35.0 ps
hold slack       +6.5 ps                   +6.5 ps
routing          6 of 6                    6 of 6
================ ========================= =========================

The timing audits
-----------------

Before the run was stopped, the audits of modes func and mbist had listed the
reset pins as inputs with no input delay and the first stages of both reset
synchronizers as unconstrained endpoints, in their pass without the
exceptions. The constraints bound both pins by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, as the check asks for
asynchronous inputs. The early run (``make early``, on the placed DEF of
route-9 and route-10) passed sdc, constrained and exceptions in every mode, with
the note "timed by set_max_delay alone, with no port budget: axi_rst_n,
core_rst_n". It traces the bits of a bus together, so it took 14 minutes. The
whole run's verdict on these checks is still to come.

The checks clocks, sdc, constrained and exceptions rest on one audit a mode, in
which the timer traces each port alone, once before and once after the
exceptions. With 2,283 ports and 108,000 cells, one trace takes one to three
seconds at the slow corner, and mode mbist is slower still. In a run of these
four checks alone on route-7 (``--only``, stopped after two hours), the first
pass of mode func took about 50 minutes and the second had reached 1,007 ports
after another 40. Together with the rest of the checks, a whole run takes about
four hours, so it has to start early in a session to end within it.
