# Picture of a saved database: PICTURE_ODB to PICTURE_FILE, drawn by
# PICTURE_SCRIPT (scripts/flow/picture.tcl, the whole block, by default)
read_db $::env(PICTURE_ODB)
set script scripts/flow/picture.tcl
if {[info exists ::env(PICTURE_SCRIPT)]} {
  set script $::env(PICTURE_SCRIPT)
}
gui::show "source $script" false
