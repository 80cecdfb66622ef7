name,figure,value
str_lane,bench_tone_latency_cycles,6
str_lane,cell_area_um2,754048
str_lane,core_area_um2,1.62715e+06
str_lane,die_area_um2,1.64437e+06
str_lane,excepted_endpoints,9798
str_lane,exceptions,10
str_lane,hold_slack_ns,0.076222
str_lane,max_delays_ns,11
str_lane,period_ns,7.5
str_lane,power_mw,28.9763
str_lane,setup_slack_ns,0.43196
str_lane,synth_cells,33999
str_lane,timed_endpoints,36892
str_lane,wire_length_um,2.03773e+06
str_lane_eco1,bench_tone_latency_cycles,7
str_lane_eco1,cell_area_um2,873153
str_lane_eco1,core_area_um2,1.83336e+06
str_lane_eco1,die_area_um2,1.85168e+06
str_lane_eco1,excepted_endpoints,12856
str_lane_eco1,exceptions,10
str_lane_eco1,hold_slack_ns,0.059278
str_lane_eco1,max_delays_ns,11
str_lane_eco1,period_ns,7.5
str_lane_eco1,power_mw,32.9854
str_lane_eco1,setup_slack_ns,0.319651
str_lane_eco1,synth_cells,36564
str_lane_eco1,timed_endpoints,46096
str_lane_eco1,wire_length_um,2.20322e+06
str_lane_eco2,bench_tone_latency_cycles,7
str_lane_eco2,cell_area_um2,886169
str_lane_eco2,core_area_um2,1.83336e+06
str_lane_eco2,die_area_um2,1.85168e+06
str_lane_eco2,excepted_endpoints,12888
str_lane_eco2,exceptions,10
str_lane_eco2,hold_slack_ns,0.059313
str_lane_eco2,max_delays_ns,11
str_lane_eco2,period_ns,7.5
str_lane_eco2,power_mw,33.0423
str_lane_eco2,setup_slack_ns,0.318421
str_lane_eco2,synth_cells,36676
str_lane_eco2,timed_endpoints,46168
str_lane_eco2,wire_length_um,2.21902e+06
str_lane_spares,bench_tone_latency_cycles,7
str_lane_spares,cell_area_um2,886169
str_lane_spares,core_area_um2,1.83336e+06
str_lane_spares,die_area_um2,1.85168e+06
str_lane_spares,excepted_endpoints,12888
str_lane_spares,exceptions,10
str_lane_spares,hold_slack_ns,0.059313
str_lane_spares,max_delays_ns,11
str_lane_spares,period_ns,7.5
str_lane_spares,power_mw,33.0053
str_lane_spares,setup_slack_ns,0.320107
str_lane_spares,synth_cells,36564
str_lane_spares,timed_endpoints,46168
str_lane_spares,wire_length_um,2.21823e+06
str_top,bench_disable_other_lanes_msps,125
str_top,bench_dmp_occupancy_data_pct,88.25
str_top,bench_dmp_occupancy_pct,77.22
str_top,bench_sustained_msps,125
str_top,cell_area_um2,307125
str_top,core_area_um2,8.85353e+06
str_top,die_area_um2,8.89558e+06
str_top,excepted_endpoints,1890
str_top,exceptions,7
str_top,hold_slack_ns,0.107681
str_top,max_delays_ns,11.5
str_top,period_ns,7.5
str_top,power_mw,136.949
str_top,setup_slack_ns,0.599768
str_top,synth_cells,7072
str_top,timed_endpoints,14915
str_top,wire_length_um,2.79001e+06
str_top_eco1,bench_disable_other_lanes_msps,125
str_top_eco1,bench_dmp_occupancy_data_pct,88.25
str_top_eco1,bench_dmp_occupancy_pct,77.22
str_top_eco1,bench_sustained_msps,125
str_top_eco1,cell_area_um2,296219
str_top_eco1,core_area_um2,9.72062e+06
str_top_eco1,die_area_um2,9.76468e+06
str_top_eco1,excepted_endpoints,1874
str_top_eco1,exceptions,7
str_top_eco1,hold_slack_ns,0.080143
str_top_eco1,max_delays_ns,11.5
str_top_eco1,period_ns,7.5
str_top_eco1,power_mw,153.104
str_top_eco1,setup_slack_ns,0.556745
str_top_eco1,synth_cells,7077
str_top_eco1,timed_endpoints,14879
str_top_eco1,wire_length_um,3.00031e+06
str_top_eco2,bench_disable_other_lanes_msps,125
str_top_eco2,bench_dmp_occupancy_data_pct,88.25
str_top_eco2,bench_dmp_occupancy_pct,77.22
str_top_eco2,bench_sustained_msps,125
str_top_eco2,cell_area_um2,301619
str_top_eco2,core_area_um2,9.72062e+06
str_top_eco2,die_area_um2,9.76468e+06
str_top_eco2,excepted_endpoints,1890
str_top_eco2,exceptions,7
str_top_eco2,hold_slack_ns,0.080757
str_top_eco2,max_delays_ns,11.5
str_top_eco2,period_ns,7.5
str_top_eco2,power_mw,153.347
str_top_eco2,setup_slack_ns,0.546365
str_top_eco2,synth_cells,7072
str_top_eco2,timed_endpoints,14915
str_top_eco2,wire_length_um,3.0092e+06
str_top_spares,bench_disable_other_lanes_msps,125
str_top_spares,bench_dmp_occupancy_data_pct,88.25
str_top_spares,bench_dmp_occupancy_pct,77.22
str_top_spares,bench_sustained_msps,125
str_top_spares,cell_area_um2,301619
str_top_spares,core_area_um2,9.72062e+06
str_top_spares,die_area_um2,9.76468e+06
str_top_spares,excepted_endpoints,1890
str_top_spares,exceptions,7
str_top_spares,hold_slack_ns,0.080973
str_top_spares,max_delays_ns,11.5
str_top_spares,period_ns,7.5
str_top_spares,power_mw,153.199
str_top_spares,setup_slack_ns,0.547639
str_top_spares,synth_cells,7077
str_top_spares,timed_endpoints,14915
str_top_spares,wire_length_um,3.00875e+06
