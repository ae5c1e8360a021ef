# Timing of a placed or later stage: setup at the slow corner, hold at both
source scripts/flow/load_block.tcl

set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

sta::redirect_file_begin $::env(REPORT_FILE)
puts "Stage $::env(STAGE_ODB), constraints $::env(CHECK_SDC), $parasitics, setup paths at the slow corner"
puts [format "Standard cells %d (%d sequential), %.1f um2, SLVT %.1f%%" $cells $flops $area [expr {100.0 * $slvt / $cells}]]
report_design_area
puts ""
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts ""
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1
puts ""
puts "Worst paths between registers inside the partition"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 4 -endpoint_path_count 1 -fields {fanout capacitance slew input_pin} -digits 1
puts ""
puts "Worst hold paths"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1
}
sta::redirect_file_end
