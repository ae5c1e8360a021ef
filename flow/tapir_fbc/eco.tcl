# ECO round on the routed top: repair
# Repair works on the extracted parasitics of a routed database
# (ECO_SOURCE/6_final.*). The repaired database, in which the nets that the
# repair touched have lost their wires and every net keeps its global route
# as a guide, is written as 6_0_eco_repair.odb; eco_route.tcl routes it in a
# session of its own. The result is written as the fill stage of the flow
# variant, whose final report and GDS the flow then makes as usual.
#
# rules.mk runs it twice, as the round (flow variant round) on the main
# route and as a second round (flow variant round2) on the first one's
# route, with every step below but the gate and leaf moves of
# port_clock.tcl (ECO_CLOCK_MOVES=0) and the clock split: the clock fixes of
# clock_fix.tcl (ECO_CLOCK_LOCAL, ECO_PORT_DELAY), input buffers moved to
# their ports (ECO_INPUT_BUFFERS), logic cells pulled to failing endpoints
# (ECO_PATH_PULL), long wires over the partitions split on their tracks
# (ECO_TRUNK_SPLIT), the repair with the resets' release timed too
# (ECO_EXTRA_SDC), wider margins, the changed nets estimated
# (ECO_PARASITICS), no setup repair (ECO_SETUP_REPAIR=0), and threshold
# swaps ahead of the hold repair (ECO_VT_SWAP); eco_route.tcl then routes
# only the touched nets. On run top-19 the round ran with the port_clock.tcl
# moves at commit 5547bbe (round B); on run top-18 it ran without
# ECO_PARASITICS and with setup repair, and a second round on its route with
# both, at commit f36adae.
#
# The round of runs top-14 to top-16 (commit 8942b51, rules.mk) ran it five
# times:
# - the round's repair, on the first route (flow variant eco), with the
#   clock moves; eco_route.tcl then routed the whole top again;
# - the last fixes, on that route (flow variant fix), without clock moves
#   (ECO_CLOCK_MOVES=0) and with the resets' release timed as well;
#   eco_route.tcl then routed only the touched nets;
# - a second round of last fixes on that route (flow variant fix2), with
#   the clock fixes and wider margins; again only the touched nets;
# - a clock stage on the threshold swaps' route (flow variant clk3), which
#   split the write-back encoder's long clock net (ECO_CLOCK_SPLIT) and
#   repaired nothing (ECO_REPAIR=0); only its nets were routed, and the
#   route was extracted;
# - a third round of last fixes on that extraction (flow variant fix3),
#   with the settings of the second, input buffers moved to their ports
#   and threshold swaps after the repair.
# The routed top with its extraction and constraints (eco_load.tcl)
source flow/tapir_fbc/eco_load.tcl
eco_load $::env(ECO_SOURCE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Cells and places before the round
# In a stage with threshold swaps (ECO_VT_SWAP), a cell is named by its
# master without the threshold flavour: in the kit's LEFs an SLVT, LVT or
# RVT cell differs from its twins only in its implant layers, so a swap
# neither moves a cell nor needs a new wire. The earlier stages count a
# change of threshold as a resize, as they did when they ran.
proc eco_cell_key {inst} {
  set master [[$inst getMaster] getName]
  if {[env_var_exists_and_non_empty ECO_VT_SWAP]} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} master
  }
  return [list $master [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_key $inst]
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

# Parasitics of the nets that the round changes (ECO_PARASITICS)
# A net whose pins change loses its extracted parasitics. With no estimate
# source set, the timer then sees it without its wire: in run top-18's round
# repair_design put a BUFx2 (wire12396) into a return trunk's long wire,
# the round read -66.2 ps of setup slack where sign-off read -191.0 ps on
# its route, and its hold repair read the paths out of u_dec2's cfg_rdata
# as met where sign-off read -59.3 ps. ECO_PARASITICS=placement estimates
# every changed net from its placement (the layer settings of rc.tcl)
# while the others keep their extraction; eco_estimate does it for the
# clock nets that the moves below change, before the next step reads their
# arrivals. repair_timing would switch a routed database to the detailed
# router's source, which estimates a changed net from its global route; in
# trials on run top-18's 7_eco that stopped on nets whose guides miss pins
# (GRT-0703 in the setup repair, RSZ-0074 in repair_design), so it runs
# with the placement source kept (eco_repair_timing).
set eco_parasitics [env_var_exists_and_non_empty ECO_PARASITICS]
if {$eco_parasitics} {
  est::set_parasitics_src $::env(ECO_PARASITICS)
}
# est::estimate_parasitic_net crashed (SIGSEGV in computeAverageCutResistance)
# on run top-19's route on two clock leaf nets, with nothing edited, and on
# a repeater net once a register's clock pin was moved onto it; it served
# on three nets with only buffer and clock gate pins
# (runs/tapir_fbc_19_leaf_chains.rst). Every net that crashed it carries a
# register's clock pin, and the two leaves an inverter as well. A net with
# either is left unestimated and named (FLW-0959), and the timer sees it
# without its wire unless a later step of the repair estimates it again.
# The pins are not the whole cause: the first trial of the cell pulls
# (path_pull.tcl) crashed it the same way on logic nets with neither.
proc eco_estimate {nets} {
  if {!$::eco_parasitics} {
    return
  }
  set skipped {}
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    set risky 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]
            || ([regexp {^(SDF|DFF|DHL|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          set risky 1
          break
        }
      }
    }
    if {$risky} {
      lappend skipped [$net getName]
      continue
    }
    set timer_net [get_nets -quiet [$net getName]]
    if {$timer_net ne ""} {
      est::estimate_parasitic_net $timer_net
    }
  }
  if {[llength $skipped]} {
    utl::warn FLW 959 "[llength $skipped] changed nets with a register clock pin or an inverter load left unestimated: [join $skipped {, }]"
  }
}
proc eco_repair_timing {args} {
  if {!$::eco_parasitics} {
    repair_timing {*}$args
    return
  }
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set failed [catch {repair_timing {*}$args} message]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  if {$failed} {
    error $message
  }
}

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
  eco_estimate [dict values $clock_changed]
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

