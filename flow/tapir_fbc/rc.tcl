# Wire parasitics for estimates
source flow/lib/rc.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
