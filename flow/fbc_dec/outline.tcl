# Partition outline
#
# The height is set for the top, which stacks four partitions with 12 um
# channels between 26 and 28 um strips, and puts two columns and a 40 um
# strip across: at about 14,800 um2 a partition, 66.42 um (238 rows) makes
# the top 1.4 times as wide as it is tall. The width follows from the cell area of the
# netlist, flops counted as their scan twins, plus the two SRAMs, at 52%
# utilization of the core.
source flow/lib/scan.tcl

set utilization 0.52
set die_height 66.42
set margin 1.08

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Width on a 0.432 um grid, common to the placement site and the M5 tracks
set core_height [expr {$die_height - 2 * $margin}]
set die_width [expr {ceil(($area / $utilization / $core_height + 2 * $margin) / 0.432) * 0.432}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 920 [format "Cells and SRAMs %.1f um2, die %.3f x %.3f um." $area $die_width $die_height]
