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

# M7 over the partitions
# The global router takes a layer for a transition layer when its default
# via is wider along the layer than 0.8 of its track pitch, and halves that
# layer's capacity wherever a macro obstructs the layer below, to leave room
# for fat vias. VIA67's and VIA78's M7 shapes are 0.054 um long against
# M7's 0.064 um pitch (0.84), so M7 lost half its tracks over all eight
# partitions, whose obstructions cover M6. No signal via lands on M7 there:
# the partitions' pins are on their edges on M6 and below, and the straps'
# vias are obstructions of their own. In run top-11's global route, at most
# 17 M7 guides crossed y = 290 um in any 4 um over the east column's lanes,
# and up to 58 in 4 um of the centre channel beside them; return trunk bits from a repeater above
# u_dec0 at x 263 um to its pin and to the next repeater at the same x left
# the lane for the channel and came back over M6 at the partitions' edges
# (706 of the 947 overflows were on M6 there, at capacity 0), and the
# detailed router left 1,187 of its 1,191 violations in that channel.
# M7 is given 1.8 times its capacity everywhere here, which brings it over
# the partitions back to nine tenths of what the router would give without
# the rule, and the rest of the die, which the rule does not touch, keeps
# nine tenths by a region reduction of one half (1.8 x 0.5 = 0.9).
set_global_routing_layer_adjustment M7 -0.8
source flow/tapir_fbc/plan.tcl
# The die outside the partitions, as rectangles that do not overlap: the
# north, south and east strips, the west margin, the centre channel and the
# channels between the rows, in um
proc outside_partitions {} {
  set plan [current_plan]
  lassign [dict get $plan column_x] west_x east_x
  set width [dict get $plan partition_width]
  set height [dict get $plan partition_height]
  set rows [dict get $plan row_y]
  set north [lindex [dict get $plan north_strip] 0]
  set south [lindex [dict get $plan south_strip] 1]
  set east [lindex [dict get $plan east_strip] 0]
  set die_width [dict get $plan die_width]
  set die_height [dict get $plan die_height]
  set boxes [list \
    [list 0 $north $east $die_height] \
    [list 0 0 $east $south] \
    [list $east 0 $die_width $die_height] \
    [list 0 $south $west_x $north] \
    [list [expr {$west_x + $width}] $south $east_x $north]]
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set top [lindex $rows $row]
    set bottom [expr {[lindex $rows [expr {$row + 1}]] + $height}]
    lappend boxes [list $west_x $bottom [expr {$west_x + $width}] $top]
    lappend boxes [list $east_x $bottom [expr {$east_x + $width}] $top]
  }
  return $boxes
}

foreach box [outside_partitions] {
  set_global_routing_region_adjustment $box -layer M7 -adjustment 0.5
}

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

# The centre channel beside the rows: M3 and M5 open only where the pixel
# links turn
# The global router gives M7 over a partition about half of its tracks (its
# resource report: 1.59 million M7 edges with M7 as the top layer, 3.07
# million with M8 and the power grid taken out, 4.50 million with the
# partitions taken out as well), and the centre channel is the cheaper way
# south. In run top-7, with the channel's M3 and M5 held back by 70% and
# the placer's cells in the channel, the east column's return trunk still
# went that way: nets from a repeater above u_dec3 at x 263 um to its pin
# and to the next repeater below u_dec3 at the same x took the channel at
# x 226 to 238 um, and the detailed router left 1,590 violations there
# among the trunk and the pixel links, which turn south on M3 and M5.
# The channel beside the rows now has no cells (channel_rows.tcl). Beside
# each row, above the west partition's pix_ pins, its M3 and M5 keep 5% of
# their tracks; where the pixel links turn south, between the row's south
# edge and its highest pix_ pin, and in the junctions with the row
# channels, the channel is open. On run top-8's clock tree this left 609
# overflows (build/g8b); closing M7 there as well left 1,340 (build/flow,
# the same tree), most of them where the pixel links turn.
foreach span [centre_channel_rows] {
  lassign $span x0 x1 y0 pix_top y1
  foreach grt_layer {M3 M5} {
    set_global_routing_region_adjustment [list $x0 [expr {$pix_top + 1.0}] $x1 $y1] \
      -layer $grt_layer -adjustment 0.95
  }
}
