# Global-route capacities per layer

# The platform takes a quarter off every routing layer, which suits M2 and M3,
# where the cell pins are reached. M4 and M6 hold no cell pin (the macros' M4
# pins lie inside their own obstruction), and M6 is the only horizontal layer
# over the bank stacks. The router rounds each gcell edge down to whole
# tracks, so a quarter cost M6 a third of its free tracks (8 or 9 to an edge
# of 0.57 um) and M4 3 of its 11 or 12. These shares keep one track an edge
# for vias. Route-13's detailed routing filled M6 and M4 edges over and
# beside the slice 2 stacks to the last track, with no violation.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10
