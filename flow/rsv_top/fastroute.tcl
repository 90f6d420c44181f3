# Routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 also serves the cells' pin access, so it gets the largest derating
set_global_routing_layer_adjustment M2 0.45
# M5 and M7 carry the vertical runs along the slices' west edges, where the
# last overflow stood at 0.25 (route-top-1), and are derated less
set_global_routing_layer_adjustment M3-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
