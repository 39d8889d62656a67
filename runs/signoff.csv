name,figure,value
issue_unit,bench_branch_issue_max,22
issue_unit,bench_branch_issue_min,4
issue_unit,bench_branch_issue_total,16048
issue_unit,bench_branch_packets,1200
issue_unit,bench_branch_stall_max,19
issue_unit,bench_branch_stall_min,4
issue_unit,bench_branch_stall_total,11621
issue_unit,bench_mpps,54.6875
issue_unit,bench_workload_end_ns,31053
issue_unit,bench_workload_start_ns,9094
issue_unit,cell_area_um2,8791.74
issue_unit,core_area_um2,30793
issue_unit,die_area_um2,32360.6
issue_unit,excepted_endpoints,1038
issue_unit,exceptions,10
issue_unit,hold_slack_ns,0.012441
issue_unit,max_delays_ns,1.1428
issue_unit,period_ns,1.1428
issue_unit,power_mw,68.8997
issue_unit,setup_slack_ns,0.004723
issue_unit,synth_cells,57543
issue_unit,timed_endpoints,28715
issue_unit,wire_length_um,627755
