R26 release 1.5
===============

A clean checkout of commit ``9099719`` in a folder beside the project, with
its own build folder, which started empty (see "What was not run"), ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12``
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
     - 84.2 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 3.6 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 16.0 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 15.4 min
   * - ``--release`` ``cu_simd_900``
     - SIGNOFF PASS, 30 passed
     - 4.5 min
   * - ``--release`` ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed
     - 14.6 min
   * - ``make views``
     - five levels complete
     - 106.5 min from the start, alongside the release runs

The first pass took 109 minutes, and the three release runs made again
took 35 minutes more, with eight threads for the layouts and views and
twelve jobs for the sign-off checks.

The first ``--release`` run of ``tattler_cu_eco1`` stopped after 5
minutes on a full disk (gatesim, power, ir, drc and the timing checks could
not write), and the runs of ``cu_simd_900`` and ``tattler_cu_900`` after it
could not start. The views had been written by then. Once scratch builds of
other runs were removed, the three ran again at the release commit and
passed; the table gives their second runs. The pictures of the routed
levels and of both tops' clock trees by domain gate are in ``doc/img``
(``tattler_cu_routed.png``, ``cu_simd_routed.png``,
``tattler_cu_900_routed.png``, ``cu_simd_900_routed.png``,
``tattler_cu_tree.png``, ``tattler_cu_900_tree.png``); the layouts they show
equal the release run's.

Layouts
-------

Every GDS and DEF of the release run equals the project build's (R25)
where the table says so.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to the project build
   * - ``cu_simd.gds``
     - ``14366c012cd613b7fda9a8ed51ca057a8c3cf7aaee72f2cec64548c7e1bb5806``
     - yes
   * - ``cu_simd.def``
     - ``20de342da9b8815dd72798419860491616bf29f187e7c0b3809f5bd2928bf80f``
     - yes
   * - ``tattler_cu.gds``
     - ``539f69dfb0e5dcae29bf138aed53b19d058a9b240bff0fd0988c3a204f6e2a3e``
     - yes
   * - ``tattler_cu.def``
     - ``0d71cc5e619b63399a3fa987b70631e31ca80bbb2b62374f732be90ded912ff7``
     - yes
   * - ``tattler_cu_eco1.gds``
     - ``89047dcf69524492a367544919395f20680f531818b4453aeb6d05318bedb479``
     - yes
   * - ``tattler_cu_eco1.def``
     - ``cdecc898f6834d01e641079b72f305f38432562338d19e807839e73099a4b6e5``
     - yes
   * - ``cu_simd_900.gds``
     - ``29f22c28c959162ced2b561107977963ff91eca85f1d3f631ed256fa7e7a3ed5``
     - yes
   * - ``cu_simd_900.def``
     - ``3fe0838bdf2b120d20fab4f1842f4375bffca0b029eacc219b38420fdeba84a8``
     - yes
   * - ``tattler_cu_900.gds``
     - ``5995b14a4fc43ba4f623d01618e459625b7fcdd21780ad69d17e6e3b30cca38c``
     - yes
   * - ``tattler_cu_900.def``
     - ``78dd081b6a430a53e91b57899acd2c2cada884f5e977d51da65e42d725b1af2c``
     - yes

Levels against release 1.4
--------------------------

``scripts/level_table.py`` wrote these tables from each level's sign-off
report and routed DEF in the release run and in release 1.4's (R24), and
from the own idle-power check's breakdown at the tops. Power by group is
the CU's (four partitions and the top).

