# ECO round on the routed top
# Repair works on the extracted parasitics of the routed database, and only
# the nets that the round touched lose their wires. The detailed router then
# routes them and goes on with what the first pass left until the database
# is clean or ECO_ROUTE_END_ITERATION (rules.mk) ends its rounds. The
# result is written as the fill stage of the eco flow variant, whose final
# report and GDS the flow then makes as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics, then the constraints against the built tree
# The kit has one set of extraction rules, so both corners read one SPEF.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# Clock gates, then port registers' leaves, to tree nets of the right
# arrival (port_clock.tcl), on the extracted parasitics; their clock nets are
# routed again below
source flow/tapir_fbc/port_clock.tcl
set clock_changed [gate_clock_balance slow]
set clock_changed [dict merge $clock_changed [port_clock_balance slow]]

# Cells and places before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global routes follow every edit, with M7 open over the partitions
remove_fillers
source flow/tapir_fbc/grt_layers.tcl
global_route -start_incremental

# Repair
# Setup gets 5 ps of margin, since the rerouted nets move slack by a few ps.
repair_design_helper
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# The wires of every net on a new, resized or moved cell are routed again
set rerouted {}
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
dict for {name net} $clock_changed {
  dict set rerouted $name $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "[dict size $rerouted] nets routed again."

source flow/tapir_fbc/grt_layers_after.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
