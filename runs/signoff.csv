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
dce_1ghz,bench_block_cycles,1036
dce_1ghz,bench_latency_cycles,18
dce_1ghz,cell_area_um2,5316.25
dce_1ghz,core_area_um2,33312.4
dce_1ghz,die_area_um2,35001.3
dce_1ghz,excepted_endpoints,0
dce_1ghz,exceptions,2
dce_1ghz,hold_slack_ns,0.002894
dce_1ghz,period_ns,1
dce_1ghz,power_mw,198.789
dce_1ghz,setup_slack_ns,0.006475
dce_1ghz,synth_cells,36935
dce_1ghz,timed_endpoints,21236
dce_1ghz,wire_length_um,464873
dce_a1,bench_block_cycles,1036
dce_a1,bench_latency_cycles,18
dce_a1,cell_area_um2,5230.2
dce_a1,core_area_um2,33312.4
dce_a1,die_area_um2,35001.3
dce_a1,excepted_endpoints,0
dce_a1,exceptions,2
dce_a1,hold_slack_ns,0.00511
dce_a1,period_ns,1.111
dce_a1,power_mw,179.153
dce_a1,setup_slack_ns,0.013533
dce_a1,synth_cells,36125
dce_a1,timed_endpoints,21206
dce_a1,wire_length_um,446641
dce_compact,bench_block_cycles,1036
dce_compact,bench_latency_cycles,18
dce_compact,cell_area_um2,5170.71
dce_compact,core_area_um2,25460.2
dce_compact,die_area_um2,26953.2
dce_compact,excepted_endpoints,0
dce_compact,exceptions,2
dce_compact,hold_slack_ns,0.006972
dce_compact,period_ns,1.111
dce_compact,power_mw,178.687
dce_compact,setup_slack_ns,0.026158
dce_compact,synth_cells,35994
dce_compact,timed_endpoints,21204
dce_compact,wire_length_um,438347
dce_eco,bench_block_cycles,1036
dce_eco,bench_latency_cycles,18
dce_eco,cell_area_um2,5239.57
dce_eco,core_area_um2,33312.4
dce_eco,die_area_um2,35001.3
dce_eco,excepted_endpoints,0
dce_eco,exceptions,2
dce_eco,hold_slack_ns,0.005037
dce_eco,period_ns,1.111
dce_eco,power_mw,179.16
dce_eco,setup_slack_ns,0.006652
dce_eco,synth_cells,36454
dce_eco,timed_endpoints,21208
dce_eco,wire_length_um,447875
