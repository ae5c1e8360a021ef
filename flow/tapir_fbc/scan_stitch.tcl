# Three chains on the core clock (scan_in[34:32]) and one on the register
# clock (scan_in[35]). A synchronizer's stages stay together, first stage
# first, so that no chain ends on a first stage.
source flow/lib/scan.tcl
scan_stitch {clk_core 3 32 clk_reg 1 35} "*_sync.*" $::env(RESULTS_DIR)/scan_chains.tsv

# The strips have done their work once global placement is done. With them
# the detailed placer had not finished after 40 minutes, and without them it
# takes a minute and moves cells only a few um.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
