# Late port register leaves fed by a repeater chain of their own (clk_core)
#
# The link slices' valid flops sit in the east strip, beyond the east
# column of partitions, and the tree builder hangs their leaves on branches
# that reach the strip round the partitions: on run top-18's tree
# (4_cts.odb, placement estimate) clkbuf_leaf_45_clk_core_regs took its
# clock from clkbuf_2_0_1_clk_core_regs in the centre channel through three
# repeaters by way of the south strip, 350 um of wire, and its input arrived
# 854.6 ps after the clock edge at SS against about 700 ps at the other
# leaves; the port registers on it clocked 150.8 ps after the registers'
# mean, and on the routed top the ECO round's leaf moves found no tree net
# of the right arrival within their reach of the strip (run top-18's
# whole sign-off: port register skew 129.5 ps against the limit of 46.9 ps).
#
# The same branches clock the reset stages of the south and east strips
# late: with the link slices' leaves mended alone, the path from
# u_reset.east_rst_n, launched 154 ps after the mean, into the link slices'
# out_valid missed setup by 148.3 ps on the estimate (run top-19's trial on
# the partition's early views).
#
# port_clock_chain takes each leaf whose registers clock late on the mean
# at the scene, and either hold a port register more than limit ps from the
# registers' mean or clock more than limit ps late on their own mean, off
# its net. It hangs the leaf on an earlier net of
# the same branch (below the same clock gate, or below the register tree's
# root buffer, whose name matches top_pattern) through a chain of
# repeaters at most step um apart along the Manhattan path from that net's
# driver to the leaf buffer, first along x in the driver's channel, then
# along y. The source net is the one whose arrival, plus the chain's
# estimated delay (ps_per_um of distance), comes nearest the leaf's target
# without passing it. Once the chains are placed and estimated, each leaf
# whose registers then clock more than window ps early on the mean gets
# delay buffers at the head of its chain, one at a time, while a buffer
# brings it nearer the mean. Returns the number of chains.
source flow/tapir_fbc/port_clock.tcl

proc port_clock_chain_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 960 "Could not create the chain buffer $name ($master)."
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Mean arrival, at the scene, of the registers on a leaf net
proc port_clock_leaf_mean {leaf scene} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set time [port_clock_arrival [port_clock_pin $iterm] $scene]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 961 "No clocked register on the leaf net [$leaf getName]."
  }
  return [expr {$total / $count}]
}

# The top of a leaf's branch: the net that the walk up from net through
# buffers and inverters reaches at a clock gate, at a port, or at a driver
# whose name matches top_pattern (the register tree's root buffer, below
# which the tree builder hangs the registers apart from the clock gates and
# the partitions' branch)
proc port_clock_chain_top {net top_pattern} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [regexp $top_pattern [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc port_clock_chain {scene limit window step ps_per_um master delay_master top_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set arrival [dict create]
  set leaves [dict create]
  foreach {name time net} [port_clock_registers $scene] {
    dict set arrival $name $time
    dict lappend leaves [$net getName] $name
  }
  set times [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

  # Leaves that clock late on the mean and either hold a port register
  # beyond the limit or clock beyond it on the mean themselves, with the
  # shift that centres them
  set ports [port_registers]
  set wanted [dict create]
  dict for {name members} $leaves {
    set all [lmap member $members {expr {[dict get $arrival $member] - $mean}}]
    set shift [expr {-[tcl::mathop::+ {*}$all] / double([llength $all])}]
    if {$shift >= 0} {
      continue
    }
    set offsets {}
    foreach member $members {
      if {[dict exists $ports $member]} {
        lappend offsets [expr {abs([dict get $arrival $member] - $mean)}]
      }
    }
    if {-$shift > $limit || ([llength $offsets] && [tcl::mathfunc::max {*}$offsets] > $limit)} {
      dict set wanted $name $shift
    }
  }

  set nets [port_clock_tree_nets $scene 1000000]
  set chains {}
  set count 0
  dict for {name shift} $wanted {
    set leaf [$block findNet $name]
    set buffer [[$leaf getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set root [port_clock_root $old_net]
    set target [expr {[port_clock_arrival [port_clock_pin $input] $scene] + $shift}]
    set box [$buffer getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set exclude [dict merge $wanted [port_clock_fanout $leaf] [port_clock_fanout $old_net]]
    set allowed [port_clock_fanout [port_clock_chain_top $old_net $top_pattern]]

    # The source whose arrival plus the chain's estimate comes nearest the
    # target from below
    set best ""
    set best_gap 1e9
    foreach candidate $nets {
      lassign $candidate net net_root x y time
      if {$net_root ne $root || [dict exists $exclude [$net getName]] || ![dict exists $allowed [$net getName]]} {
        continue
      }
      set distance [expr {(abs($x - $x1) + abs($y - $y1)) / double($dbu)}]
      set gap [expr {$target - $time - $ps_per_um * $distance}]
      if {$gap >= 0 && $gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      utl::warn FLW 962 [format "Leaf %s (shift %+.1f ps at %s): no tree net early enough for a chain." $name $shift $scene]
      continue
    }
    lassign $best source root_name x0 y0 source_time

    # Repeaters along x in the source's channel, then along y
    set path [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($path / double($step * $dbu))))}]
    $input disconnect
    set net $source
    set head ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$path * ($stage - 0.5) / $stages}]
      if {$along <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      }
      set net [port_clock_chain_buffer ${name}_chain_$stage $master $x $y $net]
      if {$head eq ""} {
        set head [$block findInst ${name}_chain_$stage]
      }
    }
    $input connect $net
    lappend chains [list $leaf $head $source]
    incr count
    utl::info FLW 963 [format "Leaf %s (shift %+.1f ps at %s) on %s (%.1f ps) through %d repeaters over %.0f um, %.1f ps short of its target on the estimate." \
      $name $shift $scene [$source getName] $source_time $stages [expr {$path / double($dbu)}] $best_gap]
  }
  if {!$count} {
    utl::info FLW 964 [format "Port registers: mean %.1f ps at %s; no late leaf for a chain." $mean $scene]
    return 0
  }
  detailed_placement -max_displacement {27 45}
  estimate_parasitics -placement

  # Delay buffers at the head of a chain whose leaf clocks early
  foreach chain $chains {
    lassign $chain leaf head source
    set delays 0
    set error [expr {[port_clock_leaf_mean $leaf $scene] - $mean}]
    while {$error < -$window} {
      set box [$head getBBox]
      set input [$head findITerm A]
      $input disconnect
      set net [port_clock_chain_buffer [$leaf getName]_chain_delay_[incr delays] $delay_master \
        [$box xMin] [$box yMin] $source]
      $input connect $net
      detailed_placement -max_displacement {27 45}
      estimate_parasitics -placement
      set new_error [expr {[port_clock_leaf_mean $leaf $scene] - $mean}]
      if {abs($new_error) >= abs($error)} {
        # The buffer brought the leaf no nearer: it goes again
        set buffer [$block findInst [$leaf getName]_chain_delay_$delays]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        incr delays -1
        break
      }
      set head [$block findInst [$leaf getName]_chain_delay_$delays]
      set error $new_error
    }
    utl::info FLW 965 [format "Leaf %s: its registers at %+.1f ps from the mean at %s on the estimate, with %d delay buffers." \
      [$leaf getName] $error $scene $delays]
  }
  return $count
}
