# Setup repair on the placed top
# The nets between the strips and the partitions, hundreds of um long, come out
# of repair_design as chains of wire buffers that only timing repair sizes and
# restructures. Doing it here, with ideal clocks, leaves the clock tree step
# with the skew and hold work only.
repair_timing_helper -setup
# Its new buffers on the trunks go to the pins' x as well
trunk_align
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_connect