.. list-table:: cu_simd
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.4 (R24)
     - Release 1.5 (R26)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 55.1
     - 67.7
   * - Hold slack, FF func (ps)
     - 15.2
     - 14.8
   * - Setup slack, SS shift (ps)
     - 8,805.1
     - 8,817.7
   * - Hold slack, FF shift (ps)
     - 15.2
     - 14.8
   * - Power at sign-off (mW)
     - 25.997
     - 25.506
   * - Clock tree buffers
     - 275
     - 68
   * - Clock gates
     - 157
     - 157
   * - Clock wire (um)
     - 4,280.2
     - 3,855.8
   * - Mean sclk arrival at TT (ps)
     - 212.1
     - 188.3
   * - Hold buffers
     - 377
     - 342
   * - Clock-network cells L / R / SL (%)
     - 63.7 / 36.3 / 0.0
     - 100.0 / 0.0 / 0.0
   * - Logic cells L / R / SL (%)
     - 6.1 / 90.7 / 3.2
     - 5.8 / 91.2 / 2.9
   * - Placed cells
     - 15,846
     - 15,661
   * - Cell area (um2)
     - 2,414.1
     - 2,366.0
   * - Utilization (%)
     - 53.1
     - 52.6
   * - Wire length (um)
     - 109,929.5
     - 109,449.7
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
     - Release 1.4 (R24)
     - Release 1.5 (R26)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 59.0
     - 173.2
   * - Hold slack, FF func (ps)
     - 15.0
     - 18.2
   * - Setup slack, SS shift (ps)
     - 5,660.5
     - 5,579.0
   * - Hold slack, FF shift (ps)
     - 15.0
     - 18.2
   * - Power at sign-off (mW)
     - 121.994
     - 120.346
   * - Full load, clock network (mW)
     - 9.546
     - 7.738
   * - Full load, register clocks (mW)
     - 6.474
     - 6.473
   * - Full load, register data (mW)
     - 5.206
     - 5.201
   * - Full load, logic (mW)
     - 14.438
     - 14.474
   * - Full load, leakage (mW)
     - 0.058
     - 0.048
   * - Full load, total (mW)
     - 35.722
     - 33.935
   * - Idle, clock network (mW)
     - 2.912
     - 1.143
   * - Idle, register clocks (mW)
     - 0.581
     - 0.049
   * - Idle, register data (mW)
     - 0.249
     - 0.118
   * - Idle, logic (mW)
     - 0.556
     - 0.619
   * - Idle, leakage (mW)
     - 0.067
     - 0.055
   * - Idle, total (mW)
     - 4.365
     - 1.984
   * - Idle share of full load (%)
     - 12.2
     - 5.8
   * - Clock tree buffers
     - 958
     - 228
   * - Clock gates
     - 842
     - 851
   * - Clock wire (um)
     - 12,377.4
     - 13,296.8
   * - Mean sclk arrival at TT (ps)
     - 268.1
     - 266.1
   * - Hold buffers
     - 1,837
     - 2,317
   * - Clock-network cells L / R / SL (%)
     - 53.2 / 46.8 / 0.0
     - 99.2 / 0.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 0.6 / 99.2 / 0.2
     - 0.6 / 99.3 / 0.0
   * - Placed cells
     - 28,208
     - 27,982
   * - Cell area (um2)
     - 4,853.7
     - 4,699.6
   * - Utilization (%)
     - 78.1
     - 77.8
   * - Wire length (um)
     - 304,324.5
     - 311,067.2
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
     - Release 1.4 (R24)
     - Release 1.5 (R26)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 59.0
     - 173.1
   * - Hold slack, FF func (ps)
     - 15.0
     - 18.3
   * - Setup slack, SS shift (ps)
     - 5,660.5
     - 5,579.0
   * - Hold slack, FF shift (ps)
     - 15.0
     - 18.3
   * - Power at sign-off (mW)
     - 121.995
     - 120.346
   * - Clock tree buffers
     - 958
     - 228
   * - Clock gates
     - 842
     - 851
   * - Clock wire (um)
     - 12,377.4
     - 13,296.8
   * - Mean sclk arrival at TT (ps)
     - 268.1
     - 266.3
   * - Hold buffers
     - 1,837
     - 2,317
   * - Clock-network cells L / R / SL (%)
     - 53.2 / 46.8 / 0.0
     - 99.2 / 0.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 0.6 / 99.2 / 0.2
     - 0.6 / 99.3 / 0.0
   * - Placed cells
     - 28,208
     - 27,982
   * - Cell area (um2)
     - 4,853.7
     - 4,699.6
   * - Utilization (%)
     - 78.1
     - 77.8
   * - Wire length (um)
     - 304,554.0
     - 311,218.7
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
     - Release 1.4 (R24)
     - Release 1.5 (R26)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 33.0
     - 32.4
   * - Hold slack, FF func (ps)
     - 15.2
     - 15.2
   * - Setup slack, SS shift (ps)
     - 8,923.0
     - 8,922.4
   * - Hold slack, FF shift (ps)
     - 15.2
     - 15.2
   * - Power at sign-off (mW)
     - 29.160
     - 28.938
   * - Clock tree buffers
     - 255
     - 102
   * - Clock gates
     - 157
     - 157
   * - Clock wire (um)
     - 4,172.1
     - 3,944.8
   * - Mean sclk arrival at TT (ps)
     - 212.7
     - 196.7
   * - Hold buffers
     - 522
     - 499
   * - Clock-network cells L / R / SL (%)
     - 61.9 / 38.1 / 0.0
     - 100.0 / 0.0 / 0.0
   * - Logic cells L / R / SL (%)
     - 13.6 / 79.7 / 6.7
     - 19.2 / 75.2 / 5.6
   * - Placed cells
     - 16,176
     - 16,082
   * - Cell area (um2)
     - 2,449.0
     - 2,401.5
   * - Utilization (%)
     - 53.4
     - 52.9
   * - Wire length (um)
     - 110,951.8
     - 110,209.0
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
     - Release 1.4 (R24)
     - Release 1.5 (R26)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 50.3
     - 122.1
   * - Hold slack, FF func (ps)
     - 15.4
     - 18.4
   * - Setup slack, SS shift (ps)
     - 5,639.0
     - 5,633.5
   * - Hold slack, FF shift (ps)
     - 15.4
     - 18.4
   * - Power at sign-off (mW)
     - 137.714
     - 136.303
   * - Full load, clock network (mW)
     - 11.001
     - 9.400
   * - Full load, register clocks (mW)
     - 7.317
     - 7.331
   * - Full load, register data (mW)
     - 6.083
     - 6.042
   * - Full load, logic (mW)
     - 16.649
     - 16.699
   * - Full load, leakage (mW)
     - 0.112
     - 0.082
   * - Full load, total (mW)
     - 41.162
     - 39.553
   * - Idle, clock network (mW)
     - 4.025
     - 1.315
   * - Idle, register clocks (mW)
     - 0.653
     - 0.055
   * - Idle, register data (mW)
     - 0.280
     - 0.133
   * - Idle, logic (mW)
     - 0.731
     - 0.772
   * - Idle, leakage (mW)
     - 0.126
     - 0.094
   * - Idle, total (mW)
     - 5.816
     - 2.370
   * - Idle share of full load (%)
     - 14.1
     - 6.0
   * - Clock tree buffers
     - 1,082
     - 207
   * - Clock gates
     - 842
     - 851
   * - Clock wire (um)
     - 12,763.3
     - 13,333.2
   * - Mean sclk arrival at TT (ps)
     - 274.1
     - 274.4
   * - Hold buffers
     - 2,322
     - 3,137
   * - Clock-network cells L / R / SL (%)
     - 56.2 / 43.8 / 0.0
     - 99.1 / 0.9 / 0.0
   * - Logic cells L / R / SL (%)
     - 1.2 / 94.4 / 4.4
     - 1.0 / 98.8 / 0.1
   * - Placed cells
     - 28,683
     - 29,015
   * - Cell area (um2)
     - 4,926.1
     - 4,776.9
   * - Utilization (%)
     - 78.2
     - 78.0
   * - Wire length (um)
     - 307,149.1
     - 311,046.5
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
     - ``u_collector.operand_a[62]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 67.7
     - FMA multiplier: 7 full adders 715 ps, 6 gates 277 ps, capture clock 44 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[62]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[18]$_DFF_P_``
     - 70.1
     - FMA multiplier: 6 full adders 707 ps, 5 gates 296 ps, capture clock 44 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 77.0
     - FMA multiplier: 18 gates 788 ps, 6 full adders 211 ps, capture clock 48 ps early
   * - func
     - hold FF
     - ``lw_data[54]``
     - ``u_load_queue.port_data_q[54]$_DFF_P_``
     - 14.8
     - port input budget: input delay 0 ps, data path 56 ps through 2 cells, 1 hold buffer 14 ps, capture clock 25 ps late
   * - func
     - hold FF
     - ``u_sequencer.head_q[33]$_DFFE_PP_``
     - ``u_collector.access_literal[26]$_DFF_P_``
     - 15.2
     - register to register, into u_collector: data path 44 ps through 1 cell, capture clock 27 ps late
   * - func
     - hold FF
     - ``u_collector.operand_a[57]$_DFFE_PP_``
     - ``u_collector.operand_c[58]$_DFFE_PP_``
     - 15.2
     - scan path: data path 34 ps with no cell between the flops, capture clock 21 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_a[62]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[26]$_DFF_P_``
     - 8817.7
     - FMA multiplier: 7 full adders 715 ps, 6 gates 277 ps, capture clock 44 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[62]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sum[18]$_DFF_P_``
     - 8820.1
     - FMA multiplier: 6 full adders 707 ps, 5 gates 296 ps, capture clock 43 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8827.0
     - FMA multiplier: 18 gates 788 ps, 6 full adders 211 ps, capture clock 47 ps early
   * - shift
     - hold FF
     - ``lw_data[54]``
     - ``u_load_queue.port_data_q[54]$_DFF_P_``
     - 14.8
     - port input budget: input delay 0 ps, data path 56 ps through 2 cells, 1 hold buffer 14 ps, capture clock 25 ps late
   * - shift
     - hold FF
     - ``u_sequencer.head_q[33]$_DFFE_PP_``
     - ``u_collector.access_literal[26]$_DFF_P_``
     - 15.2
     - register to register, into u_collector: data path 44 ps through 1 cell, capture clock 27 ps late
   * - shift
     - hold FF
     - ``u_collector.operand_a[57]$_DFFE_PP_``
     - ``u_collector.operand_c[58]$_DFFE_PP_``
     - 15.2
     - scan shift: data path 34 ps with no cell between the flops, capture clock 21 ps late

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
     - ``u_opqueue.head_op[118]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_load$_SDFFE_PP0P_``
     - 173.2
     - register to register, into g_issue[0].u_issue: 24 gates 876 ps, clock-to-Q 99 ps, capture clock 60 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[753]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_load$_SDFFE_PP0P_``
     - 175.8
     - register to register, into g_issue[2].u_issue: 21 gates 857 ps, clock-to-Q 132 ps, capture clock 53 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[118]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_take$_SDFFE_PP0P_``
     - 176.8
     - register to register, into g_issue[0].u_issue: 23 gates 872 ps, clock-to-Q 99 ps, capture clock 60 ps early
   * - func
     - hold FF
     - ``scan_in[25]``
     - ``u_store.tail[61]$_DFFE_PP_``
     - 18.2
     - port input budget: input delay 0 ps, data path 65 ps through 2 cells, capture clock 35 ps late
   * - func
     - hold FF
     - ``ld_data[208]``
     - ``u_load.row_data[208]$_DFFE_PP_``
     - 18.4
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 18 ps, capture clock 15 ps late
   * - func
     - hold FF
     - ``ld_wave[1]``
     - ``u_load.row_wave[1]$_DFFE_PP_``
     - 18.4
     - port input budget: input delay 0 ps, data path 44 ps through 1 cell, capture clock 18 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[29]$_SDFF_PP0_``
     - 5579.0
     - port input budget: input delay 4000 ps, 3 buffers 170 ps, capture clock 11 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[2]$_SDFF_PP0_``
     - 5579.8
     - port input budget: input delay 4000 ps, 3 buffers 172 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[30]$_SDFF_PP0_``
     - 5582.2
     - port input budget: input delay 4000 ps, 3 buffers 170 ps, capture clock 11 ps early
   * - shift
     - hold FF
     - ``scan_in[25]``
     - ``u_store.tail[61]$_DFFE_PP_``
     - 18.2
     - port input budget: input delay 0 ps, data path 65 ps through 2 cells, capture clock 35 ps late
   * - shift
     - hold FF
     - ``ld_data[208]``
     - ``u_load.row_data[208]$_DFFE_PP_``
     - 18.4
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 18 ps, capture clock 15 ps late
   * - shift
     - hold FF
     - ``ld_wave[1]``
     - ``u_load.row_wave[1]$_DFFE_PP_``
     - 18.4
     - port input budget: input delay 0 ps, data path 44 ps through 1 cell, capture clock 18 ps late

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
     - ``u_opqueue.head_op[118]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_load$_SDFFE_PP0P_``
     - 173.1
     - register to register, into g_issue[0].u_issue: 24 gates 876 ps, clock-to-Q 99 ps, capture clock 60 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[753]$_DFFE_PP_``
     - ``g_issue[2].u_issue.cand_load$_SDFFE_PP0P_``
     - 175.8
     - register to register, into g_issue[2].u_issue: 21 gates 857 ps, clock-to-Q 132 ps, capture clock 53 ps early
   * - func
     - setup SS
     - ``u_opqueue.head_op[118]$_DFFE_PP_``
     - ``g_issue[0].u_issue.cand_take$_SDFFE_PP0P_``
     - 176.8
     - register to register, into g_issue[0].u_issue: 23 gates 872 ps, clock-to-Q 99 ps, capture clock 60 ps early
   * - func
     - hold FF
     - ``scan_in[25]``
     - ``u_store.tail[61]$_DFFE_PP_``
     - 18.3
     - port input budget: input delay 0 ps, data path 65 ps through 2 cells, capture clock 35 ps late
   * - func
     - hold FF
     - ``ld_data[208]``
     - ``u_load.row_data[208]$_DFFE_PP_``
     - 18.5
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 18 ps, capture clock 15 ps late
   * - func
     - hold FF
     - ``ld_wave[1]``
     - ``u_load.row_wave[1]$_DFFE_PP_``
     - 18.5
     - port input budget: input delay 0 ps, data path 44 ps through 1 cell, capture clock 18 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[29]$_SDFF_PP0_``
     - 5579.0
     - port input budget: input delay 4000 ps, 3 buffers 170 ps, capture clock 11 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[2]$_SDFF_PP0_``
     - 5579.8
     - port input budget: input delay 4000 ps, 3 buffers 172 ps, capture clock 12 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[30]$_SDFF_PP0_``
     - 5582.2
     - port input budget: input delay 4000 ps, 3 buffers 170 ps, capture clock 11 ps early
   * - shift
     - hold FF
     - ``scan_in[25]``
     - ``u_store.tail[61]$_DFFE_PP_``
     - 18.3
     - port input budget: input delay 0 ps, data path 65 ps through 2 cells, capture clock 35 ps late
   * - shift
     - hold FF
     - ``ld_data[208]``
     - ``u_load.row_data[208]$_DFFE_PP_``
     - 18.5
     - port input budget: input delay 0 ps, data path 45 ps through 2 cells, 1 hold buffer 18 ps, capture clock 15 ps late
   * - shift
     - hold FF
     - ``ld_wave[1]``
     - ``u_load.row_wave[1]$_DFFE_PP_``
     - 18.5
     - port input budget: input delay 0 ps, data path 44 ps through 1 cell, capture clock 18 ps late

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
     - ``u_collector.operand_a[24]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 32.4
     - FMA multiplier: 17 gates 698 ps, 7 full adders 217 ps, capture clock 46 ps early
   * - func
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 34.1
     - FMA multiplier: 17 gates 646 ps, 7 full adders 243 ps, capture clock 45 ps early
   * - func
     - setup SS
     - ``g_lane[0].u_lane.u_fma.s1_addend[0]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s2_magnitude[71]$_DFF_P_``
     - 41.3
     - FMA multiplier: 26 gates 821 ps, 3 full adders 98 ps, capture clock 43 ps early
   * - func
     - hold FF
     - ``g_lane[1].u_lane.u_fma.s3_normalized[34]$_DFF_P_``
     - ``g_lane[1].u_lane.u_fma.s3_normalized[37]$_DFF_P_``
     - 15.2
     - scan path: data path 37 ps with no cell between the flops, capture clock 25 ps late
   * - func
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s2_special_nan$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s3_special_sign$_DFF_P_``
     - 15.4
     - scan path: data path 38 ps with no cell between the flops, capture clock 21 ps late
   * - func
     - hold FF
     - ``u_load_queue.data_q[3][12]$_DFFE_PP_``
     - ``u_load_queue.port_data_q[11]$_DFF_P_``
     - 15.5
     - scan path: data path 38 ps with no cell between the flops, capture clock 25 ps late
   * - shift
     - setup SS
     - ``u_collector.operand_a[24]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8922.4
     - FMA multiplier: 17 gates 698 ps, 7 full adders 217 ps, capture clock 46 ps early
   * - shift
     - setup SS
     - ``u_collector.operand_a[55]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_fma.s1_sticky$_DFF_P_``
     - 8924.1
     - FMA multiplier: 17 gates 646 ps, 7 full adders 243 ps, capture clock 45 ps early
   * - shift
     - setup SS
     - ``g_lane[0].u_lane.u_fma.s1_addend[0]$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s2_magnitude[71]$_DFF_P_``
     - 8931.3
     - FMA multiplier: 26 gates 821 ps, 3 full adders 98 ps, capture clock 43 ps early
   * - shift
     - hold FF
     - ``g_lane[1].u_lane.u_fma.s3_normalized[34]$_DFF_P_``
     - ``g_lane[1].u_lane.u_fma.s3_normalized[37]$_DFF_P_``
     - 15.2
     - scan shift: data path 37 ps with no cell between the flops, capture clock 25 ps late
   * - shift
     - hold FF
     - ``g_lane[0].u_lane.u_fma.s2_special_nan$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s3_special_sign$_DFF_P_``
     - 15.4
     - scan shift: data path 38 ps with no cell between the flops, capture clock 21 ps late
   * - shift
     - hold FF
     - ``u_load_queue.data_q[3][12]$_DFFE_PP_``
     - ``u_load_queue.port_data_q[11]$_DFF_P_``
     - 15.5
     - scan shift: data path 38 ps with no cell between the flops, capture clock 25 ps late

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
     - ``srst_n``
     - ``u_load.credit_due[1]$_SDFFE_PP0P_``
     - 122.1
     - port input budget: input delay 560 ps, 3 buffers 117 ps, capture clock 63 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[152]$_SDFFE_PP0P_``
     - 122.4
     - port input budget: input delay 560 ps, 5 buffers 143 ps, capture clock 57 ps early
   * - func
     - setup SS
     - ``srst_n``
     - ``u_store.head[219]$_SDFFE_PP0P_``
     - 123.0
     - port input budget: input delay 560 ps, 5 buffers 143 ps, capture clock 55 ps early
   * - func
     - hold FF
     - ``ld_data[276]``
     - ``u_load.row_data[276]$_DFFE_PP_``
     - 18.4
     - hold buffer chain: input delay 0 ps, data path 48 ps through 2 cells, 1 hold buffer 26 ps, capture clock 18 ps late
   * - func
     - hold FF
     - ``u_load.row_data[76]$_DFFE_PP_``
     - ``u_load.u_stage_lo.u_macro``
     - 18.4
     - SRAM write: data path 64 ps through 1 cell, capture clock 10 ps late
   * - func
     - hold FF
     - ``u_clock_control.linger[29]$_SDFFE_PP0P_``
     - ``u_clock_control.clock_en[1]$_SDFF_PP0_``
     - 18.4
     - scan path: data path 41 ps with no cell between the flops, capture clock 33 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[30]$_SDFF_PP0_``
     - 5633.5
     - port input budget: input delay 4000 ps, 3 gates 164 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[8]$_SDFF_PP0_``
     - 5639.0
     - port input budget: input delay 4000 ps, 3 gates 151 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[5]$_SDFF_PP0_``
     - 5641.2
     - port input budget: input delay 4000 ps, 3 gates 167 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``ld_data[276]``
     - ``u_load.row_data[276]$_DFFE_PP_``
     - 18.4
     - hold buffer chain: input delay 0 ps, data path 48 ps through 2 cells, 1 hold buffer 26 ps, capture clock 18 ps late
   * - shift
     - hold FF
     - ``u_load.row_data[76]$_DFFE_PP_``
     - ``u_load.u_stage_lo.u_macro``
     - 18.4
     - SRAM write: data path 64 ps through 1 cell, capture clock 10 ps late
   * - shift
     - hold FF
     - ``u_clock_control.linger[29]$_SDFFE_PP0P_``
     - ``u_clock_control.clock_en[1]$_SDFF_PP0_``
     - 18.4
     - scan shift: data path 41 ps with no cell between the flops, capture clock 33 ps late

