# ECO round on the routed top: detailed route
# Reads the repaired database that eco.tcl wrote, in which the incremental
# global route has left a guide on every net, and routes it for
# ECO_ROUTE_END_ITERATION rounds (rules.mk). ECO_ROUTE_SCOPE says what:
# - all: the wire comes off every signal net, and the whole top is routed
#   again from the guides (the round's repair);
# - touched: only the nets that the repair touched, which have no wire, are
#   routed (the last fixes, a few hundred cells).
# ECO_ROUTE_EDGE_CUT (um), if set, puts a V6 blockage of that width inside
# each partition's east and west edges and takes the wires off the nets
# with a V6 via there (edge_cut.tcl); the blockage comes out again after the
# route.
#
# An incremental detailed route, of the touched nets only, stopped in its
# third round with DRT-1231 (a pin without an access point) in the ECO
# rounds of runs top-10 and top-12, each time on a pin of a net that the
# round had not touched. Routing again with that pin's net unrouted as well
# stopped the same way on another pin (run top-12, two attempts). Why those
# pins lost their access points was not traced. A whole route computes every
# pin's access afresh, as the first pass does, which has not stopped so.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
set block [ord::get_db_block]

# Nets with a V6 via inside a partition get guides in the centre channel
# (edge_guides.tcl): ECO_ROUTE_EDGE_GUIDES gives the reach (um) from the
# channel
if {[env_var_exists_and_non_empty ECO_ROUTE_EDGE_GUIDES]} {
  source flow/tapir_fbc/edge_guides.tcl
  set edge_nets [eco_edge_guides $block $::env(ECO_ROUTE_EDGE_GUIDES)]
  utl::info FLW 929 "[llength $edge_nets] nets with a V6 via inside a partition routed again."
}

set scope $::env(ECO_ROUTE_SCOPE)
if {$scope ni {all touched}} {
  utl::error FLW 998 "ECO_ROUTE_SCOPE is $scope, not all or touched."
}
set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } elseif {$scope eq "all"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
utl::info FLW 994 "$unrouted signal nets to route ($scope); $unguided nets with two pins or more have no guide."

# Scan pins near the touched cells (touched only, ECO_ROUTE_SCAN_REACH um)
# Each detailed route that started from routed wires stopped after its
# second round on DRT-1231, a pin without an access point, and each such
# pin was the scan enable or scan input of an SDFHx1 whose net had its wire
# and lay among touched cells (runs top-10, top-12 and top-13; in run
# top-13, 22 cells within 3 um of the pin had a touched net). The nets on
# the scan enable and scan input pins of every scan flop within the reach
# of a cell with a net to route lose their wires as well, so that the
# router starts them without wires, as a whole route does.
if {$scope eq "touched" && [env_var_exists_and_non_empty ECO_ROUTE_SCAN_REACH]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_ROUTE_SCAN_REACH) * $dbu)}]
  set bin [expr {10 * $dbu}]
  set near [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $reach}]
        set y1 [expr {[$box yMin] - $reach}]
        set x2 [expr {[$box xMax] + $reach}]
        set y2 [expr {[$box yMax] + $reach}]
        for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
          for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
            dict lappend near "$ix,$iy" [list $x1 $y1 $x2 $y2]
          }
        }
        break
      }
    }
  }
  set scan_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {$cx / $bin}],[expr {$cy / $bin}]"
    if {![dict exists $near $key]} {
      continue
    }
    set hit 0
    foreach area [dict get $near $key] {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set scan_nets [$net getName] 1
      }
    }
  }
  utl::info FLW 917 "[dict size $scan_nets] more nets on scan pins within $::env(ECO_ROUTE_SCAN_REACH) um of the touched cells to route."
}
if {[env_var_exists_and_non_empty ECO_ROUTE_EDGE_CUT]} {
  source flow/tapir_fbc/edge_cut.tcl
  eco_edge_cut $block $::env(ECO_ROUTE_EDGE_CUT)
}
if {$unguided > 0} {
  utl::error FLW 995 "$unguided nets have no global route to follow; the repaired database is incomplete."
}

source flow/tapir_fbc/grt_layers_after.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  utl::error FLW 996 "The ECO round's route left nets unrouted."
}
if {[env_var_exists_and_non_empty ECO_ROUTE_EDGE_CUT]} {
  eco_edge_clear $block
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
