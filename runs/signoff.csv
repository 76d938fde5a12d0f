name,figure,value
dce,bench_block_cycles,1036
dce,bench_latency_cycles,18
dce,cell_area_um2,5150.82
dce,core_area_um2,34721.4
dce,die_area_um2,36447.7
dce,excepted_endpoints,0
dce,exceptions,2
dce,hold_slack_ns,0.00111
dce,period_ns,1.111
dce,power_mw,178.788
dce,setup_slack_ns,-0.008085
dce,synth_cells,35993
dce,timed_endpoints,21212
dce,wire_length_um,415190
