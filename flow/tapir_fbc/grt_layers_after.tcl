# Global routing layers of the top, after global routing: M7 is the top
# signal layer again for the detailed router (see grt_layers.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
