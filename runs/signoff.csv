name,figure,value
hzf_part,bench_chunk_rate_pct,100
hzf_part,bench_latency_cycles,9
hzf_part,bench_update_rate_pct,100
hzf_part,cell_area_um2,2977.88
hzf_part,core_area_um2,9630.15
hzf_part,die_area_um2,10068.9
hzf_part,excepted_endpoints,134
hzf_part,exceptions,13
hzf_part,hold_slack_ns,0.008012
hzf_part,max_delays_ns,0.8888
hzf_part,period_ns,0.8888
hzf_part,power_mw,39.7713
hzf_part,setup_slack_ns,0.065904
hzf_part,synth_cells,16617
hzf_part,timed_endpoints,30847
hzf_part,wire_length_um,141256
hzf_part_1250,bench_chunk_rate_pct,100
hzf_part_1250,bench_latency_cycles,9
hzf_part_1250,bench_update_rate_pct,100
hzf_part_1250,cell_area_um2,2976.17
hzf_part_1250,core_area_um2,9630.15
hzf_part_1250,die_area_um2,10068.9
hzf_part_1250,excepted_endpoints,136
hzf_part_1250,exceptions,13
hzf_part_1250,hold_slack_ns,0.009047
hzf_part_1250,max_delays_ns,0.8
hzf_part_1250,period_ns,0.8
hzf_part_1250,power_mw,43.5398
hzf_part_1250,setup_slack_ns,0.016574
hzf_part_1250,synth_cells,16578
hzf_part_1250,timed_endpoints,30848
hzf_part_1250,wire_length_um,141750
hzf_part_compact,bench_chunk_rate_pct,100
hzf_part_compact,bench_latency_cycles,9
hzf_part_compact,bench_update_rate_pct,100
hzf_part_compact,cell_area_um2,2957.79
hzf_part_compact,core_area_um2,8004.77
hzf_part_compact,die_area_um2,8405.31
hzf_part_compact,excepted_endpoints,134
hzf_part_compact,exceptions,13
hzf_part_compact,hold_slack_ns,0.009253
hzf_part_compact,max_delays_ns,0.8888
hzf_part_compact,period_ns,0.8888
hzf_part_compact,power_mw,39.8853
hzf_part_compact,setup_slack_ns,0.02806
hzf_part_compact,synth_cells,16617
hzf_part_compact,timed_endpoints,30847
hzf_part_compact,wire_length_um,156383
hzf_top,bench_chunk_rate_pct,100
hzf_top,bench_latency_cycles,9
hzf_top,bench_update_rate_pct,100
hzf_top,cell_area_um2,1376.94
hzf_top,core_area_um2,54790.1
hzf_top,die_area_um2,56888.2
hzf_top,excepted_endpoints,722
hzf_top,exceptions,18
hzf_top,hold_slack_ns,0.013946
hzf_top,max_delays_ns,0.8888
hzf_top,period_ns,0.8888
hzf_top,power_mw,171.759
hzf_top,setup_slack_ns,0.044593
hzf_top,synth_cells,5462
hzf_top,timed_endpoints,15575
hzf_top,wire_length_um,97907.8
hzf_top_1250,bench_chunk_rate_pct,100
hzf_top_1250,bench_latency_cycles,9
hzf_top_1250,bench_update_rate_pct,100
hzf_top_1250,cell_area_um2,1427.5
hzf_top_1250,core_area_um2,54790.1
hzf_top_1250,die_area_um2,56888.2
hzf_top_1250,excepted_endpoints,744
hzf_top_1250,exceptions,19
hzf_top_1250,hold_slack_ns,0.005531
hzf_top_1250,max_delays_ns,0.8
hzf_top_1250,period_ns,0.8
hzf_top_1250,power_mw,188.533
hzf_top_1250,setup_slack_ns,0.017709
hzf_top_1250,synth_cells,5683
hzf_top_1250,timed_endpoints,15742
hzf_top_1250,wire_length_um,134225
hzf_top_1250_eco,bench_chunk_rate_pct,100
hzf_top_1250_eco,bench_latency_cycles,9
hzf_top_1250_eco,bench_update_rate_pct,100
hzf_top_1250_eco,cell_area_um2,1435.05
hzf_top_1250_eco,core_area_um2,54790.1
hzf_top_1250_eco,die_area_um2,56888.2
hzf_top_1250_eco,excepted_endpoints,744
hzf_top_1250_eco,exceptions,19
hzf_top_1250_eco,hold_slack_ns,0.005536
hzf_top_1250_eco,max_delays_ns,0.8
hzf_top_1250_eco,period_ns,0.8
hzf_top_1250_eco,power_mw,188.55
hzf_top_1250_eco,setup_slack_ns,0.016183
hzf_top_1250_eco,synth_cells,5686
hzf_top_1250_eco,timed_endpoints,15770
hzf_top_1250_eco,wire_length_um,137086
hzf_top_compact,bench_chunk_rate_pct,100
hzf_top_compact,bench_latency_cycles,9
hzf_top_compact,bench_update_rate_pct,100
hzf_top_compact,cell_area_um2,1432.15
hzf_top_compact,core_area_um2,46975.8
hzf_top_compact,die_area_um2,48920.9
hzf_top_compact,excepted_endpoints,744
hzf_top_compact,exceptions,19
hzf_top_compact,hold_slack_ns,0.005118
hzf_top_compact,max_delays_ns,0.8888
hzf_top_compact,period_ns,0.8888
hzf_top_compact,power_mw,172.516
hzf_top_compact,setup_slack_ns,0.031182
hzf_top_compact,synth_cells,5705
hzf_top_compact,timed_endpoints,15770
hzf_top_compact,wire_length_um,130625
hzf_top_eco,bench_chunk_rate_pct,100
hzf_top_eco,bench_latency_cycles,9
hzf_top_eco,bench_update_rate_pct,100
hzf_top_eco,cell_area_um2,1414.49
hzf_top_eco,core_area_um2,54790.1
hzf_top_eco,die_area_um2,56888.2
hzf_top_eco,excepted_endpoints,732
hzf_top_eco,exceptions,19
hzf_top_eco,hold_slack_ns,0.01328
hzf_top_eco,max_delays_ns,0.8888
hzf_top_eco,period_ns,0.8888
hzf_top_eco,power_mw,171.832
hzf_top_eco,setup_slack_ns,0.012625
hzf_top_eco,synth_cells,5511
hzf_top_eco,timed_endpoints,15626
hzf_top_eco,wire_length_um,101618
