name,figure,value
fbc_dec,bench_boundary_sb_cycles,64
fbc_dec,bench_decode_latency,10
fbc_dec,bench_raw_sb_cycles,102
fbc_dec,bench_sb_cycles,64
fbc_dec,cell_area_um2,4752.63
fbc_dec,core_area_um2,14324.3
fbc_dec,die_area_um2,14949.3
fbc_dec,excepted_endpoints,0
fbc_dec,exceptions,2
fbc_dec,hold_slack_ns,0.008892
fbc_dec,period_ns,0.9375
fbc_dec,power_mw,28.3141
fbc_dec,setup_slack_ns,0.013562
fbc_dec,synth_cells,30645
fbc_dec,timed_endpoints,23000
fbc_dec,wire_length_um,275742
tapir_fbc,bench_raw_sb_cycles,103.25
tapir_fbc,bench_sb_cycles,64
tapir_fbc,bench_wb_sb_cycles,64
tapir_fbc,cell_area_um2,7931.86
tapir_fbc,core_area_um2,176956
tapir_fbc,die_area_um2,178806
tapir_fbc,excepted_endpoints,324
tapir_fbc,exceptions,20
tapir_fbc,hold_slack_ns,-0.042139
tapir_fbc,max_delays_ns,0.9375
tapir_fbc,period_ns,0.9375
tapir_fbc,power_mw,242.075
tapir_fbc,setup_slack_ns,-0.060956
tapir_fbc,synth_cells,29950
tapir_fbc,timed_endpoints,45874
tapir_fbc,wire_length_um,939748
