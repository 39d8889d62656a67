name,figure,value
issue_unit,bench_mpps,54.6875
issue_unit,bench_workload_end_ns,31053
issue_unit,bench_workload_start_ns,9094
issue_unit,cell_area_um2,8466.43
issue_unit,core_area_um2,30793
issue_unit,die_area_um2,32360.6
issue_unit,excepted_endpoints,1038
issue_unit,exceptions,10
issue_unit,hold_slack_ns,0.004916
issue_unit,max_delays_ns,1.1428
issue_unit,period_ns,1.1428
issue_unit,power_mw,68.9162
issue_unit,setup_slack_ns,-0.010261
issue_unit,synth_cells,57543
issue_unit,timed_endpoints,28715
issue_unit,wire_length_um,620127
