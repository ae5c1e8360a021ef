# Layer decoder partition floorplan
source flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# Payload buffer SRAMs
# Both sit at the west end on the south core edge. The west one is mirrored so
# that the pin edges of both face a shared channel, where their hold buffers go.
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
set channel 9.0

place_macro -macro_name [lindex $west 0] -location [list $core_west $core_south] -orientation MY
place_macro -macro_name [lindex $east 0] \
  -location [list [expr {$core_west + $sram_width + $channel}] $core_south] -orientation R0
foreach sram [list $west $east] {
  [lindex $sram 1] setPlacementStatus FIRM
}

# SRAM neighbourhood
# Every SRAM pin sits in the channel, and east of it only M6 crosses the east
# SRAM. The cells that drive the SRAM inputs or take its read data are kept in
# the channel and in the strip north of the SRAMs, so that the muxed beat, not
# both banks, crosses to the east.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc neighbours {net direction depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {($direction eq "in" && [$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isInputSignal])} {
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other getIoType] ne [$iterm getIoType]} {
            set found [concat $found [neighbours [$other getNet] $direction [expr {$depth + 1}]]]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set sram_top [expr {[[[lindex $east 1] getBBox] yMax] / double($dbu)}]
set channel_west [expr {$core_west + $sram_width}]
set region [odb::dbRegion_create $block sram_neighbourhood]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($channel_west * $dbu)}] [$core yMin] \
  [expr {int(($channel_west + $channel) * $dbu)}] [$core yMax]
odb::dbBox_create $region [$core xMin] [expr {int($sram_top * $dbu)}] \
  [expr {int(($core_west + 2 * $sram_width + $channel) * $dbu)}] [$core yMax]
set members {}
foreach sram [list $west $east] {
  foreach iterm [[lindex $sram 1] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    foreach inst [neighbours $net [expr {[$iterm isInputSignal] ? "in" : "out"}] 0] {
      dict set members [$inst getName] $inst
    }
  }
}
dict for {name inst} $members {
  $region addInst $inst
}
utl::info FLW 931 "[dict size $members] cells kept next to the SRAMs."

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
