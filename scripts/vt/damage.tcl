# Bad input for check_vt.tcl: every LVT and RVT cell of a placed database
# swapped to its SLVT twin. Environment: VT_ODB, VT_BAD_ODB.
read_db $::env(VT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
    set twin [$db findMaster "${stem}SL"]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_db $::env(VT_BAD_ODB)
