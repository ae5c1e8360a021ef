# Placement stage in one session: global placement, repair, detailed placement.
# Every pin is placed in the floorplan, so the placer's pin steps have nothing to do.
set ::env(KEEP_VARS) 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(SCRIPTS_DIR)/global_place.tcl
source $::env(SCRIPTS_DIR)/resize.tcl
source $::env(SCRIPTS_DIR)/detail_place.tcl
write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force $::env(RESULTS_DIR)/2_floorplan.sdc $::env(RESULTS_DIR)/3_place.sdc
