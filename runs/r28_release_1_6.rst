R28 Release 1.6
===============

A clean checkout of commit ``6528574`` in a folder beside the project, with
its own empty build folder and 118G free on the disk, ran ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=12`` (all six levels), then ``signoff run
signoff/NAME.toml --release -j 12`` at each level, one after the other. One
whole sign-off ran at a time, under the sign-off lock.

``make views NUM_CORES=8``, started beside the first release run, stopped
at once: a release run empties its level's sign-off folder when it starts,
and the views read that folder. The views were then written level by level, by
make's target for one level (its ``README.txt`` under ``build/views``, with
``NUM_CORES=8``), each once its level's release run had finished and beside
the next level's release run, and a last ``make views`` found every level's
views complete and covered by its sign-off PASS.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed), ``tattler_cu_eco1`` (31 passed), ``cu_simd_900`` (30 passed), ``tattler_cu_900`` (31 passed), ``tattler_cu_compact`` (31 passed);
       spares unchanged to the final layout at all six (202, 511, 511, 202, 511, 461 cells),
       no shape past the die at all six (6 of 6), slot equal to release 1.3's (5 of 5; the
       compact top has its own outline), own checks 7 of 7, 7 of 7, 7 of 7, 7 of 7
       (800 MHz top, ECO'd top, 900 MHz grade, compact top)
     - 115.0 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 3.5 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 13.0 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 13.4 min
   * - ``--release`` ``cu_simd_900``
     - SIGNOFF PASS, 30 passed
     - 4.2 min
   * - ``--release`` ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed
     - 14.3 min
   * - ``--release`` ``tattler_cu_compact``
     - SIGNOFF PASS, 31 passed
     - 12.6 min
   * - ``make views`` beside the first release run
     - stopped at once: the sign-off folder of ``cu_simd`` was empty (exit 2)
     - 0.1 min
   * - views of ``cu_simd``
     - complete
     - 2.6 min
   * - views of ``tattler_cu``
     - complete
     - 4.3 min
   * - views of ``tattler_cu_eco1``
     - complete
     - 4.8 min
   * - views of ``cu_simd_900``
     - complete
     - 3.2 min
   * - views of ``tattler_cu_900``
     - complete
     - 4.5 min
   * - views of ``tattler_cu_compact``
     - complete
     - 4.6 min
   * - ``make views``
     - all six levels complete, nothing left to write
     - 0.2 min

The whole run took 181 minutes, with eight threads for the
layouts and views and twelve jobs for the sign-off checks.

Layouts
-------

The five levels of release 1.5 equal R26's checksums, and the compact top
equals the project build's (R27), where the table says so.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``cu_simd.gds``
     - ``14366c012cd613b7fda9a8ed51ca057a8c3cf7aaee72f2cec64548c7e1bb5806``
     - R26 (yes)
   * - ``cu_simd.def``
     - ``20de342da9b8815dd72798419860491616bf29f187e7c0b3809f5bd2928bf80f``
     - R26 (yes)
   * - ``tattler_cu.gds``
     - ``539f69dfb0e5dcae29bf138aed53b19d058a9b240bff0fd0988c3a204f6e2a3e``
     - R26 (yes)
   * - ``tattler_cu.def``
     - ``0d71cc5e619b63399a3fa987b70631e31ca80bbb2b62374f732be90ded912ff7``
     - R26 (yes)
   * - ``tattler_cu_eco1.gds``
     - ``89047dcf69524492a367544919395f20680f531818b4453aeb6d05318bedb479``
     - R26 (yes)
   * - ``tattler_cu_eco1.def``
     - ``cdecc898f6834d01e641079b72f305f38432562338d19e807839e73099a4b6e5``
     - R26 (yes)
   * - ``cu_simd_900.gds``
     - ``29f22c28c959162ced2b561107977963ff91eca85f1d3f631ed256fa7e7a3ed5``
     - R26 (yes)
   * - ``cu_simd_900.def``
     - ``3fe0838bdf2b120d20fab4f1842f4375bffca0b029eacc219b38420fdeba84a8``
     - R26 (yes)
   * - ``tattler_cu_900.gds``
     - ``5995b14a4fc43ba4f623d01618e459625b7fcdd21780ad69d17e6e3b30cca38c``
     - R26 (yes)
   * - ``tattler_cu_900.def``
     - ``78dd081b6a430a53e91b57899acd2c2cada884f5e977d51da65e42d725b1af2c``
     - R26 (yes)
   * - ``tattler_cu_compact.gds``
     - ``ab1e983a31875fc10e3b71c3eaa07c79370876d01c9c83688f32ff4207ab92bf``
     - the project build (R27) (yes)
   * - ``tattler_cu_compact.def``
     - ``c3494180beb7b1f897a5b66a8689386012a2d4548dc39b518c2f9e76038690ee``
     - the project build (R27) (yes)

Compact top against release 1.5's top
--------------------------------------

``scripts/level_table.py`` wrote this table from both tops' sign-off
reports and routed DEFs in the release run, and from the own idle-power
check's breakdown. Power by group is the CU's (four partitions and the top).

.. list-table:: Compact top against release 1.5's top
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.5 top
     - Compact top
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, SS func (ps)
     - 173.2
     - 162.7
   * - Hold slack, FF func (ps)
     - 18.2
     - 14.8
   * - Setup slack, SS shift (ps)
     - 5,579.0
     - 5,578.6
   * - Hold slack, FF shift (ps)
     - 18.2
     - 14.8
   * - Power at sign-off (mW)
     - 120.346
     - 120.670
   * - Full load, clock network (mW)
     - 7.738
     - 7.910
   * - Full load, register clocks (mW)
     - 6.473
     - 6.475
   * - Full load, register data (mW)
     - 5.201
     - 5.204
   * - Full load, logic (mW)
     - 14.474
     - 14.627
   * - Full load, leakage (mW)
     - 0.048
     - 0.049
   * - Full load, total (mW)
     - 33.935
     - 34.264
   * - Idle, clock network (mW)
     - 1.143
     - 1.207
   * - Idle, register clocks (mW)
     - 0.049
     - 0.048
   * - Idle, register data (mW)
     - 0.118
     - 0.118
   * - Idle, logic (mW)
     - 0.619
     - 0.777
   * - Idle, leakage (mW)
     - 0.055
     - 0.055
   * - Idle, total (mW)
     - 1.984
     - 2.206
   * - Idle share of full load (%)
     - 5.8
     - 6.4
   * - Clock tree buffers
     - 228
     - 258
   * - Clock gates
     - 851
     - 851
   * - Clock wire (um)
     - 13,296.8
     - 13,962.2
   * - Mean sclk arrival at TT (ps)
     - 266.1
     - 280.6
   * - Hold buffers
     - 2,317
     - 2,587
   * - Clock-network cells L / R / SL (%)
     - 99.2 / 0.8 / 0.0
     - 99.2 / 0.8 / 0.0
   * - Logic cells L / R / SL (%)
     - 0.6 / 99.3 / 0.0
     - 0.7 / 99.2 / 0.1
   * - Placed cells
     - 27,982
     - 29,349
   * - Cell area (um2)
     - 4,699.6
     - 4,828.6
   * - Utilization (%)
     - 77.8
     - 86.1
   * - Wire length (um)
     - 311,067.2
     - 367,518.1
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

.. list-table:: Worst paths of tattler_cu_compact (sign-off PASS)
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - func
     - setup SS
     - ``ld_valid``
     - ``clockgate$_103``
     - 162.7
     - clock-gate enable: input delay 625 ps, 3 buffers 170 ps, capture clock 166 ps early
   * - func
     - setup SS
     - ``u_load.drain_row[0]$_SDFFE_PP0P_``
     - ``u_simd2``
     - 168.7
     - partition boundary: 7 buffers 507 ps, 4 gates 268 ps, capture clock 276 ps early
   * - func
     - setup SS
     - ``u_load.drain_row[0]$_SDFFE_PP0P_``
     - ``u_simd2``
     - 177.7
     - partition boundary: 7 buffers 514 ps, 4 gates 261 ps, capture clock 276 ps early
   * - func
     - hold FF
     - ``u_store.tail[100]$_DFFE_PP_``
     - ``u_store.data[98]$_DFFE_PP_``
     - 14.8
     - scan path: data path 37 ps with no cell between the flops, capture clock 35 ps late
   * - func
     - hold FF
     - ``u_store.data[1120]$_DFFE_PP_``
     - ``u_store.data[1511]$_DFFE_PP_``
     - 15.2
     - scan path: data path 38 ps with no cell between the flops, capture clock 36 ps late
   * - func
     - hold FF
     - ``disp_op[65]``
     - ``u_dispatch.entry[65]$_DFFE_PP_``
     - 15.2
     - port input budget: input delay 0 ps, data path 32 ps through 2 cells, capture clock 5 ps late
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[5]$_SDFF_PP0_``
     - 5578.6
     - port input budget: input delay 4000 ps, 3 gates 211 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[3]$_SDFF_PP0_``
     - 5580.4
     - port input budget: input delay 4000 ps, 3 gates 210 ps, capture clock 10 ps early
   * - shift
     - setup SS
     - ``refrst_n``
     - ``u_idle_status.pm_idle_count[4]$_SDFF_PP0_``
     - 5580.7
     - port input budget: input delay 4000 ps, 3 gates 210 ps, capture clock 10 ps early
   * - shift
     - hold FF
     - ``u_store.tail[100]$_DFFE_PP_``
     - ``u_store.data[98]$_DFFE_PP_``
     - 14.8
     - scan shift: data path 37 ps with no cell between the flops, capture clock 35 ps late
   * - shift
     - hold FF
     - ``u_store.data[1120]$_DFFE_PP_``
     - ``u_store.data[1511]$_DFFE_PP_``
     - 15.2
     - scan shift: data path 38 ps with no cell between the flops, capture clock 36 ps late
   * - shift
     - hold FF
     - ``disp_op[65]``
     - ``u_dispatch.entry[65]$_DFFE_PP_``
     - 15.2
     - port input budget: input delay 0 ps, data path 32 ps through 2 cells, capture clock 5 ps late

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

.. list-table:: Files of ``build/views/tattler_cu_compact``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,234
   * - ``tattler_cu_compact.def``
     - 39,672,941
   * - ``tattler_cu_compact.gds``
     - 68,847,642
   * - ``tattler_cu_compact.lef``
     - 199,941
   * - ``tattler_cu_compact.odb``
     - 78,438,747
   * - ``tattler_cu_compact.v``
     - 3,534,230
   * - ``tattler_cu_compact_FF.spef``
     - 52,532,935
   * - ``tattler_cu_compact_SS.spef``
     - 52,532,935
   * - ``tattler_cu_compact_TT.spef``
     - 52,532,935
   * - ``tattler_cu_compact_fast.lib``
     - 3,434,357
   * - ``tattler_cu_compact_func.sdc``
     - 543,208
   * - ``tattler_cu_compact_func_FF_hold.rpt``
     - 119,289
   * - ``tattler_cu_compact_func_SS_setup.rpt``
     - 143,032
   * - ``tattler_cu_compact_ir.txt``
     - 1,155
   * - ``tattler_cu_compact_pg.v``
     - 7,339,187
   * - ``tattler_cu_compact_shift.sdc``
     - 560,599
   * - ``tattler_cu_compact_shift_FF_hold.rpt``
     - 123,323
   * - ``tattler_cu_compact_shift_SS_setup.rpt``
     - 116,068
   * - ``tattler_cu_compact_slow.lib``
     - 3,412,984
   * - ``tattler_cu_compact_timing.txt``
     - 1,189
   * - ``tattler_cu_compact_typical.lib``
     - 3,465,677


Correlation
-----------

``make class-tables-tattler_cu_compact STAGE=6_final`` (with the flow's
SPEF, and again with sign-off's) and ``make correlation-tattler_cu_compact``
ran in the release run's folder after the release runs. ``scripts/correlation.py``
wrote the table below. Hold is within 3 ps in every class but the port
outputs (the timer's reference arrival), the partition inputs (gates with
joined inputs) and the SRAM inputs (3.9 ps, 1.0 ps on sign-off's SPEF), and
the setup gaps close on sign-off's SPEF but for the output budgets: the same
figures that R27 gives for the project build, with the causes of each gap.

.. list-table:: tattler_cu_compact: worst slack by path class
   :header-rows: 1

   * - Check
     - Class
     - func flow (ps)
     - func sign-off (ps)
     - func gap (ps)
     - func flow on sign-off SPEF (ps)
     - shift flow (ps)
     - shift sign-off (ps)
     - shift gap (ps)
     - shift flow on sign-off SPEF (ps)
     - Same worst path
     - Over 3 ps
   * - setup
     - scan_in_ports
     - 464.7
     - 459.1
     - +5.7
     - 458.1
     - 7464.8
     - 7459.1
     - +5.7
     - 7458.1
     - no: func, shift
     - **func, shift**
   * - setup
     - srst_n_inputs
     - 175.5
     - 181.8
     - -6.3
     - 180.7
     - 8925.5
     - 8931.8
     - -6.3
     - 8930.7
     - yes
     - **func, shift**
   * - setup
     - port_inputs
     - 154.0
     - 162.7
     - -8.6
     - 161.8
     - 5564.8
     - 5578.6
     - -13.8
     - 5571.1
     - no: shift
     - **func, shift**
   * - setup
     - scan_out_ports
     - 391.3
     - 440.9
     - -49.6
     - 396.2
     - 7391.3
     - 7440.9
     - -49.6
     - 7396.2
     - yes
     - **func, shift**
   * - setup
     - port_outputs
     - 142.7
     - 186.9
     - -44.1
     - 147.7
     - 5709.9
     - 5713.7
     - -3.9
     - 5712.9
     - yes
     - **func, shift**
   * - setup
     - partition_inputs
     - 161.6
     - 168.7
     - -7.1
     - 168.7
     - 8911.6
     - 8918.7
     - -7.1
     - 8918.7
     - yes
     - **func, shift**
   * - setup
     - partition_outputs
     - 327.6
     - 341.6
     - -14.1
     - 341.4
     - 9077.6
     - 9091.6
     - -14.1
     - 9091.4
     - yes
     - **func, shift**
   * - setup
     - sram_inputs
     - 227.5
     - 244.2
     - -16.7
     - 243.3
     - 8977.5
     - 8994.2
     - -16.7
     - 8993.3
     - yes
     - **func, shift**
   * - setup
     - clock_gate_enables
     - 205.6
     - 223.5
     - -17.9
     - 222.9
     - 8955.6
     - 8973.5
     - -17.9
     - 8972.9
     - yes
     - **func, shift**
   * - setup
     - refclk_registers
     - 915.7
     - 918.7
     - -3.0
     - 918.7
     - 9822.6
     - 9824.3
     - -1.8
     - 9824.3
     - no: shift
     - **func**
   * - setup
     - scan_shift
     - 825.4
     - 828.0
     - -2.6
     - 827.9
     - 9575.4
     - 9578.0
     - -2.6
     - 9577.9
     - yes
     - 
   * - setup
     - issue
     - 187.0
     - 197.7
     - -10.7
     - 195.6
     - 8937.0
     - 8947.7
     - -10.7
     - 8945.6
     - yes
     - **func, shift**
   * - setup
     - load_return
     - 394.4
     - 410.4
     - -16.0
     - 410.4
     - 9144.4
     - 9160.4
     - -16.0
     - 9160.4
     - yes
     - **func, shift**
   * - setup
     - store_path
     - 189.6
     - 203.9
     - -14.3
     - 204.1
     - 8939.6
     - 8953.9
     - -14.3
     - 8954.1
     - yes
     - **func, shift**
   * - setup
     - register_to_register
     - 184.9
     - 203.6
     - -18.7
     - 202.8
     - 8935.0
     - 8953.6
     - -18.7
     - 8952.8
     - yes
     - **func, shift**
   * - setup
     - all classes
     - 142.7
     - 162.7
     - -19.9
     - 147.7
     - 5564.8
     - 5578.6
     - -13.8
     - 5571.1
     - 
     - **func, shift**
   * - hold
     - scan_in_ports
     - 19.2
     - 19.4
     - -0.2
     - 19.5
     - 19.2
     - 19.4
     - -0.2
     - 19.5
     - no: func, shift
     - 
   * - hold
     - srst_n_inputs
     - 23.7
     - 26.5
     - -2.8
     - 23.4
     - 23.7
     - 26.5
     - -2.8
     - 23.4
     - yes
     - 
   * - hold
     - port_inputs
     - 15.4
     - 15.2
     - +0.1
     - 14.8
     - 15.4
     - 15.2
     - +0.1
     - 14.8
     - no: func, shift
     - 
   * - hold
     - scan_out_ports
     - 64.8
     - 64.2
     - +0.6
     - 63.4
     - 64.8
     - 64.2
     - +0.6
     - 63.4
     - yes
     - 
   * - hold
     - port_outputs
     - 52.1
     - 68.9
     - -16.8
     - 49.9
     - 52.1
     - 68.9
     - -16.8
     - 49.9
     - yes
     - **func, shift**
   * - hold
     - partition_inputs
     - 64.5
     - 67.8
     - -3.3
     - 61.8
     - 64.5
     - 67.8
     - -3.3
     - 61.8
     - yes
     - **func, shift**
   * - hold
     - partition_outputs
     - 43.4
     - 42.6
     - +0.7
     - 42.6
     - 43.4
     - 42.6
     - +0.7
     - 42.6
     - yes
     - 
   * - hold
     - sram_inputs
     - 23.9
     - 19.9
     - +3.9
     - 20.9
     - 23.9
     - 19.9
     - +3.9
     - 20.9
     - yes
     - **func, shift**
   * - hold
     - clock_gate_enables
     - 64.4
     - 62.2
     - +2.1
     - 62.2
     - 64.4
     - 62.2
     - +2.1
     - 62.2
     - yes
     - 
   * - hold
     - refclk_registers
     - 19.5
     - 19.2
     - +0.3
     - 19.2
     - 19.5
     - 19.2
     - +0.3
     - 19.2
     - no: func, shift
     - 
   * - hold
     - scan_shift
     - 16.0
     - 14.8
     - +1.2
     - 14.8
     - 16.0
     - 14.8
     - +1.2
     - 14.8
     - no: func, shift
     - 
   * - hold
     - issue
     - 44.3
     - 43.9
     - +0.4
     - 43.9
     - 44.3
     - 43.9
     - +0.4
     - 43.9
     - yes
     - 
   * - hold
     - load_return
     - 29.2
     - 29.4
     - -0.2
     - 29.4
     - 29.2
     - 29.4
     - -0.2
     - 29.4
     - yes
     - 
   * - hold
     - store_path
     - 24.3
     - 23.0
     - +1.2
     - 23.0
     - 24.3
     - 23.0
     - +1.2
     - 23.0
     - yes
     - 
   * - hold
     - register_to_register
     - 25.9
     - 26.0
     - -0.1
     - 26.0
     - 25.9
     - 26.0
     - -0.1
     - 26.0
     - yes
     - 
   * - hold
     - all classes
     - 15.4
     - 14.8
     - +0.6
     - 14.8
     - 15.4
     - 14.8
     - +0.6
     - 14.8
     - 
     - 

.. list-table:: tattler_cu_compact: reference registers of the port budgets
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Flow register
     - Flow (ps)
     - Sign-off register
     - Sign-off (ps)
     - Gap (ps)
   * - func
     - SS
     - refclk
     - u_idle_status.pm_idle_count[19]$_SDFF_PP0_/CLK
     - 51.2
     - u_idle_status.pm_idle_count[0]$_SDFF_PP0_/CLK
     - 50.4
     - +0.8
   * - func
     - SS
     - sclk
     - u_store.data[1774]$_DFFE_PP_/CLK
     - 374.0
     - u_opqueue.head_op[614]$_DFFE_PP_/CLK
     - 375.2
     - -1.1
   * - func
     - FF
     - refclk
     - u_idle_status.pm_idle_count[19]$_SDFF_PP0_/CLK
     - 27.8
     - u_idle_status.pm_idle_count[0]$_SDFF_PP0_/CLK
     - 27.5
     - +0.3
   * - func
     - FF
     - sclk
     - u_store.data[447]$_DFFE_PP_/CLK
     - 226.7
     - u_opqueue.head_op[30]$_DFFE_PP_/CLK
     - 228.2
     - -1.5
   * - shift
     - SS
     - refclk
     - u_idle_status.pm_idle_count[19]$_SDFF_PP0_/CLK
     - 51.2
     - u_idle_status.pm_idle_count[0]$_SDFF_PP0_/CLK
     - 50.4
     - +0.8
   * - shift
     - SS
     - sclk
     - u_store.data[1774]$_DFFE_PP_/CLK
     - 374.0
     - u_opqueue.head_op[614]$_DFFE_PP_/CLK
     - 375.2
     - -1.1
   * - shift
     - FF
     - refclk
     - u_idle_status.pm_idle_count[19]$_SDFF_PP0_/CLK
     - 27.8
     - u_idle_status.pm_idle_count[0]$_SDFF_PP0_/CLK
     - 27.5
     - +0.3
   * - shift
     - FF
     - sclk
     - u_store.data[447]$_DFFE_PP_/CLK
     - 226.7
     - u_opqueue.head_op[30]$_DFFE_PP_/CLK
     - 228.2
     - -1.5

.. list-table:: tattler_cu_compact: worst paths of the flow's own constraints (scan_en free)
   :header-rows: 1

   * - Check
     - Flow (ps)
     - Start
     - End
     - func
     - shift
   * - setup
     - 125.5
     - scan_en
     - u_simd3/scan_en
     - not timed
     - not timed
   * - hold
     - 16.0
     - disp_op[5]
     - u_dispatch.entry[73]$_DFFE_PP_/D
     - 15.4
     - 15.4

Pictures
--------

.. image:: ../doc/img/tattler_cu_compact_routed.png
   :width: 500

The routed compact top, with its supply straps hidden and the partitions
drawn as their abstracts (``make tattler_cu_compact-picture``).

.. image:: ../doc/img/tattler_cu_compact_tree.png
   :width: 600

Its ``sclk`` tree by domain gate (``make tree-picture-tattler_cu_compact``).

.. image:: ../doc/img/tattler_cu_compact_maps.png
   :width: 700

Its global-route demand with the router's overflow boxes, and its placement
density, at the kept 62.64 um spine (``make maps-tattler_cu_compact``).

The pictures were drawn from the project build's layout, whose GDS and DEF
equal the release run's.

Release 1.5 rebuilt
-------------------

A clean checkout of ``9099719`` in a folder beside the project, with its own
empty build folder, laid out all five levels again with ``NUM_CORES=8``
(``make platform cu_simd-final cu_simd-views tattler_cu-final
tattler_cu_eco1-final cu_simd_900-final cu_simd_900-views
tattler_cu_900-final``, 8.4 minutes). Every GDS and DEF equals R26's, and so
do the five layouts of the release run above. A first try that left out the
two partitions' ``-views`` targets laid the top out against the partition's
placement model, since the partition's timing views did not exist yet, and
stopped at the top's placement check (16 unconstrained endpoints); ``make
signoff`` makes each partition's views before its tops.

What was not run
----------------

- The views of each level were written from the sign-off folder that its
  release run had written, on the same layouts as ``make signoff``; the
  views were not signed off again.
- The correlation tables of the five released levels were not made again;
  their layouts and sign-off reports equal R26's.
- The landing checks ran on a clean clone of the main line after the
  release run, not inside the release folder.
