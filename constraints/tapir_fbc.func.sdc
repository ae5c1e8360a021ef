# Tapir-FBC top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
set core_period 937.5
set reg_period 4000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Test pins held in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set link_outputs [get_ports {pix_valid* pix_data* pix_last* pix_eof* wb_ready}]
set_load 5 $link_outputs
set_load 10 [get_ports {axi_* reg_* scan_out*}]

# On-chip variation
# The payload buffer SRAMs, which have a typical view only, sit inside the
# partitions and take their 10% derate there.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Compositor links and writeback input, abutted
set core_outside [at_mean_arrival clk_core]
set link_inputs [get_ports {pix_ready* wb_valid wb_data* wb_last}]
set_input_delay {*}$core_outside -max 375 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 375 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Memory master, across the NoC repeaters
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast \
  axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_rready \
  axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$core_outside -max 470 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 470 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Register port, on the register clock
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$reg_outside -max 1800 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1800 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports
# They are static in this mode, but the partition views time scan_in against
# the core clock, so the ports keep a quarter of a core cycle outside. The
# register chain (35) is on the register clock.
set scan_budget [expr {0.25 * $core_period}]
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[35]}]

# Reset pins
# Both resets are asserted asynchronously and reach only the clear pins of
# their fbc_reset_sync, so they are bounded, not timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Hold does not apply to an asynchronous assertion; the release is retimed by the synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossings
# clk_reg and clk_core are asynchronous. Each crossing is bounded to one core
# period, and its hold check between the unrelated clocks is dropped.
if {[info exists ::crossings_by_clock]} {
  # The flow swaps every flop for its scan twin after reading these
  # constraints, which drops exceptions that name flops. Its bounds are set
  # by clock pair instead: the register handshake below is the only logic
  # between the two clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
  # No hold relation between the register and core clocks
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
  # No hold relation between the core and register clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
} else {
  # The request and its acknowledge pass two-stage synchronizers, so only the
  # wire to the first stage needs a bound.
  set request_sync [get_pins u_reg_block.u_req_sync.first_stage*/D]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
  # No hold relation between the register and core clocks at the request synchronizer
  set_false_path -hold -from [get_clocks clk_reg] -to $request_sync
  set register_syncs [get_pins {u_reg_front.u_ack_sync.first_stage*/D u_reg_front.u_irq_sync.first_stage*/D}]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $register_syncs
  # No hold relation between the core and register clocks at the acknowledge and interrupt synchronizers
  set_false_path -hold -from [get_clocks clk_core] -to $register_syncs

  # The request fields are loaded as the request rises and held until it is
  # acknowledged, so the core samples them only while they are stable.
  set request_fields [get_cells {u_reg_front.request_write* u_reg_front.request_addr* u_reg_front.request_wdata*}]
  set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
  # The fields are stable whenever the core samples them, so no hold check applies
  set_false_path -hold -from $request_fields -to [get_clocks clk_core]

  # The read data is loaded before the acknowledge rises and held until the
  # next request, so the register side samples it only while it is stable.
  set response_data [get_cells u_reg_block.response_data*]
  set_max_delay $core_period -ignore_clock_latency -from $response_data -to [get_clocks clk_reg]
  # The read data is stable whenever the register side samples it, so no hold check applies
  set_false_path -hold -from $response_data -to [get_clocks clk_reg]
}
