# Load one stage of a block with both corners, a constraint file of our choice
# and the best parasitics that the stage has
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

# From the clock tree on, port budgets count from the tree's mean arrival
regexp {^(\d)} $::env(STAGE_ODB) -> stage_number
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}

# Extracted parasitics go in ahead of the constraints, since a port load set
# before them is timed wrongly
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)].spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc -echo $::env(CHECK_SDC)
  set parasitics "extracted"
} elseif {$stage_number == 5 && [file exists $::env(RESULTS_DIR)/route.guide]} {
  read_sdc -echo $::env(CHECK_SDC)
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  read_sdc -echo $::env(CHECK_SDC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