Views
-----

.. list-table:: Files of ``build/views/cu_simd``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,709
   * - ``cu_simd.def``
     - 19,348,417
   * - ``cu_simd.gds``
     - 23,199,658
   * - ``cu_simd.lef``
     - 38,994
   * - ``cu_simd.odb``
     - 38,429,332
   * - ``cu_simd.v``
     - 1,940,436
   * - ``cu_simd_FF.spef``
     - 25,962,733
   * - ``cu_simd_SS.spef``
     - 25,962,733
   * - ``cu_simd_TT.spef``
     - 25,962,733
   * - ``cu_simd_fast.lib``
     - 678,503
   * - ``cu_simd_func.sdc``
     - 117,317
   * - ``cu_simd_func_FF_hold.rpt``
     - 61,817
   * - ``cu_simd_func_SS_setup.rpt``
     - 94,002
   * - ``cu_simd_ir.txt``
     - 813
   * - ``cu_simd_pg.v``
     - 4,269,468
   * - ``cu_simd_shift.sdc``
     - 107,839
   * - ``cu_simd_shift_FF_hold.rpt``
     - 12,009
   * - ``cu_simd_shift_SS_setup.rpt``
     - 12,087
   * - ``cu_simd_slow.lib``
     - 681,632
   * - ``cu_simd_timing.txt``
     - 1,178
   * - ``cu_simd_typical.lib``
     - 668,121

