name,figure,value
channel_tracker,bench_symbol_cycles,880
channel_tracker,bench_update_latency,357
channel_tracker,cell_area_um2,1.00065e+06
channel_tracker,core_area_um2,2.87097e+06
channel_tracker,die_area_um2,2.94576e+06
channel_tracker,excepted_endpoints,460
channel_tracker,exceptions,16
channel_tracker,hold_slack_ns,0.055332
channel_tracker,max_delays_ns,77.142
channel_tracker,period_ns,7.142
channel_tracker,power_mw,102.823
channel_tracker,setup_slack_ns,0.01542
channel_tracker,synth_cells,103656
channel_tracker,timed_endpoints,32218
channel_tracker,wire_length_um,3.43529e+06
channel_tracker_eco1,bench_symbol_cycles,880
channel_tracker_eco1,bench_update_latency,357
channel_tracker_eco1,cell_area_um2,993792
channel_tracker_eco1,core_area_um2,2.87097e+06
channel_tracker_eco1,die_area_um2,2.94576e+06
channel_tracker_eco1,excepted_endpoints,460
channel_tracker_eco1,exceptions,16
channel_tracker_eco1,hold_slack_ns,0.046331
channel_tracker_eco1,max_delays_ns,77.142
channel_tracker_eco1,period_ns,7.142
channel_tracker_eco1,power_mw,102.171
channel_tracker_eco1,setup_slack_ns,0.009735
channel_tracker_eco1,synth_cells,103532
channel_tracker_eco1,timed_endpoints,32130
channel_tracker_eco1,wire_length_um,3.42299e+06
