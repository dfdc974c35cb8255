# Hub global routing layers

# Keep less in hand on the upper layers
# M6 and M7 carry the bank buses over the banks and hold no pins, so they need
# no reserve for pin access. M4 and M5 meet the pins only through vias from
# below and keep a smaller reserve than M2 and M3. M4 carries the spine's
# buses east-west and keeps 0.05: at 0.15 the spine's mouth was a track short
# on M2, and at 0.10 three M4 edges beside the spine's straps at the second
# column were a track short (layout hub-route-13). M2 keeps 0.20, since at
# 0.25 the spine's mouth and the first station of the second column were
# each a track short.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# Route signals on M2 to M7 and the clock trunk on M6 and M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
