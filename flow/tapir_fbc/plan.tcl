# Top-level plan: outline, partition slots and strips, in um from the die origin

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_round {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc top_plan {partition_width partition_height} {
  set site 0.054
  set row 0.27
  set margin 1.08

  set center [snap_down 12.0 $site]
  set channel [snap_down 12.0 $row]
  set west $margin

  # Rows counted from the north; row 3 sits on the south strip
  set south [expr {$margin + [snap_round [expr {28.0 - $margin}] $row]}]
  set row_pitch [expr {$partition_height + $channel}]
  set row_y {}
  for {set row_index 0} {$row_index < 4} {incr row_index} {
    lappend row_y [expr {$south + (3 - $row_index) * $row_pitch}]
  }
  set north_edge [expr {[lindex $row_y 0] + $partition_height}]
  set core_top [expr {$margin + [snap_round [expr {$north_edge + 26.0 - 2 * $margin}] $row]}]
  set die_height [expr {$core_top + $margin}]

  set column_x [list $west [expr {$west + $partition_width + $center}]]
  set east_edge [expr {[lindex $column_x 1] + $partition_width}]
  set core_right [expr {$margin + [snap_round [expr {$east_edge + 40.0 - 2 * $margin}] $site]}]
  set die_width [expr {$core_right + $margin}]

  return [dict create \
    margin $margin die_width $die_width die_height $die_height \
    column_x $column_x row_y $row_y channel $channel center $center \
    partition_width $partition_width partition_height $partition_height \
    north_strip [list $north_edge $die_height] south_strip [list 0 $south] \
    east_strip [list $east_edge $die_width]]
}

# Slot of layer L: row L div 2 from the north; even layers in the east
# column, odd layers in the west one. The east pins go in layer order from the
# north, and each row's west link comes in through the channel below the row,
# south of the east partition's pix_ pins. With the west partition on the odd
# layer, whose pins lie south of the even layer's, the two links reach their
# pins without crossing. In run top-8, with even layers in the west, they
# crossed in the east strip, where the detailed router left 1,015 of its
# 1,676 violations.
proc layer_slot {plan layer} {
  set x [lindex [dict get $plan column_x] [expr {1 - $layer % 2}]]
  set y [lindex [dict get $plan row_y] [expr {$layer / 2}]]
  return [list $x $y]
}

# The plan of the design in the database, from its fbc_dec master
proc current_plan {} {
  set db [ord::get_db]
  set master [$db findMaster fbc_dec]
  set dbu [$db getDbuPerMicron]
  return [top_plan [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Power straps: pairs of VSS and VDD, the first strap centered on the offset
# from the core origin. M5, M6 and M7 share one offset and pitch, so one
# window per period keeps pins clear of all three. M8 and M9 center VDD on
# x, y = 5 + 10k um and VSS on 10k um, so that each bump (VDD at 25 + 50i,
# VSS at 50 + 50i) has a strap of its own net under its center.
# M7 is the top's only signal layer over the partitions, where the return
# trunks and the partitions' buses run down to the pins at their west ends.
# With straps of 0.544 um the global route kept one track short in each
# strap's column there (about 1,700 overflows after 15 rounds, build/t5b);
# the straps are 0.288 um, as on M6. They only carry current between the M8
# crossings, 10 um apart, and down to the partitions' M6 pins.
proc grid_plan {} {
  return [dict create \
    offset 2.0 pitch 8.64 \
    M5 {0.12 0.072} M6 {0.288 0.096} M7 {0.288 0.5} \
    mesh_width 1.6 mesh_spacing 3.4 mesh_pitch 10.0 mesh_vdd 5.0]
}

# Window that a pin row must skip, {first period width} in die coordinates,
# for pins on the given strap layers
proc strap_window {layers} {
  set grid [grid_plan]
  set center [expr {1.08 + [dict get $grid offset]}]
  set start $center
  set end $center
  foreach layer $layers {
    if {[dict exists $grid $layer]} {
      lassign [dict get $grid $layer] strap spacing
      set start [expr {min($start, $center - $strap / 2)}]
      set end [expr {max($end, $center + 1.5 * $strap + $spacing)}]
    }
  }
  set clearance 0.2
  return [list [expr {$start - $clearance}] [dict get $grid pitch] [expr {$end - $start + 2 * $clearance}]]
}

# The centre channel beside each partition row, in um: {x0 x1 y0 pix_top y1}
# for each row from the north. Between y0 and pix_top the west partition's
# pix_ pins leave the row eastward and turn south to the channel below the
# row; above pix_top the channel only passes wires north and south.
proc centre_channel_rows {} {
  set db [ord::get_db]
  set master [$db findMaster fbc_dec]
  set dbu [$db getDbuPerMicron]
  set pix_top 0
  foreach mterm [$master getMTerms] {
    if {![string match pix_* [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pix_top [expr {max($pix_top, [$box yMax])}]
      }
    }
  }
  if {$pix_top == 0} {
    utl::error FLW 985 "The fbc_dec master has no pix_ pins."
  }
  set plan [current_plan]
  set x0 [expr {[lindex [dict get $plan column_x] 0] + [dict get $plan partition_width]}]
  set x1 [lindex [dict get $plan column_x] 1]
  set spans {}
  foreach y [dict get $plan row_y] {
    lappend spans [list $x0 $x1 $y [expr {$y + $pix_top / double($dbu)}] \
      [expr {$y + [dict get $plan partition_height]}]]
  }
  return $spans
}
