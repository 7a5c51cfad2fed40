# Global routing resources

# Derate the tracks by layer
# M2 and M3 keep the platform's 25% for cell pin access. M4 to M7 reach no cell pins, and their straps are
# already blockages, so they keep the 15% that the specification's track table assumes.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
