R17 release 1.2
===============

A clean checkout of commit ``a524b31`` in a folder beside the project, with
its own empty build folder, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12``
(eight threads a layout tool, sign-off with ``-j 12``), then ``signoff run
signoff/NAME.toml --release -j 12`` at ``cu_simd``, ``tattler_cu`` and
``tattler_cu_eco1``, one after the other, while ``make views NUM_CORES=8``
wrote the views of the three levels. The whole run took 80 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed) and
       ``tattler_cu_eco1`` (31 passed), spares unchanged to the final layout
       at all three (202, 511 and 511 cells), own checks 7 of 7 on the top
       and 7 of 7 on the ECO'd top
     - 48.3 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 4.7 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 14.4 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 13.0 min
   * - ``make views``
     - three levels complete
     - 63.3 min, alongside the release runs

The record check passed at every level, so every main figure lies within 2%
of the figures recorded in R15 and R16.

Layouts
-------

The GDS of all three levels equal those of R15 and R16 byte for byte, so
the layouts described in those records are the release's.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cu_simd.gds``
     - ``37ac111fc402d52177134843b8d2bda5ea93884abeabfc8401395f6311135d3b``
   * - ``tattler_cu.gds``
     - ``b3896193fbcd26003db6f1b79a009996990b3c3eb378bedfbab3f2234bd79b72``
   * - ``tattler_cu_eco1.gds``
     - ``2a081d81217c88ecde43d0d3bd6c8160ae082702f3540467329be71126c95e4b``
   * - ``tattler_cu_eco1.def``
     - ``932de2d01ca08c209e3a7b5abcdb6e04749f8b22de8029dc0f805af3c67bd488``

Release 1.1 stays buildable. A clean checkout of ``f64ec1e`` beside the
project ran ``make cu_simd-views`` and ``make tattler_cu_eco1-final`` with
``NUM_CORES=4`` and the tools as installed, and its partition, top and ECO'd
top gave the GDS checksums of R14 (``c67c1094``, ``e604e96d``, ``d152f115``)
and the ECO'd top's DEF checksum (``449dfbba``). Its sign-off was not run
again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cu_simd``
     - ``tattler_cu``
     - ``tattler_cu_eco1``
   * - Setup at SS, func / shift
     - +50.6 / +8,800.6 ps
     - +111.4 / +5,622.3 ps
     - +111.7 / +5,622.3 ps
   * - Hold at FF, func / shift
     - +12.9 / +12.9 ps
     - +13.5 / +13.5 ps
     - +13.5 / +13.5 ps
   * - Throughput, wake to first ``cmp_done``
     - 8,000 FMAs per kcycle, 26 cycles
     - 8,000, 26 cycles
     - 8,000, 24 cycles
   * - Workload power (estimate)
     - 26.84 mW
     - 125.63 mW
     - 125.63 mW
   * - IR drop VDD / VSS (estimate)
     - 0.43% / 0.53%
     - 0.43% / 0.56%
     - 0.43% / 0.56%
   * - Spares, tie cells
     - 156, 46
     - 392, 119
     - 388 unused and 4 in use, 119
   * - Cells added, removed, resized, moved; nets routed again
     -
     -
     - 0, 0, 0, 0; 22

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
     - 41,148,268
   * - ``tattler_cu.gds``
     - 70,931,744
   * - ``tattler_cu.lef``
     - 200,665
   * - ``tattler_cu.odb``
     - 82,716,443
   * - ``tattler_cu.v``
     - 3,506,751
   * - ``tattler_cu_FF.spef``
     - 49,240,976
   * - ``tattler_cu_SS.spef``
     - 49,240,976
   * - ``tattler_cu_TT.spef``
     - 49,240,976
   * - ``tattler_cu_fast.lib``
     - 3,468,638
   * - ``tattler_cu_func.sdc``
     - 545,776
   * - ``tattler_cu_func_FF_hold.rpt``
     - 123,423
   * - ``tattler_cu_func_SS_setup.rpt``
     - 152,456
   * - ``tattler_cu_ir.txt``
     - 1,038
   * - ``tattler_cu_pg.v``
     - 8,682,030
   * - ``tattler_cu_shift.sdc``
     - 548,143
   * - ``tattler_cu_shift_FF_hold.rpt``
     - 123,216
   * - ``tattler_cu_shift_SS_setup.rpt``
     - 117,715
   * - ``tattler_cu_slow.lib``
     - 3,397,340
   * - ``tattler_cu_timing.txt``
     - 1,181
   * - ``tattler_cu_typical.lib``
     - 3,459,653

.. list-table:: Files of ``build/views/tattler_cu_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,165
   * - ``tattler_cu_eco1.def``
     - 41,152,482
   * - ``tattler_cu_eco1.gds``
     - 70,936,828
   * - ``tattler_cu_eco1.lef``
     - 200,665
   * - ``tattler_cu_eco1.odb``
     - 82,723,470
   * - ``tattler_cu_eco1.v``
     - 3,506,799
   * - ``tattler_cu_eco1_FF.spef``
     - 49,254,387
   * - ``tattler_cu_eco1_SS.spef``
     - 49,254,387
   * - ``tattler_cu_eco1_TT.spef``
     - 49,254,387
   * - ``tattler_cu_eco1_fast.lib``
     - 3,468,731
   * - ``tattler_cu_eco1_func.sdc``
     - 545,781
   * - ``tattler_cu_eco1_func_FF_hold.rpt``
     - 123,423
   * - ``tattler_cu_eco1_func_SS_setup.rpt``
     - 152,456
   * - ``tattler_cu_eco1_ir.txt``
     - 1,043
   * - ``tattler_cu_eco1_pg.v``
     - 8,682,078
   * - ``tattler_cu_eco1_shift.sdc``
     - 548,148
   * - ``tattler_cu_eco1_shift_FF_hold.rpt``
     - 123,216
   * - ``tattler_cu_eco1_shift_SS_setup.rpt``
     - 117,715
   * - ``tattler_cu_eco1_slow.lib``
     - 3,397,120
   * - ``tattler_cu_eco1_timing.txt``
     - 1,186
   * - ``tattler_cu_eco1_typical.lib``
     - 3,459,510

