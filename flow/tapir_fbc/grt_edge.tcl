# Global routing layers of the top (grt_layers.tcl), with edge strips
#
# Trial of an edge blockage from the global route on (rules.mk,
# tapir_fbc-edge-trial): every route of the top so far left its last
# violations where nets on M7 tracks just inside a partition's east or west
# edge drop to M6 there, onto the partition's obstruction and its pix_ pins
# (runs top-12 to top-14), and a V6 blockage added only for the last fixes'
# route kept 13 of 23 such vias (run top-14). Here M7 and V6 are closed
# EDGE_STRIP_WIDTH um inside those edges before the global route, so that
# the global route counts the lost M7 tracks and the detailed router never
# uses them. route_edge_after.tcl takes the strips out after the detailed
# route.
source flow/tapir_fbc/grt_layers.tcl
source flow/tapir_fbc/edge_cut.tcl
edge_strips [ord::get_db_block] $::env(EDGE_STRIP_WIDTH) {V6 M7}
