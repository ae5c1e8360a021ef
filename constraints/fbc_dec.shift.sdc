# Layer decoder partition, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Both test pins held high in shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload buffer SRAM has a typical view only, so it gets twice the derate.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# Ports
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
