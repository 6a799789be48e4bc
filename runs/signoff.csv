name,figure,value
ebu_partition,bench_double_rows_per_kcycle,241
ebu_partition,bench_miss_rows_per_kcycle,229
ebu_partition,bench_rows_per_kcycle,246
ebu_partition,bench_single_rows_per_kcycle,201
ebu_partition,bench_workload_from_ns,3298
ebu_partition,bench_workload_to_ns,15798
ebu_partition,cell_area_um2,3849.75
ebu_partition,core_area_um2,13161.7
ebu_partition,die_area_um2,13667.9
ebu_partition,excepted_endpoints,0
ebu_partition,exceptions,1
ebu_partition,hold_slack_ns,0.003623
ebu_partition,period_ns,1.25
ebu_partition,power_mw,53.8521
ebu_partition,setup_slack_ns,0.033119
ebu_partition,synth_cells,18154
ebu_partition,timed_endpoints,17764
ebu_partition,wire_length_um,195417
ebu_top,bench_double_rows_per_kcycle,241
ebu_top,bench_miss_rows_per_kcycle,229
ebu_top,bench_rows_per_kcycle,246
ebu_top,bench_single_rows_per_kcycle,201
ebu_top,bench_workload_from_ns,3298
ebu_top,bench_workload_to_ns,15798
ebu_top,cell_area_um2,12893.6
ebu_top,core_area_um2,92402
ebu_top,die_area_um2,93804.5
ebu_top,excepted_endpoints,1510
ebu_top,exceptions,7
ebu_top,hold_slack_ns,0.007741
ebu_top,max_delays_ns,1.25
ebu_top,period_ns,1.25
ebu_top,power_mw,267.796
ebu_top,setup_slack_ns,-0.101268
ebu_top,synth_cells,50781
ebu_top,timed_endpoints,52618
ebu_top,wire_length_um,1.0046e+06
