# Global routing of the top
# The stock stage repairs slew and timing on global-route parasitics,
# re-routing each net that it touches: at the top that ran for over 40
# minutes in build/t5c and build/t6g with 20,000 nets still to go. With
# SKIP_INCREMENTAL_REPAIR it then stopped with GRT-0116 in the incremental
# route of its power recovery, which allows no overflow even where the main
# route did (build/t6g, 1,548 overflows). This stage is the stock one without
# either step, so that the detailed router gets what overflow is left, and
# repair waits for the routed top's extracted parasitics.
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

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
