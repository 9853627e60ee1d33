name,figure,value
dmp_lane,bench_cycles,8820
dmp_lane,bench_latency_cycles,18
dmp_lane,bench_re_per_cycle,8
dmp_lane,cell_area_um2,2084.44
dmp_lane,core_area_um2,14517
dmp_lane,die_area_um2,15044.5
dmp_lane,excepted_endpoints,7685
dmp_lane,exceptions,7
dmp_lane,hold_slack_ns,0.005452
dmp_lane,max_delays_ns,10.8138
dmp_lane,period_ns,0.8138
dmp_lane,power_mw,35.2048
dmp_lane,setup_slack_ns,0.014621
dmp_lane,synth_cells,11577
dmp_lane,timed_endpoints,13877
dmp_lane,wire_length_um,129019
dmp_top,bench_cycles,8820
dmp_top,bench_latency_cycles,18
dmp_top,bench_re_per_cycle,8
dmp_top,cell_area_um2,8050.29
dmp_top,core_area_um2,147659
dmp_top,die_area_um2,151077
dmp_top,excepted_endpoints,33102
dmp_top,exceptions,13
dmp_top,hold_slack_ns,0.001195
dmp_top,max_delays_ns,16.6276
dmp_top,period_ns,0.8138
dmp_top,power_mw,301.927
dmp_top,setup_slack_ns,0.003995
dmp_top,synth_cells,39669
dmp_top,timed_endpoints,53966
dmp_top,wire_length_um,552921
