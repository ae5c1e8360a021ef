# Strips for the top's own units
# Left to itself the placer draws the top's units into the middle of the die,
# hundreds of um from their ports. Global placement therefore keeps each group
# in its part of the strips:
#   link slices         east strip, beside their pins
#   writeback           northeast corner, between the wb_ pins and the AXI
#                       write pins: encoder, its input slice and the AW, W
#                       and B slices
#   read side           rest of the north strip: AR slice, arbiter and the
#                       head of the return distribution
#   register port       south strip, east of the keep-out
# Other cells may use the strips too, and the reset leaves stay free to sit by
# their loads. This runs after the scan swap, which replaces every flop and
# drops its region.
source flow/tapir_fbc/plan.tcl

set block [ord::get_db_block]
set plan [current_plan]
set margin [dict get $plan margin]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set keep_out 25.0

proc strip_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {int(round($value * $dbu))}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 945 "$members cells kept in region $name."
}

set halo 1.0
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set east_west [expr {[lindex [dict get $plan east_strip] 0] + $halo}]
set north_south [expr {[lindex [dict get $plan north_strip] 0] + $halo}]
set south_north [expr {[lindex [dict get $plan south_strip] 1] - $halo}]

# The writeback corner starts above the east pins of layer 0 and, in the
# north strip, just west of the AXI write pins.
set link_top [expr {[lindex [dict get $plan row_y] 0] + 28.0}]
set write_west 380.0

strip_region links [list [list $east_west $margin $core_right $link_top]] {g_link*}
strip_region writeback [list \
  [list $east_west [expr {$link_top + $halo}] $core_right $core_top] \
  [list $write_west $north_south [expr {$east_west - $halo}] $core_top]] \
  {u_wb_slice.* u_wb_encoder.* u_write.*}
strip_region read_side [list [list $margin $north_south [expr {$write_west - $halo}] $core_top]] \
  {u_arbiter.* u_return.*}
strip_region register_port [list [list $keep_out $margin [expr {$east_west - $halo}] $south_north]] \
  {u_reg_front.* u_reg_block.*}
