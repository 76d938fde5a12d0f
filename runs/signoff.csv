name,figure,value
dce,bench_block_cycles,1036
dce,bench_latency_cycles,18
dce,cell_area_um2,5191.15
dce,core_area_um2,34721.4
dce,die_area_um2,36447.7
dce,excepted_endpoints,0
dce,exceptions,2
dce,hold_slack_ns,0.005359
dce,period_ns,1.111
dce,power_mw,178.846
dce,setup_slack_ns,-0.002145
dce,synth_cells,36470
dce,timed_endpoints,21172
dce,wire_length_um,420509
