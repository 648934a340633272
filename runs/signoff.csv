name,figure,value
cu_simd,bench_cycles,2504
cu_simd,bench_fmas_per_kcycle,8000
cu_simd,bench_wake_op_cycles,26
cu_simd,bench_window_end_ns,2593.8
cu_simd,bench_window_start_ns,1653.8
cu_simd,cell_area_um2,2438.62
cu_simd,core_area_um2,10092.6
cu_simd,die_area_um2,10984.7
cu_simd,excepted_endpoints,0
cu_simd,exceptions,2
cu_simd,hold_slack_ns,0.012932
cu_simd,period_ns,1.25
cu_simd,power_mw,26.8433
cu_simd,setup_slack_ns,0.050574
cu_simd,synth_cells,14796
cu_simd,timed_endpoints,12084
cu_simd,wire_length_um,116044
tattler_cu,bench_cycles,2504
tattler_cu,bench_fmas_per_kcycle,8000
tattler_cu,bench_wake_op_cycles,26
tattler_cu,bench_window_end_ns,2593.8
tattler_cu,bench_window_start_ns,1653.8
tattler_cu,cell_area_um2,4892.13
tattler_cu,core_area_um2,67663.4
tattler_cu,die_area_um2,67663.4
tattler_cu,excepted_endpoints,2
tattler_cu,exceptions,4
tattler_cu,hold_slack_ns,0.013528
tattler_cu,max_delays_ns,1.25
tattler_cu,period_ns,1.25
tattler_cu,power_mw,125.633
tattler_cu,setup_slack_ns,0.111446
tattler_cu,synth_cells,21206
tattler_cu,timed_endpoints,33472
tattler_cu,wire_length_um,306804
tattler_cu_eco1,bench_cycles,2502
tattler_cu_eco1,bench_fmas_per_kcycle,8000
tattler_cu_eco1,bench_wake_op_cycles,24
tattler_cu_eco1,bench_window_end_ns,2591.2
tattler_cu_eco1,bench_window_start_ns,1651.2
tattler_cu_eco1,cell_area_um2,4892.13
tattler_cu_eco1,core_area_um2,67663.4
tattler_cu_eco1,die_area_um2,67663.4
tattler_cu_eco1,excepted_endpoints,2
tattler_cu_eco1,exceptions,4
tattler_cu_eco1,hold_slack_ns,0.013528
tattler_cu_eco1,max_delays_ns,1.25
tattler_cu_eco1,period_ns,1.25
tattler_cu_eco1,power_mw,125.633
tattler_cu_eco1,setup_slack_ns,0.111698
tattler_cu_eco1,synth_cells,24353
tattler_cu_eco1,timed_endpoints,33472
tattler_cu_eco1,wire_length_um,306909
