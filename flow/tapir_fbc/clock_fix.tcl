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
    set name "clock_local_$buffered"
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
# to four, while it is still that early at any scene (FLW-0935). A late
# register cannot be helped so and is reported (FLW-0936). The new nets are
# short, so their missing extraction leaves the timer's latency about right.
# Returns the number of buffers.
proc eco_port_delay {limit margin buffer_cell} {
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
  dict for {name scenes} $offsets {
    set worst_early [tcl::mathfunc::min {*}[dict values $scenes]]
    set worst_late [tcl::mathfunc::max {*}[dict values $scenes]]
    if {$worst_early < -$bound} {
      lappend early $name
    } elseif {$worst_late > $bound} {
      utl::warn FLW 936 [format "Port register %s is %.1f ps late; a delay buffer cannot help it." $name $worst_late]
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
      set buffer_name "port_delay_$added"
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
