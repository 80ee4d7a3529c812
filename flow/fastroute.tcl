# Routing layers
# Only the layer range is set here, at the floorplan. The capacity adjustments are kept
# in the database once set, and the placer's routability model read them as lost tracks
# and packed the logic column, so they are applied just before global routing instead.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
