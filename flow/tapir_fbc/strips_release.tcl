# Strips released before detailed placement, and the trunks lined up
# The strips' regions (strips.tcl) steer global placement. The repair
# buffers that come after it belong to no strip, and with the regions in
# place the legalizer had to move the 3,166 of them that sat in a strip out
# of it (build/t5c: no result after 25 minutes). Global placement has put
# every unit's cells in its strip by then, so the regions and their groups
# are removed here, and legalization and the later stages move cells freely.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 982 "$released strip regions released before detailed placement."

# The return trunks and request buses go over the partitions' pins
# (trunks.tcl) before the legalizer runs.
source flow/tapir_fbc/trunks.tcl
