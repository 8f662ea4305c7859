Bellatrix-IQ integration notes
==============================

Bellatrix-IQ is delivered as one routed hard block for each core, so the chip
carries 64 instances. It fills a strip between rename to the north and register
read and execution to the south, with the retire unit at its east end and the
chip's control bus and test access at its west end. These notes are for the
chip team. The port behaviour is specified in the interface document
(Bellatrix-IQ interface), and the design in the specification.

Neighbours
----------

Each neighbour has rules of its own to keep, and the block does not check them.
They are listed in the interface document, section Rules for the neighbours.
In short, rename shares ``core_rst_n`` with the block and spends only the
credits it is given. Execution returns every poisoned op once, in issue order,
and sends nothing for ops that a restore has cancelled. The retire unit reports
a miss only after the load's clean result has been broadcast, and restores both
checkpoints by raising both bits together. The outcome wherever two requests
meet is in section Where requests meet of the same document.

Pins
----

Every input is registered next to its pin and every output leaves from a
register, so the chip sees the block one register deep on every edge.

=====  =====  ==============================================================================
Edge   Pins   Order
=====  =====  ==============================================================================
north  670    dispatch lane i and ``credit_count`` for sub-queue i above slice i, slices 0
              to 3 from west to east, and ``core_clk`` and ``core_rst_n`` in the middle
south  1,428  ``issue_*`` and ``defer_*`` for port i under slice i, and ``load_*`` in the
              middle
east   3      ``ret_restore[1:0]``, ``ret_miss``
west   182    ``s_axi_*``, ``axi_clk`` and ``axi_rst_n`` in the northern half, ``scan_*``,
              ``test_mode``, ``mbist_done`` and ``mbist_fail`` in the southern half
=====  =====  ==============================================================================

The exact pin order and layers are those of the block's LEF, which the
pin-placement script of the layout writes by query. Signals use M1 to M7 inside
the block. M8 and M9 carry the chip's power straps across it.

Clocks
------

``core_clk`` enters at the middle of the north edge and ``axi_clk`` at the west
end. ``axi_clk`` must be the chip's divide-by-two of ``core_clk``, edge aligned,
with its rising edges on every other rising edge of ``core_clk``, and the two
must be balanced to each other at the block's pins. Inside, the axi_clk tree is
built to the core_clk tree's latency at the registers that cross between the
domains, so the crossing is timed as ordinary synchronous paths. In the routed
block (route-13, with the flow's extracted parasitics) the core_clk tree
reaches its flops in 287 to 336 ps at the slow corner (mean 308 ps) and in 170
to 207 ps at the fast corner, and eight buffers at the axi_clk root bring that
tree to 298 to 300 ps. The macros' clock pins lead their collar registers by 49
to 104 ps at the slow corner and by 31 to 66 ps at the fast corner.

The port budgets count from the mean clock arrival at the block's registers. The
arcs of the Liberty view include the block's own clock latency, so the chip
times the ports from the block's clock pins and balances those pins against the
neighbours' registers. Scan
shift runs both clocks at 10 ns.

Resets and test
---------------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside, on its clock, so the block enters and leaves reset two
clock edges after the pin changes. Each must be held low for at least 8 cycles
of its own clock with the clock running. The effect of each reset alone is in the interface
document, section Resets.

The block has 32 scan chains of at most 500 flops, ``scan_in[i]`` to
``scan_out[i]``, with the axi_clk flops alone on chain 31. In shift,
``scan_en`` and ``test_mode`` are 1, and the reset pins assert reset directly.
In every other use both are 0. The chain lengths come with the layout's run
record.

MBIST is run over the AXI4-Lite slave. The register map, the fail-map index of
each macro and the responses are in the interface document, sections AXI4-Lite
and MBIST registers. A session is started with rename and execution idle.
Rename must drop the credits it holds when the session starts, because the block
returns the full set of credits again when the session ends. ``mbist_done`` and ``mbist_fail`` carry the result
to a test controller that does not use the bus. A session takes 2,575 core
cycles.

Hand-off views
--------------

``make views`` writes the views from the routed database into the build
folder's ``flow/views``.

=========  ==========================================================================
View       Notes
=========  ==========================================================================
GDS        the routed block with the macros merged in, and its DEF
LEF        abstract with pins on their layers, obstructions on the routing layers
           and the M9 supply pins
Liberty    one timing model for the slow corner and one for the fast corner. Arcs
           through the SRAM macros are estimates, because the macros have a
           typical-only view, which sign-off derates by 10% at every corner
netlist    the routed gate-level netlist, with the macros as instances
SPEF       parasitics of the routed block at the slow and the fast corner
SDC        the constraints of mode func as the timer read them. The constraints of
           every mode (func, mbist, shift) are in the repository
=========  ==========================================================================

The power figures are estimates too. The macros are taken at 3 mW for each
fakeram7_128x64 and 2 mW for each fakeregfile_32x46 at 1.05 GHz, 88 mW in all.
The logic is estimated at 60 to 100 mW, from the activity of the testbench's
workload run.

Power
-----

The block's supply pins are its M9 straps, which join the chip's M8 and M9
straps at the chip's pitch. Below them the block has M7 straps, M5 and M6 straps
over the whole core and M1 rails.

The requirements hold static IR drop to 2.5% of the supply on each rail, from
the chip's bumps to every cell. In a hierarchy the drops of the levels add, so
that budget is shared between them. The block takes 1.5%, measured from its M9
supply pins to every cell and macro pin, and the chip keeps 1.0% for its grid
from the bumps to the block's M9 straps. At 0.63 V, the supply of the slow
corner, that is 9.5 mV for the block and 6.3 mV for the chip on each rail. The
block's sign-off applies the locked 2.5% limit, and the block's own 1.5% share
is the tighter bar that the chip relies on.

Neither is met yet. The first routed block reads 56.5 mV on VDD and 48.1 mV on
VSS, about 9%, in the flow's own estimate with the supplies fed at the M9
straps (run record Routed block at ENTRIES 29). Sign-off has not analysed it,
and the grid needs denser upper straps or wider rails.
