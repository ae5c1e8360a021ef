# Layer decoder partition, implementation constraints
source constraints/fbc_dec.func.sdc

# Free the test pins so that the flow times and repairs the scan paths as
# well. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