.. list-table:: Files of ``build/views/tattler_cu``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,058
   * - ``tattler_cu.def``
     - 40,967,277
   * - ``tattler_cu.gds``
     - 68,990,014
   * - ``tattler_cu.lef``
     - 200,473
   * - ``tattler_cu.odb``
     - 82,674,364
   * - ``tattler_cu.v``
     - 3,424,389
   * - ``tattler_cu_FF.spef``
     - 48,886,025
   * - ``tattler_cu_SS.spef``
     - 48,886,025
   * - ``tattler_cu_TT.spef``
     - 48,886,025
   * - ``tattler_cu_fast.lib``
     - 3,394,365
   * - ``tattler_cu_func.sdc``
     - 535,760
   * - ``tattler_cu_func_FF_hold.rpt``
     - 122,641
   * - ``tattler_cu_func_SS_setup.rpt``
     - 161,071
   * - ``tattler_cu_ir.txt``
     - 1,038
   * - ``tattler_cu_pg.v``
     - 8,746,195
   * - ``tattler_cu_shift.sdc``
     - 498,063
   * - ``tattler_cu_shift_FF_hold.rpt``
     - 126,395
   * - ``tattler_cu_shift_SS_setup.rpt``
     - 120,233
   * - ``tattler_cu_slow.lib``
     - 3,352,892
   * - ``tattler_cu_timing.txt``
     - 1,181
   * - ``tattler_cu_typical.lib``
     - 3,392,870

