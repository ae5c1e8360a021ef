# Picture of one area of the loaded block, 800 px wide, with some nets
# highlighted. Run inside the GUI, after read_db:
#   gui::show "source scripts/flow/picture_area.tcl" false
# PICTURE_AREA gives the area (x1 y1 x2 y2, um), PICTURE_NETS the nets to
# highlight, PICTURE_LAYERS_OFF the routing layers to hide, and
# PICTURE_FILE the PNG.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(PICTURE_LAYERS_OFF)]} {
  foreach layer $::env(PICTURE_LAYERS_OFF) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net $::env(PICTURE_NETS) {
    select -type Net -name $net -highlight 0
  }
}
save_image -area $::env(PICTURE_AREA) -width 800 $::env(PICTURE_FILE)
