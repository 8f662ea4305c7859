Reset synchronizers on the clock
================================

Sign-off run 1 failed its crossing check on both resets. These runs changed
the reset synchronizers twice and took the block through the whole flow each
time. Figures are the flow's own at the slow corner unless a line says
sign-off.

Cause
-----

In run 1 the synchronizers had an asynchronous clear and a test-mode bypass
written as a mux (``test_mode ? rst_n : stage2``). We first read the failure as
the clear-to-output arc of the second stage, which carries the raw pin into the
next-state logic of every synchronous-reset flop between clock edges. Route-8
made both stages plain flops, so the domain's reset asserts and releases at the
second clock edge after the pin changes, and kept them out of the scan chains.

The crossing check on route-8 (``--only crossings,structure``) still found
``core_rst_n`` at 1,780 core_clk flops in mode func, while ``axi_rst_n`` now
reached only its first stage. The netlist showed why. Synthesis had mapped the
core synchronizer's bypass mux to one OA222 cell that carries the consensus term
``(!rst_n | !stage2)``::

    OA222x2_ASAP7_75t_SL _088016_ (.A1(net12121), .A2(_022782_),
        .B1(net12120), .B2(_012822_), .C1(_022782_), .C2(_012822_), ...

The term is logically redundant, but it leaves the pin a structural path that
``test_mode`` at 0 does not block. Route-9 writes the bypass as
``stage2 & (rst_n | !test_mode)``. The pin enters once and unate, so no
consensus term can appear. In test mode the pin now only asserts the reset
directly, and the release still comes through the two stages. The interface
and the specification state the new assertion edges (A1 to A3 on core_clk, B1
to B3 on axi_clk), and the testbench's reset runs follow them.

Results
-------

The crossing check on route-9 passed in modes func and mbist, with
``axi_rst_n`` and ``core_rst_n`` each reaching only the first stage of its own
synchronizer. Structure passed too, with the AXI address, data and strobe bits
that the register map leaves unused listed as unread inputs.

================================ ================== ================== ==================
figure                           route-7            route-8            route-9
================================ ================== ================== ==================
synthesized cells                79,623             79,559             79,892
routed setup WNS / TNS (flow)    +24.8 / 0          +26.8 / 0          +37.7 / 0
routed hold WNS (flow)           +6.3               +6.8               +6.6
router violations                0                  0                  0
cells (no taps or fill)          106,218            106,515            108,057
standard-cell area               14,889 um2         not kept           14,891 um2
SLVT share of cells              17.0%              15.7%              22.6%
scan chains, longest             32, 470            32, 470            32, 470
crossings (sign-off)             fail               fail               pass
================================ ================== ================== ==================

The rise in SLVT from route-8 to route-9 comes from the repair, not from the
bypass, which is one cell. The ECO after routing added 1,872 hold buffers in
route-9. ``make check-scan``, ``check-vt``, ``check-floorplan``, ``equiv`` and
the netlist's four-state run passed on both layouts.

Not checked
-----------

Route-8 was not taken further than the crossing check, so it has no sign-off
timing. The old immediate assertion is gone, so a reset now needs a running
clock for two edges before the block stops taking inputs, which the interface
states.
