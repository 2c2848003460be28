name,figure,value
jtf_sector,bench_cycles_per_crossing,3
jtf_sector,bench_latency_cycles,17
jtf_sector,bench_max_latency_cycles,17
jtf_sector,bench_min_latency_cycles,17
jtf_sector,cell_area_um2,341574
jtf_sector,core_area_um2,1.91252e+06
jtf_sector,die_area_um2,1.93633e+06
jtf_sector,excepted_endpoints,0
jtf_sector,exceptions,3
jtf_sector,hold_slack_ns,0.052016
jtf_sector,period_ns,8.3166
jtf_sector,power_mw,27.2007
jtf_sector,setup_slack_ns,0.895274
jtf_sector,synth_cells,20954
jtf_sector,timed_endpoints,23547
jtf_sector,wire_length_um,1.87296e+06
jtf_top,bench_cycles_per_crossing,3
jtf_top,bench_latency_cycles,17
jtf_top,bench_max_latency_cycles,17
jtf_top,bench_min_latency_cycles,17
jtf_top,cell_area_um2,426977
jtf_top,core_area_um2,1.04296e+07
jtf_top,die_area_um2,1.10939e+07
jtf_top,excepted_endpoints,5098
jtf_top,exceptions,20
jtf_top,hold_slack_ns,0.084467
jtf_top,latency_spread_cycles,0
jtf_top,max_delays_ns,133.584
jtf_top,period_ns,8.3166
jtf_top,power_mw,170.702
jtf_top,setup_slack_ns,0.158326
jtf_top,synth_cells,14468
jtf_top,timed_endpoints,27441
jtf_top,wire_length_um,4.14448e+06
