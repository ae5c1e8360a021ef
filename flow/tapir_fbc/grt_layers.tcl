# Global routing layers of the top, before global routing
#
# The global router closes the top routing layer over a block whose
# obstructions reach the layer below it: it takes such a layer for one that
# no via can leave. Over the partitions, whose obstructions cover M1 to M6,
# that closed M7, the top's only layer there, and every return trunk then
# overflowed on M3 and M5 (build/h1top, 24,532 overflows after 25 rounds;
# a trial with the 512 return nets alone left 121,804). M8 is named as the
# top layer here, so that M7 stays open over the partitions, and M8 gets no
# capacity, so that no route uses it: the M8 and M9 mesh carries only power.
# grt_layers_after.tcl sets M7 back as the top layer for detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
