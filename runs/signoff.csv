name,figure,value
channel_tracker,bench_symbol_cycles,880
channel_tracker,bench_update_latency,357
channel_tracker,cell_area_um2,993792
channel_tracker,core_area_um2,2.87097e+06
channel_tracker,die_area_um2,2.94576e+06
channel_tracker,excepted_endpoints,460
channel_tracker,exceptions,16
channel_tracker,hold_slack_ns,0.046331
channel_tracker,max_delays_ns,77.142
channel_tracker,period_ns,7.142
channel_tracker,power_mw,102.188
channel_tracker,setup_slack_ns,0.009734
channel_tracker,synth_cells,103132
channel_tracker,timed_endpoints,32130
channel_tracker,wire_length_um,3.42191e+06
