# Trial global route of a placed block, to judge a floorplan before the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [string map {.odb .sdc} $::env(STAGE_ODB)]

set out $::env(TRIAL_DIR)
file mkdir $out
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $out/congestion.rpt

# Overflow by place
# The report holds one marker a congested gcell. We sum them in 10 um
# columns and in the SRAM strip, the strip north of it and the decode area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_east 0
set sram_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_east [expr {max($sram_east, [$box xMax])}]
    set sram_north [expr {max($sram_north, [$box yMax])}]
  }
}
set columns {}
set areas {}
set total 0
set channel [open $out/congestion.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  dict incr columns [expr {int($x / 10) * 10}]
  if {$x * $dbu < $sram_east} {
    set area [expr {$y * $dbu < $sram_north ? "sram" : "north strip"}]
  } else {
    set area decode
  }
  dict incr areas $area
  incr total
}
close $channel
puts "trial route: $total congested gcells"
dict for {area count} $areas {
  puts "trial route: $area $count"
}
foreach column [lsort -integer [dict keys $columns]] {
  puts [format "trial route: x %3d to %3d um %5d" $column [expr {$column + 10}] [dict get $columns $column]]
}

write_db $out/trial_route.odb