.. list-table:: Files of ``build/views/tattler_cu_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,165
   * - ``tattler_cu_eco1.def``
     - 40,971,557
   * - ``tattler_cu_eco1.gds``
     - 68,995,186
   * - ``tattler_cu_eco1.lef``
     - 200,473
   * - ``tattler_cu_eco1.odb``
     - 82,679,630
   * - ``tattler_cu_eco1.v``
     - 3,424,437
   * - ``tattler_cu_eco1_FF.spef``
     - 48,901,943
   * - ``tattler_cu_eco1_SS.spef``
     - 48,901,943
   * - ``tattler_cu_eco1_TT.spef``
     - 48,901,943
   * - ``tattler_cu_eco1_fast.lib``
     - 3,394,599
   * - ``tattler_cu_eco1_func.sdc``
     - 535,765
   * - ``tattler_cu_eco1_func_FF_hold.rpt``
     - 122,641
   * - ``tattler_cu_eco1_func_SS_setup.rpt``
     - 161,071
   * - ``tattler_cu_eco1_ir.txt``
     - 1,043
   * - ``tattler_cu_eco1_pg.v``
     - 8,746,243
   * - ``tattler_cu_eco1_shift.sdc``
     - 498,068
   * - ``tattler_cu_eco1_shift_FF_hold.rpt``
     - 126,395
   * - ``tattler_cu_eco1_shift_SS_setup.rpt``
     - 120,233
   * - ``tattler_cu_eco1_slow.lib``
     - 3,352,803
   * - ``tattler_cu_eco1_timing.txt``
     - 1,186
   * - ``tattler_cu_eco1_typical.lib``
     - 3,393,033

