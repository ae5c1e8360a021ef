# Layout picture of one stage, without the M8 and M9 mesh, which hides the rest
read_db $::env(PICTURE_ODB)
foreach layer {M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::fit
save_image -resolution [expr {$::env(PICTURE_UM_PER_PIXEL)}] $::env(PICTURE_FILE)
