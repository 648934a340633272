R24 release 1.4
===============

A clean checkout of commit ``22817ca`` in a folder beside the project, with
its own build folder, which started empty (see "Layout stages of the
release run" below), ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12``
(all five levels), then ``signoff run signoff/NAME.toml --release -j 12``
at each level, one after the other, while ``make views NUM_CORES=8`` wrote
the views of the five levels. One whole sign-off ran at a time, under the
sign-off lock.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed), ``tattler_cu_eco1`` (31 passed), ``cu_simd_900`` (30 passed), ``tattler_cu_900`` (31 passed);
       spares unchanged to the final layout at all five (202, 511, 511, 202, 511 cells),
       no shape past the die at all five (5 of 5), slot equal to release 1.3's (5 of 5), own checks
       7 of 7, 7 of 7, 7 of 7 (800 MHz top, ECO'd top, 900 MHz grade)
     - 79.8 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 4.0 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 16.4 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 15.3 min
   * - ``--release`` ``cu_simd_900``
     - SIGNOFF PASS, 30 passed
     - 4.9 min
   * - ``--release`` ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed
     - 16.2 min
   * - ``make views``
     - five levels complete
     - 104.5 min from the start, alongside the release runs

The whole run took 136 minutes, with eight threads for the layouts and
views and twelve jobs for the sign-off checks.

Before the release run
----------------------

The main line took the flow of trial I (R23): the partition's hold repaired
to 15 ps before routing, and hold repaired once more to 16 ps on the
extracted wires after detailed routing at every routed level. ``make
signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=1`` in the project's
build gave SIGNOFF PASS at ``cu_simd`` and ``tattler_cu`` with the layouts
of trial I, and then stopped in the ECO level's patch search:

.. code-block:: text

   eco: eco1_cell3 (OR2) on spare_issue0_6 (OR2x2_ASAP7_75t_R, group issue0) ...
   eco: net eco1_net1 has no driver

The new top's patch reads inverters of the changed netlist, which the
search builds inside the OR2 that reads them. Both cells took the same name,
so the inner one was overwritten and its net had no driver. The search now
names a cell after the cells that build its inputs, and a test with a
chained inverter, seen failing before the fix, covers it. The patch then
took eight spares (four OR2 and four inverters) and routed 32 nets again,
31 by request and one moved by the router, on M2 to M7, with no cell added,
removed, moved or resized.

The 900 MHz top then read SIGNOFF PASS with hold +12.0 ps at FF, under its
guard of +13.7 ps, at ``disp_op[43]`` to ``u_dispatch.entry[111]``. The
flow's repair after routing had ended at +16.0 ps. Sign-off counts the port
budgets from a reference register that it picks on the routed tree
(``u_opqueue.head_op[214]``), and the flow's constraints still named the
one picked when the tree was built (``u_store.data[837]``), which reads
the dispatch ports 4 ps later. The grade's top now asks 20 ps after
routing, which took 362 more hold buffers. Picking the reference register
again on the extracted wires before the repair would fix the cause at
every level, but it lays out all five levels again and was not done in
this release.

Guards and targets
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, ``func`` (guard +20 ps)
     - Hold at FF, both modes (guard)
   * - ``cu_simd``
     - +55.1 ps
     - +15.2 ps (+12.9)
   * - ``tattler_cu``
     - +59.0 ps
     - +15.0 ps (+13.6)
   * - ``tattler_cu_eco1``
     - +59.0 ps
     - +15.0 ps (+13.6)
   * - ``cu_simd_900``
     - +33.0 ps
     - +15.2 ps (+9.7)
   * - ``tattler_cu_900``
     - +50.3 ps
     - +15.4 ps (+13.7)

.. list-table::
   :header-rows: 1

   * - Figure (own idle-power check)
     - Release 1.3
     - Release 1.4
     - Target
   * - Full load, 800 MHz
     - 39.573 mW
     - 35.722 mW
     - at most 35.6 mW, missed
   * - Idle, 800 MHz
     - 5.013 mW (12.7%)
     - 4.365 mW (12.2%)
     - at most 4.01 mW, missed; share met
   * - Full load, 900 MHz
     - 44.590 mW
     - 41.162 mW
     - at most 40.1 mW, missed
   * - Idle, 900 MHz
     - 6.044 mW (13.6%)
     - 5.816 mW (14.1%)
     - at most 4.83 mW, missed; share above release 1.3

The missed targets stand in ``signoff/pending`` as project rows, with the
attempts of R23 and what limits each.

Static IR drop per rail (own check, estimates on the typical-only SRAM
views), VDD / VSS:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4
   * - ``cu_simd``
     - 0.43% / 0.53%
     - 0.47% / 0.47%
   * - ``tattler_cu``
     - 0.43% / 0.56%
     - 0.41% / 0.54%
   * - 800 MHz sum (2.5% a rail)
     - 0.85% / 1.09%
     - 0.88% / 1.01%
   * - ``cu_simd_900``
     - 0.60% / 0.61%
     - 0.67% / 0.60%
   * - ``tattler_cu_900``
     - 0.63% / 0.63%
     - 0.46% / 0.61%
   * - 900 MHz sum (2.5% a rail)
     - 1.23% / 1.23%
     - 1.13% / 1.21%

Layouts
-------

Every GDS and DEF of the release run equals the project build's (R23,
main line) where the table says so.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to the project build
   * - ``cu_simd.gds``
     - ``9e9eef9f403633cbeac8dce79bc66e1c064f08de03526306fae9ced41afff370``
     - yes
   * - ``cu_simd.def``
     - ``e8a9161918fc846a58a2bea4a631b0bf980a45c6f99d5540a035df1a7d36c30b``
     - yes
   * - ``tattler_cu.gds``
     - ``a960028c84bf013f99ab59fff081d6d9d395fd2382360394faf13fff25102c86``
     - yes
   * - ``tattler_cu.def``
     - ``a8fd7608b8a2f1621f901d2478bdefdd41b94916fdd962d858ac9f146aa2fe44``
     - yes
   * - ``tattler_cu_eco1.gds``
     - ``14fd963864b8a0442389c6ac0580644681d50c02a4540cd7bc02155ef59b7338``
     - yes
   * - ``tattler_cu_eco1.def``
     - ``553270c4c84f7b7747e054fab396d7887b8e998bbf2a243d9822ea0dddc5b405``
     - yes
   * - ``cu_simd_900.gds``
     - ``5fc35cc6d408717696385e410ac55a655243a32ffc432a5f9dedc60dc11cef85``
     - yes
   * - ``cu_simd_900.def``
     - ``5fcc3cb2399364a118a51ab1d54ab3909e17cc4f91cd0f899d9cac9dffb81d13``
     - yes
   * - ``tattler_cu_900.gds``
     - ``8436b7e3e88f7c1b0d59ba2a4ce53503fcd8ece830c52cb8c34674e2f9ce5f1f``
     - yes
   * - ``tattler_cu_900.def``
     - ``08137f003b5dede4af04e10b14c95f02364069426b4105eeadd3327d5a32ac85``
     - yes

