First clock tree and routing
============================

This run took the placement of the committed RTL at ``ENTRIES`` 32 (the
netlist after the re-insertion rework, whose placement read -81.6 ps) through
the clock tree, timing repair against the constraints read again, global and
detailed routing. It found the two problems below, which the next run
addresses.

Clock tree
----------

The tree builder made 1,206 buffers in eight levels for the 14,606 core_clk
sinks, and 6 buffers in two levels for the 70 axi_clk sinks. It took 194 s
with the repair. At the slow corner with estimated wires:

=========== ================== ==============================
clock       register latency   skew (with uncertainty, CRPR)
=========== ================== ==============================
core_clk    216 to 373 ps      177 ps
axi_clk     69 to 85 ps        36 ps
=========== ================== ==============================

The axi_clk tree is about 200 ps shorter than the core_clk tree, where the
specification asks for the two to be balanced at the registers that cross
between them. This is not done yet, and the crossing registers pay for it
with hold buffers.

After the constraints were read again with the tree built, repair reached a
setup WNS of -89.9 ps and TNS of -7,269 ps (the wakeup and select loop again),
and a hold WNS of +1.7 ps against a margin of 15 ps. That took 8,582 hold
buffers, which is 8% more cells:

================================== ========
hold buffers in front of           count
================================== ========
scan inputs (SI) of scan flops     4,418
data inputs of flops               1,054
other logic                        944
fakeram7_128x64 pins               277
fakeregfile_32x46 pins             63
================================== ========

Half of them sit on the shift paths, where one scan flop feeds the next with
no logic between and the skew between neighbouring leaves exceeds the hold
time plus the margin. The margin has since been set to 6 ps, the share that
timing across a parent level takes. Chains ordered by clock-tree leaf would
need fewer, but they are stitched before the tree exists.

Routing
-------

Global routing took 180 s and detailed routing 122 s on 4 threads. Global
routing ended with an overflow of 1,463 tracks on 1,416 gcell edges, and
setup repair at global route read -92.3 ps. Detailed routing left 16
violations after 18 rounds, all of them M4 spacing at a macro pin:

::

    violation type: Metal Spacing
      srcs: net:_015069_ inst:g_slice\[0\].u_slice.u_bank_pair.g_bank\[0\].g_stack\[2\].u_ram.u_macro
      bbox = (31.7620, 36.7200) - (31.7860, 36.7680) on Layer M4

Every one lies at the seam between two abutted macros of a stack, where the
top pin of the lower macro and the bottom pin of the upper one stand closer
than the M4 spacing. The macros of a stack now stand one 2.16 um grid step
apart.

=================== ============== ==============
figure              this run       next run
=================== ============== ==============
stack gap           0              2.16 um
hold margin         15 ps          6 ps
router violations   16             see the table
=================== ============== ==============
