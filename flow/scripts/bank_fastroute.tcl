# Bank global routing layers

# Keep less in hand on M4
# The register files' pins are on M4 along the columns' inner edges, and
# every net between the two columns crosses the middle of the logic east-
# west, mostly on M4, since M2 carries the rails.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25

# Route signals on M2 to M5 and the clock on M4 and M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
