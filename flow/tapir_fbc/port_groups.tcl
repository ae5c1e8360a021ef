# Port buffers in their ports' strips
#
# The stock global placement stage inserts a buffer at every signal port
# after the floorplan has put the units' cells into the strips' groups
# (strips.tcl), so the buffers belong to no group. In global placement the
# cells of no group spread with the top level's own cells, and in run
# top-17 1,396 of the 2,015 ports ended more than 50 um from the buffer or
# cell on their net (249 in the placement of the RTL before the register
# reset mend, built beside it with the same settings); the nets of the port
# buffers then held 191,459 um of the placement's 1,125,227 um of
# half-perimeter wire, against 62,441 of 893,155 um there.
#
# The buffers are inserted here instead, and each joins the group of the
# strip whose region holds its port, or lies within edge_reach (um) of it,
# so the placer keeps it in that strip. A port beside no strip (the west
# edge between the partition rows) keeps its buffer free. The regions are
# released before detailed placement (strips_release.tcl), as for the
# units' cells.
set edge_reach 2.0

# As the stock stage does: the platform's barred cells first, else the
# buffers are of the barred HB3xp67.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
set ::env(DONT_BUFFER_PORTS) 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(round($edge_reach * $dbu))}]

set port_regions {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] != 1} {
    utl::error FLW 983 "Region [$region getName] has [llength $groups] groups, one expected."
  }
  foreach box [$region getBoundaries] {
    lappend port_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}
if {[llength $port_regions] == 0} {
  utl::error FLW 984 "No strip regions: the floorplan's strips.tcl has not run."
}

set grouped [dict create]
set free 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  # The net between the buffer and its port
  set pin [expr {$kind eq "input" ? "A" : "Y"}]
  set net [[$inst findITerm $pin] getNet]
  set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
  if {[llength $bterms] != 1} {
    utl::error FLW 985 "Port buffer [$inst getName]: [llength $bterms] ports on its $pin net, one expected."
  }
  set box [[lindex $bterms 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set group ""
  foreach entry $port_regions {
    lassign $entry x0 y0 x1 y1 candidate
    if {$px >= $x0 - $reach && $px <= $x1 + $reach && $py >= $y0 - $reach && $py <= $y1 + $reach} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    incr free
    continue
  }
  $group addInst $inst
  dict incr grouped [$group getName]
}
set summary {}
dict for {name count} $grouped {
  lappend summary "$name $count"
}
utl::info FLW 986 "Port buffers in strips: [join $summary {, }]; $free beside no strip left free."
