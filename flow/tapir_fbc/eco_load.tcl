# Loading a routed top for an ECO stage
# eco_load reads source/6_final.odb with the flow's Liberty and layer
# parasitics, the extraction source/6_final.spef at every corner (the kit
# has one set of extraction rules, so both corners read one SPEF), and the
# flow's constraints against the built tree, with ECO_EXTRA_SDC if set;
# then it prints the worst setup and hold slack. eco.tcl and eco_swap.tcl
# load so.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_load_spef {source} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
  }
}

proc eco_load {source} {
  read_db $source/6_final.odb
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 1
  eco_load_spef $source
  read_sdc $::env(FLOW_SDC_FILE)
  if {[env_var_exists_and_non_empty ECO_EXTRA_SDC]} {
    read_sdc $::env(ECO_EXTRA_SDC)
  }
  report_worst_slack -max
  report_worst_slack -min
}
