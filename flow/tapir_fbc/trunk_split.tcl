# Long wires over the partitions split by a buffer, on the wire's own track
#
# After run top-19's ECO round, sign-off's slew check failed on 303 pins at
# SS (build/signoff/t19_nomoves), on 145 nets that the round keeps from its
# slew repair because they have wire on M7 (ECO_KEEP_LAYER, eco.tcl):
# - 61 return trunk segments, each a BUFx16f in the north strip or a row
#   channel driving about 150 um of M7 over two partition rows to the next
#   repeater and a partition pin (wire2556 at y 335.3 um to wire2555 at
#   y 182.2 um: 572.2 ps at wire2555/A);
# - 83 nets driven straight by a register (SDFHx1) over one partition row,
#   about 75 um (u_reg_block.cfg_wdata[21] to _31694_: 543.1 ps).
# In round A (commit c0637b9) repair_design had put its repeaters beside the
# trunks' drivers, and the incremental global route took the new nets down
# the centre channel on M2 to M4 (setup -360.7 ps).
#
# eco_trunk_split takes every such net whose worst load pin sees more than
# limit (ps) of slew at the slow corner on the extraction, and puts a buffer
# of cell on it:
# - where a row channel lies between the driver and its farthest load,
#   at least 10 um from both, and the net's longest M7 segment reaches into
#   it: in that channel, on the segment's track, driving the loads beyond
#   it (the first trial asked for a segment across the whole channel and
#   found none: net2555's M7 runs over u_dec1 at x 184.1 um from y 257.5
#   um, inside the channel, to the north strip);
# - otherwise, unless the driver is a buffer already or a partition,
#   beside the driver, driving every load.
# Each split is returned with the net's guides from before it, and
# eco_trunk_guides gives both nets those guides again, cut at the channel,
# with runs on every layer from M1 to M7 through the buffer's and the
# track's gcells across the channel (FLW-0958), once the incremental global
# route has ended: so the detailed router keeps both halves on the old
# wire's M7 track. Nets that fit neither case are named (FLW-0958).
source flow/tapir_fbc/guides.tcl

