name,figure,value
cu_simd,bench_cycles,2504
cu_simd,bench_fmas_per_kcycle,8000
cu_simd,bench_wake_op_cycles,26
cu_simd,bench_window_end_ns,2593.8
cu_simd,bench_window_start_ns,1653.8
cu_simd,cell_area_um2,2366
cu_simd,core_area_um2,10092.6
cu_simd,die_area_um2,10984.7
cu_simd,excepted_endpoints,0
cu_simd,exceptions,2
cu_simd,hold_slack_ns,0.014837
cu_simd,period_ns,1.25
cu_simd,power_mw,25.5056
cu_simd,setup_slack_ns,0.067743
cu_simd,synth_cells,14048
cu_simd,timed_endpoints,12396
cu_simd,wire_length_um,109450
cu_simd_900,bench_cycles,2502
cu_simd_900,bench_fmas_per_kcycle,8000
cu_simd_900,bench_wake_op_cycles,24
cu_simd_900,bench_window_end_ns,2301
cu_simd_900,bench_window_start_ns,1466.3
cu_simd_900,cell_area_um2,2401.47
cu_simd_900,core_area_um2,10092.6
cu_simd_900,die_area_um2,10984.7
cu_simd_900,excepted_endpoints,0
cu_simd_900,exceptions,2
cu_simd_900,hold_slack_ns,0.015193
cu_simd_900,period_ns,1.11
cu_simd_900,power_mw,28.9381
cu_simd_900,setup_slack_ns,0.032369
cu_simd_900,synth_cells,14209
cu_simd_900,timed_endpoints,12396
cu_simd_900,wire_length_um,110209
tattler_cu,bench_cycles,2504
tattler_cu,bench_fmas_per_kcycle,8000
tattler_cu,bench_wake_op_cycles,26
tattler_cu,bench_window_end_ns,2593.8
tattler_cu,bench_window_start_ns,1653.8
tattler_cu,cell_area_um2,4699.64
tattler_cu,core_area_um2,67513.9
tattler_cu,die_area_um2,67663.4
tattler_cu,excepted_endpoints,2
tattler_cu,exceptions,4
tattler_cu,hold_slack_ns,0.01817
tattler_cu,max_delays_ns,1.25
tattler_cu,period_ns,1.25
tattler_cu,power_mw,120.346
tattler_cu,setup_slack_ns,0.173163
tattler_cu,synth_cells,21197
tattler_cu,timed_endpoints,33498
tattler_cu,wire_length_um,311067
tattler_cu_900,bench_cycles,2502
tattler_cu_900,bench_fmas_per_kcycle,8000
tattler_cu_900,bench_wake_op_cycles,24
tattler_cu_900,bench_window_end_ns,2301
tattler_cu_900,bench_window_start_ns,1466.3
tattler_cu_900,cell_area_um2,4776.89
tattler_cu_900,core_area_um2,67513.9
tattler_cu_900,die_area_um2,67663.4
tattler_cu_900,excepted_endpoints,2
tattler_cu_900,exceptions,4
tattler_cu_900,hold_slack_ns,0.018355
tattler_cu_900,max_delays_ns,1.11
tattler_cu_900,period_ns,1.11
tattler_cu_900,power_mw,136.303
tattler_cu_900,setup_slack_ns,0.122129
tattler_cu_900,synth_cells,21618
tattler_cu_900,timed_endpoints,33498
tattler_cu_900,wire_length_um,311046
tattler_cu_compact,bench_cycles,2502
tattler_cu_compact,bench_fmas_per_kcycle,8000
tattler_cu_compact,bench_wake_op_cycles,24
tattler_cu_compact,bench_window_end_ns,2591.2
tattler_cu_compact,bench_window_start_ns,1651.2
tattler_cu_compact,cell_area_um2,4828.62
tattler_cu_compact,core_area_um2,61194.4
tattler_cu_compact,die_area_um2,61329.9
tattler_cu_compact,excepted_endpoints,2
tattler_cu_compact,exceptions,4
tattler_cu_compact,hold_slack_ns,0.014801
tattler_cu_compact,max_delays_ns,1.25
tattler_cu_compact,period_ns,1.25
tattler_cu_compact,power_mw,120.67
tattler_cu_compact,setup_slack_ns,0.162666
tattler_cu_compact,synth_cells,21589
tattler_cu_compact,timed_endpoints,33494
tattler_cu_compact,wire_length_um,367518
tattler_cu_eco1,bench_cycles,2502
tattler_cu_eco1,bench_fmas_per_kcycle,8000
tattler_cu_eco1,bench_wake_op_cycles,24
tattler_cu_eco1,bench_window_end_ns,2591.2
tattler_cu_eco1,bench_window_start_ns,1651.2
tattler_cu_eco1,cell_area_um2,4699.64
tattler_cu_eco1,core_area_um2,67513.9
tattler_cu_eco1,die_area_um2,67663.4
tattler_cu_eco1,excepted_endpoints,2
tattler_cu_eco1,exceptions,4
tattler_cu_eco1,hold_slack_ns,0.018274
tattler_cu_eco1,max_delays_ns,1.25
tattler_cu_eco1,period_ns,1.25
tattler_cu_eco1,power_mw,120.346
tattler_cu_eco1,setup_slack_ns,0.173143
tattler_cu_eco1,synth_cells,25379
tattler_cu_eco1,timed_endpoints,33498
tattler_cu_eco1,wire_length_um,311219
