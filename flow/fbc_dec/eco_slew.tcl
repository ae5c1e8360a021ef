# Nets round the SRAMs
# The return data fill the channel's vertical tracks above the write band, so
# a few nets between the channel and the logic beyond an SRAM were routed round
# it, up to 270 um, and broke the slew limit on the wire alone. The resizer's
# estimates see straight wires there. Each such net that is still routed as
# extracted gets a buffer for each group of its loads across an SRAM, where the
# line from the driver leaves the SRAM, so that no branch runs up the channel.

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Part of the line from a to b inside box, as fractions of its length
proc line_in_box {a b box} {
  lassign $a x0 y0
  lassign $b x1 y1
  set low 0.0
  set high 1.0
  foreach {start delta min max} [list $x0 [expr {$x1 - $x0}] [$box xMin] [$box xMax] \
                                      $y0 [expr {$y1 - $y0}] [$box yMin] [$box yMax]] {
    if {$delta == 0} {
      if {$start < $min || $start > $max} {
        return ""
      }
      continue
    }
    set t0 [expr {($min - $start) / $delta}]
    set t1 [expr {($max - $start) / $delta}]
    set low [expr {max($low, min($t0, $t1))}]
    set high [expr {min($high, max($t0, $t1))}]
  }
  if {$low >= $high} {
    return ""
  }
  return [list $low $high]
}

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}

# Where the line from the driver to a load last leaves an SRAM, or nothing
proc sram_exit {driver load} {
  set best ""
  foreach box $::sram_boxes {
    set span [line_in_box $driver $load $box]
    if {$span ne "" && ($best eq "" || [lindex $span 1] > [lindex $best 0])} {
      set best [list [lindex $span 1] $box]
    }
  }
  return $best
}

# Routed nets over the limit
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    set net [[get_pins [string map {[ \\[ ] \\]} $name]] net]
    dict set slow_nets [get_full_name $net] $net
  }
}

# The SPEF holds only for nets whose cells are where they were
proc as_extracted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $::before $name] || [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
      return 0
    }
  }
  return [expr {[$net getWire] ne "NULL"}]
}

set clearance [expr {2.0 * $dbu}]
set group_reach [expr {10.0 * $dbu}]
set slew_buffers 0
set slew_nets 0
dict for {name sta_net} $slow_nets {
  set net [sta::sta_to_db_net $sta_net]
  if {[dict exists $rerouted [$net getName]] || ![as_extracted $net]} {
    continue
  }
  set loads {}
  set driver ""
  foreach pin [get_pins -of_objects $sta_net] {
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $iterm $pin]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set origin [pin_place $driver]

  # Loads across an SRAM, grouped by distance
  set groups {}
  foreach load $loads {
    lassign $load iterm pin
    set place [pin_place $iterm]
    if {[sram_exit $origin $place] eq ""} {
      continue
    }
    set joined -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      foreach other [lindex $groups $i] {
        lassign $other other_place
        if {abs([lindex $place 0] - [lindex $other_place 0]) + abs([lindex $place 1] - [lindex $other_place 1]) < $group_reach} {
          set joined $i
        }
      }
    }
    if {$joined < 0} {
      lappend groups [list [list $place $pin]]
    } else {
      lset groups $joined end+1 [list $place $pin]
    }
  }

  foreach members $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0 1}]] / [llength $members]}]
    lassign [sram_exit $origin [list $x $y]] fraction box
    if {$fraction eq ""} {
      continue
    }
    set exit_x [expr {[lindex $origin 0] + $fraction * ($x - [lindex $origin 0])}]
    set exit_y [expr {[lindex $origin 1] + $fraction * ($y - [lindex $origin 1])}]
    if {abs($exit_x - [$box xMin]) < 1} {
      set exit_x [expr {[$box xMin] - $clearance}]
    } elseif {abs($exit_x - [$box xMax]) < 1} {
      set exit_x [expr {[$box xMax] + $clearance}]
    } elseif {abs($exit_y - [$box yMax]) < 1} {
      set exit_y [expr {[$box yMax] + $clearance}]
    } else {
      set exit_y [expr {[$box yMin] - $clearance}]
    }
    set pins [lmap member $members {lindex $member 1}]
    set net_option [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L {*}$net_option -load_pins $pins \
      -location [list [expr {$exit_x / $dbu}] [expr {$exit_y / $dbu}]] \
      -buffer_name sram_slew_buffer_ -net_name sram_slew_net_
    incr slew_buffers
  }
  if {[llength $groups]} {
    dict set rerouted [$net getName] $net
    incr slew_nets
  }
}
utl::info FLW 974 "$slew_buffers buffers on $slew_nets nets round the SRAMs."