Levels against release 1.3
--------------------------

``scripts/level_table.py`` wrote these tables from each level's sign-off
report and routed DEF in the release run and in release 1.3's (R22), and
from the own idle-power check's breakdown at the tops. Power by group is
the CU's (four partitions and the top).

.. list-table:: cu_simd
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 50.6
     - 55.1
   * - Hold slack, FF func (ps)
     - 12.9
     - 15.2
   * - Setup slack, SS shift (ps)
     - 8,800.6
     - 8,805.1
   * - Hold slack, FF shift (ps)
     - 12.9
     - 15.2
   * - Power at sign-off (mW)
     - 26.843
     - 25.997
   * - Clock tree buffers
     - 132
     - 275
   * - Clock gates
     - 1
     - 157
   * - Clock wire (um)
     - 3,969.1
     - 4,280.2
   * - Mean sclk arrival at TT (ps)
     - 203.7
     - 212.1
   * - Hold buffers
     - 325
     - 377
   * - Clock-network cells L / R / SL (%)
     - 99.2 / 0.8 / 0.0
     - 63.7 / 36.3 / 0.0
   * - Logic cells L / R / SL (%)
     - 7.6 / 88.8 / 3.6
     - 6.1 / 90.7 / 3.2
   * - Placed cells
     - 16,318
     - 15,846
   * - Cell area (um2)
     - 2,438.6
     - 2,414.1
   * - Utilization (%)
     - 53.3
     - 53.1
   * - Wire length (um)
     - 116,044.1
     - 109,929.5
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0

