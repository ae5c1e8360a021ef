# SRAM channel, after the taps
#
# Every SRAM pin is reached along its own M4 track from the channel, and the
# write data of both banks (512 pins) sits in one band of the channel. Left
# to the placer, the write and read multiplexers spread through the channel
# and the strip north of it, so that their outputs run down the channel beside
# the data that feeds them, and M3 and M5 overflow there. Each multiplexer is
# therefore placed in the row of its pin, on its bank's side, and the channel
# above the write band has no rows, which leaves its tracks to the return and
# header data that come down to the write band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap item [lsort -integer -index 0 $srams] {lindex $item 1}]
# Hooks are sourced inside a procedure, so what the procedures share is global
set ::channel_west [[[lindex $srams 0] getBBox] xMax]
set ::channel_east [[[lindex $srams end] getBBox] xMin]
set sram_top [[[lindex $srams 0] getBBox] yMax]

# Pin bands, with 2 um to spare, in database units
proc pin_band {srams pattern margin} {
  set low 1e18
  set high -1e18
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  return [list [expr {int($low - $margin)}] [expr {int($high + $margin)}]]
}
set margin [expr {2.0 * $dbu}]
set write_band [pin_band $srams wd_in* $margin]
set read_band [list [[$block getCoreArea] yMin] [lindex [pin_band $srams rd_out* $margin] 1]]

proc in_area {box west east low high} {
  return [expr {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $low && [$box yMin] < $high}]
}
proc in_channel {box low high} {
  return [in_area $box $::channel_west $::channel_east $low $high]
}

# Channel above the write band
set removed 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] [lindex $write_band 1] $sram_top]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]
      && [in_channel [$inst getBBox] [lindex $write_band 1] $sram_top]} {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 941 "Channel above the write band: $removed rows taken out."

# Cells that drive an SRAM input or take an SRAM output, through buffers
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc neighbours {net direction depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {($direction eq "in" && [$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isInputSignal])} {
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other getIoType] ne [$iterm getIoType]} {
            set found [concat $found [neighbours [$other getNet] $direction [expr {$depth + 1}]]]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Target of each multiplexer: the mean place of the SRAM pins that it serves
set pins_of {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || !([string match wd_in* $pin] || [string match rd_out* $pin])} {
      continue
    }
    set box [$iterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach inst [neighbours [$iterm getNet] [expr {[$iterm isInputSignal] ? "in" : "out"}] 0] {
      dict set pins_of [$inst getName] [list $inst [string match wd_in* $pin]]
      dict lappend places_of [$inst getName] $place
    }
  }
}

# Rows of a band as site maps: a string with 1 for each taken site
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc site_maps {west east low high} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [in_area [$inst getBBox] $west $east $low $high]} {
      lappend fixed $inst
    }
  }
  set maps {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $west || [$row_box xMin] >= $east || [$row_box yMin] < $low || [$row_box yMax] > $high} {
      continue
    }
    set sites [expr {max(0, ($west - [$row_box xMin] + $::site_width - 1) / $::site_width)}]
    set row_x [expr {[$row_box xMin] + $sites * $::site_width}]
    set row_end [expr {min([$row_box xMax], $east)}]
    set map [string repeat 0 [expr {($row_end - $row_x) / $::site_width}]]
    foreach inst $fixed {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] == [$row_box yMin] && [$inst_box xMax] > $row_x && [$inst_box xMin] < $row_end} {
        set first [expr {max(0, ([$inst_box xMin] - $row_x) / $::site_width)}]
        set last [expr {min([string length $map], ([$inst_box xMax] - $row_x + $::site_width - 1) / $::site_width) - 1}]
        set map [string replace $map $first $last [string repeat 1 [expr {$last - $first + 1}]]]
      }
    }
    dict set maps [$row_box yMin] [list $row_x [$row_box yMax] [$row getOrient] $map]
  }
  return $maps
}

# A cell goes to the free sites nearest its target, over the nearest rows,
# and is fixed so that global placement works around it
proc place_near {inst x y maps_name} {
  upvar $maps_name maps
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set empty [string repeat 0 $width]
  set best ""
  set best_cost 1e18
  dict for {row_y row} $maps {
    lassign $row row_x row_top orient map
    set dy [expr {abs(($row_y + $row_top) / 2.0 - $y)}]
    if {$dy * 2 > $best_cost} {
      continue
    }
    set start 0
    while {[set found [string first $empty $map $start]] >= 0} {
      set cost [expr {abs($row_x + ($found + $width / 2.0) * $::site_width - $x) + 2 * $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $found]
      }
      set start [expr {$found + 1}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No room in the channel for [$inst getName]."
  }
  lassign $best row_y site
  lassign [dict get $maps $row_y] row_x row_top orient map
  dict set maps $row_y [list $row_x $row_top $orient \
    [string replace $map $site [expr {$site + $width - 1}] [string repeat 1 $width]]]
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $site * $::site_width}] $row_y
  $inst setPlacementStatus FIRM
}

set write_maps [site_maps $::channel_west $::channel_east {*}$write_band]
set read_maps [site_maps $::channel_west $::channel_east {*}$read_band]
set order {}
dict for {name item} $pins_of {
  set places [dict get $places_of $name]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  lappend order [list $y $x {*}$item]
}
set placed 0
foreach item [lsort -real -index 0 $order] {
  lassign $item y x inst write
  if {$write} {
    place_near $inst $x $y write_maps
  } else {
    place_near $inst $x $y read_maps
  }
  incr placed
}
utl::info FLW 943 "$placed SRAM multiplexers placed beside their pins."

# Header beat registers
# The header beat that the payload fetch writes into the buffer comes from
# registers in the decode logic. They are placed just east of the east SRAM,
# at the height of the write band, so that their 135 wires cross the SRAM on
# M6 and leave the channel's vertical tracks to the 256 return data wires.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc from_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 4 || ![is_buffer $driver]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [from_port [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return 0
}
proc fanin_registers {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      set data [$driver findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL" && ![from_port [$data getNet] 0]} {
        lappend found $driver
      }
    } elseif {$depth > 0} {
      set found [concat $found [fanin_registers $driver [expr {$depth - 1}]]]
    }
  }
  return $found
}
set register_places {}
set registers {}
dict for {name item} $pins_of {
  lassign $item inst write
  if {!$write} {
    continue
  }
  foreach register [lsort -unique [fanin_registers $inst 3]] {
    foreach place [dict get $places_of $name] {
      dict lappend register_places [$register getName] [lindex $place 1]
    }
    dict set registers [$register getName] $register
  }
}
# A data bit reaches the multiplexers of both banks. Registers that reach
# more, such as the write pointer's bank select, stay with their own logic.
dict for {name ys} $register_places {
  if {[llength $ys] > 4} {
    dict unset register_places $name
  }
}
set east_edge [expr {[[[lindex $srams end] getBBox] xMax] + int(1.5 * $dbu)}]
set register_maps [site_maps $east_edge [expr {$east_edge + int(12 * $dbu)}] {*}$write_band]
set order {}
dict for {name ys} $register_places {
  lappend order [list [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] [dict get $registers $name]]
}
foreach item [lsort -real -index 0 $order] {
  lassign $item y inst
  place_near $inst $east_edge $y register_maps
}
utl::info FLW 944 "[llength $order] header beat registers placed east of the SRAMs."
