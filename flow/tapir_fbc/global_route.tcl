# Global routing of the top
# The stock stage repairs slew and timing on global-route parasitics,
# re-routing each net that it touches: at the top that ran for over 40
# minutes in build/t5c and build/t6g with 20,000 nets still to go. With
# SKIP_INCREMENTAL_REPAIR it then stopped with GRT-0116 in the incremental
# route of its power recovery, which allows no overflow even where the main
# route did (build/t6g, 1,548 overflows). This stage runs no power recovery.
#
# Run top-8 left all repair to an ECO round on the routed top, whose
# detailed route of the 3,122 touched nets took longer than the first one
# (14,027 violations in its first round). Its clock tree is now within 20
# ps of setup, so repair comes here, on global-route parasitics, with one
# incremental global route that allows the main route's overflow: the port
# registers' leaves first (port_clock.tcl), then slew and capacitance, setup
# with 5 ps in hand, and hold. Only new and resized cells move in
# legalization.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
log_cmd global_route -start_incremental
source flow/tapir_fbc/port_clock.tcl
port_clock_balance slow
repair_design_helper
log_cmd repair_timing -setup -setup_margin 5 -repair_tns 50 -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
      && [dict get $before [$inst getName]] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
