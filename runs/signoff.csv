name,figure,value
rmp_chan,bench_cycles,10907
rmp_chan,bench_latency_cycles,12
rmp_chan,bench_latency_spread_cycles,0
rmp_chan,bench_requests_per_cycle,2
rmp_chan,bench_workload_end_ns,9586
rmp_chan,bench_workload_start_ns,2482
rmp_chan,cell_area_um2,2063.89
rmp_chan,core_area_um2,6088.61
rmp_chan,die_area_um2,6394.67
rmp_chan,excepted_endpoints,5
rmp_chan,exceptions,7
rmp_chan,hold_slack_ns,0.008134
rmp_chan,max_delays_ns,0.88889
rmp_chan,period_ns,0.88889
rmp_chan,power_mw,25.3379
rmp_chan,setup_slack_ns,0.169132
rmp_chan,synth_cells,7906
rmp_chan,timed_endpoints,13993
rmp_chan,wire_length_um,74900.9
rmp_chan_1200,bench_cycles,11061
rmp_chan_1200,bench_latency_cycles,12
rmp_chan_1200,bench_latency_spread_cycles,0
rmp_chan_1200,bench_requests_per_cycle,2
rmp_chan_1200,bench_workload_end_ns,9127
rmp_chan_1200,bench_workload_start_ns,2455
rmp_chan_1200,cell_area_um2,2063.89
rmp_chan_1200,core_area_um2,6088.61
rmp_chan_1200,die_area_um2,6394.67
rmp_chan_1200,excepted_endpoints,5
rmp_chan_1200,exceptions,7
rmp_chan_1200,hold_slack_ns,0.008134
rmp_chan_1200,max_delays_ns,0.83333
rmp_chan_1200,period_ns,0.83333
rmp_chan_1200,power_mw,26.938
rmp_chan_1200,setup_slack_ns,0.113572
rmp_chan_1200,synth_cells,7906
rmp_chan_1200,timed_endpoints,13993
rmp_chan_1200,wire_length_um,74900.9
rmp_top,bench_cycles,10907
rmp_top,bench_latency_cycles,12
rmp_top,bench_latency_spread_cycles,0
rmp_top,bench_requests_per_cycle,2
rmp_top,bench_workload_end_ns,9586
rmp_top,bench_workload_start_ns,2482
rmp_top,cell_area_um2,7498.41
rmp_top,core_area_um2,40026.2
rmp_top,die_area_um2,43768.9
rmp_top,excepted_endpoints,326
rmp_top,exceptions,16
rmp_top,hold_slack_ns,0.004653
rmp_top,max_delays_ns,0.88889
rmp_top,period_ns,0.88889
rmp_top,power_mw,123.232
rmp_top,setup_slack_ns,0.071996
rmp_top,synth_cells,29003
rmp_top,timed_endpoints,38056
rmp_top,wire_length_um,353788
rmp_top_1200,bench_cycles,11061
rmp_top_1200,bench_latency_cycles,12
rmp_top_1200,bench_latency_spread_cycles,0
rmp_top_1200,bench_requests_per_cycle,2
rmp_top_1200,bench_workload_end_ns,9127
rmp_top_1200,bench_workload_start_ns,2455
rmp_top_1200,cell_area_um2,7498.41
rmp_top_1200,core_area_um2,40026.2
rmp_top_1200,die_area_um2,43768.9
rmp_top_1200,excepted_endpoints,326
rmp_top_1200,exceptions,16
rmp_top_1200,hold_slack_ns,0.004653
rmp_top_1200,max_delays_ns,0.83333
rmp_top_1200,period_ns,0.83333
rmp_top_1200,power_mw,130.958
rmp_top_1200,setup_slack_ns,0.016436
rmp_top_1200,synth_cells,29003
rmp_top_1200,timed_endpoints,38056
rmp_top_1200,wire_length_um,353788
