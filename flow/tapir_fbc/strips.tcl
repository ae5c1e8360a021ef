# Top-level strips as placement regions
#
# The architecture puts the AXI slices, the read arbiter and the head of the
# return distribution in the north strip, the link slices and the writeback
# encoder in the east strip, and the register port, the register block and
# the reset control in the south strip. Left to itself, the placer spread
# each west partition's link slice along the 240 um from the partition's
# east edge to the east pins: the ready port then reached the slice's clock
# gate through a long wire, which missed setup by up to 124.6 ps after the
# clock tree (build/h1top, 4_cts_timing.rpt, pix_ready[6]).
#
# The writeback encoder (about 18,000 cells), the AXI write slices, the
# writeback input slice and the register block share a region of their own:
# the north strip east of x = 260 um (northeast), by the write channels' pins
# on the north edge and the wb_ pins at the north end of the east edge. The
# arbiter and the head of the return distribution keep the north strip west
# of it. With the encoder in the east strip (run top-10), it spread from y 60
# to 320 um, and its input and writer crossed row 0's links there: 639 of the
# 1,103 global-route overflows and 1,493 of the detailed router's 2,108
# violations lay beside u_dec0's pix_ pins (x 440 to 500 um, y 240 to
# 300 um), many of them over the partition's corner, where the top has no
# horizontal track. In the northeast region the east strip holds the links
# alone and routes without overflow (build/v11a and build/v11b, global
# route), as revision B's 17 um east strip will need.
# The register block goes with the encoder, whose counters and status its
# read mux and status flops take: left free (build/v11a), its flops spread
# between the die's middle and the encoder, and u_reg_block.wb_done missed
# setup by 533.8 ps after the clock tree; in the region (build/v11b), the
# top met setup after the clock tree (+0.75 ps) and at global route
# (+38.05 ps, run top-10 -26.79 ps), with 891 overflows, most of them in the
# centre channel where the west links and the east column's return drop
# meet.
#
# Earlier places for the encoder, tried on run top-10, were worse:
# - the whole north strip: the encoder spread over the strip's width, and
#   the register block's read data missed setup by 956 ps before the
#   placement's repair;
# - the south strip, with the wb_ pins at the east edge's south end:
#   b_valid from the AXI write slice reached the writer's flag count
#   162.5 ps late after the placement's repair;
# - a region in the east strip below row 0's band (build/v10c): 7,558
#   global-route overflows, 5,529 of them at x 440 to 480 um and y 220 to
#   280 um, and -333.9 ps after the clock tree;
# - the writer alone in the north strip (build/v10d): the register block's
#   read mux missed setup by 759.7 ps after the placement's repair.
#
# The cfg_ bus's register stages stay free, and take no part in the vote
# below: their valid flops share the partition's reset net with the reset
# tree's leaf flop, which would pull them into the south strip. From the
# south strip the register block had missed setup at the north row by
# 117.5 ps after placement (build/t5c, u_reg_block.cfg_wdata[1] to u_dec0).
#
# Each unit's registers keep their module path in the flat netlist; its
# logic cells do not. A logic cell joins a unit when most of the cells that
# share its nets (nets of up to 16 pins) belong to that unit, repeated until
# nothing changes or eight rounds have run. Cells that no unit claims stay
# free, as do logic cells beside a cfg_ stage, and the clock tree and repair
# buffers that come later.
# Sourced at the end of floorplan.tcl, which has set block, dbu and plan.

proc strip_unit {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    g_link*          east
    u_wb_slice.*     northeast
    u_wb_encoder.*   northeast
    u_write.*        northeast
    u_reg_block.*    northeast
    u_arbiter.*      north
    u_return.*       north
    u_reg_front.*    south
    u_reset.*        south
    g_cfg*           free
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc strip_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
      continue
    }
    foreach other $iterms {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend neighbours $other_inst
      }
    }
  }
  return $neighbours
}

set strip_label [dict create]
set strip_free {}
set kept_free [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [strip_unit [$inst getName]]
  if {$unit eq "free"} {
    dict set kept_free $inst 1
  } elseif {$unit ne ""} {
    dict set strip_label $inst $unit
  } else {
    lappend strip_free $inst
  }
}
set named [dict size $strip_label]

for {set round 0} {$round < 8} {incr round} {
  set claimed {}
  set still_free {}
  foreach inst $strip_free {
    set votes [dict create]
    set labelled 0
    set stage_logic 0
    foreach other [strip_neighbours $inst] {
      if {[dict exists $kept_free $other]} {
        set stage_logic 1
      }
      if {[dict exists $strip_label $other]} {
        dict incr votes [dict get $strip_label $other]
        incr labelled
      }
    }
    set best ""
    set best_votes 0
    dict for {unit count} $votes {
      if {$count > $best_votes} {
        set best $unit
        set best_votes $count
      }
    }
    if {!$stage_logic && $best ne "" && 2 * $best_votes > $labelled} {
      lappend claimed $inst $best
    } else {
      lappend still_free $inst
    }
  }
  if {[llength $claimed] == 0} {
    break
  }
  foreach {inst unit} $claimed {
    dict set strip_label $inst $unit
  }
  set strip_free $still_free
}
utl::info FLW 980 "Strip units: $named named cells, [expr {[dict size $strip_label] - $named}] logic cells joined in $round rounds, [llength $strip_free] free, [dict size $kept_free] kept free."

# Regions, one row clear of the partitions' halo
set core [$block getCoreArea]
set halo 1.0
set row_y [dict get $plan row_y]
set partition_height [dict get $plan partition_height]
set east_edge [lindex [dict get $plan east_strip] 0]
set north_edge [lindex [dict get $plan north_strip] 0]
set south_edge [lindex $row_y 3]
proc um {value dbu} {
  return [expr {int(round($value * $dbu))}]
}
set northeast_west 260.0
set boxes [dict create \
  north [list [$core xMin] [um [expr {$north_edge + $halo}] $dbu] [um $northeast_west $dbu] [$core yMax]] \
  northeast [list [um $northeast_west $dbu] [um [expr {$north_edge + $halo}] $dbu] [$core xMax] [$core yMax]] \
  east  [list [um [expr {$east_edge + $halo}] $dbu] [um [expr {$south_edge - $halo}] $dbu] [$core xMax] [um [expr {$north_edge + $halo}] $dbu]] \
  south [list [um 25.0 $dbu] [$core yMin] [$core xMax] [um [expr {$south_edge - $halo}] $dbu]]]

set counts [dict create]
dict for {unit box} $boxes {
  set region [odb::dbRegion_create $block strip_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  # The placers take a region's cells from its group
  dict set groups $unit [odb::dbGroup_create $region strip_$unit]
  dict set counts $unit 0
}
dict for {inst unit} $strip_label {
  [dict get $groups $unit] addInst $inst
  dict incr counts $unit
}
dict for {unit count} $counts {
  lassign [dict get $boxes $unit] x0 y0 x1 y1
  utl::info FLW 981 [format "Strip %s: %d cells in %.1f x %.1f um." $unit $count \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
