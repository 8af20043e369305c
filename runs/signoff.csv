name,figure,value
l1d,bench_fill_latency_cycles,5
l1d,bench_fill_lines_per_clock,0.5
l1d,bench_hit_latency_cycles,7
l1d,bench_hits_per_clock,2
l1d,cell_area_um2,13593.9
l1d,core_area_um2,320185
l1d,die_area_um2,323798
l1d,excepted_endpoints,0
l1d,exceptions,1
l1d,hold_slack_ns,0.004296
l1d,period_ns,1
l1d,power_mw,649.238
l1d,setup_slack_ns,0.00358
l1d,synth_cells,45673
l1d,timed_endpoints,111135
l1d,wire_length_um,3.44441e+06
l1d_bank,bench_fill_latency_cycles,5
l1d_bank,bench_fill_lines_per_clock,0.5
l1d_bank,bench_hit_latency_cycles,7
l1d_bank,bench_hits_per_clock,2
l1d_bank,cell_area_um2,6925.89
l1d_bank,core_area_um2,22836.8
l1d_bank,die_area_um2,23510.3
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,1
l1d_bank,hold_slack_ns,0.007989
l1d_bank,period_ns,1
l1d_bank,power_mw,76.0889
l1d_bank,setup_slack_ns,0.034176
l1d_bank,synth_cells,28223
l1d_bank,timed_endpoints,58278
l1d_bank,wire_length_um,520097
