# Layout checks on a placed block: macros and supplies
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

# Macros: inside the core, on the manufacturing grid, fixed, without overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax1 ay1 ax2 ay2
    lassign $second name_b bx1 by1 bx2 by2
    if {$name_a < $name_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid -net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "layout checks on $::env(CHECK_ODB): [llength $failures] failed"
  exit 1
}
puts "layout checks on $::env(CHECK_ODB): passed"
