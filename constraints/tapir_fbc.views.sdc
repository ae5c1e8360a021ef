# Tapir-FBC top level, constraints for its hand-off timing views (ps, fF)
# write_timing_model counts an input's driving cell into every arc, which
# the chip's timing would then count a second time, so the implementation
# constraints are read with set_driving_cell left out, as for the
# partition's views. The test pins stay free, as in the flow, so that the
# views keep the scan arcs.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/tapir_fbc.flow.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
