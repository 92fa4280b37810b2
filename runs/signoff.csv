name,figure,value
vld,bench_cycles,30140
vld,bench_event_latency_cycles,8
vld,bench_lane_mbps,235.4
vld,cell_area_um2,1.46548e+06
vld,core_area_um2,6.15868e+06
vld,die_area_um2,6.31619e+06
vld,excepted_endpoints,15884
vld,exceptions,16
vld,hold_slack_ns,0.010938
vld,max_delays_ns,12.5
vld,period_ns,12.5
vld,power_mw,154.048
vld,setup_slack_ns,-7.97822
vld,synth_cells,110785
vld,timed_endpoints,67209
vld,wire_length_um,9.96341e+06