.. list-table:: tattler_cu
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 159.1
     - 59.0
   * - Hold slack, FF func (ps)
     - 13.6
     - 15.0
   * - Setup slack, SS shift (ps)
     - 5,608.0
     - 5,660.5
   * - Hold slack, FF shift (ps)
     - 13.6
     - 15.0
   * - Power at sign-off (mW)
     - 125.892
     - 121.994
   * - Full load, clock network (mW)
     - 9.309
     - 9.546
   * - Full load, register clocks (mW)
     - 9.444
     - 6.474
   * - Full load, register data (mW)
     - 5.552
     - 5.206
   * - Full load, logic (mW)
     - 15.209
     - 14.438
   * - Full load, leakage (mW)
     - 0.059
     - 0.058
   * - Full load, total (mW)
     - 39.573
     - 35.722
   * - Idle, clock network (mW)
     - 3.325
     - 2.912
   * - Idle, register clocks (mW)
     - 0.601
     - 0.581
   * - Idle, register data (mW)
     - 0.254
     - 0.249
   * - Idle, logic (mW)
     - 0.764
     - 0.556
   * - Idle, leakage (mW)
     - 0.069
     - 0.067
   * - Idle, total (mW)
     - 5.013
     - 4.365
   * - Idle share of full load (%)
     - 12.7
     - 12.2
   * - Clock tree buffers
     - 1,101
     - 958
   * - Clock gates
     - 842
     - 842
   * - Clock wire (um)
     - 14,812.3
     - 12,377.4
   * - Mean sclk arrival at TT (ps)
     - 275.0
     - 268.1
   * - Hold buffers
     - 2,444
     - 1,837
   * - Clock-network cells L / R / SL (%)
     - 56.7 / 43.3 / 0.0
     - 53.2 / 46.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 0.5 / 99.4 / 0.0
     - 0.6 / 99.2 / 0.2
   * - Placed cells
     - 28,763
     - 28,208
   * - Cell area (um2)
     - 4,955.8
     - 4,853.7
   * - Utilization (%)
     - 78.2
     - 78.1
   * - Wire length (um)
     - 311,628.6
     - 304,324.5
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0

.. list-table:: tattler_cu_eco1
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 159.1
     - 59.0
   * - Hold slack, FF func (ps)
     - 13.6
     - 15.0
   * - Setup slack, SS shift (ps)
     - 5,608.0
     - 5,660.5
   * - Hold slack, FF shift (ps)
     - 13.6
     - 15.0
   * - Power at sign-off (mW)
     - 125.893
     - 121.995
   * - Clock tree buffers
     - 1,101
     - 958
   * - Clock gates
     - 842
     - 842
   * - Clock wire (um)
     - 14,812.3
     - 12,377.4
   * - Mean sclk arrival at TT (ps)
     - 275.0
     - 268.1
   * - Hold buffers
     - 2,444
     - 1,837
   * - Clock-network cells L / R / SL (%)
     - 56.7 / 43.3 / 0.0
     - 53.2 / 46.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 0.5 / 99.4 / 0.0
     - 0.6 / 99.2 / 0.2
   * - Placed cells
     - 28,763
     - 28,208
   * - Cell area (um2)
     - 4,955.8
     - 4,853.7
   * - Utilization (%)
     - 78.2
     - 78.1
   * - Wire length (um)
     - 311,790.3
     - 304,554.0
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0

.. list-table:: cu_simd_900
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 41.4
     - 33.0
   * - Hold slack, FF func (ps)
     - 9.7
     - 15.2
   * - Setup slack, SS shift (ps)
     - 8,931.4
     - 8,923.0
   * - Hold slack, FF shift (ps)
     - 9.7
     - 15.2
   * - Power at sign-off (mW)
     - 30.026
     - 29.160
   * - Clock tree buffers
     - 104
     - 255
   * - Clock gates
     - 1
     - 157
   * - Clock wire (um)
     - 3,888.9
     - 4,172.1
   * - Mean sclk arrival at TT (ps)
     - 202.8
     - 212.7
   * - Hold buffers
     - 373
     - 522
   * - Clock-network cells L / R / SL (%)
     - 99.0 / 1.0 / 0.0
     - 61.9 / 38.1 / 0.0
   * - Logic cells L / R / SL (%)
     - 15.2 / 79.3 / 5.4
     - 13.6 / 79.7 / 6.7
   * - Placed cells
     - 16,613
     - 16,176
   * - Cell area (um2)
     - 2,449.8
     - 2,449.0
   * - Utilization (%)
     - 53.4
     - 53.4
   * - Wire length (um)
     - 114,994.8
     - 110,951.8
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0

