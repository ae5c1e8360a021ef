# Scan flops in place of plain flops
source flow/lib/scan.tcl
scan_swap
