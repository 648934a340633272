R19 release 1.2.1
==================

A clean checkout of commit ``5f80036`` in a folder beside the project, with
its own empty build folder, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12``,
then ``signoff run signoff/NAME.toml --release -j 12`` at ``cu_simd``,
``tattler_cu`` and ``tattler_cu_eco1``, one after the other, while ``make views
NUM_CORES=8`` wrote the views of the three levels. Its sign-offs shared one
lock with the project's build, where the 900 MHz grade was signed off at the
same time (R20), so that one whole sign-off ran at a time. At its start the
release run waited about a quarter of an hour for the grade top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed) and
       ``tattler_cu_eco1`` (31 passed), spares unchanged to the final layout
       at all three (202, 511 and 511 cells), no shape past the die in the
       DEF, GDS or abstract of any of them, own checks 7 of 7 on the top and
       7 of 7 on the ECO'd top
     - 77.8 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 4.5 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 15.2 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 15.9 min
   * - ``make views``
     - three levels complete
     - 92.9 min from the start, alongside the release runs

The whole run took 113 minutes.

Layouts
-------

The partition's GDS and DEF equal those of R17 byte for byte. The top's and
the ECO'd top's equal those of R18, built in the project's folder, byte for
byte, and differ from R17's by the changes that R18 describes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``cu_simd.gds``
     - ``37ac111fc402d52177134843b8d2bda5ea93884abeabfc8401395f6311135d3b``
     - R17 and R18
   * - ``cu_simd.def``
     - ``864b407cd413b916afe53e0c11a587b248e108893b17eb8ec1de755646e7de1c``
     - R17 and R18
   * - ``tattler_cu.gds``
     - ``cf538b7eb71194c6afdb22daf20bfdb8b979dff544966f5375912668aa403244``
     - R18
   * - ``tattler_cu.def``
     - ``72933d7ceb07063838bedacd124561fd40374700f9e2a984fe6eded46340ebda``
     - R18
   * - ``tattler_cu_eco1.gds``
     - ``f4a72c9e62dc2a8cbd1dd896afcfc5b5b33253965d5eb72c7fd15240861a72d3``
     - R18
   * - ``tattler_cu_eco1.def``
     - ``8c71d8809cc4dae82acbbb8a9139cca55ccf801cc00b79b9ebe19869dfef0653``
     - R18

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cu_simd``
     - ``tattler_cu``
     - ``tattler_cu_eco1``
   * - Setup at SS, func / shift (R17)
     - +50.6 / +8,800.6 ps (+50.6 / +8,800.6)
     - +159.1 / +5,608.0 ps (+111.4 / +5,622.3)
     - +159.1 / +5,608.0 ps (+111.7 / +5,622.3)
   * - Hold at FF, func / shift (R17)
     - +12.9 / +12.9 ps (+12.9 / +12.9)
     - +13.6 / +13.6 ps (+13.5 / +13.5)
     - +13.6 / +13.6 ps (+13.5 / +13.5)
   * - Throughput, wake to first ``cmp_done``
     - 8,000 FMAs per kcycle, 26 cycles
     - 8,000 FMAs per kcycle, 26 cycles
     - 8,000 FMAs per kcycle, 24 cycles
   * - Workload power (estimate, R17)
     - 26.84 mW (26.84)
     - 125.89 mW (125.63)
     - 125.89 mW (125.63)
   * - Wire length (R17)
     - 116,044 um (116,044)
     - 311,629 um (306,804)
     - 311,790 um (306,909)
   * - Placed cells (R17)
     - 16,318 (16,318)
     - 28,763 (28,312)
     - 28,763 (28,312)
   * - Cells added, removed, resized, moved; nets routed again
     -
     -
     - 0, 0, 0, 0; 22

The IR drop of each level is that of R18 (0.43% VDD and 0.53% VSS in the
partition, 0.43% and 0.56% at the top), and the own checks read as in R18.

Worst paths
-----------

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

Release 1.2 stays buildable. A clean checkout of ``a524b31`` beside the
project ran ``make cu_simd-views`` and ``make tattler_cu_eco1-final`` with
``NUM_CORES=8`` and the tools as installed, and its partition, top and ECO'd
top gave the GDS checksums of R17 (``37ac111f``, ``b3896193``, ``2a081d81``)
and the ECO'd top's DEF checksum (``932de2d0``). Its sign-off was not run
again. A first try that ran only ``make tattler_cu_eco1-final`` built the top
against the partition's abstract, since the partition's views did not exist
yet, and stopped at the top's placement check on 16 unconstrained
``scan_out`` endpoints, as that order always does.