.. list-table:: tattler_cu_900
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 37.0
     - 50.3
   * - Hold slack, FF func (ps)
     - 13.7
     - 15.4
   * - Setup slack, SS shift (ps)
     - 5,657.7
     - 5,639.0
   * - Hold slack, FF shift (ps)
     - 13.7
     - 15.4
   * - Power at sign-off (mW)
     - 141.253
     - 137.714
   * - Full load, clock network (mW)
     - 9.755
     - 11.001
   * - Full load, register clocks (mW)
     - 10.662
     - 7.317
   * - Full load, register data (mW)
     - 6.259
     - 6.083
   * - Full load, logic (mW)
     - 17.813
     - 16.649
   * - Full load, leakage (mW)
     - 0.101
     - 0.112
   * - Full load, total (mW)
     - 44.590
     - 41.162
   * - Idle, clock network (mW)
     - 3.777
     - 4.025
   * - Idle, register clocks (mW)
     - 0.675
     - 0.653
   * - Idle, register data (mW)
     - 0.286
     - 0.280
   * - Idle, logic (mW)
     - 1.191
     - 0.731
   * - Idle, leakage (mW)
     - 0.114
     - 0.126
   * - Idle, total (mW)
     - 6.044
     - 5.816
   * - Idle share of full load (%)
     - 13.6
     - 14.1
   * - Clock tree buffers
     - 1,062
     - 1,082
   * - Clock gates
     - 842
     - 842
   * - Clock wire (um)
     - 13,555.1
     - 12,763.3
   * - Mean sclk arrival at TT (ps)
     - 281.6
     - 274.1
   * - Hold buffers
     - 3,461
     - 2,322
   * - Clock-network cells L / R / SL (%)
     - 55.8 / 44.2 / 0.0
     - 56.2 / 43.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 2.0 / 93.4 / 4.6
     - 1.2 / 94.4 / 4.4
   * - Placed cells
     - 29,795
     - 28,683
   * - Cell area (um2)
     - 5,001.5
     - 4,926.1
   * - Utilization (%)
     - 78.3
     - 78.2
   * - Wire length (um)
     - 314,107.6
     - 307,149.1
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0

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
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[24]$_DFF_P_``
     - 55.1
     - FMA multiplier: 7 full adders 723 ps, 4 gates 179 ps, capture clock 46 ps early
   * - func
     - setup SS
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 58.0
     - FMA multiplier: 7 full adders 716 ps, 5 gates 229 ps, capture clock 46 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 58.5
     - FMA multiplier: 20 gates 798 ps, 6 full adders 227 ps, capture clock 56 ps early
   * - func
     - hold FF
     - ``lw_row[2]``
     - ``u_load_queue.port_row_q[2]$_DFF_P_``
     - 15.2
     - port input budget: input delay 0 ps, data path 55 ps through 2 cells, 1 hold buffer 14 ps, capture clock 27 ps late
   * - func
     - hold FF
     - ``lw_data[60]``
     - ``u_load_queue.port_data_q[60]$_DFF_P_``
     - 15.5
     - port input budget: input delay 0 ps, data path 55 ps through 2 cells, 1 hold buffer 14 ps, capture clock 27 ps late
   * - func
     - hold FF
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - 15.6
     - scan path: data path 29 ps with no cell between the flops, capture clock 25 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[24]$_DFF_P_``
     - 8805.1
     - FMA multiplier: 7 full adders 723 ps, 4 gates 179 ps, capture clock 46 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 8808.0
     - FMA multiplier: 7 full adders 716 ps, 5 gates 229 ps, capture clock 46 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8808.5
     - FMA multiplier: 20 gates 798 ps, 6 full adders 227 ps, capture clock 56 ps early
   * - shift
     - hold FF
     - ``lw_row[2]``
     - ``u_load_queue.port_row_q[2]$_DFF_P_``
     - 15.2
     - port input budget: input delay 0 ps, data path 55 ps through 2 cells, 1 hold buffer 14 ps, capture clock 27 ps late
   * - shift
     - hold FF
     - ``lw_data[60]``
     - ``u_load_queue.port_data_q[60]$_DFF_P_``
     - 15.5
     - port input budget: input delay 0 ps, data path 55 ps through 2 cells, 1 hold buffer 14 ps, capture clock 27 ps late
   * - shift
     - hold FF
     - ``u_collector.operand_b[61]$_DFFE_PP_``
     - ``u_collector.operand_b[60]$_DFFE_PP_``
     - 15.6
     - scan shift: data path 29 ps with no cell between the flops, capture clock 25 ps late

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
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_take$_SDFFE_PP0P_``
     - 59.0
     - register to register, into g_issue[2].u_issue: 21 gates 979 ps, clock-to-Q 120 ps, capture clock 66 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_fault$_SDFFE_PP0P_``
     - 67.2
     - register to register, into g_issue[2].u_issue: 20 gates 970 ps, clock-to-Q 120 ps, capture clock 65 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_load$_SDFFE_PP0P_``
     - 71.4
     - register to register, into g_issue[2].u_issue: 20 gates 965 ps, clock-to-Q 120 ps, capture clock 65 ps early
   * - func
     - hold FF
     - ``disp_op[22]``
     - ``u_dispatch.entry[90]$_DFFE_PP_``
     - 15.0
     - hold buffer chain: input delay 0 ps, data path 38 ps through 3 cells, 2 hold buffers 23 ps, capture clock 15 ps late
   * - func
     - hold FF
     - ``disp_op[2]``
     - ``u_dispatch.entry[2]$_DFFE_PP_``
     - 15.0
     - port input budget: input delay 0 ps, data path 34 ps through 2 cells, capture clock 10 ps late
   * - func
     - hold FF
     - ``u_opqueue.head_op[790]$_DFFE_PP_``
     - ``u_opqueue.head_op[849]$_DFFE_PP_``
     - 15.1
     - scan path: data path 35 ps with no cell between the flops, capture clock 35 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[26]$_SDFF_PP0_``
     - 5660.5
     - port input budget: input delay 4000 ps, 3 gates 159 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[18]$_SDFF_PP0_``
     - 5662.2
     - port input budget: input delay 4000 ps, 3 gates 158 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[4]$_SDFF_PP0_``
     - 5662.2
     - port input budget: input delay 4000 ps, 3 gates 157 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``disp_op[22]``
     - ``u_dispatch.entry[90]$_DFFE_PP_``
     - 15.0
     - hold buffer chain: input delay 0 ps, data path 38 ps through 3 cells, 2 hold buffers 23 ps, capture clock 15 ps late
   * - shift
     - hold FF
     - ``disp_op[2]``
     - ``u_dispatch.entry[2]$_DFFE_PP_``
     - 15.0
     - port input budget: input delay 0 ps, data path 34 ps through 2 cells, capture clock 10 ps late
   * - shift
     - hold FF
     - ``u_opqueue.head_op[790]$_DFFE_PP_``
     - ``u_opqueue.head_op[849]$_DFFE_PP_``
     - 15.1
     - scan shift: data path 35 ps with no cell between the flops, capture clock 35 ps late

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
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_take$_SDFFE_PP0P_``
     - 59.0
     - register to register, into g_issue[2].u_issue: 21 gates 979 ps, clock-to-Q 120 ps, capture clock 66 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_fault$_SDFFE_PP0P_``
     - 67.1
     - register to register, into g_issue[2].u_issue: 20 gates 970 ps, clock-to-Q 120 ps, capture clock 65 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[757]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_load$_SDFFE_PP0P_``
     - 71.4
     - register to register, into g_issue[2].u_issue: 20 gates 965 ps, clock-to-Q 120 ps, capture clock 65 ps early
   * - func
     - hold FF
     - ``disp_op[22]``
     - ``u_dispatch.entry[90]$_DFFE_PP_``
     - 15.0
     - hold buffer chain: input delay 0 ps, data path 38 ps through 3 cells, 2 hold buffers 23 ps, capture clock 15 ps late
   * - func
     - hold FF
     - ``disp_op[2]``
     - ``u_dispatch.entry[2]$_DFFE_PP_``
     - 15.0
     - port input budget: input delay 0 ps, data path 33 ps through 2 cells, capture clock 10 ps late
   * - func
     - hold FF
     - ``u_opqueue.head_op[790]$_DFFE_PP_``
     - ``u_opqueue.head_op[849]$_DFFE_PP_``
     - 15.1
     - scan path: data path 35 ps with no cell between the flops, capture clock 35 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[26]$_SDFF_PP0_``
     - 5660.5
     - port input budget: input delay 4000 ps, 3 gates 159 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[18]$_SDFF_PP0_``
     - 5662.2
     - port input budget: input delay 4000 ps, 3 gates 158 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[4]$_SDFF_PP0_``
     - 5662.2
     - port input budget: input delay 4000 ps, 3 gates 157 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``disp_op[22]``
     - ``u_dispatch.entry[90]$_DFFE_PP_``
     - 15.0
     - hold buffer chain: input delay 0 ps, data path 38 ps through 3 cells, 2 hold buffers 23 ps, capture clock 15 ps late
   * - shift
     - hold FF
     - ``disp_op[2]``
     - ``u_dispatch.entry[2]$_DFFE_PP_``
     - 15.0
     - port input budget: input delay 0 ps, data path 33 ps through 2 cells, capture clock 10 ps late
   * - shift
     - hold FF
     - ``u_opqueue.head_op[790]$_DFFE_PP_``
     - ``u_opqueue.head_op[849]$_DFFE_PP_``
     - 15.1
     - scan shift: data path 35 ps with no cell between the flops, capture clock 35 ps late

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
     - ``u_collector.operand_a[23]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 33.0
     - FMA multiplier: 18 gates 691 ps, 7 full adders 241 ps, capture clock 52 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[27]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[21]$_DFF_P_``
     - 38.2
     - FMA multiplier: 6 full adders 616 ps, 8 gates 297 ps, capture clock 52 ps early
   * - func
     - setup SS
     - ``u_collector.operand_b[59]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[25]$_DFF_P_``
     - 39.1
     - FMA multiplier: 7 full adders 700 ps, 4 gates 201 ps, capture clock 46 ps early
   * - func
     - hold FF
     - ``u_bank2.wdata_q[1][25]$_DFFE_PP_``
     - ``u_bank3.wdata_q[1][61]$_DFFE_PP_``
     - 15.2
     - scan path: data path 37 ps with no cell between the flops, capture clock 28 ps late
   * - func
     - hold FF
     - ``u_sequencer.next_q[71]$_DFFE_PP_``
     - ``u_sequencer.head_q[72]$_DFFE_PP_``
     - 15.3
     - scan path: data path 34 ps with no cell between the flops, capture clock 26 ps late
   * - func
     - hold FF
     - ``u_bank2.wdata_q[1][28]$_DFFE_PP_``
     - ``u_bank3.wdata_q[1][56]$_DFFE_PP_``
     - 15.5
     - scan path: data path 37 ps with no cell between the flops, capture clock 28 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_a[23]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8923.0
     - FMA multiplier: 18 gates 691 ps, 7 full adders 241 ps, capture clock 52 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[27]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sum[21]$_DFF_P_``
     - 8928.2
     - FMA multiplier: 6 full adders 616 ps, 8 gates 297 ps, capture clock 52 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_b[59]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[25]$_DFF_P_``
     - 8929.2
     - FMA multiplier: 7 full adders 700 ps, 4 gates 201 ps, capture clock 46 ps early
   * - shift
     - hold FF
     - ``u_bank2.wdata_q[1][25]$_DFFE_PP_``
     - ``u_bank3.wdata_q[1][61]$_DFFE_PP_``
     - 15.2
     - scan shift: data path 37 ps with no cell between the flops, capture clock 28 ps late
   * - shift
     - hold FF
     - ``u_sequencer.next_q[71]$_DFFE_PP_``
     - ``u_sequencer.head_q[72]$_DFFE_PP_``
     - 15.3
     - scan shift: data path 34 ps with no cell between the flops, capture clock 26 ps late
   * - shift
     - hold FF
     - ``u_bank2.wdata_q[1][28]$_DFFE_PP_``
     - ``u_bank3.wdata_q[1][56]$_DFFE_PP_``
     - 15.5
     - scan shift: data path 37 ps with no cell between the flops, capture clock 28 ps late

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
     - ``u_opqueue.head_op[167]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_fault$_SDFFE_PP0P_``
     - 50.3
     - register to register, into g_issue[0].u_issue: 22 gates 845 ps, clock-to-Q 124 ps, capture clock 57 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[53]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 55.0
     - register to register, into g_issue[0].u_issue: 21 gates 852 ps, clock-to-Q 110 ps, capture clock 62 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[438]$_DFFE_PP_``
     - ``g_issue[1].u_issue.cand_load$_SDFFE_PP0P_``
     - 56.4
     - register to register, into g_issue[1].u_issue: 17 gates 848 ps, clock-to-Q 114 ps, capture clock 61 ps early
   * - func
     - hold FF
     - ``disp_op[50]``
     - ``u_dispatch.entry[118]$_DFFE_PP_``
     - 15.4
     - hold buffer chain: input delay 0 ps, data path 39 ps through 3 cells, 2 hold buffers 28 ps, capture clock 15 ps late
   * - func
     - hold FF
     - ``ld_vgpr[2]``
     - ``u_load.row_vgpr[2]$_DFFE_PP_``
     - 15.4
     - port input budget: input delay 0 ps, data path 39 ps through 1 cell, capture clock 19 ps late
   * - func
     - hold FF
     - ``disp_op[48]``
     - ``u_dispatch.entry[116]$_DFFE_PP_``
     - 15.5
     - hold buffer chain: input delay 0 ps, data path 39 ps through 3 cells, 2 hold buffers 27 ps, capture clock 15 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[11]$_SDFF_PP0_``
     - 5639.0
     - port input budget: input delay 4000 ps, 3 buffers 151 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[3]$_SDFF_PP0_``
     - 5640.4
     - port input budget: input delay 4000 ps, 3 buffers 152 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[1]$_SDFF_PP0_``
     - 5640.4
     - port input budget: input delay 4000 ps, 3 buffers 152 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``disp_op[50]``
     - ``u_dispatch.entry[118]$_DFFE_PP_``
     - 15.4
     - hold buffer chain: input delay 0 ps, data path 39 ps through 3 cells, 2 hold buffers 28 ps, capture clock 15 ps late
   * - shift
     - hold FF
     - ``ld_vgpr[2]``
     - ``u_load.row_vgpr[2]$_DFFE_PP_``
     - 15.4
     - port input budget: input delay 0 ps, data path 39 ps through 1 cell, capture clock 19 ps late
   * - shift
     - hold FF
     - ``disp_op[48]``
     - ``u_dispatch.entry[116]$_DFFE_PP_``
     - 15.5
     - hold buffer chain: input delay 0 ps, data path 39 ps through 3 cells, 2 hold buffers 27 ps, capture clock 15 ps late

