name,figure,value
pbr_decoder-1.1-base,bench_headers_per_cycle,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d0,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d1,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d2,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d3,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d4,2
pbr_decoder-1.1-base,bench_headers_per_cycle_d4_unpinned,2
pbr_decoder-1.1-base,bench_latency_cycles,12
pbr_decoder-1.1-base,bench_latency_cycles_d0,12
pbr_decoder-1.1-base,bench_latency_cycles_d1,12
pbr_decoder-1.1-base,bench_latency_cycles_d2,12
pbr_decoder-1.1-base,bench_latency_cycles_d3,12
pbr_decoder-1.1-base,bench_latency_cycles_d4,12
pbr_decoder-1.1-base,bench_latency_cycles_d4_unpinned,12
pbr_decoder-1.1-base,cell_area_um2,9779.58
pbr_decoder-1.1-base,core_area_um2,28367.4
pbr_decoder-1.1-base,die_area_um2,29115.1
pbr_decoder-1.1-base,excepted_endpoints,8
pbr_decoder-1.1-base,exceptions,5
pbr_decoder-1.1-base,hold_slack_ns,0.004618
pbr_decoder-1.1-base,max_delays_ns,1
pbr_decoder-1.1-base,period_ns,1
pbr_decoder-1.1-base,power_mw,104.169
pbr_decoder-1.1-base,setup_slack_ns,0.00669
pbr_decoder-1.1-base,synth_cells,63074
pbr_decoder-1.1-base,timed_endpoints,45895
pbr_decoder-1.1-base,wire_length_um,516831
pbr_decoder-1.1-final,bench_headers_per_cycle,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d0,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d1,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d2,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d3,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d4,2
pbr_decoder-1.1-final,bench_headers_per_cycle_d4_unpinned,2
pbr_decoder-1.1-final,bench_latency_cycles,12
pbr_decoder-1.1-final,bench_latency_cycles_d0,12
pbr_decoder-1.1-final,bench_latency_cycles_d1,12
pbr_decoder-1.1-final,bench_latency_cycles_d2,12
pbr_decoder-1.1-final,bench_latency_cycles_d3,12
pbr_decoder-1.1-final,bench_latency_cycles_d4,12
pbr_decoder-1.1-final,bench_latency_cycles_d4_unpinned,12
pbr_decoder-1.1-final,cell_area_um2,9807.92
pbr_decoder-1.1-final,core_area_um2,28367.4
pbr_decoder-1.1-final,die_area_um2,29115.1
pbr_decoder-1.1-final,excepted_endpoints,8
pbr_decoder-1.1-final,exceptions,5
pbr_decoder-1.1-final,hold_slack_ns,0.001802
pbr_decoder-1.1-final,max_delays_ns,1
pbr_decoder-1.1-final,period_ns,1
pbr_decoder-1.1-final,power_mw,104.332
pbr_decoder-1.1-final,setup_slack_ns,0.012734
pbr_decoder-1.1-final,synth_cells,62777
pbr_decoder-1.1-final,timed_endpoints,45989
pbr_decoder-1.1-final,wire_length_um,520305
pbr_decoder-base,bench_headers_per_cycle,2
pbr_decoder-base,bench_latency_cycles,12
pbr_decoder-base,cell_area_um2,9784.58
pbr_decoder-base,core_area_um2,28367.4
pbr_decoder-base,die_area_um2,29115.1
pbr_decoder-base,excepted_endpoints,10
pbr_decoder-base,exceptions,5
pbr_decoder-base,hold_slack_ns,0.002285
pbr_decoder-base,max_delays_ns,1
pbr_decoder-base,period_ns,1
pbr_decoder-base,power_mw,104.047
pbr_decoder-base,setup_slack_ns,0.003065
pbr_decoder-base,synth_cells,62467
pbr_decoder-base,timed_endpoints,45971
pbr_decoder-base,wire_length_um,513219
pbr_decoder-eco-base,bench_headers_per_cycle,2
pbr_decoder-eco-base,bench_headers_per_cycle_d0,2
pbr_decoder-eco-base,bench_headers_per_cycle_d1,2
pbr_decoder-eco-base,bench_headers_per_cycle_d2,2
pbr_decoder-eco-base,bench_headers_per_cycle_d3,2
pbr_decoder-eco-base,bench_headers_per_cycle_d4,2
pbr_decoder-eco-base,bench_headers_per_cycle_d4_unpinned,2
pbr_decoder-eco-base,bench_latency_cycles,12
pbr_decoder-eco-base,bench_latency_cycles_d0,12
pbr_decoder-eco-base,bench_latency_cycles_d1,12
pbr_decoder-eco-base,bench_latency_cycles_d2,12
pbr_decoder-eco-base,bench_latency_cycles_d3,12
pbr_decoder-eco-base,bench_latency_cycles_d4,12
pbr_decoder-eco-base,bench_latency_cycles_d4_unpinned,12
pbr_decoder-eco-base,cell_area_um2,9790.44
pbr_decoder-eco-base,core_area_um2,28367.4
pbr_decoder-eco-base,die_area_um2,29115.1
pbr_decoder-eco-base,excepted_endpoints,10
pbr_decoder-eco-base,exceptions,5
pbr_decoder-eco-base,hold_slack_ns,0.001527
pbr_decoder-eco-base,max_delays_ns,1
pbr_decoder-eco-base,period_ns,1
pbr_decoder-eco-base,power_mw,104.275
pbr_decoder-eco-base,setup_slack_ns,0.002014
pbr_decoder-eco-base,synth_cells,62077
pbr_decoder-eco-base,timed_endpoints,45971
pbr_decoder-eco-base,wire_length_um,513345
pbr_decoder-eco-final,bench_headers_per_cycle,2
pbr_decoder-eco-final,bench_headers_per_cycle_d0,2
pbr_decoder-eco-final,bench_headers_per_cycle_d1,2
pbr_decoder-eco-final,bench_headers_per_cycle_d2,2
pbr_decoder-eco-final,bench_headers_per_cycle_d3,2
pbr_decoder-eco-final,bench_headers_per_cycle_d4,2
pbr_decoder-eco-final,bench_headers_per_cycle_d4_unpinned,2
pbr_decoder-eco-final,bench_latency_cycles,12
pbr_decoder-eco-final,bench_latency_cycles_d0,12
pbr_decoder-eco-final,bench_latency_cycles_d1,12
pbr_decoder-eco-final,bench_latency_cycles_d2,12
pbr_decoder-eco-final,bench_latency_cycles_d3,12
pbr_decoder-eco-final,bench_latency_cycles_d4,12
pbr_decoder-eco-final,bench_latency_cycles_d4_unpinned,12
pbr_decoder-eco-final,cell_area_um2,9876.73
pbr_decoder-eco-final,core_area_um2,28367.4
pbr_decoder-eco-final,die_area_um2,29115.1
pbr_decoder-eco-final,excepted_endpoints,10
pbr_decoder-eco-final,exceptions,5
pbr_decoder-eco-final,hold_slack_ns,0.004993
pbr_decoder-eco-final,max_delays_ns,1
pbr_decoder-eco-final,period_ns,1
pbr_decoder-eco-final,power_mw,104.227
pbr_decoder-eco-final,setup_slack_ns,0.00657
pbr_decoder-eco-final,synth_cells,63726
pbr_decoder-eco-final,timed_endpoints,45967
pbr_decoder-eco-final,wire_length_um,516483
pbr_decoder-final,bench_headers_per_cycle,2
pbr_decoder-final,bench_latency_cycles,12
pbr_decoder-final,cell_area_um2,9871.49
pbr_decoder-final,core_area_um2,28367.4
pbr_decoder-final,die_area_um2,29115.1
pbr_decoder-final,excepted_endpoints,10
pbr_decoder-final,exceptions,5
pbr_decoder-final,hold_slack_ns,0.005006
pbr_decoder-final,max_delays_ns,1
pbr_decoder-final,period_ns,1
pbr_decoder-final,power_mw,103.969
pbr_decoder-final,setup_slack_ns,0.00811
pbr_decoder-final,synth_cells,63669
pbr_decoder-final,timed_endpoints,45967
pbr_decoder-final,wire_length_um,516371
