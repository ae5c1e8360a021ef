# Clock tree follow-up
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 5 * [$block getDbUnitsPerMicron]}]

# Early and late rising arrival at a pin in ps, midway, for one scene
proc rising_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_scene] && $path_scene eq $scene} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 972 "No propagated clock at [get_full_name $pin]."
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc partition_pin_mean {scene} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $::partition_clock_pins {
    set total [expr {$total + [rising_arrival [get_pins $name/clk_core] $scene]}]
  }
  return [expr {$total / [llength $::partition_clock_pins]}]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Partition branch
# The tree builder fails to characterize a second tree in this session
# (CTS-0065), so the eight partition clock pins get a small H-tree of their
# own, built from the floorplan: a center buffer in the center channel, one
# buffer for each pair of rows, and one for each row in the channel or strip
# just above the row's pins, midway between the west and the east pin, so
# that both pins of a row see the same wire. Every long wire has a repeater.
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach name $::partition_clock_pins {
  set box [[[$block findInst $name] findITerm clk_core] getBBox]
  lappend pins [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
}
set rows {}
foreach pin [lsort -real -decreasing -index 2 $pins] {
  dict lappend rows [format %.1f [lindex $pin 2]] $pin
}
set west_edge 0.0
set east_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fbc_dec"} {
    continue
  }
  set box [$inst getBBox]
  set die_center [expr {[[$block getDieArea] xCenter] / double($dbu)}]
  if {[$box xMax] / double($dbu) < $die_center} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set center_x [expr {($west_edge + $east_edge) / 2}]
set above 2.0
set row_points {}
dict for {y members} $rows {
  set row_x [expr {([lindex $members 0 1] + [lindex $members 1 1]) / 2}]
  lappend row_points [list $row_x [expr {$y + $above}] $members]
}
set pair_y [list [expr {([lindex $row_points 0 1] + [lindex $row_points 1 1]) / 2}] \
  [expr {([lindex $row_points 2 1] + [lindex $row_points 3 1]) / 2}]]
set center_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2}]

set master BUFx8_ASAP7_75t_L
set net $port_net
set from_x [expr {$port_x / double($dbu)}]
set from_y [expr {$port_y / double($dbu)}]
set distance [expr {abs($center_x - $from_x) + abs($center_y - $from_y)}]
set repeaters [expr {int(ceil($distance / 80.0))}]
for {set step 0} {$step < $repeaters} {incr step} {
  set fraction [expr {double($step) / $repeaters}]
  set net [clock_buffer partition_clock_feed_$step $master \
    [expr {$from_x + $fraction * ($center_x - $from_x)}] [expr {$from_y + $fraction * ($center_y - $from_y)}] $net]
}
set center_net [clock_buffer partition_clock_center $master $center_x $center_y $net]
foreach pair {0 1} {
  set pair_net [clock_buffer partition_clock_pair_$pair $master $center_x [lindex $pair_y $pair] $center_net]
  foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [lindex $row_points $row] row_x row_y members
    set row_net [clock_buffer partition_clock_row_$row $master $row_x $row_y $pair_net]
    foreach member $members {
      lassign $member name pin_x
      set mid_net [clock_buffer partition_clock_${name}_mid $master [expr {($row_x + $pin_x) / 2}] $row_y $row_net]
      set leaf_net [clock_buffer partition_clock_${name}_leaf BUFx4_ASAP7_75t_L $pin_x $row_y $mid_net]
      [[$block findInst $name] findITerm clk_core] connect $leaf_net
    }
  }
}
detailed_placement -max_displacement {27 45}
estimate_parasitics -placement