.. list-table:: Files of ``build/views/cu_simd_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,793
   * - ``cu_simd_900.def``
     - 19,328,261
   * - ``cu_simd_900.gds``
     - 23,028,996
   * - ``cu_simd_900.lef``
     - 38,994
   * - ``cu_simd_900.odb``
     - 38,629,944
   * - ``cu_simd_900.v``
     - 1,974,233
   * - ``cu_simd_900_FF.spef``
     - 26,077,826
   * - ``cu_simd_900_SS.spef``
     - 26,077,826
   * - ``cu_simd_900_TT.spef``
     - 26,077,826
   * - ``cu_simd_900_fast.lib``
     - 677,083
   * - ``cu_simd_900_func.sdc``
     - 114,477
   * - ``cu_simd_900_func_FF_hold.rpt``
     - 65,854
   * - ``cu_simd_900_func_SS_setup.rpt``
     - 106,103
   * - ``cu_simd_900_ir.txt``
     - 887
   * - ``cu_simd_900_pg.v``
     - 4,291,663
   * - ``cu_simd_900_shift.sdc``
     - 107,843
   * - ``cu_simd_900_shift_FF_hold.rpt``
     - 16,255
   * - ``cu_simd_900_shift_SS_setup.rpt``
     - 16,259
   * - ``cu_simd_900_slow.lib``
     - 678,669
   * - ``cu_simd_900_timing.txt``
     - 1,182
   * - ``cu_simd_900_typical.lib``
     - 665,378

