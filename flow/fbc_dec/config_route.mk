# Layer decoder partition, clock tree to GDS

# Clock tree
export PRE_CTS_TCL        = flow/fbc_dec/clock_pre.tcl
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = flow/fbc_dec/clock.tcl
# Hold is repaired with 10 ps to spare, for the flat timing of the top (about
# 5 ps worse inside a block) and the estimate against extraction
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
