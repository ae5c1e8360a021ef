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

# Global routing: M7 stays open over the partitions (grt_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL  = flow/tapir_fbc/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/tapir_fbc/grt_layers_after.tcl
export PRE_DETAIL_ROUTE_TCL  = flow/tapir_fbc/grt_layers_after.tcl

# First pass to GDS: global routing stops after ten rounds and hands what
# overflow is left to the detailed router, which has the real tracks
# (1,548 overflows in build/t6g, most in the channel at the east column's
# west end). Its first round there took 45 minutes and left over 4,000
# violations, so this pass stops after three rounds and leaves the rest to
# be seen at sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 3
