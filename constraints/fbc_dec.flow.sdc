# Layer decoder partition, implementation constraints
source constraints/fbc_dec.func.sdc

# Free the test pins so that the flow times and repairs the scan paths as
# well. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The test pins and scan inputs change only while the clock runs at the shift
# period, whose constraints time their setup. Their hold stays timed here.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