Views
-----

.. list-table:: Files of ``build/views/cu_simd``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,709
   * - ``cu_simd.def``
     - 19,334,810
   * - ``cu_simd.gds``
     - 23,090,694
   * - ``cu_simd.lef``
     - 38,994
   * - ``cu_simd.odb``
     - 38,558,359
   * - ``cu_simd.v``
     - 1,972,660
   * - ``cu_simd_FF.spef``
     - 25,995,755
   * - ``cu_simd_SS.spef``
     - 25,995,755
   * - ``cu_simd_TT.spef``
     - 25,995,755
   * - ``cu_simd_fast.lib``
     - 686,003
   * - ``cu_simd_func.sdc``
     - 107,363
   * - ``cu_simd_func_FF_hold.rpt``
     - 72,189
   * - ``cu_simd_func_SS_setup.rpt``
     - 101,820
   * - ``cu_simd_ir.txt``
     - 1,128
   * - ``cu_simd_pg.v``
     - 4,298,018
   * - ``cu_simd_shift.sdc``
     - 107,839
   * - ``cu_simd_shift_FF_hold.rpt``
     - 12,929
   * - ``cu_simd_shift_SS_setup.rpt``
     - 13,007
   * - ``cu_simd_slow.lib``
     - 694,620
   * - ``cu_simd_timing.txt``
     - 1,178
   * - ``cu_simd_typical.lib``
     - 672,205

