name,figure,value
vld,bench_cycles,30140
vld,bench_event_latency_cycles,8
vld,bench_lane_mbps,235.4
vld,cell_area_um2,1.45386e+06
vld,core_area_um2,6.15868e+06
vld,die_area_um2,6.31619e+06
vld,excepted_endpoints,15372
vld,exceptions,16
vld,hold_slack_ns,-0.010746
vld,max_delays_ns,12.5
vld,period_ns,12.5
vld,power_mw,152.507
vld,setup_slack_ns,-10.5323
vld,synth_cells,110024
vld,timed_endpoints,65804
vld,wire_length_um,1.01129e+07
