# ECO round on the routed top: detailed route
# Reads the repaired database that eco.tcl wrote, in which the incremental
# global route has left a guide on every net, and routes it for
# ECO_ROUTE_END_ITERATION rounds (rules.mk). ECO_ROUTE_SCOPE says what:
# - all: the wire comes off every signal net, and the whole top is routed
#   again from the guides (the round's repair);
# - touched: only the nets that the repair touched, which have no wire, are
#   routed (the last fixes, a few hundred cells).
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
if {$unguided > 0} {
  utl::error FLW 995 "$unguided nets have no global route to follow; the repaired database is incomplete."
}

source flow/tapir_fbc/grt_layers_after.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  utl::error FLW 996 "The ECO round's route left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