.. list-table:: Files of ``build/views/tattler_cu``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,058
   * - ``tattler_cu.def``
     - 40,658,275
   * - ``tattler_cu.gds``
     - 68,477,376
   * - ``tattler_cu.lef``
     - 200,473
   * - ``tattler_cu.odb``
     - 82,147,622
   * - ``tattler_cu.v``
     - 3,504,043
   * - ``tattler_cu_FF.spef``
     - 48,097,140
   * - ``tattler_cu_SS.spef``
     - 48,097,140
   * - ``tattler_cu_TT.spef``
     - 48,097,140
   * - ``tattler_cu_fast.lib``
     - 3,386,276
   * - ``tattler_cu_func.sdc``
     - 543,272
   * - ``tattler_cu_func_FF_hold.rpt``
     - 122,635
   * - ``tattler_cu_func_SS_setup.rpt``
     - 157,101
   * - ``tattler_cu_ir.txt``
     - 1,033
   * - ``tattler_cu_pg.v``
     - 8,737,632
   * - ``tattler_cu_shift.sdc``
     - 548,143
   * - ``tattler_cu_shift_FF_hold.rpt``
     - 122,787
   * - ``tattler_cu_shift_SS_setup.rpt``
     - 116,854
   * - ``tattler_cu_slow.lib``
     - 3,384,940
   * - ``tattler_cu_timing.txt``
     - 1,181
   * - ``tattler_cu_typical.lib``
     - 3,414,872

