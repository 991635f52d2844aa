# The stream's column east of partition 3 is 100 um wide and carries the
# output stages' buses up to the north-east corner. With the partition's
# adjustments (0.65, 0.5, 0.15) global routing overflowed there by 3,071
# gcell edges, mostly on Metal3, so the top keeps less in reserve.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

# Clock nets keep to Metal4 and up, so that every horizontal run of the
# trunk and the register tree lies on Metal5. Free to take Metal3 as well,
# the trunk's east arm ran 1 mm on Metal5 and the west arm half on Metal3,
# and the pins came out 0.1 ns apart.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal4-$::env(MAX_ROUTING_LAYER)
