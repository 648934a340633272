name,figure,value
cu_simd,bench_cycles,2504
cu_simd,bench_fmas_per_kcycle,8000
cu_simd,bench_wake_op_cycles,26
cu_simd,bench_window_end_ns,2593.8
cu_simd,bench_window_start_ns,1653.8
cu_simd,cell_area_um2,2414.1
cu_simd,core_area_um2,10092.6
cu_simd,die_area_um2,10984.7
cu_simd,excepted_endpoints,0
cu_simd,exceptions,2
cu_simd,hold_slack_ns,0.015214
cu_simd,period_ns,1.25
cu_simd,power_mw,25.9974
cu_simd,setup_slack_ns,0.05507
cu_simd,synth_cells,14048
cu_simd,timed_endpoints,12396
cu_simd,wire_length_um,109929
cu_simd_900,bench_cycles,2502
cu_simd_900,bench_fmas_per_kcycle,8000
cu_simd_900,bench_wake_op_cycles,24
cu_simd_900,bench_window_end_ns,2301
cu_simd_900,bench_window_start_ns,1466.3
cu_simd_900,cell_area_um2,2449
cu_simd_900,core_area_um2,10092.6
cu_simd_900,die_area_um2,10984.7
cu_simd_900,excepted_endpoints,0
cu_simd_900,exceptions,2
cu_simd_900,hold_slack_ns,0.015208
cu_simd_900,period_ns,1.11
cu_simd_900,power_mw,29.1605
cu_simd_900,setup_slack_ns,0.03298
cu_simd_900,synth_cells,14209
cu_simd_900,timed_endpoints,12396
cu_simd_900,wire_length_um,110952
tattler_cu,bench_cycles,2504
tattler_cu,bench_fmas_per_kcycle,8000
tattler_cu,bench_wake_op_cycles,26
tattler_cu,bench_window_end_ns,2593.8
tattler_cu,bench_window_start_ns,1653.8
tattler_cu,cell_area_um2,4853.74
tattler_cu,core_area_um2,67513.9
tattler_cu,die_area_um2,67663.4
tattler_cu,excepted_endpoints,2
tattler_cu,exceptions,4
tattler_cu,hold_slack_ns,0.015018
tattler_cu,max_delays_ns,1.25
tattler_cu,period_ns,1.25
tattler_cu,power_mw,121.994
tattler_cu,setup_slack_ns,0.059033
tattler_cu,synth_cells,21349
tattler_cu,timed_endpoints,33472
tattler_cu,wire_length_um,304325
tattler_cu_900,bench_cycles,2502
tattler_cu_900,bench_fmas_per_kcycle,8000
tattler_cu_900,bench_wake_op_cycles,24
tattler_cu_900,bench_window_end_ns,2301
tattler_cu_900,bench_window_start_ns,1466.3
tattler_cu_900,cell_area_um2,4926.07
tattler_cu_900,core_area_um2,67513.9
tattler_cu_900,die_area_um2,67663.4
tattler_cu_900,excepted_endpoints,2
tattler_cu_900,exceptions,4
tattler_cu_900,hold_slack_ns,0.015387
tattler_cu_900,max_delays_ns,1.11
tattler_cu_900,period_ns,1.11
tattler_cu_900,power_mw,137.714
tattler_cu_900,setup_slack_ns,0.050329
tattler_cu_900,synth_cells,21086
tattler_cu_900,timed_endpoints,33472
tattler_cu_900,wire_length_um,307149
tattler_cu_eco1,bench_cycles,2502
tattler_cu_eco1,bench_fmas_per_kcycle,8000
tattler_cu_eco1,bench_wake_op_cycles,24
tattler_cu_eco1,bench_window_end_ns,2591.2
tattler_cu_eco1,bench_window_start_ns,1651.2
tattler_cu_eco1,cell_area_um2,4853.74
tattler_cu_eco1,core_area_um2,67513.9
tattler_cu_eco1,die_area_um2,67663.4
tattler_cu_eco1,excepted_endpoints,2
tattler_cu_eco1,exceptions,4
tattler_cu_eco1,hold_slack_ns,0.015
tattler_cu_eco1,max_delays_ns,1.25
tattler_cu_eco1,period_ns,1.25
tattler_cu_eco1,power_mw,121.995
tattler_cu_eco1,setup_slack_ns,0.058987
tattler_cu_eco1,synth_cells,24276
tattler_cu_eco1,timed_endpoints,33472
tattler_cu_eco1,wire_length_um,304554
