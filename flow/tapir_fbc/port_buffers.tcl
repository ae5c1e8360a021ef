# Input buffers moved to their ports, on a routed top
#
# Run top-15's one setup miss at sign-off (-3.9 ps at SS) starts at
# axi_wready: the port, on the die's north edge at x 456.7 um, drives
# 110 um of wire (33 fF) west to its input buffer input316, which the
# placer had put by its loads, and that wire took 56 ps through the port's
# driving cell. The path is SLVT already and has three cells, so the
# repair could not close it. A buffer beside its port takes that wire over
# with its own drive.
#
# eco_input_buffers moves the input buffer of every input port whose worst
# setup path at the slow corner has less than slack_limit (ps) of slack,
# and which lies more than distance_limit (um) from its port, to the
# port: to the core row nearest the port, at the port's other coordinate
# (FLW-0953). The legalizer and the incremental global route of eco.tcl
# then place it and route its nets again. Returns the number of buffers
# moved.
proc eco_input_buffers {slack_limit distance_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  sta::worst_slack_cmd max
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      continue
    }
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack]}]
    if {$slack >= $slack_limit} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      utl::error FLW 954 "Port [$bterm getName] has no placed pin."
    }
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($px - $bx) + abs($py - $by)) / double($dbu)}]
    if {$distance <= $distance_limit} {
      continue
    }
    # The core row nearest the port, at the port's other coordinate
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    utl::info FLW 953 [format "Input %s (%.1f ps at SS): %s moved %.1f um, to (%.2f, %.2f) um beside its port." \
      [$bterm getName] $slack [$inst getName] $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr moved
  }
  return $moved
}
