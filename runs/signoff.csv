name,figure,value
vld,bench_cycles,30140
vld,bench_event_latency_cycles,8
vld,bench_lane_mbps,235.4
vld,cell_area_um2,1.45949e+06
vld,core_area_um2,6.15868e+06
vld,die_area_um2,6.31619e+06
vld,excepted_endpoints,15810
vld,exceptions,16
vld,hold_slack_ns,-0.056565
vld,max_delays_ns,12.5
vld,period_ns,12.5
vld,power_mw,153.594
vld,setup_slack_ns,-9.11234
vld,synth_cells,110595
vld,timed_endpoints,67094
vld,wire_length_um,9.95224e+06
