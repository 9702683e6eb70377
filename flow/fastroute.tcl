# Global route layers

# Reserve the same share of every layer
# The grid's straps already take 7% of M6 and M7, so their adjustment is cut
# by as much and every layer keeps about a quarter of its tracks free.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.18
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
