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

# The platform holds back a quarter of every layer's tracks for pin access
# and vias. Over the partitions M7 has neither, since it is the only layer
# there and the partitions' pins are on their edges, and it is where the
# overflow stayed (x 25 to 75 um, over the west column's pins). M7 and M6
# keep a tenth back.
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Clock nets without their double-spacing rule
# With overflow left, the router drops the rule of one clock net in the
# congestion and starts its rounds again, one net a time: build/t6 had run
# four sets of ten rounds after an hour, and 191 nets carry the rule. They
# are routed at the default width and spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