Worst paths
-----------

The worst paths of each level in the release run, read from sign-off's own
timing reports by ``scripts/worst_paths.py``.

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
     - ``srst_n``
     - ``u_load.credit_due[5]$_SDFFE_PP0P_``
     - 111.4
     - port input budget: input delay 560 ps, 7 gates 340 ps, capture clock 62 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[155]$_SDFFE_PP0P_``
     - 125.4
     - port input budget: input delay 560 ps, 5 gates 180 ps, capture clock 54 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[157]$_SDFFE_PP0P_``
     - 125.6
     - port input budget: input delay 560 ps, 5 gates 179 ps, capture clock 54 ps early
   * - func
     - hold FF
     - ``refrst_n``
     - ``u_idle_status.u_idle_sync.meta$_SDFF_PP0_``
     - 13.5
     - port input budget: input delay 0 ps, data path 32 ps through 3 cells, capture clock 5 ps late
   * - func
     - hold FF
     - ``u_store.data[263]$_DFFE_PP_``
     - ``u_store.data[894]$_DFFE_PP_``
     - 13.7
     - scan path: data path 39 ps with no cell between the flops, capture clock 31 ps late
   * - func
     - hold FF
     - ``u_load.tag[328]$_DFFE_PP_``
     - ``u_load.tag[64]$_DFFE_PP_``
     - 13.8
     - scan path: data path 41 ps with no cell between the flops, capture clock 34 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[13]$_SDFF_PP0_``
     - 5622.3
     - port input budget: input delay 4000 ps, 3 gates 187 ps
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[4]$_SDFF_PP0_``
     - 5622.6
     - port input budget: input delay 4000 ps, 3 gates 186 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[1]$_SDFF_PP0_``
     - 5622.7
     - port input budget: input delay 4000 ps, 3 gates 187 ps
   * - shift
     - hold FF
     - ``refrst_n``
     - ``u_idle_status.u_idle_sync.meta$_SDFF_PP0_``
     - 13.5
     - port input budget: input delay 0 ps, data path 32 ps through 3 cells, capture clock 5 ps late
   * - shift
     - hold FF
     - ``u_store.data[263]$_DFFE_PP_``
     - ``u_store.data[894]$_DFFE_PP_``
     - 13.7
     - scan shift: data path 39 ps with no cell between the flops, capture clock 31 ps late
   * - shift
     - hold FF
     - ``u_load.tag[328]$_DFFE_PP_``
     - ``u_load.tag[64]$_DFFE_PP_``
     - 13.8
     - scan shift: data path 41 ps with no cell between the flops, capture clock 34 ps late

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
     - ``srst_n``
     - ``u_load.credit_due[5]$_SDFFE_PP0P_``
     - 111.7
     - port input budget: input delay 560 ps, 7 gates 340 ps, capture clock 62 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[155]$_SDFFE_PP0P_``
     - 126.0
     - port input budget: input delay 560 ps, 5 gates 180 ps, capture clock 53 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[157]$_SDFFE_PP0P_``
     - 126.2
     - port input budget: input delay 560 ps, 5 gates 179 ps, capture clock 53 ps early
   * - func
     - hold FF
     - ``refrst_n``
     - ``u_idle_status.u_idle_sync.meta$_SDFF_PP0_``
     - 13.5
     - port input budget: input delay 0 ps, data path 32 ps through 3 cells, capture clock 5 ps late
   * - func
     - hold FF
     - ``u_store.data[263]$_DFFE_PP_``
     - ``u_store.data[894]$_DFFE_PP_``
     - 13.7
     - scan path: data path 39 ps with no cell between the flops, capture clock 31 ps late
   * - func
     - hold FF
     - ``u_load.tag[328]$_DFFE_PP_``
     - ``u_load.tag[64]$_DFFE_PP_``
     - 13.8
     - scan path: data path 41 ps with no cell between the flops, capture clock 34 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[13]$_SDFF_PP0_``
     - 5622.3
     - port input budget: input delay 4000 ps, 3 gates 187 ps
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[4]$_SDFF_PP0_``
     - 5622.6
     - port input budget: input delay 4000 ps, 3 gates 186 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[1]$_SDFF_PP0_``
     - 5622.7
     - port input budget: input delay 4000 ps, 3 gates 187 ps
   * - shift
     - hold FF
     - ``refrst_n``
     - ``u_idle_status.u_idle_sync.meta$_SDFF_PP0_``
     - 13.5
     - port input budget: input delay 0 ps, data path 32 ps through 3 cells, capture clock 5 ps late
   * - shift
     - hold FF
     - ``u_store.data[263]$_DFFE_PP_``
     - ``u_store.data[894]$_DFFE_PP_``
     - 13.7
     - scan shift: data path 39 ps with no cell between the flops, capture clock 31 ps late
   * - shift
     - hold FF
     - ``u_load.tag[328]$_DFFE_PP_``
     - ``u_load.tag[64]$_DFFE_PP_``
     - 13.8
     - scan shift: data path 41 ps with no cell between the flops, capture clock 34 ps late
