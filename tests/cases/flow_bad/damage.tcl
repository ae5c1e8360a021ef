# Writes a damaged copy of the placed partition that check_targets must reject:
# the west SRAM loses its mirror, a pixel pin moves to the north edge, and the
# third scan chain is cut after its first flop.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set west [lindex [lsort -integer -index 0 $srams] 0 1]
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM

place_pin -pin_name pix_valid -layer M5 -location {120.0 60.0} -pin_size {0.024 0.4} -force_to_die_boundary

set first ""
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
