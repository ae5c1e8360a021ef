# Layer decoder partition constraints for its timing views
# write_timing_model counts an input's driving cell into every arc (about
# 25 ps), which the top would then see twice, so the partition's constraints
# are read here with set_driving_cell left out. The test pins stay free, as in
# the partition's flow constraints, so that the views carry the scan arcs.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source constraints/fbc_dec.flow.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