.. list-table:: Files of ``build/views/tattler_cu_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,165
   * - ``tattler_cu_eco1.def``
     - 40,664,726
   * - ``tattler_cu_eco1.gds``
     - 68,485,176
   * - ``tattler_cu_eco1.lef``
     - 200,473
   * - ``tattler_cu_eco1.odb``
     - 82,159,813
   * - ``tattler_cu_eco1.v``
     - 3,504,187
   * - ``tattler_cu_eco1_FF.spef``
     - 48,108,550
   * - ``tattler_cu_eco1_SS.spef``
     - 48,108,550
   * - ``tattler_cu_eco1_TT.spef``
     - 48,108,550
   * - ``tattler_cu_eco1_fast.lib``
     - 3,386,303
   * - ``tattler_cu_eco1_func.sdc``
     - 543,277
   * - ``tattler_cu_eco1_func_FF_hold.rpt``
     - 122,471
   * - ``tattler_cu_eco1_func_SS_setup.rpt``
     - 157,101
   * - ``tattler_cu_eco1_ir.txt``
     - 1,038
   * - ``tattler_cu_eco1_pg.v``
     - 8,737,776
   * - ``tattler_cu_eco1_shift.sdc``
     - 548,148
   * - ``tattler_cu_eco1_shift_FF_hold.rpt``
     - 122,787
   * - ``tattler_cu_eco1_shift_SS_setup.rpt``
     - 116,854
   * - ``tattler_cu_eco1_slow.lib``
     - 3,385,040
   * - ``tattler_cu_eco1_timing.txt``
     - 1,186
   * - ``tattler_cu_eco1_typical.lib``
     - 3,414,744