# Input buffers far from their ports, on failing input paths, go to the
# ports (port_buffers.tcl): ECO_INPUT_BUFFERS gives the slack limit (ps, at
# the slow corner) and the distance limit (um).
if {[env_var_exists_and_non_empty ECO_INPUT_BUFFERS]} {
  source flow/tapir_fbc/port_buffers.tcl
  utl::info FLW 955 "Input buffers moved to their ports: [eco_input_buffers {*}$::env(ECO_INPUT_BUFFERS)]."
}

# Cells of failing setup paths pulled to their endpoints (path_pull.tcl):
# ECO_PATH_PULL gives the slack limit (ps, at the slow corner), the number
# of endpoints and the distance (um) beyond which a cell moves.
if {[env_var_exists_and_non_empty ECO_PATH_PULL]} {
  source flow/tapir_fbc/path_pull.tcl
  utl::info FLW 957 "Cells pulled to their endpoints: [eco_path_pull {*}$::env(ECO_PATH_PULL)]."
}

# A long clock net split at its loads, with its latency kept
# (eco_clock_split in clock_fix.tcl): ECO_CLOCK_SPLIT gives the net, the
# leaf and delay cells, the most delay buffers and the tolerance (ps). The
# new nets have no parasitics in this session, so the stage that splits
# repairs nothing (ECO_REPAIR=0); it is routed and extracted before the next
# repair (rules.mk, tapir_fbc-eco-clk3).
if {[env_var_exists_and_non_empty ECO_CLOCK_SPLIT]} {
  source flow/tapir_fbc/port_clock.tcl
  source flow/tapir_fbc/clock_fix.tcl
  utl::info FLW 949 "Clock split cells: [eco_clock_split {*}$::env(ECO_CLOCK_SPLIT)]."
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
# ECO_SETUP_REPAIR=0 leaves setup to the threshold swaps below: in a trial
# on run top-18's 7_eco with the placement source, the setup repair took
# the estimate's worst slack from -65.0 to -79.0 ps (axi_wready into the W
# slice's gate enable) and ended there.
# ECO_KEEP_LAYER (a routing layer) keeps repair_design off every net with a
# wire on that layer or above: those nets are set dont_touch for it, and
# free again after it. In run top-19's round at commit c0637b9 it split 633
# nets; on two return trunks it put a BUFx16f (wire12240, wire12241) beside
# the driver of the wire over the east column, the route took the new nets
# down the centre channel on M2 to M4 (net12240: 10 M7 segments, against
# 15 on the net it replaced), and the flow's report on the result read
# setup -360.7 ps into u_dec6's rt_data[253] through 352.6 ps of wire
# (7_eco_timing.rpt), where the route before the round read -36.7 ps.
# Run top-18's round had done the same with a BUFx2 (wire12396).
proc eco_nets_on_layer {layer_name} {
  set block [ord::get_db_block]
  set level [[[$block getDataBase] getTech] findLayer $layer_name]
  if {$level eq "NULL" || [$level getType] ne "ROUTING"} {
    utl::error FLW 916 "ECO_KEEP_LAYER $layer_name is no routing layer."
  }
  set level [$level getRoutingLevel]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
# Long wires over the partitions, which the slew repair is kept off, split
# by a buffer on their own track (trunk_split.tcl): ECO_TRUNK_SPLIT gives
# the slew limit (ps, at the slow corner) and the buffer cell. Their guides
# are set after the incremental global route, below.
set trunk_splits {}
if {[env_var_exists_and_non_empty ECO_TRUNK_SPLIT]} {
  source flow/tapir_fbc/clock_fix.tcl
  source flow/tapir_fbc/trunk_split.tcl
  set trunk_splits [eco_trunk_split [eco_nets_on_layer M7] {*}$::env(ECO_TRUNK_SPLIT)]
  utl::info FLW 958 "Trunk splits: [llength $trunk_splits]."
}

if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  set kept {}
  if {[env_var_exists_and_non_empty ECO_KEEP_LAYER]} {
    # The database's flag, which set_dont_touch sets: by name, the timer
    # found 2,848 of run top-19's 3,138 such nets
    set kept [eco_nets_on_layer $::env(ECO_KEEP_LAYER)]
    foreach net $kept {
      $net setDoNotTouch 1
    }
    utl::info FLW 915 "[llength $kept] signal nets with a wire on $::env(ECO_KEEP_LAYER) or above kept from repair_design."
  }
  repair_design_helper
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
    eco_repair_timing -setup -setup_margin $setup_margin -verbose
  }
  # Threshold swaps on the worst setup paths (vt_swap.tcl): ECO_VT_SWAP
  # gives the margin (ps) and the number of endpoints. They come before the
  # hold repair: after it, on run top-19's round, they took the worst hold
  # slack from +10.01 to -5.15 ps. In the second fix stage of runs top-14
  # to top-16 they ran as a stage of their own on its route (eco_swap.tcl).
  if {[env_var_exists_and_non_empty ECO_VT_SWAP]} {
    source flow/tapir_fbc/vt_swap.tcl
    eco_vt_swap {*}$::env(ECO_VT_SWAP)
    report_worst_slack -max
  }
  eco_repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap} -digits 1
} else {
  utl::info FLW 949 "No repair in this stage (ECO_REPAIR=0)."
}

# Only new, resized and moved cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [eco_cell_key $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
if {[llength $trunk_splits]} {
  eco_trunk_guides $trunk_splits
}

# The wires of every net on a new, resized or moved cell are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_key $inst]} {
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
