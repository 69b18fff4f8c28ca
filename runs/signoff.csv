name,figure,value
channel_tracker,bench_symbol_cycles,876
channel_tracker,bench_update_latency,357
channel_tracker,cell_area_um2,971136
channel_tracker,core_area_um2,2.93532e+06
channel_tracker,die_area_um2,3.01095e+06
channel_tracker,excepted_endpoints,460
channel_tracker,exceptions,16
channel_tracker,hold_slack_ns,-0.086343
channel_tracker,max_delays_ns,77.142
channel_tracker,period_ns,7.142
channel_tracker,power_mw,102.208
channel_tracker,setup_slack_ns,-3.06102
channel_tracker,synth_cells,102709
channel_tracker,timed_endpoints,32006
channel_tracker,wire_length_um,3.54143e+06
