name,figure,value
rds_part,bench_cycles,8386
rds_part,bench_event_cycles,60
rds_part,bench_latency_cycles,162
rds_part,cell_area_um2,525800
rds_part,core_area_um2,1.3454e+06
rds_part,die_area_um2,1.36426e+06
rds_part,excepted_endpoints,1558
rds_part,exceptions,8
rds_part,hold_slack_ns,0.049886
rds_part,max_delays_ns,7.485
rds_part,period_ns,7.485
rds_part,power_mw,17.7619
rds_part,setup_slack_ns,0.838507
rds_part,synth_cells,13978
rds_part,timed_endpoints,21248
rds_part,wire_length_um,1.66302e+06
