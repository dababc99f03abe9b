# Metal2 and Metal3 carry most pin access, so they are derated most
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay off Metal2, where pin access crowds them into detours
# that the tree builder's estimate does not see
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)
