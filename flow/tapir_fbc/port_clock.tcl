# Port registers' leaves moved to tree nets of the right arrival (clk_core)
#
# The sign-off's clocks check holds every register on a port path within 5%
# of the period (46.9 ps) of the registers' mean clock arrival, at every
# corner. The tree builder balances gated branches against free ones only
# coarsely: on run top-8's tree 22 of 1,930 port registers were beyond it
# at SS, the worst 113.0 ps late (g_link[6].u_slice.skid_valid,
# clock_report.tcl), and run top-7's routed top failed the check with 129.0
# ps. The late ones sit on leaves of the free tree among the link slices'
# gated leaves, and no free leaf near them is near the mean. So the leaf
# moves instead: a leaf net that holds a port register further than 30 ps
# from the mean at the slow corner has its buffer's input moved to another
# net of the same tree (the same clock gate or port above, through buffers,
# with the same inversions) within 100 um, whose arrival puts the leaf's
# registers' mean nearest the registers' mean, within 12 ps of it, and
# which drives fewer than 40 pins. No leaf moves onto a leaf that moves, nor
# onto a net below its own buffer: in run top-12's ECO round a leaf net
# (net7639, behind the repeater wire7640) also fed four leaf buffers, its
# buffer's input was moved onto one of their nets (clknet_leaf_0_clk_core_regs),
# and the tree closed a loop through itself, which sign-off's equivalence
# check found (run top-13). port_clock_balance returns the nets whose
# pins changed, and reports each move and each leaf it could not move;
# port_clock_loops then fails on any loop left in the clock tree.
source scripts/flow/port_registers.tcl

source scripts/flow/clock_arrival.tcl

# Rising arrival at a pin in ps, midway between early and late, for one
# scene; empty where no propagated clock reaches the pin
proc port_clock_arrival {pin scene} {
  set window [rise_arrival $pin $scene]
  if {![llength $window]} {
    return ""
  }
  return [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
}

# The timer's pin of a database pin (the database's names escape brackets)
proc port_clock_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock gate or port above a clock net, through buffers and inverters,
# with the parity of the inverters on the way
proc port_clock_root {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "port:[[lindex [$net getBTerms] 0] getName]" [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets at and below net, through buffers, inverters and clock gates; a
# cell's clock input moved onto one of them would close a loop through the
# cell itself
proc port_clock_fanout {net} {
  set below [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $below [$current getName]]} {
      continue
    }
    dict set below [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $below
}

# Fails (FLW 999) if a clock net of the block drives itself through
# buffers, inverters or clock gates: from each clock net, the walk up its
# drivers must end at a port or at a cell that is none of those
proc port_clock_loops {} {
  set loops {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set seen [dict create]
    set current $net
    while {1} {
      if {[dict exists $seen [$current getName]]} {
        lappend loops [$net getName]
        break
      }
      dict set seen [$current getName] 1
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } else {
        break
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set current [$input getNet]
    }
  }
  if {[llength $loops]} {
    utl::error FLW 999 "[llength $loops] clock nets lie on or below a loop of the clock tree: [join [lrange $loops 0 9] {, }]"
  }
  utl::info FLW 989 "No loop in the clock tree."
}

# Every register's rising clock arrival on clk_core at one scene: a list of
# instance name, arrival and clock net, three items a register
proc port_clock_registers {scene} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set time [port_clock_arrival $pin $scene]
    if {$time eq ""} {
      continue
    }
    lappend registers [$inst getName] $time [$clock getNet]
  }
  return $registers
}

# Tree nets that a leaf or a gate may hang on: clock nets driven by a buffer
# or an inverter of the tree, with fewer than max_pins pins, and not driven by
# a cell whose name matches skip; items are {net root x y arrival}, with the
# arrival at the driver's output
proc port_clock_tree_nets {scene max_pins {skip {^$}}} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] >= $max_pins} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]]
        || [regexp $skip [$driver_inst getName]]} {
      continue
    }
    set time [port_clock_arrival [port_clock_pin $driver] $scene]
    if {$time eq ""} {
      continue
    }
    set box [$driver_inst getBBox]
    lappend nets [list $net [port_clock_root $net] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $time]
  }
  return $nets
}

# The net among nets (port_clock_tree_nets) under root, other than old_net
# and not in exclude, within reach (dbu) of x0, y0, whose arrival is nearest
# target and within window of it; empty if none, else the net and its error
proc port_clock_nearest {nets root old_net exclude x0 y0 reach target window} {
  set best ""
  set best_error $window
  foreach candidate $nets {
    lassign $candidate net net_root x y time
    if {$net_root ne $root || $net eq $old_net || [dict exists $exclude [$net getName]]
        || abs($x - $x0) + abs($y - $y0) > $reach} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_error]
}

