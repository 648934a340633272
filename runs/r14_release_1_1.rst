R14 release 1.1
===============

A clean checkout of commit ``f64ec1e`` in a folder beside the project, with
its own empty build folder, ran ``make signoff NUM_CORES=6 SIGNOFF_JOBS=12``
(six threads a layout tool, sign-off with ``-j 12``), then ``signoff run
signoff/NAME.toml --release -j 12`` at ``cu_simd``, ``tattler_cu`` and
``tattler_cu_eco1``, then ``make views NUM_CORES=6``. The views of the three
levels were written by the same make rules while the release runs went on,
as soon as each level's sign-off had passed, so the last ``make views`` found
them up to date. The whole run took 86 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed), ``tattler_cu`` (30 passed) and
       ``tattler_cu_eco1`` (31 passed), own checks 7 of 7 on the released
       top and 7 of 7 on the ECO'd top
     - 51.2 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - 5.3 min
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - 15.6 min
   * - ``--release`` ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - 14.1 min
   * - ``make views``
     - three levels complete
     - written alongside

Layouts
-------

The partition's and the released top's DEF and GDS equal those of R12 byte
for byte, so release 1.1 carries release 1.0.1 unchanged. The ECO'd top's
GDS equals the one of R13 byte for byte. Its DEF differs from R13's only in
the order in which one new net (``eco1_net0``) lists its two loads, which
changes no connection.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cu_simd.gds``
     - ``c67c1094cc988ee8f5bbe876da58bf2b58cd5a2b8ce00f62d2ba830dba5cae8b``
   * - ``tattler_cu.gds``
     - ``e604e96db66689f4bb0ddc54f5b91abb9051bb99075f7fc89baf9bc26d3561bc``
   * - ``tattler_cu_eco1.gds``
     - ``d152f115b227a154d426656d67bb1f5228923fa66abce71cbd294e23663cde50``
   * - ``tattler_cu_eco1.def``
     - ``449dfbbafd34ffb6bee3a5293e87bd81a64d6bf87dbdad7e1db59aba5c7a0440``

The ECO'd top's figures are those of R13: setup +212.1 ps, hold +12.8 ps,
``bench_wake_op_cycles`` 24 against 26 for release 1.0.1, 8,000 FMAs per
kcycle, ``cells_added`` 4, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 15.

Views
-----

The views of ``cu_simd`` and ``tattler_cu`` hold the same files as in R12.
The ECO'd top's folder holds the same kinds of file, named after its level.

.. list-table:: Files of ``build/views/tattler_cu_eco1``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 4,165
   * - ``tattler_cu_eco1.def``
     - 40,679,433
   * - ``tattler_cu_eco1.gds``
     - 71,238,820
   * - ``tattler_cu_eco1.lef``
     - 200,647
   * - ``tattler_cu_eco1.odb``
     - 83,282,280
   * - ``tattler_cu_eco1.v``
     - 3,507,700
   * - ``tattler_cu_eco1_FF.spef``
     - 49,716,892
   * - ``tattler_cu_eco1_SS.spef``
     - 49,716,892
   * - ``tattler_cu_eco1_TT.spef``
     - 49,716,892
   * - ``tattler_cu_eco1_fast.lib``
     - 3,378,072
   * - ``tattler_cu_eco1_func.sdc``
     - 535,765
   * - ``tattler_cu_eco1_func_FF_hold.rpt``
     - 122,612
   * - ``tattler_cu_eco1_func_SS_setup.rpt``
     - 143,600
   * - ``tattler_cu_eco1_ir.txt``
     - 1,043
   * - ``tattler_cu_eco1_pg.v``
     - 8,735,606
   * - ``tattler_cu_eco1_shift.sdc``
     - 553,156
   * - ``tattler_cu_eco1_shift_FF_hold.rpt``
     - 126,936
   * - ``tattler_cu_eco1_shift_SS_setup.rpt``
     - 119,137
   * - ``tattler_cu_eco1_slow.lib``
     - 3,377,585
   * - ``tattler_cu_eco1_timing.txt``
     - 1,186
   * - ``tattler_cu_eco1_typical.lib``
     - 3,409,841

Worst paths
-----------

``scripts/worst_paths.py`` read these from the ECO'd top's sign-off reports
of this run (``build/signoff/tattler_cu_eco1``). They are the released top's
paths of R12, because the change's own paths keep 381 ps of setup and 114 ps
of hold slack (R13).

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
     - ``u_opqueue.head_op[438]$_DFFE_PP_``
     - ``g_issue[1].u_issue.cand_alloc$_SDFFE_PP0P_``
     - 217.7
     - register to register, into g_issue[1].u_issue: 20 gates 800 ps, clock-to-Q 126 ps, capture clock 54 ps early
   * - func
     - hold FF
     - ``u_store.tail[357]$_DFFE_PP_``
     - ``u_store.head[461]$_SDFFE_PP0P_``
     - 12.8
     - scan path: data path 38 ps with no cell between the flops, capture clock 37 ps late
   * - func
     - hold FF
     - ``ld_vgpr[1]``
     - ``u_load.row_vgpr[1]$_DFFE_PP_``
     - 12.9
     - port input budget: input delay 0 ps, data path 46 ps through 1 cell, capture clock 24 ps late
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
     - ``u_store.tail[357]$_DFFE_PP_``
     - ``u_store.head[461]$_SDFFE_PP0P_``
     - 12.8
     - scan shift: data path 38 ps with no cell between the flops, capture clock 37 ps late
   * - shift
     - hold FF
     - ``ld_vgpr[1]``
     - ``u_load.row_vgpr[1]$_DFFE_PP_``
     - 12.9
     - port input budget: input delay 0 ps, data path 46 ps through 1 cell, capture clock 24 ps late
   * - shift
     - hold FF
     - ``u_opqueue.head_op[570]$_DFFE_PP_``
     - ``u_opqueue.head_op[714]$_DFFE_PP_``
     - 13.2
     - scan shift: data path 40 ps with no cell between the flops, capture clock 36 ps late

Not checked
-----------

The views were written while the release runs were going on, from the
reports of ``make signoff``, not from the release runs' own folders. The
ECO's DEF was compared with R13's by lines, not read by a tool.
