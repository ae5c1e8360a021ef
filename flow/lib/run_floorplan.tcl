# Floorplan stage in one session: outline, macros and pins, taps, power grid.
# The libraries take about 20 s to read, so the ORFS steps share one load.
set ::env(KEEP_VARS) 1
source $::env(SCRIPTS_DIR)/floorplan.tcl
source $::env(SCRIPTS_DIR)/macro_place.tcl
source $::env(SCRIPTS_DIR)/tapcell.tcl
source $::env(SCRIPTS_DIR)/pdn.tcl
write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(RESULTS_DIR)/2_1_floorplan.sdc $::env(RESULTS_DIR)/2_floorplan.sdc
