R12 release 1.0.1
=================

A clean checkout of commit ``678b550`` in a folder beside the project, with
its own empty build folder, ran ``make signoff NUM_CORES=6`` (six threads a
tool, sign-off with ``-j 6``), then ``signoff run signoff/NAME.toml --release
-j 6`` at both levels, then ``make views NUM_CORES=6``. The whole run took
83 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed) and ``tattler_cu`` (30 passed),
       own checks 7 of 7
     - 44.6 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 6.9 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 24.0 min
   * - ``make views``
     - both levels complete, the top's IR report and README included
     - 7.3 min

Layouts
-------

The release keeps the layouts of R10. The figures that R10 recorded in
``runs/signoff.csv`` came out equal to every recorded digit (partition setup
+53.4 ps, hold +10.2 ps, wire 120,412 um, cell area 2,411.68 um2; top setup
+212.1 ps, hold +12.8 ps, wire 305,221 um, cell area 4,927.47 um2, power
125.081 mW). The files of R10 itself were not kept, so its DEF could not be
compared byte for byte. A second rebuild of the same RTL and scripts in the
project's own build folder, made beside this run, gave DEF and GDS files
equal in every byte to the ones below, so the GDS no longer differs between
rebuilds.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cu_simd.gds``
     - ``c67c1094cc988ee8f5bbe876da58bf2b58cd5a2b8ce00f62d2ba830dba5cae8b``
   * - ``cu_simd.def``
     - ``8236c22bc2753248ddd2396a8445a5f2708c5df2b98fd000f598dba0799df7cd``
   * - ``tattler_cu.gds``
     - ``e604e96db66689f4bb0ddc54f5b91abb9051bb99075f7fc89baf9bc26d3561bc``
   * - ``tattler_cu.def``
     - ``ed8a7b4793d0dd606397512f0acae7e90cae5c73b8105abf9dbb9ee1b9d173bc``

The bench now reads 26 cycles from the dispatch of an op into a sleeping CU
to its ``cmp_done`` (``bench_wake_op_cycles``), at both levels, and still
8,000 FMAs per kcycle.

Views
-----

``make views`` wrote both folders. The top's IR report now adds the 2.22 mW
of ``power.macro_mw`` to each staging macro and agrees with sign-off::

    fakeram7_64x256        2      4.501      9.002  Liberty and 2.22 mW of power.macro_mw
    Total power 125.081 mW, of which macros 120.280 mW.

The report still stops where its sum disagrees with sign-off's. With a copy of
``signoff/tattler_cu.toml`` without the ``macro_mw`` line it ended with exit
1 and wrote no report::

    handoff: error: macro power adds up to 115.855 mW here, but sign-off states 120.280 mW

The top's timing summary of the views agrees with sign-off within 0.6 ps in
functional mode. In shift mode its hold reads up to 10.1 ps more slack,
because the views hold ``scan_en`` at 1, which drops the checks on the scan
flops' D pins. The views' README says so.

.. list-table:: Files of ``build/views/cu_simd``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,709
   * - ``cu_simd.def``
     - 20,637,222
   * - ``cu_simd.gds``
     - 24,775,032
   * - ``cu_simd.lef``
     - 38,995
   * - ``cu_simd.odb``
     - 40,488,236
   * - ``cu_simd.v``
     - 2,051,006
   * - ``cu_simd_FF.spef``
     - 28,293,146
   * - ``cu_simd_SS.spef``
     - 28,293,146
   * - ``cu_simd_TT.spef``
     - 28,293,146
   * - ``cu_simd_fast.lib``
     - 684,179
   * - ``cu_simd_func.sdc``
     - 112,577
   * - ``cu_simd_func_FF_hold.rpt``
     - 72,036
   * - ``cu_simd_func_SS_setup.rpt``
     - 98,400
   * - ``cu_simd_ir.txt``
     - 884
   * - ``cu_simd_pg.v``
     - 4,420,228
   * - ``cu_simd_shift.sdc``
     - 107,839
   * - ``cu_simd_shift_FF_hold.rpt``
     - 12,927
   * - ``cu_simd_shift_SS_setup.rpt``
     - 13,007
   * - ``cu_simd_slow.lib``
     - 690,353
   * - ``cu_simd_timing.txt``
     - 1,178
   * - ``cu_simd_typical.lib``
     - 669,881

.. list-table:: Files of ``build/views/tattler_cu``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,058
   * - ``tattler_cu.def``
     - 41,556,179
   * - ``tattler_cu.gds``
     - 71,230,840
   * - ``tattler_cu.lef``
     - 200,647
   * - ``tattler_cu.odb``
     - 83,272,933
   * - ``tattler_cu.v``
     - 3,507,292
   * - ``tattler_cu_FF.spef``
     - 49,701,549
   * - ``tattler_cu_SS.spef``
     - 49,701,549
   * - ``tattler_cu_TT.spef``
     - 49,701,549
   * - ``tattler_cu_fast.lib``
     - 3,378,175
   * - ``tattler_cu_func.sdc``
     - 535,760
   * - ``tattler_cu_func_FF_hold.rpt``
     - 122,612
   * - ``tattler_cu_func_SS_setup.rpt``
     - 143,600
   * - ``tattler_cu_ir.txt``
     - 1,038
   * - ``tattler_cu_pg.v``
     - 8,734,625
   * - ``tattler_cu_shift.sdc``
     - 555,655
   * - ``tattler_cu_shift_FF_hold.rpt``
     - 126,936
   * - ``tattler_cu_shift_SS_setup.rpt``
     - 119,157
   * - ``tattler_cu_slow.lib``
     - 3,377,530
   * - ``tattler_cu_timing.txt``
     - 1,181
   * - ``tattler_cu_typical.lib``
     - 3,409,959

