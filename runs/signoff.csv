name,figure,value
rds_part,bench_cycles,8386
rds_part,bench_event_cycles,60
rds_part,bench_latency_cycles,162
rds_part,cell_area_um2,509699
rds_part,core_area_um2,1.3454e+06
rds_part,die_area_um2,1.36426e+06
rds_part,excepted_endpoints,1544
rds_part,exceptions,8
rds_part,hold_slack_ns,0.051085
rds_part,max_delays_ns,7.485
rds_part,period_ns,7.485
rds_part,power_mw,15.9536
rds_part,setup_slack_ns,1.01503
rds_part,synth_cells,13964
rds_part,timed_endpoints,21241
rds_part,wire_length_um,1.66708e+06
rds_part_eco,bench_cycles,8386
rds_part_eco,bench_event_cycles,60
rds_part_eco,bench_latency_cycles,162
rds_part_eco,cell_area_um2,520854
rds_part_eco,core_area_um2,1.3454e+06
rds_part_eco,die_area_um2,1.36426e+06
rds_part_eco,excepted_endpoints,1544
rds_part_eco,exceptions,8
rds_part_eco,hold_slack_ns,0.050641
rds_part_eco,max_delays_ns,7.485
rds_part_eco,period_ns,7.485
rds_part_eco,power_mw,15.8175
rds_part_eco,setup_slack_ns,0.743748
rds_part_eco,synth_cells,13964
rds_part_eco,timed_endpoints,21241
rds_part_eco,wire_length_um,1.64182e+06
rds_top,bench_cycles,8386
rds_top,bench_event_cycles,60
rds_top,bench_latency_cycles,162
rds_top,cell_area_um2,549451
rds_top,core_area_um2,8.13562e+06
rds_top,die_area_um2,8.2091e+06
rds_top,excepted_endpoints,2940
rds_top,exceptions,16
rds_top,hold_slack_ns,0.078396
rds_top,max_delays_ns,7.485
rds_top,period_ns,7.485
rds_top,power_mw,126.013
rds_top,setup_slack_ns,0.248241
rds_top,synth_cells,15172
rds_top,timed_endpoints,22696
rds_top,wire_length_um,2.40154e+06
rds_top_eco,bench_cycles,8386
rds_top_eco,bench_event_cycles,60
rds_top_eco,bench_latency_cycles,162
rds_top_eco,cell_area_um2,549115
rds_top_eco,core_area_um2,8.13562e+06
rds_top_eco,die_area_um2,8.2091e+06
rds_top_eco,excepted_endpoints,2928
rds_top_eco,exceptions,16
rds_top_eco,hold_slack_ns,0.092072
rds_top_eco,max_delays_ns,7.485
rds_top_eco,period_ns,7.485
rds_top_eco,power_mw,125.223
rds_top_eco,setup_slack_ns,0.350047
rds_top_eco,synth_cells,15183
rds_top_eco,timed_endpoints,22658
rds_top_eco,wire_length_um,2.41956e+06
