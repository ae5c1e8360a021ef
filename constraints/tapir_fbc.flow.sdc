# Tapir-FBC top level, implementation constraints
set ::crossings_by_clock 1
source constraints/tapir_fbc.func.sdc

# Free the test pins so that the flow times and repairs the scan paths as
# well. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
