Hand-off views of route-13
==========================

``make views`` and ``make check-views`` were run on route-13 (final DEF md5
3715e608), two threads, in about five minutes and one minute.

Timing models without wires
---------------------------

The views script used to extract the parasitics, write the SPEF and then write
the timing models. The timer sees an extraction only once the SPEF is read
back, so those models were written with no wire delay at all. The new model
check caught it: a model written that way, timed in a chip top, read up to
452 ps away from the flat block.

::

    nospef: worst hold difference -402.19 ps at scan_out[25] (flat 426.84, model 24.65)
    nospef: worst setup difference +452.40 ps at scan_out[25] (flat 137.23, model 589.63)
    nospef: FAIL credit_count[0] hold: flat 110.64, model -6.78 ps

Each model session now reads the SPEF back before it writes the model, and each
corner and mode has a session of its own.

A first top without derates read every output about 20 ps better in the model
than in the flat block, at both setup and hold. The models' delay arcs carry no
derate, while their check arcs already hold the block's own derated paths, so
the chip top applies the 5% derates that the chip will, and the outputs then
agree.

=====================================  ===========  ==========
worst model minus flat slack (ps)      before       after
=====================================  ===========  ==========
setup, slow, mode func                 +452.40      -0.64
hold, slow, mode func                  -402.19      -0.70
setup, fast, mode func                 not run      -0.38
hold, fast, mode func                  not run      -0.32
=====================================  ===========  ==========

Mode mbist gives the same worst differences, over 2,756 port slacks against
4,108 in func. The clock and reset pins are left out of the comparison, for the
reasons in the integration notes (section Hand-off views). A model written
from the constraints with the port drivers came out equal to the one without
them, to rounding, so that trap did not show in this timer. The models are
still written without the drivers.

Abstract
--------

The router's abstract blocks every layer it finds over the whole block, M8 and
M9 included, which would leave the chip no room for its straps over the block
and would cover the supply pins. The abstract now blocks M1 to M7 over the
whole block, M8 only at the block's 17 M8 straps, and nothing on M9, where the
17 VDD and 17 VSS pins lie.

Checks and how they failed
--------------------------

======================  ==============================================  =====================================
check                   on route-13                                     seen to fail on
======================  ==============================================  =====================================
timing model            pass: 4,108 (func) and 2,756 (mbist) port       the model without wires (above); the
                        slacks a corner within 2 ps                     slow model timed as the fast one
                                                                        (hold 296 ps optimistic)
abstract                pass: 2,283 pins (670, 1,428, 3, 182), 17 M8    the router's abstract (M8 and M9
                        straps, 17 and 17 M9 supply shapes              blocked); one pin moved by one track
netlist                 pass: SHA-256 c645eb8f of the proved and        a netlist written from the clock-tree
                        simulated netlist                               DEF
SPEF                    pass: 107,818 of 107,818 nets in each corner    a SPEF with one D_NET taken out
pin order               sign-off ``--only rebuilt``: 4 of 4 pass        not tried; the check is sign-off's
register map            ``make check-registers``: 11 registers agree    the interface table with MBIST_CYCLES
                                                                        at 0x10C; the map with the CONTROL
                                                                        reset changed
======================  ==============================================  =====================================

The netlist check rests on ``make equiv`` (exit 0 on the final DEF) and ``make
check-xprop-netlist`` (four-state run passed), both run in the same
build. The testbench's axi and mbist runs pass with the generated register
package (MBIST_CYCLES 2,575). A session of the flat block found no port path
that starts or ends at a macro pin, which is why no typical model is written.
