# Tapir-FBC top level, implementation constraints
set ::crossings_by_clock 1
source constraints/tapir_fbc.func.sdc

# Free the test pins so that the flow times and repairs the scan paths as
# well. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between shift and capture, with a shift
# cycle (10 ns) to settle, and sign-off holds them constant in each mode. Their
# fanout to every scan flop is bounded by that cycle here, so that repair does
# not chase it at the functional period.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# Sign-off holds data slew to the Liberty's 320 ps. Repair in the flow works
# on estimated wires, so it aims 40 ps lower.
set_max_transition 280 [current_design]
