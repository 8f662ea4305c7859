# Clock wires are estimated as routed on M5, as the router takes them, so the
# tree is balanced on the delays it will have after routing.
set_wire_rc -clock -layer M5

# spare cells, placed before the tree so that the spare flops get a leaf
source $::env(BIQ_FLOW)/spares.tcl
