R22 release 1.3
===============

A clean checkout of commit ``2235661`` in a folder beside the project, with
its own empty build folder, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12``
(all five levels: ``cu_simd``, ``tattler_cu``, ``tattler_cu_eco1``,
``cu_simd_900`` and ``tattler_cu_900``), then ``signoff run
signoff/NAME.toml --release -j 12`` at each level, one after the other,
while ``make views NUM_CORES=8`` wrote the views of the five levels. One
whole sign-off ran at a time, under the sign-off lock.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed), ``tattler_cu_eco1`` (31 passed), ``cu_simd_900`` (30 passed), ``tattler_cu_900`` (31 passed);
       spares unchanged to the final layout at all five (202, 511, 511, 202, 511 cells),
       no shape past the die at all five (5 of 5), own checks
       7 of 7, 7 of 7, 7 of 7 (800 MHz top, ECO'd top, 900 MHz grade)
     - 76.8 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 4.3 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 12.5 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 14.2 min
   * - ``--release`` ``cu_simd_900``
     - SIGNOFF PASS, 30 passed
     - 5.1 min
   * - ``--release`` ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed
     - 13.6 min
   * - ``make views``
     - five levels complete
     - 97.2 min from the start, alongside the release runs

The whole run took 127 minutes, with eight threads for the layouts and
views and twelve jobs for the sign-off checks.

The own checks read as in R18 on both 800 MHz tops (idle 12.7% of
standard-cell power, flat timing +50.6 ps setup and +12.9 ps hold, SLVT 3.6%,
0.0% and 2.5%, IR sums 0.85% VDD and 1.09% VSS) and as in R20 on the grade
(idle 13.6%, flat timing +37.0 ps and +13.7 ps, SLVT 5.4%, 4.3% and 5.0%,
utilization 52.3%, IR sums 1.23% on each rail).

Layouts
-------

Every GDS and DEF equals its earlier build byte for byte: the three 800 MHz
levels those of release 1.2.1 (R19), and the two 900 MHz levels those of the
project's build (R20), whose GDS a clean checkout had also given at eight
threads (R21).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``cu_simd.gds``
     - ``37ac111fc402d52177134843b8d2bda5ea93884abeabfc8401395f6311135d3b``
     - R19
   * - ``cu_simd.def``
     - ``864b407cd413b916afe53e0c11a587b248e108893b17eb8ec1de755646e7de1c``
     - R19
   * - ``tattler_cu.gds``
     - ``cf538b7eb71194c6afdb22daf20bfdb8b979dff544966f5375912668aa403244``
     - R19
   * - ``tattler_cu.def``
     - ``72933d7ceb07063838bedacd124561fd40374700f9e2a984fe6eded46340ebda``
     - R19
   * - ``tattler_cu_eco1.gds``
     - ``f4a72c9e62dc2a8cbd1dd896afcfc5b5b33253965d5eb72c7fd15240861a72d3``
     - R19
   * - ``tattler_cu_eco1.def``
     - ``8c71d8809cc4dae82acbbb8a9139cca55ccf801cc00b79b9ebe19869dfef0653``
     - R19
   * - ``cu_simd_900.gds``
     - ``366955f7642230b5553cabcb72940ac86a1c3c25670a06b982b58dd7b83a52cd``
     - R20
   * - ``cu_simd_900.def``
     - ``a7bcb7f5a1528e8426fd12b256abb7b05c3c73650add3c12d1a08d48b6623fe9``
     - R20
   * - ``tattler_cu_900.gds``
     - ``074e568f16893696d3f1436f05734ada39c651db7c2b5a16e4e92f6af43e5d81``
     - R20
   * - ``tattler_cu_900.def``
     - ``a5fc3e9745a8b1a9a03d13e0166816177f86309d6712da301847e770c72b2526``
     - R20

Figures
-------

In brackets, the figure of the run that the layout equals (R19 or R20).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cu_simd``
     - ``tattler_cu``
     - ``tattler_cu_eco1``
     - ``cu_simd_900``
     - ``tattler_cu_900``
   * - Clock ``sclk`` in ``func``
     - 1.250 ns
     - 1.250 ns
     - 1.250 ns
     - 1.110 ns
     - 1.110 ns
   * - Setup at SS, func / shift
     - +50.6 / +8,800.6 ps (+50.6 / +8,800.6)
     - +159.1 / +5,608.0 ps (+159.1 / +5,608.0)
     - +159.1 / +5,608.0 ps (+159.1 / +5,608.0)
     - +41.4 / +8,931.4 ps (+41.4 / +8,931.4)
     - +37.0 / +5,657.7 ps (+37.0 / +5,657.7)
   * - Hold at FF, func / shift
     - +12.9 / +12.9 ps (+12.9 / +12.9)
     - +13.6 / +13.6 ps (+13.6 / +13.6)
     - +13.6 / +13.6 ps (+13.6 / +13.6)
     - +9.7 / +9.7 ps (+9.7 / +9.7)
     - +13.7 / +13.7 ps (+13.7 / +13.7)
   * - Throughput, wake to first ``cmp_done``
     - 8,000 FMAs per kcycle, 26 cycles
     - 8,000 FMAs per kcycle, 26 cycles
     - 8,000 FMAs per kcycle, 24 cycles
     - 8,000 FMAs per kcycle, 24 cycles
     - 8,000 FMAs per kcycle, 24 cycles
   * - Workload power (estimate)
     - 26.84 mW (26.84)
     - 125.89 mW (125.89)
     - 125.89 mW (125.89)
     - 30.03 mW (30.03)
     - 141.25 mW (141.25)
   * - Static IR drop (estimate)
     - 0.53% (0.53%)
     - 0.56% (0.56%)
     - 0.56% (0.56%)
     - 0.61% (0.61%)
     - 0.63% (0.63%)
   * - Wire length
     - 116,044 um (116,044)
     - 311,629 um (311,629)
     - 311,790 um (311,790)
     - 114,995 um (114,995)
     - 314,108 um (314,108)
   * - Placed cells
     - 16,318 (16,318)
     - 28,763 (28,763)
     - 28,763 (28,763)
     - 16,613 (16,613)
     - 29,795 (29,795)

Worst paths
-----------

``scripts/worst_paths.py`` read these from the timing reports of the
``make signoff`` runs of the five levels.

.. list-table:: Worst paths of cu_simd (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``u_collector.operand_a[23]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 50.6
     - FMA multiplier: 17 gates 755 ps, 8 full adders 306 ps, capture clock 48 ps early
   * - func
     - setup SS
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[22]$_DFF_P_``
     - 62.1
     - FMA multiplier: 7 full adders 744 ps, 7 gates 281 ps, capture clock 51 ps early
   * - func
     - setup SS
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[23]$_DFF_P_``
     - 69.2
     - FMA multiplier: 7 full adders 764 ps, 6 gates 257 ps, capture clock 49 ps early
   * - func
     - hold FF
     - ``g_lane[0].u_lane.u_int.s2_value[2]$_DFF_P_``
     - ``g_lane[0].u_lane.u_int.s3_value[25]$_DFF_P_``
     - 12.9
     - scan path: data path 39 ps with no cell between the flops, capture clock 28 ps late
   * - func
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s1_carry[27]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 13.5
     - scan path: data path 44 ps with no cell between the flops, capture clock 31 ps late
   * - func
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s1_carry[22]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[20]$_DFF_P_``
     - 13.9
     - scan path: data path 45 ps with no cell between the flops, capture clock 30 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_a[23]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8800.6
     - FMA multiplier: 17 gates 755 ps, 8 full adders 306 ps, capture clock 48 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[22]$_DFF_P_``
     - 8812.1
     - FMA multiplier: 7 full adders 744 ps, 7 gates 281 ps, capture clock 51 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[23]$_DFF_P_``
     - 8819.2
     - FMA multiplier: 7 full adders 764 ps, 6 gates 257 ps, capture clock 49 ps early
   * - shift
     - hold FF
     - ``g_lane[0].u_lane.u_int.s2_value[2]$_DFF_P_``
     - ``g_lane[0].u_lane.u_int.s3_value[25]$_DFF_P_``
     - 12.9
     - scan shift: data path 39 ps with no cell between the flops, capture clock 28 ps late
   * - shift
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s1_carry[27]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 13.5
     - scan shift: data path 44 ps with no cell between the flops, capture clock 31 ps late
   * - shift
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s1_carry[22]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[20]$_DFF_P_``
     - 13.9
     - scan shift: data path 45 ps with no cell between the flops, capture clock 30 ps late

.. list-table:: Worst paths of tattler_cu (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``u_opqueue.head_op[630]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_take$_SDFFE_PP0P_``
     - 159.1
     - register to register, into g_issue[2].u_issue: 20 gates 887 ps, clock-to-Q 113 ps, capture clock 57 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_load.credit_due[5]$_SDFFE_PP0P_``
     - 166.7
     - port input budget: input delay 560 ps, 7 gates 263 ps, capture clock 52 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[630]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 168.4
     - register to register, into g_issue[2].u_issue: 20 gates 867 ps, clock-to-Q 113 ps, capture clock 57 ps early
   * - func
     - hold FF
     - ``u_opqueue.head_op[335]$_DFFE_PP_``
     - ``u_store.addr[42]$_DFFE_PP_``
     - 13.6
     - scan path: data path 38 ps with no cell between the flops, capture clock 34 ps late
   * - func
     - hold FF
     - ``u_completion.cmp_load[6]$_SDFF_PP0_``
     - ``u_opqueue.head_op[418]$_DFFE_PP_``
     - 13.9
     - scan path: data path 39 ps with no cell between the flops, capture clock 32 ps late
   * - func
     - hold FF
     - ``u_store.data[1543]$_DFFE_PP_``
     - ``u_store.data[1025]$_DFFE_PP_``
     - 14.1
     - scan path: data path 38 ps with no cell between the flops, capture clock 36 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[29]$_SDFF_PP0_``
     - 5608.0
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[31]$_SDFF_PP0_``
     - 5612.9
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[26]$_SDFF_PP0_``
     - 5613.7
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - hold FF
     - ``u_opqueue.head_op[335]$_DFFE_PP_``
     - ``u_store.addr[42]$_DFFE_PP_``
     - 13.6
     - scan shift: data path 38 ps with no cell between the flops, capture clock 34 ps late
   * - shift
     - hold FF
     - ``u_completion.cmp_load[6]$_SDFF_PP0_``
     - ``u_opqueue.head_op[418]$_DFFE_PP_``
     - 13.9
     - scan shift: data path 39 ps with no cell between the flops, capture clock 32 ps late
   * - shift
     - hold FF
     - ``u_store.data[1543]$_DFFE_PP_``
     - ``u_store.data[1025]$_DFFE_PP_``
     - 14.1
     - scan shift: data path 38 ps with no cell between the flops, capture clock 36 ps late

.. list-table:: Worst paths of tattler_cu_eco1 (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``u_opqueue.head_op[630]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_take$_SDFFE_PP0P_``
     - 159.1
     - register to register, into g_issue[2].u_issue: 20 gates 887 ps, clock-to-Q 113 ps, capture clock 57 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_load.credit_due[5]$_SDFFE_PP0P_``
     - 163.6
     - port input budget: input delay 560 ps, 7 gates 263 ps, capture clock 55 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[630]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 168.4
     - register to register, into g_issue[2].u_issue: 20 gates 867 ps, clock-to-Q 113 ps, capture clock 57 ps early
   * - func
     - hold FF
     - ``u_opqueue.head_op[335]$_DFFE_PP_``
     - ``u_store.addr[42]$_DFFE_PP_``
     - 13.6
     - scan path: data path 38 ps with no cell between the flops, capture clock 34 ps late
   * - func
     - hold FF
     - ``u_completion.cmp_load[6]$_SDFF_PP0_``
     - ``u_opqueue.head_op[418]$_DFFE_PP_``
     - 13.9
     - scan path: data path 39 ps with no cell between the flops, capture clock 32 ps late
   * - func
     - hold FF
     - ``u_store.data[1543]$_DFFE_PP_``
     - ``u_store.data[1025]$_DFFE_PP_``
     - 14.1
     - scan path: data path 38 ps with no cell between the flops, capture clock 36 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[29]$_SDFF_PP0_``
     - 5608.0
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[31]$_SDFF_PP0_``
     - 5612.9
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[26]$_SDFF_PP0_``
     - 5613.7
     - port input budget: input delay 4000 ps, 3 buffers 163 ps, capture clock 12 ps early
   * - shift
     - hold FF
     - ``u_opqueue.head_op[335]$_DFFE_PP_``
     - ``u_store.addr[42]$_DFFE_PP_``
     - 13.6
     - scan shift: data path 38 ps with no cell between the flops, capture clock 34 ps late
   * - shift
     - hold FF
     - ``u_completion.cmp_load[6]$_SDFF_PP0_``
     - ``u_opqueue.head_op[418]$_DFFE_PP_``
     - 13.9
     - scan shift: data path 39 ps with no cell between the flops, capture clock 32 ps late
   * - shift
     - hold FF
     - ``u_store.data[1543]$_DFFE_PP_``
     - ``u_store.data[1025]$_DFFE_PP_``
     - 14.1
     - scan shift: data path 38 ps with no cell between the flops, capture clock 36 ps late

.. list-table:: Worst paths of cu_simd_900 (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``u_collector.operand_b[56]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[30]$_DFF_P_``
     - 41.4
     - FMA multiplier: 7 full adders 649 ps, 5 gates 214 ps, capture clock 51 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[24]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 44.7
     - FMA multiplier: 24 gates 805 ps, 3 full adders 110 ps, capture clock 51 ps early
   * - func
     - setup SS
     - ``u_collector.operand_b[27]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[31]$_DFF_P_``
     - 47.9
     - FMA multiplier: 7 full adders 601 ps, 9 gates 294 ps, capture clock 52 ps early
   * - func
     - hold FF
     - ``iss_op[26]``
     - ``u_sequencer.port_op_q[26]$_DFF_P_``
     - 9.7
     - port input budget: input delay 0 ps, data path 47 ps through 1 cell, capture clock 22 ps late
   * - func
     - hold FF
     - ``iss_op[28]``
     - ``u_sequencer.port_op_q[28]$_DFF_P_``
     - 11.7
     - port input budget: input delay 0 ps, data path 49 ps through 1 cell, capture clock 22 ps late
   * - func
     - hold FF
     - ``iss_op[10]``
     - ``u_sequencer.port_op_q[10]$_DFF_P_``
     - 12.7
     - port input budget: input delay 0 ps, data path 49 ps through 1 cell, capture clock 22 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_b[56]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[30]$_DFF_P_``
     - 8931.4
     - FMA multiplier: 7 full adders 649 ps, 5 gates 214 ps, capture clock 51 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[24]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8934.7
     - FMA multiplier: 24 gates 805 ps, 3 full adders 110 ps, capture clock 51 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_b[27]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[31]$_DFF_P_``
     - 8937.9
     - FMA multiplier: 7 full adders 601 ps, 9 gates 294 ps, capture clock 52 ps early
   * - shift
     - hold FF
     - ``iss_op[26]``
     - ``u_sequencer.port_op_q[26]$_DFF_P_``
     - 9.7
     - port input budget: input delay 0 ps, data path 47 ps through 1 cell, capture clock 22 ps late
   * - shift
     - hold FF
     - ``iss_op[28]``
     - ``u_sequencer.port_op_q[28]$_DFF_P_``
     - 11.7
     - port input budget: input delay 0 ps, data path 49 ps through 1 cell, capture clock 22 ps late
   * - shift
     - hold FF
     - ``iss_op[10]``
     - ``u_sequencer.port_op_q[10]$_DFF_P_``
     - 12.7
     - port input budget: input delay 0 ps, data path 49 ps through 1 cell, capture clock 22 ps late

.. list-table:: Worst paths of tattler_cu_900 (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``u_opqueue.head_op[566]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_fault$_SDFFE_PP0P_``
     - 37.0
     - register to register, into g_issue[2].u_issue: 23 gates 857 ps, clock-to-Q 119 ps, capture clock 55 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[181]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_take$_SDFFE_PP0P_``
     - 42.6
     - register to register, into g_issue[0].u_issue: 18 gates 848 ps, clock-to-Q 120 ps, capture clock 59 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[566]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 44.0
     - register to register, into g_issue[2].u_issue: 21 gates 863 ps, clock-to-Q 119 ps, capture clock 55 ps early
   * - func
     - hold FF
     - ``u_load.write_ptr[5]$_SDFFE_PP0P_``
     - ``u_load.tag[11]$_DFFE_PP_``
     - 13.7
     - scan path: data path 42 ps with no cell between the flops, capture clock 41 ps late
   * - func
     - hold FF
     - ``u_store.tail[304]$_DFFE_PP_``
     - ``u_store.head[347]$_SDFFE_PP0P_``
     - 14.1
     - scan path: data path 37 ps with no cell between the flops, capture clock 37 ps late
   * - func
     - hold FF
     - ``u_store.data[1020]$_DFFE_PP_``
     - ``u_store.tail[510]$_DFFE_PP_``
     - 14.1
     - scan path: data path 37 ps with no cell between the flops, capture clock 37 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[10]$_SDFF_PP0_``
     - 5657.7
     - port input budget: input delay 4000 ps, 3 gates 131 ps, capture clock 11 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[27]$_SDFF_PP0_``
     - 5662.8
     - port input budget: input delay 4000 ps, 3 gates 167 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[15]$_SDFF_PP0_``
     - 5665.2
     - port input budget: input delay 4000 ps, 3 gates 132 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``u_load.write_ptr[5]$_SDFFE_PP0P_``
     - ``u_load.tag[11]$_DFFE_PP_``
     - 13.7
     - scan shift: data path 42 ps with no cell between the flops, capture clock 41 ps late
   * - shift
     - hold FF
     - ``u_store.tail[304]$_DFFE_PP_``
     - ``u_store.head[347]$_SDFFE_PP0P_``
     - 14.1
     - scan shift: data path 37 ps with no cell between the flops, capture clock 37 ps late
   * - shift
     - hold FF
     - ``u_store.data[1020]$_DFFE_PP_``
     - ``u_store.tail[510]$_DFFE_PP_``
     - 14.1
     - scan shift: data path 37 ps with no cell between the flops, capture clock 37 ps late

Views
-----

.. list-table:: Files of ``build/views/cu_simd``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,709
   * - ``cu_simd.def``
     - 20,684,351
   * - ``cu_simd.gds``
     - 24,930,242
   * - ``cu_simd.lef``
     - 38,994
   * - ``cu_simd.odb``
     - 40,483,026
   * - ``cu_simd.v``
     - 2,066,880
   * - ``cu_simd_FF.spef``
     - 28,466,502
   * - ``cu_simd_SS.spef``
     - 28,466,502
   * - ``cu_simd_TT.spef``
     - 28,466,502
   * - ``cu_simd_fast.lib``
     - 683,421
   * - ``cu_simd_func.sdc``
     - 118,739
   * - ``cu_simd_func_FF_hold.rpt``
     - 69,809
   * - ``cu_simd_func_SS_setup.rpt``
     - 97,260
   * - ``cu_simd_ir.txt``
     - 813
   * - ``cu_simd_pg.v``
     - 4,400,507
   * - ``cu_simd_shift.sdc``
     - 103,573
   * - ``cu_simd_shift_FF_hold.rpt``
     - 11,989
   * - ``cu_simd_shift_SS_setup.rpt``
     - 12,069
   * - ``cu_simd_slow.lib``
     - 686,888
   * - ``cu_simd_timing.txt``
     - 1,178
   * - ``cu_simd_typical.lib``
     - 662,674

.. list-table:: Files of ``build/views/tattler_cu``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,058
   * - ``tattler_cu.def``
     - 41,796,111
   * - ``tattler_cu.gds``
     - 71,807,784
   * - ``tattler_cu.lef``
     - 200,473
   * - ``tattler_cu.odb``
     - 83,454,156
   * - ``tattler_cu.v``
     - 3,550,709
   * - ``tattler_cu_FF.spef``
     - 50,379,093
   * - ``tattler_cu_SS.spef``
     - 50,379,093
   * - ``tattler_cu_TT.spef``
     - 50,379,093
   * - ``tattler_cu_fast.lib``
     - 3,374,253
   * - ``tattler_cu_func.sdc``
     - 533,256
   * - ``tattler_cu_func_FF_hold.rpt``
     - 132,092
   * - ``tattler_cu_func_SS_setup.rpt``
     - 157,009
   * - ``tattler_cu_ir.txt``
     - 1,038
   * - ``tattler_cu_pg.v``
     - 8,744,924
   * - ``tattler_cu_shift.sdc``
     - 575,687
   * - ``tattler_cu_shift_FF_hold.rpt``
     - 130,441
   * - ``tattler_cu_shift_SS_setup.rpt``
     - 126,267
   * - ``tattler_cu_slow.lib``
     - 3,371,888
   * - ``tattler_cu_timing.txt``
     - 1,181
   * - ``tattler_cu_typical.lib``
     - 3,401,802

.. list-table:: Files of ``build/views/tattler_cu_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,165
   * - ``tattler_cu_eco1.def``
     - 41,801,192
   * - ``tattler_cu_eco1.gds``
     - 71,814,134
   * - ``tattler_cu_eco1.lef``
     - 200,473
   * - ``tattler_cu_eco1.odb``
     - 83,459,800
   * - ``tattler_cu_eco1.v``
     - 3,550,757
   * - ``tattler_cu_eco1_FF.spef``
     - 50,389,008
   * - ``tattler_cu_eco1_SS.spef``
     - 50,389,008
   * - ``tattler_cu_eco1_TT.spef``
     - 50,389,008
   * - ``tattler_cu_eco1_fast.lib``
     - 3,374,343
   * - ``tattler_cu_eco1_func.sdc``
     - 533,261
   * - ``tattler_cu_eco1_func_FF_hold.rpt``
     - 132,092
   * - ``tattler_cu_eco1_func_SS_setup.rpt``
     - 157,009
   * - ``tattler_cu_eco1_ir.txt``
     - 1,043
   * - ``tattler_cu_eco1_pg.v``
     - 8,744,972
   * - ``tattler_cu_eco1_shift.sdc``
     - 575,692
   * - ``tattler_cu_eco1_shift_FF_hold.rpt``
     - 130,441
   * - ``tattler_cu_eco1_shift_SS_setup.rpt``
     - 126,267
   * - ``tattler_cu_eco1_slow.lib``
     - 3,371,819
   * - ``tattler_cu_eco1_timing.txt``
     - 1,186
   * - ``tattler_cu_eco1_typical.lib``
     - 3,401,917

.. list-table:: Files of ``build/views/cu_simd_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,793
   * - ``cu_simd_900.def``
     - 20,676,266
   * - ``cu_simd_900.gds``
     - 24,873,192
   * - ``cu_simd_900.lef``
     - 38,994
   * - ``cu_simd_900.odb``
     - 40,751,796
   * - ``cu_simd_900.v``
     - 2,090,653
   * - ``cu_simd_900_FF.spef``
     - 28,423,064
   * - ``cu_simd_900_SS.spef``
     - 28,423,064
   * - ``cu_simd_900_TT.spef``
     - 28,423,064
   * - ``cu_simd_900_fast.lib``
     - 679,659
   * - ``cu_simd_900_func.sdc``
     - 111,633
   * - ``cu_simd_900_func_FF_hold.rpt``
     - 69,670
   * - ``cu_simd_900_func_SS_setup.rpt``
     - 99,739
   * - ``cu_simd_900_ir.txt``
     - 933
   * - ``cu_simd_900_pg.v``
     - 4,464,284
   * - ``cu_simd_900_shift.sdc``
     - 103,577
   * - ``cu_simd_900_shift_FF_hold.rpt``
     - 11,993
   * - ``cu_simd_900_shift_SS_setup.rpt``
     - 12,073
   * - ``cu_simd_900_slow.lib``
     - 680,753
   * - ``cu_simd_900_timing.txt``
     - 1,182
   * - ``cu_simd_900_typical.lib``
     - 664,884

.. list-table:: Files of ``build/views/tattler_cu_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,146
   * - ``tattler_cu_900.def``
     - 41,460,854
   * - ``tattler_cu_900.gds``
     - 71,350,208
   * - ``tattler_cu_900.lef``
     - 200,473
   * - ``tattler_cu_900.odb``
     - 83,877,670
   * - ``tattler_cu_900.v``
     - 3,635,243
   * - ``tattler_cu_900_FF.spef``
     - 50,197,526
   * - ``tattler_cu_900_SS.spef``
     - 50,197,526
   * - ``tattler_cu_900_TT.spef``
     - 50,197,526
   * - ``tattler_cu_900_fast.lib``
     - 3,305,846
   * - ``tattler_cu_900_func.sdc``
     - 548,284
   * - ``tattler_cu_900_func_FF_hold.rpt``
     - 126,883
   * - ``tattler_cu_900_func_SS_setup.rpt``
     - 161,924
   * - ``tattler_cu_900_ir.txt``
     - 1,109
   * - ``tattler_cu_900_pg.v``
     - 8,851,320
   * - ``tattler_cu_900_shift.sdc``
     - 545,643
   * - ``tattler_cu_900_shift_FF_hold.rpt``
     - 127,506
   * - ``tattler_cu_900_shift_SS_setup.rpt``
     - 119,938
   * - ``tattler_cu_900_slow.lib``
     - 3,338,620
   * - ``tattler_cu_900_timing.txt``
     - 1,185
   * - ``tattler_cu_900_typical.lib``
     - 3,371,298

Release 1.2.1 rebuilt
---------------------

A clean checkout of ``5f80036`` beside the project ran ``make cu_simd-views``
and ``make tattler_cu_eco1-final`` with ``NUM_CORES=4`` and the tools as
installed (7 minutes, while the release run above was in its sign-off). Its
partition, top and ECO'd top gave the GDS checksums of R19 (``37ac111f``,
``cf538b7e``, ``f4a72c9e``) and the same DEF checksums at all three levels.
Its sign-off was not run again.

ECO cell mode on the release 1.2.1 top
--------------------------------------

In the same checkout, ``make tattler_cu_eco1-final ECO_MODE=cell
NUM_CORES=4`` ran the release 1.1 mode of the ECO stage on the release 1.2.1
top. The patch search replaced the same four nets at the same 8 pins as
the metal-only mode of R19 (300 of 10,568 sinks differ, all fixed, and the
patched netlist agrees with the new one at every sink on fresh random
values), here with four new NAND2x1 cells placed in free sites in place of
four OR2 spares, and routed 16 nets, with an empty routing DRC report. The worst slack through the new
cells was +424.2 ps setup at the slow corner and +102.0 ps hold at the fast
corner, extracted. The result was not signed off and is not part of a
release: the ECO level of every release since 1.2 is the metal-only mode.
