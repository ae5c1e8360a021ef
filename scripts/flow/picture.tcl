# Layout picture of the loaded block, 800 px wide, with the congested gcells
# of a global route marked where the database holds them. Run inside the GUI:
#   gui::show "source scripts/flow/picture.tcl" false
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  gui::select_marker_category $markers
}
save_image -width 800 $::env(PICTURE_FILE)
