# Return trunks and request buses in lanes over the partitions
#
# Every partition's rt_, rq_ and st_ pins lie on its north edge over its
# west end, at the same x in every row of a column. The architecture runs
# these buses on M7 over the partitions, with repeaters in the channels.
# In run top-6 the placer put the east column's trunk heads near the die's
# middle, and the global router took the centre channel's M3 down and each
# channel's M2, M4 and M6 east to the repeaters: about 570 nets crossed
# x = 245 um in the channel below u_dec1 against room for about 550, and
# 1,548 overflows were left there and below u_dec3 (build/t6g,
# congestion.rpt and route.guide). Lining every stage up under its pin
# (build/x1) changed nothing, because the global router gives M7 over a
# partition only about 45% of its tracks (its resource report: 1.59 million
# M7 edges with M7 as the top layer, 3.07 million with M8, against about
# 4.9 million for a die without partitions). Over the 43 um of each
# column's rt_ pins that is room for about 350 wires, and the trunk (256),
# the requests and status of the three partitions below (150) and the cfg_
# chain (71) all crossed there.
#
# So each bus gets a lane. A return trunk stays over its pins. The request
# and status buses of the partition in row r (rows counted from the north)
# run 15r um east of their pins, clear of the trunk and of each other, and
# jog west to their pins in the channel above their own partition. Each
# buffer or inverter on a chain from such a pin moves to its lane's x and
# keeps its y, when it lies within the pin's column or the centre channel,
# or in the north strip, less than 100 um from its lane, and does not land
# on a partition; the legalizer that follows finds it a site. Other cells
# stay where they are. The north strip counts since run top-11: the east
# column's trunk heads sit at x 164 to 227 um, west of the column, and their
# first repeaters stayed there (u_dec0/rt_data[3]'s at x 218.2 um, 28 um
# west of its pin), while the west column's heads lie within their column
# and moved already. With the north strip counted (build/v12a, global
# route) the overflows fell from 947 to 882 and those on M7 from 111 to 53,
# but the centre channel beside the west partitions' pix_ pins, where run
# top-11's detailed router left 1,187 of its 1,191 violations, kept about
# as many, and the east column's trunk nets still cross it there.
# Sourced by strips_release.tcl before detailed placement, where it defines
# trunk_align for the placement repair (place_repair.tcl), and again in the
# clock-tree stage (clock.tcl).

source flow/tapir_fbc/plan.tcl

proc trunk_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} {
    return 0
  }
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return 0
  }
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr signals
    }
  }
  if {$signals != 2} {
    return 0
  }
  # Only a repeater between partition pins and other repeaters moves: a
  # buffer that also feeds or is fed by logic stays by that logic (run
  # top-7: the chain from u_dec5's rq_ready pin took load_slew7752, which
  # u_arbiter.pending[5] drives for the AR slice's logic, to the lane at
  # x 341 um, 71 um east of the flop, and placement missed setup by
  # 141.2 ps on that path).
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_master [$other_inst getMaster]
      if {![$other_master isBlock] && ![regexp {^(BUF|INV|HB)} [$other_master getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc trunk_on_partition {x0 y0 x1 y1 partitions} {
  foreach box $partitions {
    lassign $box px0 py0 px1 py1
    if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
      return 1
    }
  }
  return 0
}

proc trunk_align {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [current_plan]
  set width [expr {int(round([dict get $plan partition_width] * $dbu))}]
  set gap [expr {int(round([dict get $plan center] * $dbu))}]
  set lane [expr {15 * $dbu}]
  set reach [expr {100 * $dbu}]
  set halo $dbu
  set north_edge [expr {int(round([lindex [dict get $plan north_strip] 0] * $dbu))}]
  set row_y {}
  foreach y [dict get $plan row_y] {
    lappend row_y [expr {int(round($y * $dbu))}]
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fbc_dec"} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved [dict create]
  set chains 0
  set shift 0.0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "fbc_dec"} {
      continue
    }
    set partition_box [$partition getBBox]
    set row -1
    for {set index 0} {$index < [llength $row_y]} {incr index} {
      if {abs([lindex $row_y $index] - [$partition_box yMin]) < $dbu} {
        set row $index
      }
    }
    if {$row < 0} {
      utl::error FLW 984 "Partition [$partition getName] is in no row of the plan."
    }
    set column_x0 [expr {[$partition_box xMin] - $gap}]
    set column_x1 [expr {[$partition_box xMin] + $width + $gap}]
    foreach iterm [$partition getITerms] {
      if {![regexp {^(rt|rq|st)_} [[$iterm getMTerm] getName] -> bus] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set target [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {$bus ne "rt"} {
        set target [expr {$target + $row * $lane}]
      }
      set nets [list [$iterm getNet]]
      set seen [dict create [[$iterm getNet] getId] 1]
      incr chains
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $partition || [dict exists $moved [$inst getId]] || ![trunk_is_buffer $inst]} {
            continue
          }
          set box [$inst getBBox]
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          set new_x0 [expr {$target - ([$box xMax] - [$box xMin]) / 2}]
          set new_x1 [expr {$new_x0 + [$box xMax] - [$box xMin]}]
          set in_column [expr {$center >= $column_x0 && $center <= $column_x1}]
          set in_north [expr {[$box yMin] >= $north_edge}]
          if {!($in_column || $in_north) || abs($target - $center) > $reach
              || [trunk_on_partition $new_x0 [$box yMin] $new_x1 [$box yMax] $partitions]} {
            continue
          }
          set shift [expr {$shift + abs($target - $center) / double($dbu)}]
          $inst setLocation $new_x0 [$box yMin]
          dict set moved [$inst getId] 1
          foreach next [$inst getITerms] {
            set next_net [$next getNet]
            if {[$next getSigType] eq "SIGNAL" && $next_net ne "NULL" && ![dict exists $seen [$next_net getId]]} {
              dict set seen [$next_net getId] 1
              lappend nets $next_net
            }
          }
        }
      }
    }
  }
  utl::info FLW 983 [format "Trunks: %d cells on %d pins' chains moved to their lanes, %.0f um in all." \
    [dict size $moved] $chains $shift]
}

trunk_align