# Register tree delay
# The partitions' own registers are clocked 217.7 to 303.2 ps (slow corner)
# and 143.8 to 206.1 ps (fast corner) after their clock pins, which the views
# give as the min and max clock tree paths of clk_core. A buffer chain between
# the clock port and the top's tree clocks the top's registers about as late,
# so that the paths between top and partition registers get the budgets of a
# balanced tree.
#
# The chain aims at the middle of each view's range, at both corners, and
# takes the mean of the two corners' stage counts. The partition's tree slows
# down more from the fast to the slow corner than the chain does, so no one
# length balances both. Run top-9 aimed at the slow view's max alone
# (registers at 754.6 ps, partition registers at 662.5 to 748.0 ps): at the
# fast corner the partitions' registers clocked up to 75 ps ahead of the
# top's, and the tree stage put 2,016 hold buffers on the partitions'
# pix_data outputs, in the east strip that the detailed router could not
# clear.
proc view_clock_tree_path {view kind} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] \
    {pin\("clk_core"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> latency]} {
    utl::error FLW 973 "The partition view $view gives no $kind clock tree path for clk_core."
  }
  return $latency
}
proc corner_view {files} {
  foreach file $files {
    if {[string match *fbc_dec_*.lib $file]} {
      return $file
    }
  }
  utl::error FLW 979 "No partition view among $files."
}
set partition_latency [dict create]
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  set view [corner_view $files]
  dict set partition_latency $corner [expr {([view_clock_tree_path $view min] + [view_clock_tree_path $view max]) / 2}]
}

set chain_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match partition_clock_* [[$iterm getInst] getName]]} {
    lappend chain_loads $iterm
  }
}
set chain_net $port_net
set chain_length 0
proc add_chain_stage {} {
  upvar chain_net chain_net chain_loads chain_loads chain_length chain_length
  upvar block block db db port_x port_x port_y port_y
  incr chain_length
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] register_clock_delay_$chain_length]
  set net [odb::dbNet_create $block register_clock_$chain_length]
  $net setSigType CLOCK
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  place_at $buffer $port_x $port_y
  set chain_net $net
  estimate_parasitics -placement
}

# The first stage also takes the tree's load off the clock port, which
# speeds up the partition branch, so the targets are measured after it.
set register_start [dict create]
foreach corner {slow fast} {
  dict set register_start $corner [mean_clock_arrival clk_core $corner]
}
add_chain_stage
set stage_counts {}
foreach corner {slow fast} {
  set start [dict get $register_start $corner]
  set stage_delay [expr {[mean_clock_arrival clk_core $corner] - $start}]
  set target [expr {[partition_pin_mean $corner] + [dict get $partition_latency $corner]}]
  set count [expr {($target - $start) / $stage_delay}]
  lappend stage_counts $count
  utl::info FLW 974 [format "%s corner: %.1f ps a stage, partition pins at %.1f ps plus %.1f ps inside, balanced by %.2f stages." \
    $corner $stage_delay [partition_pin_mean $corner] [dict get $partition_latency $corner] $count]
}
set stages [expr {max(1, int(round(([lindex $stage_counts 0] + [lindex $stage_counts 1]) / 2)))}]
while {$chain_length < $stages} {
  add_chain_stage
}
foreach corner {slow fast} {
  set register_mean [mean_clock_arrival clk_core $corner]
  set partition_mean [expr {[partition_pin_mean $corner] + [dict get $partition_latency $corner]}]
  utl::info FLW 975 [format "Register tree delayed by %d buffers: %s corner registers at %.1f ps, partition registers at %.1f ps on the mean (%+.1f ps)." \
    $chain_length $corner $register_mean $partition_mean [expr {$partition_mean - $register_mean}]]
}
detailed_placement -max_displacement {27 45}
estimate_parasitics -placement

# Late port register leaves on repeater chains of their own (leaf_chain.tcl)
source flow/tapir_fbc/leaf_chain.tcl
port_clock_chain slow 30.0 12.0 60.0 0.5 BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L {^clkbuf_regs_}

