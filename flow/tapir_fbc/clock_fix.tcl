# Clock tree fixes of the second fix stage, on a routed top
#
# Run top-14's sign-off found clock pins that the repair cannot help, since
# it leaves clock nets alone:
# - the register u_arbiter.u_ar_slice.out_valid hangs on net7639, a
#   repeater net of the register tree 136 um wide, and its clock pin saw
#   97.0 ps of slew at TT (limit 60 ps);
# - six port registers were more than 46.9 ps early against the registers'
#   mean clock arrival at SS (below, eco_port_delay).
#
# Not fixed here: clkbuf_2_3_1_clk_core_regs stands at (238.6, 261.4) um,
# at the centre channel's junction below u_dec0, while its 18 leaf buffers
# (the write-back encoder's 335 registers) lie 76 to 91 um north and 24 to
# 54 um east of it, above u_dec0. Its net took 204 um of M4 and M5, the
# leaves' inputs saw 367 to 432 ps of slew at SS (limit 320 ps), and the
# wire alone holds about 170 ps of their latency at FF. The tree was
# balanced with that wire in it. Moving the buffer to its loads took the
# wire's delay out of those registers' latency: in a trial on run top-14's
# database, with the moved buffer's nets unannotated, setup fell to
# -132.7 ps and hold to -129.1 ps. A fix has to keep the latency, with
# repeaters and delay on the way, and is left open.
#
# eco_clock_locals, on the loaded database with its parasitics (slews in
# ps, as the constraints give time), gives every register clock pin with
# more than register_limit of slew at the slow corner a buffer of its own
# beside it (FLW-0932), on a new net (clock_local_N_net), and returns the
# number of buffers. The legalizer and the incremental global route of
# eco.tcl place and route them; their nets are short, so their missing
# extraction leaves the timer's latency about right.
# The first name prefix_N from start on that no cell and no net of the
# block bears (with _net for the net): a second ECO round finds the first
# round's clock_local_0 and port_delay_0 in place
proc eco_free_name {prefix start} {
  set block [ord::get_db_block]
  set n $start
  while {[$block findInst ${prefix}_$n] ne "NULL" || [$block findNet ${prefix}_${n}_net] ne "NULL"} {
    incr n
  }
  return $n
}

