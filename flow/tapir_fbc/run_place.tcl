# The top's placement stage in one session: port buffers, global placement,
# repair, detailed placement. The steps are those of the partition's
# (flow/lib/run_place.tcl), with the port buffers inserted here, ahead of
# global placement, so that port_groups.tcl can put each into its port's
# strip.
set ::env(KEEP_VARS) 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source flow/tapir_fbc/port_groups.tcl
source $::env(SCRIPTS_DIR)/global_place.tcl
source $::env(SCRIPTS_DIR)/resize.tcl
source $::env(SCRIPTS_DIR)/detail_place.tcl
write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force $::env(RESULTS_DIR)/2_floorplan.sdc $::env(RESULTS_DIR)/3_place.sdc