# Scan chains by leaf clock net
# A shift path between flops of one leaf buffer has no skew and seldom needs
# a hold buffer. The chains are stitched again as in the partition. A last
# flop that is a synchronizer's first stage moves to its chain's head
# (scan_ends.tcl), and a chain that still ends on one is refused, since the
# crossing check fails it.
source flow/lib/scan_restitch.tcl
scan_restitch {clk_core 3 32 clk_reg 1 35} $::env(RESULTS_DIR)/scan_chains.tsv
source flow/tapir_fbc/scan_ends.tcl
scan_chain_end_repair {32 33 34 35} $::env(RESULTS_DIR)/scan_chains.tsv
foreach port {32 33 34 35} {
  lassign [scan_out_tie "scan_out\[$port\]"] load tie
  # The chain's last flop, behind any buffers on its output
  set driver [[$load getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match *first_stage* [[$driver getInst] getName]]} {
    utl::error FLW 976 "Chain $port ends on the synchronizer stage [[$driver getInst] getName]."
  }
}

# Buffers at the top's own scan ports
# The buffer kind that the other ports of a direction have: the driver of an
# output port's net, or a load of an input port's net
proc port_buffer_kind {direction} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne $direction || [regexp {^(clk_|rst_|scan_|test_)} [$port getName]]} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]
          && [$iterm isOutputSignal] == ($direction eq "OUTPUT")} {
        return [$master getName]
      }
    }
  }
  utl::error FLW 977 "No buffered [string tolower $direction] port to take the buffer kind from."
}

# A buffer of that kind at a port, named after it
proc port_buffer_insert {bterm kind stem} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $kind -net [[$bterm getNet] getName] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name ${stem}_buffer -net_name ${stem}_net
  utl::info FLW 978 "[$bterm getName] buffered with $kind."
}

# The chains take over the scan outputs from their tie cells after the ports
# were buffered, so the last flop would drive its port itself; in the
# partition that left four scan outputs without the port buffer that every
# other output has (sign-off of run fbc_dec on 6_final). The chains' first
# flops take the scan inputs' nets themselves, and the buffer that a port had
# fed the first stitching's flop is removed once it loses that load: in run
# top-11 scan_in[35] reached u_reg_front.request_wdata[7]'s SI with no buffer
# between (sign-off, electrical port_buffers). Each scan output not driven
# by a buffer, and each scan input whose net reaches a cell other than a
# buffer, gets a buffer of the kind that the other ports have, at the port.
# The stitching edited the netlist under the placement estimate, and
# insert_buffer refuses to work on stale parasitics (EST-0104, the first
# clock-tree run with this step), so they are estimated again first.
estimate_parasitics -placement
set output_buffer [port_buffer_kind OUTPUT]
set input_buffer [port_buffer_kind INPUT]
foreach port {32 33 34 35} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    port_buffer_insert $bterm $output_buffer scan_out_$port
  }
  set bterm [$block findBTerm "scan_in\[$port\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      port_buffer_insert $bterm $input_buffer scan_in_$port
      break
    }
  }
}

# The clock gates are not moved here (gate_clock_balance, port_clock.tcl):
# on the placement estimate it cost hold buffers and setup, in run top-11
# 5,127 hold buffers and -10.4 ps against 3,951 and +0.30 ps without it
# (build/v11b), and in build/v12a 5,569 and -10.2 ps against 4,235 and
# -1.5 ps (build/v12b); after routing the gated branches moved by up to
# 73 ps from their estimate anyway. The ECO round moves them on the
# extracted parasitics.
estimate_parasitics -placement
repair_design_helper
detailed_placement -max_displacement {27 45}
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again before the
# timing repair that the clock tree step would otherwise have run.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
# Repair buffers on the return trunks and request buses go to the pins' x
# (trunks.tcl), which the placement stage has sourced; this stage has not.
source flow/tapir_fbc/trunks.tcl
# The same reach as in placement (DETAIL_PLACEMENT_ARGS, which this stage
# does not see): repair buffers on the long nets can land on a partition.
detailed_placement -max_displacement {27 45}
estimate_parasitics -placement
