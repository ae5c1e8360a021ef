# Top-level floorplan: partitions, keep-out and pins
source flow/lib/pins.tcl
source flow/tapir_fbc/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [current_plan]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set margin [dict get $plan margin]

# Partitions in their slots (plan.tcl): even layers east, odd layers west
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fbc_dec"} {
    continue
  }
  if {![regexp {^u_dec([0-7])$} [$inst getName] -> layer]} {
    utl::error FLW 942 "Partition [$inst getName] has no layer number."
  }
  place_macro -macro_name [$inst getName] -location [layer_slot $plan $layer] -orientation R0
  $inst setPlacementStatus FIRM
  incr partitions
}
if {$partitions != 8} {
  utl::error FLW 943 "Expected eight fbc_dec partitions, found $partitions."
}

# Keep-out for the thermal sensor and process monitor
# No rows, no cells and no wires on M1 to M7 in the southwest 25 x 25 um.
# Rows that reach into it are cut back to start east of it.
set keep_out 25.0
set keep_out_dbu [expr {int(round($keep_out * $dbu))}]
odb::dbBlockage_create $block 0 0 $keep_out_dbu $keep_out_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $keep_out_dbu $keep_out_dbu
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_out_dbu || [$box xMin] >= $keep_out_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {int(ceil(double($keep_out_dbu - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
}

# North edge: memory master, core clock and reset
# The read channel sits between the two columns' return trunks, the write
# channels toward the east, where the writeback encoder is.
set north_window [strap_window {M5 M7}]
set north_limit [expr {0.95 * $die_width}]
set position 100.0
set position [place_pin_row [port_names axi_r*] north {M5 M7} $position 0.2 $north_window]
set position [place_pin_row [port_names clk_core rst_core_n] north {M5} [expr {$position + 2.0}] 0.4 $north_window]
set position [place_pin_row [port_names axi_ar*] north {M5 M7} [expr {$position + 2.0}] 0.2 $north_window]
set write_ports [concat [port_names axi_aw*] [port_names axi_w*] [port_names axi_b*]]
set position [expr {max($position + 2.0, $north_limit - 5.0 - 1.3 * 0.2 * [llength $write_ports])}]
set position [place_pin_row $write_ports north {M5 M7} $position 0.2 $north_window]
if {$position > $north_limit} {
  utl::error FLW 944 [format "North pins end at %.2f um, beyond the west 95%% (%.2f um)." $position $north_limit]
}

# East edge: compositor links and writeback input
# Layer 0 is at the north, and each layer's pins sit by its row: the odd
# layer's in the channel below the row, where the west partition's link comes
# in, and the even layer's above them, by the east partition's pins in the
# south half of the row. Rows are placed from the south, so the layers go in
# reverse.
proc link_ports {layer} {
  set names [list "pix_valid\[$layer\]" "pix_ready\[$layer\]" "pix_last\[$layer\]" "pix_eof\[$layer\]"]
  for {set bit [expr {128 * $layer}]} {$bit < 128 * ($layer + 1)} {incr bit} {
    lappend names "pix_data\[$bit\]"
  }
  return $names
}
set east_window [strap_window {M4 M6}]
set channel [dict get $plan channel]
for {set row 3} {$row >= 0} {incr row -1} {
  set row_south [lindex [dict get $plan row_y] $row]
  set position [expr {$row_south - $channel + 0.5}]
  foreach layer [list [expr {2 * $row + 1}] [expr {2 * $row}]] {
    set position [place_pin_row [link_ports $layer] east {M4 M6} $position 0.128 $east_window]
  }
}
lassign [dict get $plan north_strip] north_strip_south
place_pin_row [port_names wb_*] east {M4 M6} [expr {$north_strip_south + 2.0}] 0.128 $east_window

# South edge: register port, east of the keep-out
set south_window [strap_window {M5 M7}]
place_pin_row [port_names clk_reg rst_reg_n reg_*] south {M5 M7} [expr {$keep_out + 5.0}] 0.2 $south_window

# West edge: scan chains and test controls
# Partition scan pins are on the partitions' north edges, so each row's chains
# enter through the strip or channel just north of it. The top's own chains
# and the test controls share the channel above the south row.
set west_window [strap_window {M4 M6}]
set row_y [dict get $plan row_y]
set partition_height [dict get $plan partition_height]
for {set row 0} {$row < 4} {incr row} {
  set names {}
  for {set chain [expr {8 * $row}]} {$chain < 8 * ($row + 1)} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  if {$row == 3} {
    for {set chain 32} {$chain < 36} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    lappend names scan_en test_mode
  }
  set band_south [expr {[lindex $row_y $row] + $partition_height}]
  if {$row == 0} {
    set band_north [expr {$die_height - $margin}]
  } else {
    set band_north [lindex $row_y [expr {$row - 1}]]
  }
  set span [expr {1.3 * 0.2 * [llength $names]}]
  place_pin_row $names west {M4 M6} [expr {($band_south + $band_north - $span) / 2}] 0.2 $west_window
}

check_pins_placed

# Strips as placement regions (TOP_STRIPS = 0 leaves them out)
if {![info exists ::env(TOP_STRIPS)] || $::env(TOP_STRIPS)} {
  source flow/tapir_fbc/strips.tcl
}
