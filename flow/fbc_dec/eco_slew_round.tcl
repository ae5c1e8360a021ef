# Second ECO round on the routed partition: nets round the SRAMs
# The first round's resizer worked on estimates that see straight wires
# across the SRAMs, so its sign-off still had 22 pins over the slew limit
# (run dec-8). This round reads the first round's extracted parasitics,
# buffers those nets where they leave an SRAM (eco_slew.tcl) and routes only
# what it touched again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics, constraints and the sign-off slew limit
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
read_sdc $::env(FLOW_SDC_FILE)
set_max_transition 320 [current_design]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

remove_fillers
global_route -start_incremental

# Cells and places before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rerouted {}
source [file join [file dirname [info script]] eco_slew.tcl]

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# The wires of every net on a new or moved cell are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "[dict size $rerouted] nets routed again."

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
