name,figure,value
jtf_sector,bench_cycles_per_crossing,3
jtf_sector,bench_latency_cycles,17
jtf_sector,bench_max_latency_cycles,17
jtf_sector,bench_min_latency_cycles,17
jtf_sector,cell_area_um2,352210
jtf_sector,core_area_um2,1.91451e+06
jtf_sector,die_area_um2,1.93833e+06
jtf_sector,excepted_endpoints,0
jtf_sector,exceptions,3
jtf_sector,hold_slack_ns,0.050077
jtf_sector,period_ns,8.3166
jtf_sector,power_mw,27.1998
jtf_sector,setup_slack_ns,0.704125
jtf_sector,synth_cells,20967
jtf_sector,timed_endpoints,23607
jtf_sector,wire_length_um,1.87809e+06
jtf_top,bench_cycles_per_crossing,3
jtf_top,bench_latency_cycles,17
jtf_top,bench_max_latency_cycles,17
jtf_top,bench_min_latency_cycles,17
jtf_top,cell_area_um2,372703
jtf_top,core_area_um2,9.71633e+06
jtf_top,die_area_um2,1.03579e+07
jtf_top,excepted_endpoints,4290
jtf_top,exceptions,20
jtf_top,hold_slack_ns,0.055971
jtf_top,latency_spread_cycles,0
jtf_top,max_delays_ns,133.584
jtf_top,period_ns,8.3166
jtf_top,power_mw,147.482
jtf_top,setup_slack_ns,0.428927
jtf_top,synth_cells,12198
jtf_top,timed_endpoints,24176
jtf_top,wire_length_um,3.60907e+06
