# Load one stage of a block with both corners and a constraint file of our choice
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
read_sdc -echo $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
