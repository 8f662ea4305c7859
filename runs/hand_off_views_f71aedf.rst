Hand-off views of the layout of commit f71aedf
==============================================

``make check-views`` failed on the layout after route-13 with two kinds of
fault. Neither was in the views themselves.

Abstract against stale pin order files
--------------------------------------

The abstract check reported 2,013 pins whose LEF offset differed from the pin
order file by 2 to 6 um::

    check_abstract: FAIL pin defer_uop[100]: LEF south M5 38.700, pin order file ('south', 'M5', 35436)

The final DEF places that pin at ``PLACED ( 38700 42 ) N`` with the rectangle
``( -12 -42 ) ( 12 42 )``, so its centre is at 38.700 um. The LEF gives
``RECT 38.688 0 38.712 0.084``, the same centre, and ``scripts/pin_order.py``
run on that DEF writes 38.700 as well. Die and core origins, the centre of the
rectangle and the orientation were all handled alike on both sides. The check
was reading the committed ``doc/pins``, which came from route-13, although its
make goal had just rebuilt ``build/pins`` from the same DEF. Placement orders
the pins inside each region afresh for every netlist, and the RTL has changed
since route-13. The check now reads ``build/pins``, and ``doc/pins`` was
rebuilt from this layout. Sign-off keeps comparing the committed copies with
rebuilt ones.

SPEF without four clock nets
----------------------------

Each SPEF of the earlier layout lacked four nets of the DEF::

    - clknet_6_14__f_core_clk ( clkbuf_6_14__f_core_clk Y ) + USE CLOCK ;

These four level-6 buffers of the core_clk tree drove nothing, already in the
clock-tree DEF, so their nets had one connection and no wire, and the
extractor wrote no D_NET for them (99,982 of 99,986 nets extracted). The check
now leaves out nets with one connection and no wire and lists those that a
SPEF lacks. The layout of f71aedf has no such clock net (its 223 nets of that
kind are unread input ports, each of which has a D_NET).

Results
-------

``make views`` took 55 s and ``make check-views`` 21 s with three threads.
``make equiv`` passed on the final DEF in 39 s (EQUIVALENT, exit 0) and the
four-state netlist simulation passed, so the netlist item holds.

=================================  ===================  ==================
item                               earlier layout       f71aedf
=================================  ===================  ==================
abstract                           2,013 faults         pass, 2,283 pins
SPEF nets missing, each corner     4                    0 of 101,241
netlist proved and simulated       no proof             pass (3b09ccc6)
timing model, worst difference     -0.83 ps setup,      -0.66 ps setup,
                                   -0.57 ps hold        -0.56 ps hold
check-views                        FAIL                 PASS
=================================  ===================  ==================

Each changed check was seen to fail on a bad input: the abstract against the
route-13 pin order files (2,011 faults on this layout), and the earlier slow
SPEF with the D_NET of the routed two-pin clock net
``clknet_2_0__f__016630_`` removed (``lacks 1 nets``).

Sign-off itself was not run on this layout, and the figures of the
integration notes are still route-13's.
