# Global routing capacity
# Metal2 is left more room because the cell pins crowd it and detailed routing then
# slows down most. The lane's pin channels route out along Metal3 and Metal5 only, so
# the lane keeps most of its Metal3 (flow/backend.mk).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
