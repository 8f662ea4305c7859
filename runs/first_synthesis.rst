First synthesis of the whole block
==================================

This is the first synthesis of ``bellatrix_iq`` with every unit in, at
``ENTRIES`` 32, against the constraints of mode flow (slow corner, 952 ps,
30 ps uncertainty, 5% derate, 10% on the macros). Its purpose is the cell
and flop count from which ``ENTRIES`` is set, and a check of the scan budget.

At the time of this run the sources did not compile: the package declared the
MBIST bus field ``checker``, while the collars, the bank pairs and the
controller read ``checkerboard``. For this run the field was renamed in a copy
of the package outside the repository, and nothing else was changed. The
package has since taken the name ``checkerboard``.

Counts
------

The flat netlist has 82,812 cells (32 of them macros) and 15,412 registers,
with 11,708 um2 of standard cells. The registers are 15,408 flops that become
scan flops and the four reset synchronizer stages. The flat build merges
logic across the unit borders, so the units below were counted in a second
build that kept each unit whole. That build is 7% larger (88,760 cells), and
its shares are the useful part.

============================== ======== ================= =================
unit                           count    flops (flat)      cells (kept whole)
============================== ======== ================= =================
sub-queue                      4        2,019 each        12,444 each
re-insertion queue             4        1,047 each        2,737 on average
bank pair                      4        371 each          2,532 on average
slice bus and port registers   4        70 each           166 on average
scoreboard                     1        552               13,216
dispatch                       1        520               2,209
register file, AXI, MBIST      1        281               1,704
checkpoint control             1        6                 18
top and synchronizers          1        4                 100
total                                   15,412            88,760
============================== ======== ================= =================

The four sub-queues hold 56% of the cells and 52% of the flops. Against the
specification's unit estimates the sub-queue is 8% larger (2,019 flops
against 1,850) and the scoreboard 10% larger in cells.

Scan
----

Of the 15,408 scan flops, 68 are in the AXI slave on ``axi_clk`` and go on
chain 31. The other 15,340 fill chains 0 to 30 at 495 flops each, against a
limit of 500. That leaves 160 places, so every flop added at ``ENTRIES`` 32
comes out of a 1% margin.

A second flat build (synth-2) changed two things: the flops are held to LVT,
and ``test_mode`` is untimed in mode flow (see below). It has 84,929 cells
and 11,874 um2, and meets 952 ps by its own estimate, having spent the cells
that the first build had given up on.

ENTRIES
-------

The sub-queue is the only unit that grows fast with ``ENTRIES`` (each entry
holds its tags, state and a row and column of the age matrix). Taking its
share per entry from the table (about 390 cells and 63 flops, scaled by the
flat build's 0.93) and starting from synth-2, which is what ``make synth``
now builds, the block comes to:

======== =============== ============= =====================
ENTRIES  cells (flat)    scan flops    core_clk flops/chain
======== =============== ============= =====================
32       84,929 (built)  15,408        495
31       about 83,500    about 15,160  about 487
30       about 82,000    about 14,900  about 479
29       about 80,600    about 14,650  about 471
28       about 79,100    about 14,400  about 463
======== =============== ============= =====================

An ``ENTRIES`` of 29 comes nearest the 80,000-cell estimate, with a scan
margin of 6%, and 28 is the nearest below it. Buffering, repair and the
clock tree will add roughly 15 to 20% in layout (an expectation, not yet
measured), which keeps every value above within the 110,000 cells that
sign-off fits. The figures below 32 are projections, not builds.

Timing estimate
---------------

synth-1 missed 952 ps by 123 ps by its estimate of the layout. Its latest
path ran from ``test_mode`` through the AXI reset bypass to ``s_axi_bvalid``,
a path that no sign-off mode has, because each of them holds ``test_mode``.
The constraints of mode flow now leave ``test_mode`` untimed. In synth-2 the
latest path is in the broadcast booking of sub-queue 0, from
``u_booking.delay1_valid`` to ``u_booking.grant_dest[3]``, inside the wakeup
and select loop.

Commands
--------

Both flat builds are ``make synth`` (``tools/synth.tcl``), synth-1 before
the two changes above. The unit counts come from the same script with
``set_keep_hierarchy`` on the units and effort medium.
