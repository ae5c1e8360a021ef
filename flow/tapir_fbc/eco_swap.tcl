# Last fixes by threshold swaps alone, on a routed top
# Reads ECO_SOURCE/6_final.* with its extraction, the flow's constraints
# and ECO_EXTRA_SDC, swaps cells on the worst setup paths for their SLVT
# variants (vt_swap.tcl; ECO_VT_SWAP gives the margin in ps and the number
# of endpoints), and writes the result as the fill stage of the flow
# variant, whose final report and GDS the flow then makes as usual
# (rules.mk, tapir_fbc-eco-swap). No cell moves and no wire changes: in the
# kit's LEFs an SLVT cell differs from its LVT and RVT twins only in its
# implant layers, so the route and its extraction stay as they are.
source flow/tapir_fbc/eco_load.tcl
eco_load $::env(ECO_SOURCE)

source flow/tapir_fbc/vt_swap.tcl
eco_vt_swap {*}$::env(ECO_VT_SWAP)
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