.. list-table:: Files of ``build/views/cu_simd_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,793
   * - ``cu_simd_900.def``
     - 19,520,294
   * - ``cu_simd_900.gds``
     - 23,459,928
   * - ``cu_simd_900.lef``
     - 38,994
   * - ``cu_simd_900.odb``
     - 38,873,764
   * - ``cu_simd_900.v``
     - 1,996,185
   * - ``cu_simd_900_FF.spef``
     - 26,217,636
   * - ``cu_simd_900_SS.spef``
     - 26,217,636
   * - ``cu_simd_900_TT.spef``
     - 26,217,636
   * - ``cu_simd_900_fast.lib``
     - 681,541
   * - ``cu_simd_900_func.sdc``
     - 111,633
   * - ``cu_simd_900_func_FF_hold.rpt``
     - 72,356
   * - ``cu_simd_900_func_SS_setup.rpt``
     - 105,922
   * - ``cu_simd_900_ir.txt``
     - 811
   * - ``cu_simd_900_pg.v``
     - 4,295,216
   * - ``cu_simd_900_shift.sdc``
     - 107,843
   * - ``cu_simd_900_shift_FF_hold.rpt``
     - 17,618
   * - ``cu_simd_900_shift_SS_setup.rpt``
     - 17,547
   * - ``cu_simd_900_slow.lib``
     - 686,265
   * - ``cu_simd_900_timing.txt``
     - 1,182
   * - ``cu_simd_900_typical.lib``
     - 670,649

.. list-table:: Files of ``build/views/tattler_cu_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,146
   * - ``tattler_cu_900.def``
     - 41,255,961
   * - ``tattler_cu_900.gds``
     - 69,549,114
   * - ``tattler_cu_900.lef``
     - 200,473
   * - ``tattler_cu_900.odb``
     - 82,845,356
   * - ``tattler_cu_900.v``
     - 3,545,760
   * - ``tattler_cu_900_FF.spef``
     - 48,988,222
   * - ``tattler_cu_900_SS.spef``
     - 48,988,222
   * - ``tattler_cu_900_TT.spef``
     - 48,988,222
   * - ``tattler_cu_900_fast.lib``
     - 3,352,184
   * - ``tattler_cu_900_func.sdc``
     - 545,780
   * - ``tattler_cu_900_func_FF_hold.rpt``
     - 128,718
   * - ``tattler_cu_900_func_SS_setup.rpt``
     - 158,210
   * - ``tattler_cu_900_ir.txt``
     - 1,040
   * - ``tattler_cu_900_pg.v``
     - 8,787,159
   * - ``tattler_cu_900_shift.sdc``
     - 555,659
   * - ``tattler_cu_900_shift_FF_hold.rpt``
     - 129,082
   * - ``tattler_cu_900_shift_SS_setup.rpt``
     - 122,510
   * - ``tattler_cu_900_slow.lib``
     - 3,320,890
   * - ``tattler_cu_900_timing.txt``
     - 1,185
   * - ``tattler_cu_900_typical.lib``
     - 3,393,129

Release 1.3 rebuilt
-------------------

A clean checkout of ``2235661`` with its own empty build folder ran ``make
NUM_CORES=8 cu_simd-views tattler_cu-final tattler_cu_eco1-final
cu_simd_900-views tattler_cu_900-final`` with the tools as installed (10
minutes). Every GDS and DEF of the five levels equals the checksum that R22
lists, so release 1.3 stays buildable from its commit.

Layout stages of the release run
--------------------------------

The release run's build folder started empty at commit ``abb3a08``, where
``make`` laid out the five levels, and the grade's top again at ``42440d6``
after its hold margin changed. The later commits up to the release commit
change only records, documents, pictures and the pending list, so ``make
signoff`` at the release commit found every layout stage up to date by the
content of its inputs and ran the sign-off of each level. The checkout was
clean at every step.

What was not run
----------------

The flow's reference register for the port budgets is not picked again
after routing, so the grade's top carries a larger hold margin instead.
The ECO level was made in metal alone and signed off on the 800 MHz top
only, as in release 1.3. Pictures of the trials' trees were not drawn.