proc eco_clock_locals {register_limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0

  # Register clock pins with slow clock edges
  set slow {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew > $register_limit} {
      lappend slow [list $inst [$clk getNet] $slew]
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 934 "No cell $buffer_cell for the registers' clock buffers."
  }
  foreach entry $slow {
    lassign $entry inst net slew
    set name "clock_local_[eco_free_name clock_local $buffered]"
    set buffer [odb::dbInst_create $block $master $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $local
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    set box [$inst getBBox]
    $buffer setOrient [$inst getOrient]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 [format "%s/CLK on %s (%.1f ps at the slow corner) gets %s at (%.2f, %.2f) um." \
      [$inst getName] [$net getName] $slew $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr buffered
  }
  return $buffered
}

# Early port registers: a delay buffer of their own
#
# The clocks check holds every port register within 46.9 ps of the
# registers' mean clock arrival at every corner. After run top-14's ECO
# round six were beyond it at SS, the worst g_link[1].u_slice.skid_valid,
# 62.7 ps early; the round's leaf moves (port_clock.tcl) had no leaf of the
# right arrival near them. eco_port_delay gives every port register that
# is more than limit - margin (ps) early at a scene a buffer of buffer_cell
# in front of its clock pin, beside it, and adds buffers to that chain, up
# to four, while it is still that early at any scene (FLW-0935). The new
# nets are short, so their missing extraction leaves the timer's latency
# about right.
#
# A late register cannot be helped by a delay buffer. On run top-19's route
# u_write.axi_bready was 88.7 ps late at SS, on clknet_leaf_7_clk_core_regs
# (its buffer's output at 780.0 ps, its input net clknet_2_3_1_clk_core_regs
# at 687.1 ps, against a mean of 693.7 ps), and the leaf's 17 other
# registers are no port registers. So a port register more than
# limit - margin late at any scene, whose clock pin hangs on a leaf driven
# by a buffer, is clocked from that buffer's input net through a buffer of
# local_cell beside it (below, FLW-0938), and a register that is then too
# early gets the delay buffers above. One that is still late, or whose leaf
# has no buffer, is reported (FLW-0936). Returns the number of delay
# buffers.
proc eco_port_delay {limit margin buffer_cell {local_cell BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 934 "No cell $buffer_cell for the port registers' delay buffers."
  }
  set ports [port_registers]
  set bound [expr {$limit - $margin}]

  # The registers' mean at each scene, and each port register's offset
  # from it: early ones to fix, late ones to report
  set means [dict create]
  set offsets [dict create]
  sta::worst_slack_cmd max
  foreach scene {slow fast} {
    set registers [port_clock_registers $scene]
    set times {}
    foreach {name time net} $registers {
      lappend times $time
    }
    if {![llength $times]} {
      utl::error FLW 937 "No register with a clock arrival at scene $scene."
    }
    dict set means $scene [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    foreach {name time net} $registers {
      if {[dict exists $ports $name]} {
        dict set offsets $name $scene [expr {$time - [dict get $means $scene]}]
      }
    }
  }
  set added 0
  set early {}
  set late {}
  dict for {name scenes} $offsets {
    set worst_early [tcl::mathfunc::min {*}[dict values $scenes]]
    set worst_late [tcl::mathfunc::max {*}[dict values $scenes]]
    if {$worst_early < -$bound} {
      lappend early $name
    } elseif {$worst_late > $bound} {
      lappend late $name $worst_late
    }
  }

  # Late registers up to their leaf buffer's input net, through a clock
  # buffer of their own: the late port registers of one leaf share one
  # local_cell at their centroid, fed from the net that feeds the leaf
  # buffer (FLW-0938). The round at commit 5547bbe hung the clock pins
  # straight on that net: on its route u_write.axi_bready's pin, 40 um of
  # clknet_2_3_1_clk_core_regs from the nearest leaf, saw 219.5 ps of clock
  # slew at TT, came 53.0 ps late at SS where the timer had read -6.9 ps
  # (the moved pin had no node in the net's extraction), and missed hold by
  # 60.0 ps at FF (build/signoff/t19_nomoves). The feeding net has only
  # buffer loads, so eco_estimate (eco.tcl) estimates it with the new
  # buffer's pin; the new net is short and stays unestimated (a register
  # clock pin). A register that is then too early gets the delay buffers
  # below; one that is still late, or whose leaf has no buffer, is reported
  # (FLW-0936).
  set groups [dict create]
  foreach {name worst_late} $late {
    set inst [$block findInst $name]
    set clk [$inst findITerm CLK]
    set leaf [$clk getNet]
    set driver [$leaf getFirstOutput]
    set input NULL
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::warn FLW 936 [format "Port register %s is %.1f ps late, and its leaf %s has no buffer to pass." \
        $name $worst_late [$leaf getName]]
      continue
    }
    dict lappend groups [$leaf getName] [list $name $worst_late]
  }
  set local_master [[ord::get_db] findMaster $local_cell]
  if {[dict size $groups] && $local_master eq "NULL"} {
    utl::error FLW 934 "No cell $local_cell for the late port registers' clock buffers."
  }
  set locals 0
  dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set sx 0
    set sy 0
    foreach member $members {
      set box [[$block findInst [lindex $member 0]] getBBox]
      incr sx [$box xMin]
      incr sy [$box yMax]
    }
    set buffer_name "port_early_[eco_free_name port_early $locals]"
    set buffer [odb::dbInst_create $block $local_master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set clk [[$block findInst [lindex $member 0]] findITerm CLK]
      $clk disconnect
      $clk connect $net
    }
    set place [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    set orient [[$block findInst [lindex $members 0 0]] getOrient]
    if {[info exists ::env(ECO_PORT_EARLY_AT)] && $::env(ECO_PORT_EARLY_AT) eq "tap"} {
      lassign [eco_port_early_tap $parent $place $leaf] place orient
    }
    $buffer setOrient $orient
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    eco_estimate [list $parent]
    incr locals
    sta::worst_slack_cmd max
    foreach member $members {
      lassign $member name worst_late
      set clk [[$block findInst $name] findITerm CLK]
      set now {}
      foreach scene {slow fast} {
        lappend now [expr {[port_clock_arrival [port_clock_pin $clk] $scene] - [dict get $means $scene]}]
      }
      utl::info FLW 938 [format "Port register %s, %.1f ps late, from %s through %s on %s: now %+.1f ps at SS and %+.1f ps at FF." \
        $name $worst_late $leaf_name $buffer_name [$parent getName] {*}$now]
      if {[tcl::mathfunc::max {*}$now] > $bound} {
        utl::warn FLW 936 [format "Port register %s is still %.1f ps late." $name [tcl::mathfunc::max {*}$now]]
      } elseif {[tcl::mathfunc::min {*}$now] < -$bound} {
        lappend early $name
      }
    }
  }
  foreach name $early {
    set inst [$block findInst $name]
    set clk [$inst findITerm CLK]
    set box [$inst getBBox]
    for {set stage 0} {$stage < 4} {incr stage} {
      set offset {}
      sta::worst_slack_cmd max
      foreach scene {slow fast} {
        lappend offset [expr {[port_clock_arrival [port_clock_pin $clk] $scene] - [dict get $means $scene]}]
      }
      set offset [tcl::mathfunc::min {*}$offset]
      if {$offset >= -$bound} {
        break
      }
      set buffer_name "port_delay_[eco_free_name port_delay $added]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      $net setSigType CLOCK
      set old [$clk getNet]
      $clk disconnect
      $clk connect $net
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      $buffer setOrient [$inst getOrient]
      $buffer setLocation [$box xMin] [$box yMax]
      $buffer setPlacementStatus PLACED
      utl::info FLW 935 [format "Port register %s, %.1f ps early: %s on its clock pin." $name [expr {-$offset}] $buffer_name]
      incr added
    }
  }
  return $added
}

# Where a late port registers' clock buffer goes with ECO_PORT_EARLY_AT=tap:
# beside the load of the feeding net nearest the registers, other than
# their old leaf's buffer and the round's own buffers, so that the feeding
# net gains no branch and the new buffer drives the way to the registers.
# In round C on run top-19, port_early_4 stood beside u_write.axi_bready at
# the end of a 40 um branch of clknet_2_3_1_clk_core_regs (24 loads, 82.1
# fF), its output came 91.8 ps after the net's driver at FF, and sign-off
# read the register 80.1 ps late at SS (build/signoff/t19_roundC), where the
# round's estimate had read 32.2 ps. Returns the place and orientation.
proc eco_port_early_tap {parent centroid leaf} {
  lassign $centroid cx cy
  set best {}
  set best_distance {}
  set old_driver [[$leaf getFirstOutput] getInst]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq [$old_driver getName] || [string match port_early_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [list $centroid R0]
  }
  set box [$best getBBox]
  return [list [list [$box xMax] [$box yMin]] [$best getOrient]]
}

# A long clock net split at its loads, with its latency kept
#
# clknet_2_3_1_clk_core_regs runs 204 um of M4 and M5 from
# clkbuf_2_3_1_clk_core_regs, at the centre channel's junction below
# u_dec0, to the write-back encoder's 18 leaf buffers above u_dec0. At run
# top-15's sign-off their inputs saw up to 432.0 ps of slew at SS and
# 473.1 ps at FF (limit 320 ps), and the same wire put two port registers
# on those leaves 54.6 ps late at FF (limit 46.9 ps).
# A trial (make tapir_fbc-clock-repeater-trial, commit fb7481e, since
# replaced by this procedure) measured on run top-14's database
# that a BUFx24 at the leaves' centroid, with one BUFx4 in front of it,
# keeps the slow corner's arrival at the leaves (+0.4 ps on placement
# estimates) and takes the fast corner's 42 ps earlier, with 52 ps of slew
# at the leaves.
#
# eco_clock_split puts a leaf_cell at the centroid of the net's loads,
# driving them on a new net (clock_split_leaves_net), and delay_cell
# buffers in front of it, beside it on the driver's side. The old driver
# keeps the long wire, now to the first of them (clock_split_feed_net).
# The number of delay buffers, up to max_delays, is the smallest whose
# mean slow-corner arrival at the loads, on placement estimates for every
# net, is no more than tolerance (ps) earlier than the same estimate
# before the split; each count is reported (FLW-0945). The extraction is
# read again at the end, so its new nets have no parasitics: the stage
# that calls this routes and extracts them before any repair
# (rules.mk, tapir_fbc-eco-clk3). Returns the names of the new cells.
proc eco_clock_split {net_name leaf_cell delay_cell max_delays tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 946 "No net $net_name to split."
  }
  foreach cell [list $leaf_cell $delay_cell] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      utl::error FLW 946 "No cell $cell for the clock split."
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 946 "Net $net_name has no driver."
  }
  set loads {}
  set names {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads $iterm
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![llength $loads]} {
    utl::error FLW 946 "Net $net_name has no load."
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set dbox [[$driver getInst] getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]

  # Mean arrival at the loads (ps) at a scene, and the worst slew there
  proc split_mean {names scene} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $names {
      set time [port_clock_arrival [get_pins $name] $scene]
      if {$time eq ""} {
        utl::error FLW 947 "No clock arrival at $name ($scene)."
      }
      set sum [expr {$sum + $time}]
    }
    return [expr {$sum / [llength $names]}]
  }
  # The one load of a new net
  proc split_load {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return $iterm
      }
    }
    utl::error FLW 947 "Net [$net getName] has no load."
  }
  proc split_slew {names} {
    set worst 0.0
    foreach name $names {
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    return $worst
  }
  utl::info FLW 945 [format "%s on the extraction: loads at %.1f ps (slow) and %.1f ps (fast), slew up to %.1f ps." \
    $net_name [split_mean $names slow] [split_mean $names fast] [split_slew $names]]
  estimate_parasitics -placement
  set target [split_mean $names slow]
  utl::info FLW 945 [format "%s on placement estimates: loads at %.1f ps (slow) and %.1f ps (fast), slew up to %.1f ps." \
    $net_name $target [split_mean $names fast] [split_slew $names]]

  # The leaf cell at the centroid, fed from the old driver
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clock_split_leaf]
  set leaves [odb::dbNet_create $block clock_split_leaves_net]
  $leaves setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaves
  }
  [$leaf findITerm Y] connect $leaves
  $leaf setLocation $cx $cy
  $leaf setPlacementStatus PLACED
  set feed [odb::dbNet_create $block clock_split_feed_net]
  $feed setSigType CLOCK
  $driver disconnect
  $driver connect $feed
  odb::dbNet_destroy $net
  [$leaf findITerm A] connect $feed
  set cells [list clock_split_leaf]

  # Delay buffers until the slow corner's latency is kept, each one step
  # nearer the driver
  set length [expr {hypot($dx - $cx, $dy - $cy)}]
  set step [expr {3.0 * $dbu}]
  set master [[ord::get_db] findMaster $delay_cell]
  for {set count 0} {1} {incr count} {
    estimate_parasitics -placement
    set mean [split_mean $names slow]
    utl::info FLW 945 [format "%d delay buffers: loads at %.1f ps (slow) and %.1f ps (fast) on placement estimates, slew up to %.1f ps at the loads and %.1f ps at the first new cell." \
      $count $mean [split_mean $names fast] [split_slew $names] [get_property [port_clock_pin [split_load $feed]] slew_max]]
    if {$mean >= $target - $tolerance || $count >= $max_delays} {
      break
    }
    set name "clock_split_delay_$count"
    set delay [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    # The new buffer goes between the feed and the first new cell
    set first [split_load $feed]
    $first disconnect
    $first connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    set fraction [expr {$length > 0 ? min(1.0, ($count + 1) * $step / $length) : 0.0}]
    $delay setLocation [expr {round($cx + ($dx - $cx) * $fraction)}] [expr {round($cy + ($dy - $cy) * $fraction)}]
    $delay setPlacementStatus PLACED
    lappend cells $name
  }
  if {$mean < $target - $tolerance} {
    utl::warn FLW 948 [format "%s: %d delay buffers leave the loads %.1f ps early at the slow corner on placement estimates." \
      $net_name $max_delays [expr {$target - $mean}]]
  }
  eco_load_spef $::env(ECO_SOURCE)
  return $cells
}
