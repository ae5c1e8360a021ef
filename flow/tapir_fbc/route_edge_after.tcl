# After the detailed route of the edge trial (grt_edge.tcl): the strips go,
# since they are a routing aid and not part of the layout
source flow/tapir_fbc/edge_cut.tcl
eco_edge_clear [ord::get_db_block] {V6 M7}
