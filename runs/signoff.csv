name,figure,value
hzf_part,bench_chunk_rate_pct,100
hzf_part,bench_latency_cycles,9
hzf_part,bench_update_rate_pct,100
hzf_part,cell_area_um2,2945.36
hzf_part,core_area_um2,9882.91
hzf_part,die_area_um2,10327.3
hzf_part,excepted_endpoints,134
hzf_part,exceptions,13
hzf_part,hold_slack_ns,0.001068
hzf_part,max_delays_ns,0.8888
hzf_part,period_ns,0.8888
hzf_part,power_mw,39.6581
hzf_part,setup_slack_ns,0.078695
hzf_part,synth_cells,16617
hzf_part,timed_endpoints,30847
hzf_part,wire_length_um,139694
hzf_top,bench_chunk_rate_pct,100
hzf_top,bench_latency_cycles,9
hzf_top,bench_update_rate_pct,100
hzf_top,cell_area_um2,1751.67
hzf_top,core_area_um2,55995.9
hzf_top,die_area_um2,58116.5
hzf_top,excepted_endpoints,722
hzf_top,exceptions,18
hzf_top,hold_slack_ns,0.018351
hzf_top,max_delays_ns,0.8888
hzf_top,period_ns,0.8888
hzf_top,power_mw,172.278
hzf_top,setup_slack_ns,0.069565
hzf_top,synth_cells,5446
hzf_top,timed_endpoints,15575
hzf_top,wire_length_um,102236
