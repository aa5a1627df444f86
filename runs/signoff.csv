name,figure,value
ctx_bank,bench_busy_end_ns,15518.5
ctx_bank,bench_busy_start_ns,13918.5
ctx_bank,bench_hit_latency_cycles,9
ctx_bank,bench_hot_flow_stall_cycles,343
ctx_bank,bench_idle_end_ns,17432.5
ctx_bank,bench_idle_start_ns,16432.5
ctx_bank,bench_lookups_per_cycle,1
ctx_bank,bench_misses_per_rtt,104.4
ctx_bank,bench_mixed_lookups_per_cycle,0.904
ctx_bank,bench_walks,14
ctx_bank,cell_area_um2,4696.41
ctx_bank,core_area_um2,19658.5
ctx_bank,die_area_um2,20281.4
ctx_bank,excepted_endpoints,0
ctx_bank,exceptions,1
ctx_bank,hold_slack_ns,0.012257
ctx_bank,period_ns,1
ctx_bank,power_mw,34.1423
ctx_bank,setup_slack_ns,0.049527
ctx_bank,synth_cells,25798
ctx_bank,timed_endpoints,32157
ctx_bank,wire_length_um,331123
thermal_ctx,bench_busy_end_ns,15518.5
thermal_ctx,bench_busy_start_ns,13918.5
thermal_ctx,bench_hit_latency_cycles,9
thermal_ctx,bench_hot_flow_stall_cycles,343
thermal_ctx,bench_idle_end_ns,17432.5
thermal_ctx,bench_idle_start_ns,16432.5
thermal_ctx,bench_lookups_per_cycle,1
thermal_ctx,bench_misses_per_rtt,104.4
thermal_ctx,bench_mixed_lookups_per_cycle,0.904
thermal_ctx,bench_walks,14
thermal_ctx,cell_area_um2,5584.88
thermal_ctx,core_area_um2,89438.2
thermal_ctx,die_area_um2,221398
thermal_ctx,excepted_endpoints,0
thermal_ctx,exceptions,1
thermal_ctx,hold_slack_ns,0.007881
thermal_ctx,miss_completion_share,0.932143
thermal_ctx,period_ns,1
thermal_ctx,power_mw,291.052
thermal_ctx,setup_slack_ns,0.024004
thermal_ctx,synth_cells,17049
thermal_ctx,timed_endpoints,53967
thermal_ctx,wire_length_um,1.04703e+06
thermal_ctx_eco,bench_busy_end_ns,15518.5
thermal_ctx_eco,bench_busy_start_ns,13918.5
thermal_ctx_eco,bench_hit_latency_cycles,9
thermal_ctx_eco,bench_hot_flow_stall_cycles,343
thermal_ctx_eco,bench_idle_end_ns,17432.5
thermal_ctx_eco,bench_idle_start_ns,16432.5
thermal_ctx_eco,bench_lookups_per_cycle,1
thermal_ctx_eco,bench_misses_per_rtt,104.4
thermal_ctx_eco,bench_mixed_lookups_per_cycle,0.904
thermal_ctx_eco,bench_walks,14
thermal_ctx_eco,cell_area_um2,5557.66
thermal_ctx_eco,core_area_um2,131504
thermal_ctx_eco,die_area_um2,221398
thermal_ctx_eco,excepted_endpoints,0
thermal_ctx_eco,exceptions,2
thermal_ctx_eco,hold_slack_ns,0.003879
thermal_ctx_eco,miss_completion_share,0.932143
thermal_ctx_eco,period_ns,1
thermal_ctx_eco,power_mw,290.233
thermal_ctx_eco,setup_slack_ns,0.025934
thermal_ctx_eco,synth_cells,17108
thermal_ctx_eco,timed_endpoints,45118
thermal_ctx_eco,wire_length_um,961985
