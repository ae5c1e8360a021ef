# Four chains on the core clock, scan_in[3:0] to scan_out[3:0]
source flow/lib/scan.tcl
scan_stitch {clk_core 4 0} "" $::env(RESULTS_DIR)/scan_chains.tsv
