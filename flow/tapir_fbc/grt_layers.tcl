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

# The centre channel's M3 and M5 hold back 70% of their tracks
# The global router gives M7 over a partition about 45% of its tracks (its
# resource report: 1.59 million M7 edges with M7 as the top layer, 3.07
# million with M8 and the power grid taken out, 4.50 million with the
# partitions taken out as well). The east column's return trunk, 256 wires
# from the north strip to the repeaters under each partition's rt_ pins,
# then took the 12 um centre channel down on M3 and each channel east to
# the pins, wherever the stages stood: 1,548 overflows in build/t6g and
# 1,524 to 1,641 in build/x1 with the repeaters under their pins, most in
# the channels' west ends. With the centre channel's M3 and M5 held back by
# 70% between the strips the trunk moved to M7 (1,346 overflows, build/x1
# run x3). Closing the channel's vertical layers altogether above each
# west partition's pix_ pins left 6,846 (build/flow), since the cfg_ stages
# and link buffers placed in the channel need them.
source flow/tapir_fbc/plan.tcl
set grt_plan [current_plan]
set grt_channel [list [expr {[lindex [dict get $grt_plan column_x] 0] + [dict get $grt_plan partition_width]}] \
  [lindex [dict get $grt_plan south_strip] 1] [lindex [dict get $grt_plan column_x] 1] \
  [lindex [dict get $grt_plan north_strip] 0]]
foreach grt_layer {M3 M5} {
  set_global_routing_region_adjustment $grt_channel -layer $grt_layer -adjustment 0.7
}
