# Loops in the clock tree of a saved database (CLOCK_LOOPS_ODB): fails with
# FLW-0999 on any, through port_clock_loops (flow/tapir_fbc/port_clock.tcl)
read_db $::env(CLOCK_LOOPS_ODB)
source flow/tapir_fbc/port_clock.tcl
port_clock_loops
