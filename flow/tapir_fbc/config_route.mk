# Tapir-FBC top level, clock tree to GDS
# Read in place of config.mk from the clock tree on, so that these settings
# leave the earlier stages as they are.
include flow/tapir_fbc/config.mk

# Clock tree
export PRE_CTS_TCL = flow/tapir_fbc/clock_pre.tcl

# Every scan flop's shift input is timed with scan_en free. With the 15 ps of
# config.mk, all but a few of them missed hold after the tree (8,785
# endpoints) and repair stopped at the resizer's buffer limit (RSZ-0060).
# Sign-off times shift hold with 8 ps of uncertainty on top of the derates,
# so 5 ps is kept here.
export HOLD_SLACK_MARGIN = 5

# Slew and capacitance repair on placement's wire estimates keeps 20% in
# hand. Run top-8's routed top had 771 pins over the 320 ps limit at SS
# (up to 662.5 ps), on nets that the estimates had passed: flop outputs to
# the next cfg_ stage a row away, and drivers along the channels, whose
# routes detour.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Global routing: M7 stays open over the partitions (grt_layers.tcl), but
# not within EDGE_STRIP_WIDTH um of their east and west edges, where M7 and
# V6 are closed from the global route to the end of the detailed route
# (grt_edge.tcl, route_edge_after.tcl). Every route of the top left its
# last violations where nets on M7 tracks just inside an edge dropped to M6
# onto the partition's obstruction and pins, and on run top-18's first ECO
# round sign-off's LVS traced 8 shorts there, one of them to VSS through a
# V6 via 1.14 um inside u_dec1's east edge, past the round's 1.0 um V6
# blockage: the partition's M6 supply straps end 1.08 um inside its edges
# (its abstract). 2.0 um keeps every V6 via off their ends.
export PRE_GLOBAL_ROUTE_TCL  = flow/tapir_fbc/grt_edge.tcl
export EDGE_STRIP_WIDTH      = 2.0
export POST_GLOBAL_ROUTE_TCL = flow/tapir_fbc/grt_layers_after.tcl
export PRE_DETAIL_ROUTE_TCL  = flow/tapir_fbc/grt_layers_after.tcl
export POST_DETAIL_ROUTE_TCL = flow/tapir_fbc/route_edge_after.tcl

# Global routing stops after ten rounds and hands what overflow is left to
# the detailed router, which has the real tracks (1,548 overflows in
# build/t6g, most in the channel at the east column's west end). The
# detailed router stops after its eighth round (iterations 0 to 7) and
# leaves the rest to be seen at sign-off. In run top-8 its first two rounds
# took 38 and 35 minutes and the next two 7 and 8, with 1,676 violations
# left after the fourth.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 7
