name,figure,value
dce,bench_block_cycles,1036
dce,bench_latency_cycles,18
dce,cell_area_um2,5230.2
dce,core_area_um2,33312.4
dce,die_area_um2,35001.3
dce,excepted_endpoints,0
dce,exceptions,2
dce,hold_slack_ns,0.00511
dce,period_ns,1.111
dce,power_mw,179.152
dce,setup_slack_ns,0.013533
dce,synth_cells,35994
dce,timed_endpoints,21204
dce,wire_length_um,446191
