# Timing view of a routed level at one corner, and its LEF abstract: the
# partition's for the top, and the top's for hand-off. Each corner has a
# session of its own: with several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the level above.
# VIEW_CELL names the level (fbc_dec by default), VIEW_SOURCE the folder of
# its database and extraction (RESULTS_DIR by default) and VIEW_STAGE their
# stem (6_final by default).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "Views are written one corner a session, not for $corner."
}

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : $::env(RESULTS_DIR)}]
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "fbc_dec"}]
read_db $source/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
if {[file exists $source/$stage.spef]} {
  read_spef $source/$stage.spef
  read_sdc $::env(VIEW_SDC)
} else {
  utl::warn FLW 961 "No parasitics extracted for $stage, so the views rest on placement estimates."
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

# The model holds the tree's insertion delay, but no source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_DIR)/${cell}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
