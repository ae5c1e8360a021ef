# After global placement
# The SRAM multiplexers were fixed for the global placer only, so that
# repair and legalisation may resize and move them like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/fbc_dec/scan_stitch.tcl