Worst paths
-----------

``scripts/worst_paths.py`` read these from the timing reports of the run's
``make signoff`` (``build/signoff/cu_simd`` and ``build/signoff/tattler_cu``).
Shift mode runs ``sclk`` at 100 MHz, which explains its large setup slack.
The top's worst setup path runs from the op queue's head register through
the issue check, and its worst hold paths are port inputs with a budget of 0
and shift paths between flops with no cell between them.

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
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[29]$_DFF_P_``
     - 53.4
     - FMA multiplier: 7 full adders 693 ps, 6 gates 234 ps, capture clock 49 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[24]$_DFF_P_``
     - 66.6
     - FMA multiplier: 7 full adders 703 ps, 6 gates 259 ps, capture clock 49 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[20]$_DFF_P_``
     - 67.5
     - FMA multiplier: 6 full adders 654 ps, 7 gates 311 ps, capture clock 50 ps early
   * - func
     - hold FF
     - ``iss_valid``
     - ``u_sequencer.port_valid_q$_DFF_P_``
     - 10.2
     - port input budget: input delay 0 ps, data path 50 ps through 2 cells, capture clock 24 ps late
   * - func
     - hold FF
     - ``srst_n``
     - ``reset_stage_n$_DFF_P_``
     - 11.0
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 12 ps, capture clock 26 ps late
   * - func
     - hold FF
     - ``clock_en``
     - ``gate_enable_q$_SDFF_PP1_``
     - 12.1
     - port input budget: input delay 0 ps, data path 46 ps through 2 cells, capture clock 26 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[29]$_DFF_P_``
     - 8803.4
     - FMA multiplier: 7 full adders 693 ps, 6 gates 234 ps, capture clock 49 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[24]$_DFF_P_``
     - 8816.6
     - FMA multiplier: 7 full adders 703 ps, 6 gates 259 ps, capture clock 49 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[20]$_DFF_P_``
     - 8817.5
     - FMA multiplier: 6 full adders 654 ps, 7 gates 311 ps, capture clock 50 ps early
   * - shift
     - hold FF
     - ``iss_valid``
     - ``u_sequencer.port_valid_q$_DFF_P_``
     - 10.2
     - port input budget: input delay 0 ps, data path 50 ps through 2 cells, capture clock 24 ps late
   * - shift
     - hold FF
     - ``srst_n``
     - ``reset_stage_n$_DFF_P_``
     - 11.0
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 12 ps, capture clock 26 ps late
   * - shift
     - hold FF
     - ``clock_en``
     - ``gate_enable_q$_SDFF_PP1_``
     - 12.1
     - port input budget: input delay 0 ps, data path 46 ps through 2 cells, capture clock 26 ps late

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
     - ``u_opqueue.head_op[107]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 212.1
     - register to register, into g_issue[0].u_issue: 18 gates 792 ps, clock-to-Q 121 ps, capture clock 55 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[438]$_DFFE_PP_``
     - ``g_issue[1].u_issue.cand_load$_SDFFE_PP0P_``
     - 214.2
     - register to register, into g_issue[1].u_issue: 20 gates 803 ps, clock-to-Q 126 ps, capture clock 54 ps early
   * - func
     - setup SS
     - ``st_ready``
     - ``clockgate$_37``
     - 215.7
     - clock-gate enable: input delay 625 ps, 3 buffers 90 ps, capture clock 124 ps early
   * - func
     - hold FF
     - ``ld_vgpr[1]``
     - ``u_load.row_vgpr[1]$_DFFE_PP_``
     - 12.8
     - port input budget: input delay 0 ps, data path 46 ps through 1 cell, capture clock 24 ps late
   * - func
     - hold FF
     - ``u_store.tail[357]$_DFFE_PP_``
     - ``u_store.head[461]$_SDFFE_PP0P_``
     - 12.8
     - scan path: data path 38 ps with no cell between the flops, capture clock 37 ps late
   * - func
     - hold FF
     - ``u_opqueue.head_op[570]$_DFFE_PP_``
     - ``u_opqueue.head_op[714]$_DFFE_PP_``
     - 13.2
     - scan path: data path 40 ps with no cell between the flops, capture clock 36 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[22]$_SDFF_PP0_``
     - 5639.1
     - port input budget: input delay 4000 ps, 3 gates 153 ps, capture clock 11 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[29]$_SDFF_PP0_``
     - 5640.2
     - port input budget: input delay 4000 ps, 3 gates 163 ps
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[1]$_SDFF_PP0_``
     - 5642.5
     - port input budget: input delay 4000 ps, 3 gates 161 ps
   * - shift
     - hold FF
     - ``ld_vgpr[1]``
     - ``u_load.row_vgpr[1]$_DFFE_PP_``
     - 12.8
     - port input budget: input delay 0 ps, data path 46 ps through 1 cell, capture clock 24 ps late
   * - shift
     - hold FF
     - ``u_store.tail[357]$_DFFE_PP_``
     - ``u_store.head[461]$_SDFFE_PP0P_``
     - 12.8
     - scan shift: data path 38 ps with no cell between the flops, capture clock 37 ps late
   * - shift
     - hold FF
     - ``u_opqueue.head_op[570]$_DFFE_PP_``
     - ``u_opqueue.head_op[714]$_DFFE_PP_``
     - 13.2
     - scan shift: data path 40 ps with no cell between the flops, capture clock 36 ps late

Not checked
-----------

No SRAM path is among the three worst of either level. The shift-mode
hold figures of the views are not the signed-off ones, as above.
