# SLVT share of the placed cells, held to the specification's 35%.
# Environment: VT_ODB (database), VT_LIMIT_PCT (default 35).
set limit 35.0
if {[info exists ::env(VT_LIMIT_PCT)]} {
  set limit $::env(VT_LIMIT_PCT)
}
read_db $::env(VT_ODB)
set block [ord::get_db_block]

# Count standard cells by threshold flavour; fill, tap and decap carry no logic
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "VT FAIL: no standard cells in $::env(VT_ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
