# ECO round on the routed top: repair
# Repair works on the extracted parasitics of a routed database
# (ECO_SOURCE/6_final.*). The repaired database, in which the nets that the
# repair touched have lost their wires and every net keeps its global route
# as a guide, is written as 6_0_eco_repair.odb; eco_route.tcl routes it in a
# session of its own. The result is written as the fill stage of the flow
# variant, whose final report and GDS the flow then makes as usual.
#
# rules.mk runs it three times:
# - the round's repair, on the first route (flow variant eco), with the
#   clock moves of port_clock.tcl; eco_route.tcl then routes the whole top
#   again;
# - the last fixes, on that route (flow variant fix), without clock moves
#   (ECO_CLOCK_MOVES=0) and with the resets' release timed as well
#   (ECO_EXTRA_SDC); eco_route.tcl then routes only the touched nets;
# - a second round of last fixes on that route (flow variant fix2), with
#   the clock fixes of clock_fix.tcl (ECO_CLOCK_LOCAL, ECO_PORT_DELAY) and
#   wider margins; again only the touched nets are routed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics, then the constraints against the built tree
# The kit has one set of extraction rules, so both corners read one SPEF.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
read_sdc $::env(FLOW_SDC_FILE)
if {[env_var_exists_and_non_empty ECO_EXTRA_SDC]} {
  read_sdc $::env(ECO_EXTRA_SDC)
}
report_worst_slack -max
report_worst_slack -min

# Cells and places before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A V6 blockage that an earlier fix stage's route left (edge_cut.tcl) is taken out
source flow/tapir_fbc/edge_cut.tcl
eco_edge_clear $block

# Global routes follow every edit, with M7 open over the partitions. As in
# the global-route stage, overflow is left to the detailed router: an ECO
# round on run top-11 stopped at the end of the incremental route without
# it (GRT-0116).
remove_fillers
source flow/tapir_fbc/grt_layers.tcl
global_route -start_incremental -allow_congestion

# Clock gates, then port registers' leaves, to tree nets of the right
# arrival (port_clock.tcl), on the extracted parasitics; their clock nets are
# routed again below. The moves come after the incremental global route has
# started, so that it routes the nets that they change: made before it, they
# left those nets' old guides in the database, and the detailed router
# stopped on their drivers (DRT-0222, pins that no guide visits; an ECO
# round on run top-11).
set clock_changed {}
if {![info exists ::env(ECO_CLOCK_MOVES)] || $::env(ECO_CLOCK_MOVES)} {
  source flow/tapir_fbc/port_clock.tcl
  set clock_changed [gate_clock_balance slow]
  set clock_changed [dict merge $clock_changed [port_clock_balance slow]]
  port_clock_loops
}

# Registers with slow clock edges get a clock buffer of their own
# (clock_fix.tcl): ECO_CLOCK_LOCAL gives the registers' clock slew limit at
# the slow corner (ps) and the buffer cell. The buffers are placed and
# routed below with the repair's.
if {[env_var_exists_and_non_empty ECO_CLOCK_LOCAL]} {
  source flow/tapir_fbc/clock_fix.tcl
  utl::info FLW 921 "Register clock buffers: [eco_clock_locals {*}$::env(ECO_CLOCK_LOCAL)]."
}

# Port registers too early for the clocks check get delay buffers on their
# clock pins (clock_fix.tcl): ECO_PORT_DELAY gives the limit and the margin
# (ps) and the buffer cell.
if {[env_var_exists_and_non_empty ECO_PORT_DELAY]} {
  source flow/tapir_fbc/port_clock.tcl
  source flow/tapir_fbc/clock_fix.tcl
  utl::info FLW 924 "Port register delay buffers: [eco_port_delay {*}$::env(ECO_PORT_DELAY)]."
}

# Buffers that the moves left without a load
# In an ECO round on run top-11 the moves took every load off tree buffers,
# and the detailed router stopped on the outputs of five of them
# (clkbuf_leaf_8, 9 and 17, delaybuf_45 and 46), which no guide visited
# (DRT-0222). A buffer or inverter whose output reaches no pin and no port
# is taken out with its output net, until none is left; the nets that fed
# them are routed again.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set fed {}
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set input [[$inst findITerm A] getNet]
      set net [[$inst findITerm Y] getNet]
      utl::info FLW 997 "[$inst getName] drives no load: removed with [$net getName]."
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        dict set fed [$input getName] 1
      }
      incr removed
    }
  }
  return [list $removed [dict keys $fed]]
}
lassign [remove_unloaded_buffers] removed fed_nets
foreach name $fed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set clock_changed $name $net
  }
}
# A moved net that was taken out is not routed again
foreach name [dict keys $clock_changed] {
  if {[$block findNet $name] eq "NULL"} {
    set clock_changed [dict remove $clock_changed $name]
  }
}

# Repair
# Setup gets 5 ps of margin, since the rerouted nets move slack by a few ps
# (ECO_SETUP_MARGIN, if set, instead).
set setup_margin 5
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# The wires of every net on a new, resized or moved cell are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $clock_changed {
  dict set rerouted $name $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "[dict size $rerouted] nets routed again."

# Constraints do not change in routing: eco_route.tcl writes only the odb
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
