# ECO round on the routed top: detailed route
# Reads the repaired database that eco.tcl wrote, whose touched nets have
# no wires and keep their global routes as guides, and routes it until it is
# clean or ECO_ROUTE_END_ITERATION (rules.mk) ends the router's rounds.
#
# In run top-10's ECO round the router stopped in its third round with
# DRT-1231 on two pins that had no access point, a scan enable and a scan
# input. Why those pins had no access point was not traced. The sign-off command's notes on
# closing give a workaround that served on another routed block: the nets
# on such pins lose their wires as well, and the route starts again
# (rules.mk runs this script again with the pins from the log). Each line of
# ECO_ACCESS_PINS names one pin as the router printed it, instance/pin.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
set block [ord::get_db_block]

if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set unrouted 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set cut [string last "/" $line]
    set inst_name [string range $line 0 [expr {$cut - 1}]]
    set pin_name [string range $line [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 994 "ECO_ACCESS_PINS: no instance $inst_name in the database."
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 995 "ECO_ACCESS_PINS: $line is no connected pin."
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 996 "$unrouted nets on pins without an access point routed again."
}

source flow/tapir_fbc/grt_layers_after.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
