source $::env(PROJECT_ROOT)/flow/eoc_top/antenna.tcl

# LAYER RESERVE
# With the gated RTL the stream buffer spread into the strip over
# partition 3, whose wires run east along the north edge to the pins at
# the north-east corner, and global routing left 7 gcell edges over on
# Metal3 and Metal5 there at the floorplan's reserve (gated_main_1). A
# region adjustment on that strip did not change those gcells' capacity,
# so Metal3 and the layers above keep less in reserve for the whole top.
# At 0.2 and 0.05 one Metal5 edge was still over.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.0
