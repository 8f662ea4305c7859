# Global-route capacities per layer

# The platform takes a quarter off every routing layer, which suits M2 and M3,
# where the cell pins are reached. M4 and M6 hold no cell pin (the macros' M4
# pins lie inside their own obstruction). The router rounds each gcell edge
# down to whole tracks, so a quarter cost M4 3 of its 11 or 12 tracks. Its
# share keeps one track an edge for vias.
set_global_routing_layer_adjustment M4 0.05

# M6 is the only horizontal layer over the bank stacks, and every east-west
# bus between the slices crosses them there. With any share above nothing the
# router keeps 8 of the 9 tracks of an edge, and M6 over the slice 2 stacks
# then overflowed by one track on 27 edges. M6 keeps its full capacity,
# because detailed routing at that placement put a wire on all 9 tracks of 19
# gcell rows over the slice 2 stack without a violation.
set_global_routing_layer_adjustment M6 0.0

# M5 and M7 hold no cell pin either, and the vias they need between the
# horizontal layers already have their tracks kept on M4 and M6. They keep
# their full capacity: at 0.15, single tracks still overflowed on them south
# of the sub-queues and in the collar channels of slices 1 and 2.
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0
