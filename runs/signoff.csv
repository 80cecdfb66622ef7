name,figure,value
str_lane,bench_tone_latency_cycles,7
str_lane,cell_area_um2,936987
str_lane,core_area_um2,1.9847e+06
str_lane,die_area_um2,2.00378e+06
str_lane,excepted_endpoints,12820
str_lane,exceptions,10
str_lane,hold_slack_ns,0.064498
str_lane,max_delays_ns,7.5
str_lane,period_ns,7.5
str_lane,power_mw,54.9539
str_lane,setup_slack_ns,0.782363
str_lane,synth_cells,48297
str_lane,timed_endpoints,44050
str_lane,wire_length_um,2.5871e+06
