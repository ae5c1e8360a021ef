# Route guides written by the ECO round, in the global router's form
#
# The detailed router reads every guide box as a run along its layer's
# direction, one global-routing cell (gcell) across: boxes of 12 um across
# the centre channel on M5 and M6 for three nets (the first form of
# edge_guides.tcl) took the router past 49 GB once it had read the guides,
# and the machine stopped it (an ECO route on run top-19; a normal ECO
# route peaks at about 2 GB there). Here every box is cut to the gcell
# grid and is one gcell across its layer's direction.

# The gcell pitch of the block (dbu)
proc eco_gcell_step {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 931 "The block has no gcell grid to write guides on."
  }
  set xs [$grid getGridX]
  if {[llength $xs] < 2} {
    utl::error FLW 931 "The gcell grid has fewer than two columns."
  }
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

proc eco_gcell_down {value step} {
  return [expr {($value / $step) * $step}]
}

proc eco_gcell_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# A run of one gcell across on a layer, from (x0, y0) to (x1, y1) along its
# direction: the gcells that the span touches
proc eco_guide_run {block layer x0 y0 x1 y1} {
  set step [eco_gcell_step $block]
  set tech_layer [[[$block getDataBase] getTech] findLayer $layer]
  set lx [eco_gcell_down [expr {min($x0, $x1)}] $step]
  set hx [eco_gcell_up [expr {max($x0, $x1) + 1}] $step]
  set ly [eco_gcell_down [expr {min($y0, $y1)}] $step]
  set hy [eco_gcell_up [expr {max($y0, $y1) + 1}] $step]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set hy [expr {$ly + $step}]
  } else {
    set hx [expr {$lx + $step}]
  }
  return [list $layer $lx $ly $hx $hy]
}

# A net's guides replaced by the given boxes (layer x0 y0 x1 y1, in dbu)
proc eco_guides_set {net boxes} {
  set tech [[[$net getBlock] getDataBase] getTech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
