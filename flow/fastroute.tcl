# ROUTING LAYERS
# Clock nets above the last buffer level run on Metal5 branches and a TopMetal1 spine, the
# only signal use of TopMetal1; leaf nets are routed as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# LAYER ADJUSTMENTS
# Capacity is held back most where the pins and the rails crowd the low layers, which
# keeps the detailed router out of dense Metal2.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