proc eco_trunk_split {nets limit cell} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 958 "No cell $cell for the trunk splits."
  }

  # Row channels, from the hardened blocks' rows: y ranges between rows
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set edges [$box yMin] [$box yMax]
    }
  }
  set rows [lsort -integer -index 0 [dict keys $edges]]
  set channels {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set low [lindex $rows $i]
    set high [lindex $rows [expr {$i + 1}]]
    lappend channels [list [dict get $edges $low] $high]
  }
  if {![llength $channels]} {
    utl::error FLW 958 "No row channel between the hardened blocks."
  }
  set gap [expr {10 * $dbu}]

  set splits {}
  set skipped {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $limit || ![llength $loads]} {
      continue
    }
    set dbox [[$driver getInst] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set far_y $dy
    foreach iterm $loads {
      lassign [eco_trunk_pin_point $iterm] x y
      if {abs($y - $dy) > abs($far_y - $dy)} {
        set far_y $y
      }
    }

    # The longest M7 segment of the wire
    lassign [eco_trunk_track $net] track lo hi
    set channel {}
    if {$track ne ""} {
      set best {}
      foreach span $channels {
        lassign $span c0 c1
        if {$c0 > min($dy, $far_y) + $gap && $c1 < max($dy, $far_y) - $gap && $lo < $c1 && $hi > $c0} {
          set distance [expr {abs(($c0 + $c1) / 2 - ($dy + $far_y) / 2)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set channel $span
          }
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set name "trunk_split_[eco_free_name trunk_split [llength $splits]]"
    if {[llength $channel]} {
      lassign $channel c0 c1
      set cy [expr {($c0 + $c1) / 2}]
      set moved {}
      foreach iterm $loads {
        lassign [eco_trunk_pin_point $iterm] x y
        if {($y - $cy) * ($dy - $cy) < 0} {
          lappend moved $iterm
        }
      }
      set place [list $track $c0]
      set mode channel
    } elseif {![regexp {^BUF} [[[$driver getInst] getMaster] getName]] && ![[[$driver getInst] getMaster] isBlock]} {
      set moved $loads
      set place [list [$dbox xMax] [$dbox yMin]]
      set channel [list [expr {min([$dbox yMin], [$dbox yMax]) - 2 * $dbu}] [expr {[$dbox yMax] + 2 * $dbu}]]
      set track $dx
      set mode driver
    } else {
      lappend skipped [format "%s (%.1f ps)" [$net getName] $worst]
      continue
    }
    set buffer [odb::dbInst_create $block $master $name]
    set split [odb::dbNet_create $block ${name}_net]
    $split setSigType SIGNAL
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend splits [list $name [$net getName] ${name}_net $mode $track $channel $dy $guides]
    utl::info FLW 958 [format "%s (%.1f ps at a load): %s in the %s, %d of %d loads behind it." \
      [$net getName] $worst $name [expr {$mode eq "channel" ? "row channel at y [expr {$c0 / double($dbu)}] um" : "driver's place"}] \
      [llength $moved] [llength $loads]]
  }
  if {[llength $skipped]} {
    utl::warn FLW 958 "[llength $skipped] nets over the slew limit with a buffer driver and no row channel on their M7 track: [join $skipped {, }]"
  }
  return $splits
}

# A pin's place: its instance's centre (a hardened block's pin: the pin's
# own shape)
proc eco_trunk_pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The x and the y range of a net's longest M7 segment, or empty
proc eco_trunk_track {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set best {}
  set length 0
  # Opcodes of dbWireDecoder: 0 PATH, 1 JUNCTION, 2 SHORT, 4 POINT,
  # 5 POINT_EXT, 12 END_DECODE
  while {[set op [$decoder next]] != 12} {
    if {$op <= 2} {
      set previous {}
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] && [lindex $previous 2] eq $layer && $layer eq "M7"} {
        lassign $previous px py
        lassign $point x y
        if {$x == $px && abs($y - $py) > $length} {
          set length [expr {abs($y - $py)}]
          set best [list $x [expr {min($y, $py)}] [expr {max($y, $py)}]]
        }
      }
      set previous [list {*}$point $layer]
    }
  }
  return $best
}

# The split nets' guides, in the global router's form (guides.tcl): the old
# net's guides cut at the channel's gcells, and runs on M1 to M7 through the
# buffer's gcell and the track's, across the channel
proc eco_trunk_guides {splits} {
  set block [ord::get_db_block]
  set step [eco_gcell_step $block]
  foreach split $splits {
    lassign $split name near far mode track channel dy guides
    lassign $channel c0 c1
    set box [[$block findInst $name] getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [eco_gcell_down [expr {min($c0, $by)}] $step]
    set high [expr {[eco_gcell_up [expr {max($c1, $by + 1)}] $step] - 1}]
    set stack {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      foreach x [list $bx $track] {
        lappend stack [eco_guide_run $block $layer $x $low $x $high]
      }
      lappend stack [eco_guide_run $block $layer $bx $by $track $by]
    }
    # Vertical runs above came out one gcell across at x, horizontal ones
    # one gcell high at the low or by row; rows at both channel ends too
    foreach layer {M2 M4 M6} {
      lappend stack [eco_guide_run $block $layer $bx $low $track $low]
      lappend stack [eco_guide_run $block $layer $bx $high $track $high]
    }
    if {$mode eq "channel"} {
      set cut_low [eco_gcell_down $c0 $step]
      set cut_high [eco_gcell_up $c1 $step]
      set near_boxes $stack
      set far_boxes $stack
      foreach guide $guides {
        lassign $guide layer gx0 gy0 gx1 gy1
        # The driver's side keeps the guides up to the channel's far edge,
        # the far side from its near edge
        if {$dy > ($c0 + $c1) / 2} {
          set near_cut [list $gx0 [expr {max($gy0, $cut_low)}] $gx1 $gy1]
          set far_cut [list $gx0 $gy0 $gx1 [expr {min($gy1, $cut_high)}]]
        } else {
          set near_cut [list $gx0 $gy0 $gx1 [expr {min($gy1, $cut_high)}]]
          set far_cut [list $gx0 [expr {max($gy0, $cut_low)}] $gx1 $gy1]
        }
        if {[lindex $near_cut 3] > [lindex $near_cut 1]} {
          lappend near_boxes [list $layer {*}$near_cut]
        }
        if {[lindex $far_cut 3] > [lindex $far_cut 1]} {
          lappend far_boxes [list $layer {*}$far_cut]
        }
      }
    } else {
      set near_boxes $stack
      set far_boxes [concat $stack $guides]
    }
    eco_guides_set [$block findNet $near] $near_boxes
    eco_guides_set [$block findNet $far] $far_boxes
  }
  utl::info FLW 958 "Guides of [llength $splits] split nets set on their old tracks."
}
