# Writes a damaged copy of the placed top that check_targets must reject: a
# cell moves into the keep-out, a north pin moves beyond the west 95% of the
# width, the east column of partitions moves 2 um east, the register
# domain's chain ends on the first stage of the acknowledge synchronizer,
# and one of the core reset pipeline's 14 stages is gone.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# A cell in the keep-out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential]} {
    $inst setLocation [expr {round(10.0 * $dbu)}] [expr {round(10.26 * $dbu)}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}

# A north pin at 97% of the width
place_pin -pin_name axi_awvalid -layer M5 -location [list [expr {0.97 * $die_width}] 355.32] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# The east column (even layers since run top-9) 2 um east, which widens the
# center channel
foreach layer {0 2 4 6} {
  set inst [$block findInst u_dec$layer]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 2 * $dbu}] $y
  $inst setPlacementStatus FIRM
}

# Chain 35 cut after the synchronizer's first stage, which then drives scan_out[35]
set first_stage [$block findInst {u_reg_front.u_ack_sync.first_stage$_SDFF_PN0_}]
set net [[$first_stage findITerm QN] getNet]
set cut 0
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    incr cut
  }
}
if {$cut != 1} {
  error "expected one SI load on [$net getName], found $cut"
}
set scan_out [$block findBTerm {scan_out[35]}]
$scan_out disconnect
$scan_out connect $net

# One reset pipeline stage fewer
set stage [$block findInst {u_reset.trunk_rst_n$_DFF_PN0_}]
if {$stage eq "NULL"} {
  error "no reset pipeline stage u_reset.trunk_rst_n"
}
odb::dbInst_destroy $stage

write_db $::env(BAD_ODB)
