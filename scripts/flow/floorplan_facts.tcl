# Floorplan and scan facts of a database as JSON, for check_targets
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}
proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Cells that pass a signal straight through, for tracing clocks and chains
proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port at the root of a clock net, through repeaters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Loads of a net, through repeaters: {instance pin} pairs and port names
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          set found [concat $found [loads_of [$iterm_out getNet]]]
        }
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set out [open $::env(FACTS_OUT) w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# Areas
set cells 0.0
set taps 0.0
set macros 0.0
set macro_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    set pin_x [lsort -integer $pin_x]
    lappend macro_lines "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
      \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]],\
      \"box\": [box [$inst getBBox]], \"pin_x\": \[[um [lindex $pin_x 0]], [um [lindex $pin_x end]]\]\}"
  } elseif {[string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
}
puts $out "\"cell_area\": $cells, \"tap_area\": $taps, \"macro_area\": $macros,"
puts $out "\"macros\": \[[join $macro_lines ",\n"]\],"

# Keep-outs
set lines {}
foreach blockage [$block getBlockages] {
  lappend lines "\{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]\}"
}
puts $out "\"placement_blockages\": \[[join $lines ",\n"]\],"
set lines {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  lappend lines "\{\"layer\": [quote [[$rect getTechLayer] getName]], \"box\": [box $rect]\}"
}
puts $out "\"routing_obstructions\": \[[join $lines ",\n"]\],"
set lines {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend lines "[box [$inst getBBox]]"
  }
}
puts $out "\"instance_boxes\": \[[join $lines ",\n"]\],"

# Pins
set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      lappend lines "\{\"name\": [quote [$bterm getName]], \"type\": [quote [$bterm getSigType]],\
        \"layer\": [quote [[$rect getTechLayer] getName]], \"box\": [box $rect]\}"
    }
  }
}
puts $out "\"pins\": \[[join $lines ",\n"]\],"

# Supply wiring layers
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $layers] {quote $layer}] ", "]\],"

# Scan chains, traced from each scan_in port along SI pins
set lines {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set roots {}
  set end ""
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100000} {
    set next ""
    foreach load [loads_of $net] {
      lassign $load inst pin
      if {$inst eq "port"} {
        set end $pin
      } elseif {$pin eq "SI"} {
        set next $inst
      }
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] 1
    lappend flops [$next getName]
    dict set roots [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  lappend lines "\{\"port\": $index, \"length\": [llength $flops], \"end\": [quote $end],\
    \"clocks\": \[[join [lmap root [dict keys $roots] {quote $root}] ", "]\]\}"
}
puts $out "\"chains\": \[[join $lines ",\n"]\],"

# Flops by kind
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
    if {![dict exists $chained [$inst getName]]} {
      lappend plain "[$inst getName] (unchained)"
    }
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts $out "\"scan_flops\": $scan,"
puts $out "\"other_flops\": \[[join [lmap name $plain {quote $name}] ", "]\]"
puts $out "\}"
close $out
