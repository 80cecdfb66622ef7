name,figure,value
str_lane,bench_tone_latency_cycles,7
str_lane,cell_area_um2,932857
str_lane,core_area_um2,1.9847e+06
str_lane,die_area_um2,2.00378e+06
str_lane,excepted_endpoints,12820
str_lane,exceptions,10
str_lane,hold_slack_ns,0.034238
str_lane,max_delays_ns,11
str_lane,period_ns,7.5
str_lane,power_mw,54.0333
str_lane,setup_slack_ns,0.473626
str_lane,synth_cells,48297
str_lane,timed_endpoints,44050
str_lane,wire_length_um,2.59001e+06
str_top,bench_disable_other_lanes_msps,125
str_top,bench_dmp_occupancy_data_pct,88.25
str_top,bench_dmp_occupancy_pct,77.22
str_top,bench_sustained_msps,125
str_top,cell_area_um2,310966
str_top,core_area_um2,1.0361e+07
str_top,die_area_um2,1.04064e+07
str_top,excepted_endpoints,1874
str_top,exceptions,7
str_top,hold_slack_ns,0.093993
str_top,max_delays_ns,11.5
str_top,period_ns,7.5
str_top,power_mw,243.812
str_top,setup_slack_ns,0.490028
str_top,synth_cells,9803
str_top,timed_endpoints,14335
str_top,wire_length_um,2.89402e+06
