# Layer decoder partition floorplan
source flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Payload buffer SRAMs
# Both sit at the west end on the south core edge. The west one is mirrored so
# that the pin edges of both face a shared channel (channel.tcl).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 2} {
  utl::error FLW 930 "Expected two fakeram7_64x256, found [llength $srams]."
}
lassign [lsort -index 0 $srams] west east
set sram_width [expr {[[[lindex $west 1] getMaster] getWidth] / double($dbu)}]
set channel 10.0

place_macro -macro_name [lindex $west 0] -location [list $core_west $core_south] -orientation MY
place_macro -macro_name [lindex $east 0] \
  -location [list [expr {$core_west + $sram_width + $channel}] $core_south] -orientation R0
foreach sram [list $west $east] {
  [lindex $sram 1] setPlacementStatus FIRM
}

# North pins over the SRAMs
# The read return comes first, over the west SRAM and the channel, where the
# write data goes down to both banks. Configuration, status and requests come
# last, over the east SRAM and next to the decode logic.
set north [concat \
  [port_names rt_*] \
  [port_names clk_core rst_n scan_en test_mode scan_in* scan_out*] \
  [port_names cfg_* st_* rq_*]]
# Pins keep clear of the grid's M5 and M6 strap pairs, which start 1.5 um
# inside the core and repeat every 4.32 um (pdn.tcl).
set span [expr {2 * $sram_width + $channel}]
set step 0.144
set start [expr {$core_west + ($span - 1.1 * [llength $north] * $step) / 2}]
place_pin_row $north north M5 $start $step [list [expr {$core_west + 1.4}] 4.32 0.5]

# Pixel link on the east edge, near the south corner
place_pin_row [port_names pix_valid pix_ready pix_last pix_eof pix_data*] east {M4 M6} 2.0 0.128 \
  [list [expr {$core_south + 1.3}] 4.32 0.8]

check_pins_placed