proc port_clock_balance {scene {limit 30.0} {window 12.0} {reach 100.0} {max_pins 40}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # Every register's clock pin on clk_core, its arrival and its leaf
  set arrival [dict create]
  set leaves [dict create]
  foreach {name time net} [port_clock_registers $scene] {
    dict set arrival $name $time
    dict lappend leaves [$net getName] $name
  }
  set times [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

  # Leaves that hold a port register beyond the limit, with the shift that
  # centres their port registers on the mean
  set ports [port_registers]
  set wanted [dict create]
  dict for {name members} $leaves {
    set offsets {}
    foreach member $members {
      if {[dict exists $ports $member]} {
        lappend offsets [expr {[dict get $arrival $member] - $mean}]
      }
    }
    if {![llength $offsets] || [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $limit} {
      continue
    }
    set all [lmap member $members {expr {[dict get $arrival $member] - $mean}}]
    dict set wanted $name [expr {-[tcl::mathop::+ {*}$all] / double([llength $all])}]
  }

  # Tree nets that a leaf buffer may hang on
  set nets [port_clock_tree_nets $scene $max_pins]

  set changed [dict create]
  set moved 0
  set stuck {}
  dict for {name shift} $wanted {
    set leaf [$block findNet $name]
    set buffer [[$leaf getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    if {$input eq "NULL" || $old_net eq "NULL"} {
      lappend stuck "$name (no buffer input)"
      continue
    }
    set root [port_clock_root $old_net]
    set target [expr {[port_clock_arrival [port_clock_pin $input] $scene] + $shift}]
    set box [$buffer getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set exclude [dict merge $wanted [port_clock_fanout $leaf]]
    set found [port_clock_nearest $nets $root $old_net $exclude $x0 $y0 [expr {$reach * $dbu}] $target $window]
    if {![llength $found]} {
      lappend stuck [format "%s %+.1f" $name $shift]
      continue
    }
    lassign $found best best_error
    $input disconnect
    $input connect $best
    dict set changed [$old_net getName] $old_net
    dict set changed [$best getName] $best
    incr moved
    utl::info FLW 990 [format "Leaf %s (shift %+.1f ps at %s) from %s to %s, %.1f ps from its target." \
      $name $shift $scene [$old_net getName] [$best getName] $best_error]
  }
  utl::info FLW 991 [format "Port registers: mean %.1f ps at %s; %d leaves moved, %d not: %s" \
    $mean $scene $moved [llength $stuck] [join $stuck ", "]]
  return $changed
}

# Clock gates moved to tree nets of the right arrival (clk_core)
#
# The tree builder hangs the clock gates on a tree of their own, apart from
# the registers' tree, and balances each gate's pin against the registers
# without the depth of the gate's own branch. On run top-10's routed tree
# (6_final_clock.rpt) the W slice's registers clocked 60 ps before the
# registers' mean, so its gate clocked at 527.4 ps against a mean of
# 700.9 ps, and the gate's enable from axi_wready missed setup by 51.2 ps;
# three of the arbiter's request gates clocked their registers 82 to 84 ps
# after the mean, where the partitions' request outputs missed hold at FF.
# A gate whose registers' mean lies further than 25 ps from the registers'
# mean at the slow corner has its clock pin moved to another net of the
# same tree within 150 um, whose arrival puts that mean nearest the
# registers' mean, within 12 ps of it, and which drives fewer than 40 pins.
# The partition branch and the register tree's delay chain are not taken.
# No gate moves onto a net below its own output. gate_clock_balance returns
# the nets whose pins changed. The ECO round runs
# it on the extracted parasitics; run top-11 ran it after the tree, on the
# placement estimate, where it did more harm than good (clock.tcl).
proc gate_clock_balance {scene {limit 25.0} {window 12.0} {reach 150.0} {max_pins 40}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # Every register's arrival on clk_core, and the gate above its leaf
  set arrival [dict create]
  set gated [dict create]
  foreach {name time net} [port_clock_registers $scene] {
    dict set arrival $name $time
    dict lappend gated [lindex [port_clock_root $net] 0] $time
  }
  set times [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

  set nets [port_clock_tree_nets $scene $max_pins {^(partition_clock_|register_clock_delay_)}]

  set changed [dict create]
  set moved 0
  set stuck {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![dict exists $gated [$gate getName]]} {
      continue
    }
    set members [dict get $gated [$gate getName]]
    set offset [expr {[tcl::mathop::+ {*}$members] / double([llength $members]) - $mean}]
    if {abs($offset) <= $limit} {
      continue
    }
    set input [$gate findITerm CLK]
    set old_net [$input getNet]
    set old_driver [$old_net getFirstOutput]
    if {$old_driver eq "NULL"} {
      lappend stuck [format "%s %+.1f (on a port)" [$gate getName] $offset]
      continue
    }
    set root [port_clock_root $old_net]
    set target [expr {[port_clock_arrival [port_clock_pin $old_driver] $scene] - $offset}]
    set box [$gate getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set output [$gate findITerm GCLK]
    set exclude [expr {$output ne "NULL" && [$output getNet] ne "NULL" ? [port_clock_fanout [$output getNet]] : {}}]
    set found [port_clock_nearest $nets $root $old_net $exclude $x0 $y0 [expr {$reach * $dbu}] $target $window]
    if {![llength $found]} {
      lappend stuck [format "%s %+.1f" [$gate getName] $offset]
      continue
    }
    lassign $found best best_error
    $input disconnect
    $input connect $best
    dict set changed [$old_net getName] $old_net
    dict set changed [$best getName] $best
    incr moved
    utl::info FLW 992 [format "Gate %s (registers %+.1f ps from the mean at %s) from %s to %s, %.1f ps from its target." \
      [$gate getName] $offset $scene [$old_net getName] [$best getName] $best_error]
  }
  utl::info FLW 993 [format "Clock gates: register mean %.1f ps at %s; %d gates moved, %d not: %s" \
    $mean $scene $moved [llength $stuck] [join $stuck ", "]]
  return $changed
}
