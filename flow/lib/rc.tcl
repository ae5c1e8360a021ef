# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and up, well below the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
