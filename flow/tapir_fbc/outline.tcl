# Top-level outline, from the partition's size
#
# Two columns of four partitions, with a center channel, channels between the
# rows, a north strip (AXI slices, arbiter, head of the return distribution),
# an east strip (link slices, writeback encoder) and a south strip (register
# port and block, reset control, keep-out):
#
#   width  = west + 2 w + center + east   = 1.08 + 2 x 225.072 + 11.988 + 40  = 503.2 um
#   height = south + 4 h + 3 channel + north = 28.08 + 4 x 66.42 + 3 x 11.88 + 25.92 = 355.32 um
#
# for a partition of w x h = 225.072 x 66.42 um, about 1.42 to 1. Channels and
# strips are whole sites (0.054 um) across and whole rows (0.27 um) high, so
# the channels come out just under 12 um. The west margin is the core margin
# only: the test pins sit at the heights of the channels and strips, where
# their wires run straight in.
source flow/tapir_fbc/plan.tcl

set db [ord::get_db]
set partition [$db findMaster fbc_dec]
if {$partition eq "NULL"} {
  utl::error FLW 940 "No fbc_dec view is loaded."
}
set dbu [$db getDbuPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set plan [top_plan $partition_width $partition_height]
dict with plan {
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  utl::info FLW 941 [format "Partition %.3f x %.3f um, die %.3f x %.3f um (%.2f to 1)." \
    $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]
}
