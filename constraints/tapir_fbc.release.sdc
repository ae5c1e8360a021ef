# Tapir-FBC top level, the resets' release for hold repair (ps)
# Read after the implementation constraints by the ECO round's last repair
# (flow/tapir_fbc/eco.tcl, ECO_EXTRA_SDC).
#
# The shift constraints make both resets inputs of their port clocks, with a
# minimum input delay of 0, and sign-off then checks removal at the reset
# synchronizers' clear pins. The functional and implementation constraints
# leave the release untimed (set_false_path -hold from both resets), so
# hold repair never saw it: run top-12 missed removal in shift mode by 10.9,
# 11.6 and 11.9 ps (SS, TT, FF) at u_reset.u_reg_sync.first_stage.
# With these lines read, the repair times the same check.
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports rst_reg_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_reg_n}]