.. list-table:: Files of ``build/views/tattler_cu_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,146
   * - ``tattler_cu_900.def``
     - 41,832,331
   * - ``tattler_cu_900.gds``
     - 70,056,148
   * - ``tattler_cu_900.lef``
     - 200,473
   * - ``tattler_cu_900.odb``
     - 83,817,488
   * - ``tattler_cu_900.v``
     - 3,503,192
   * - ``tattler_cu_900_FF.spef``
     - 50,106,025
   * - ``tattler_cu_900_SS.spef``
     - 50,106,025
   * - ``tattler_cu_900_TT.spef``
     - 50,106,025
   * - ``tattler_cu_900_fast.lib``
     - 3,469,025
   * - ``tattler_cu_900_func.sdc``
     - 555,796
   * - ``tattler_cu_900_func_FF_hold.rpt``
     - 119,858
   * - ``tattler_cu_900_func_SS_setup.rpt``
     - 148,191
   * - ``tattler_cu_900_ir.txt``
     - 1,040
   * - ``tattler_cu_900_pg.v``
     - 8,852,584
   * - ``tattler_cu_900_shift.sdc``
     - 555,659
   * - ``tattler_cu_900_shift_FF_hold.rpt``
     - 123,957
   * - ``tattler_cu_900_shift_SS_setup.rpt``
     - 117,172
   * - ``tattler_cu_900_slow.lib``
     - 3,403,437
   * - ``tattler_cu_900_timing.txt``
     - 1,185
   * - ``tattler_cu_900_typical.lib``
     - 3,452,024

Correlation
-----------

``make class-tables-LEVEL`` (after the tree and on the final layout) and
``make correlation-LEVEL`` ran in the release run's folder at all five
levels once its ``make signoff`` had passed. Every correlation table equals
the project build's, which R25 lists class by class with the causes of each
gap over 3 ps.

Release 1.4 rebuilt
-------------------

A clean checkout of ``22817ca`` in a folder beside the project, with its
own empty build folder, laid out all five levels again with
``NUM_CORES=8``. Every GDS and DEF equals R24's:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to R24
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

What was not run
----------------

- The release run's layout stages were built in its folder from commit
  ``9358ba7``, whose later commits up to the release commit change only
  records, documents, pictures and the pending list, and ``make signoff``
  found them up to date at the release commit; every sign-off, own check,
  release run and view was made at the release commit.
- The landing checks (``.ci/run``) passed on a clean clone of the release
  commit with an empty home folder, 16 of 16 steps in 27 minutes while
  this run shared the machine. The two domain proof steps took 5.6 of them.
