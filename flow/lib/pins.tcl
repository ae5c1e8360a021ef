# Pin placement helpers

# Ports whose names match any of the patterns, bus bits in index order
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# A row of pins along one die edge, in the order given. start and step are in
# um along the edge, from its west or south end; layers are used in turn.
# avoid {first period width} skips positions within width after first + k * period,
# where the power straps of the grid run.
proc place_pin_row {names edge layers start step {avoid {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west [expr {[$die xMin] / double($dbu)}]
  set south [expr {[$die yMin] / double($dbu)}]
  set east [expr {[$die xMax] / double($dbu)}]
  set north [expr {[$die yMax] / double($dbu)}]

  set position $start
  set index 0
  foreach name $names {
    if {[llength $avoid]} {
      lassign $avoid first period width
      while {fmod($position - $first + 100 * $period, $period) < $width} {
        set position [expr {$position + $step}]
      }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      north { set location [list [expr {$west + $position}] $north]; set size [list $width 0.4] }
      south { set location [list [expr {$west + $position}] $south]; set size [list $width 0.4] }
      east  { set location [list $east [expr {$south + $position}]]; set size [list 0.4 $width] }
      west  { set location [list $west [expr {$south + $position}]]; set size [list 0.4 $width] }
      default { utl::error FLW 910 "Unknown edge $edge." }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# Every port must have been placed by the rows above
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 911 "Ports without a place: [join $missing { }]"
  }
}
