# Picture of a saved database: PICTURE_ODB to PICTURE_FILE
read_db $::env(PICTURE_ODB)
gui::show "source scripts/flow/picture.tcl" false
