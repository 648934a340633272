R20 900 MHz grade, first layout and sign-off
============================================

The 900 MHz grade was built as two new levels, ``cu_simd_900`` and
``tattler_cu_900``, from one copy of the RTL and bench under
``build/grade_900/source`` with both ECO 1 patches applied and no patch of
its own. The flow, the constraint files and the spare plans are those of the
800 MHz levels, read with ``SCLK_FUNC_PERIOD=1110``. Everything ran in the
project's build with ``NUM_CORES=4`` for the layout and ``-j 8`` for
sign-off, with the 800 MHz levels of R18 beside it.

The plan's first step, synthesis against 1.110 ns, was enough. Synthesis
estimated the partition met with 5 ps to spare (14,952 cells) and the top
7 ps short on the ``refrst_n`` synchronizer input (21,154 cells), which the
layout's repair closed. Both levels then passed the whole sign-off at their
first layout, so no Vt, sizing, placement, clock-advance or RTL step of the
plan was made, and ``eco/`` holds no grade patch.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the levels as described, with the pin placer's pins
     - partition setup +25.3 ps and hold +11.6 ps at sign-off, but
       ``frozen`` failed on ``pins`` (237 changes) and ``pin_order`` (230
       changes) against the 800 MHz partition, since the placer follows the
       new placement
   * - 2
     - the signal pins set after the pin placer from the 800 MHz grade's
       pin lists
     - the pins were set but not kept, because the flow writes the stage's
       database before that hook runs; found by comparing the final DEF's
       pins, not signed off
   * - 3
     - the hook writes the stage's database again, and the top's horizontal
       straps keep their places on the die (R18)
     - SIGNOFF PASS at both levels, ``frozen`` 4 of 4 at both

First layout by path class
--------------------------

``make stage-paths-LEVEL STAGE=3_place`` times the placed level with ideal
clocks and placement parasitics, and ``STAGE=4_cts`` the level after the
tree and its repair, with the SDC read again at the tree's mean arrival and
propagated clocks. Setup is at SS and hold at FF.

.. list-table:: ``cu_simd_900`` (ps)
   :header-rows: 1

   * - Class
     - Setup, placed
     - Setup, after the tree
     - Hold, after the tree
     - Worst setup path after the tree
   * - FMA stage 1 (multiply)
     - +45.4
     - +9.6
     - +37.9
     - ``u_collector.operand_b[56]`` to ``u_fma.s1_sum[22]``
   * - FMA stage 2 (align and add)
     - +57.7
     - +9.5
     - +21.8
     - ``u_fma.s1_addend[9]`` to ``u_fma.s2_magnitude[5]``
   * - FMA stage 3 (normalize)
     - +145.4
     - +132.3
     - +22.5
     - ``u_fma.s2_magnitude[5]`` to ``u_fma.s3_exp[9]``
   * - FMA stage 4 (round)
     - +168.5
     - +162.8
     - +15.9
     - ``u_fma.s3_normalized[51]`` to ``u_lane.result[22]``
   * - Register-file read
     - +474.2
     - +532.4
     - +188.6
     - ``u_bank3.u_half1.u_macro`` to ``u_collector.operand_b[53]``
   * - Port inputs
     - +157.4
     - +120.4
     - +14.6
     - ``iss_valid`` to ``u_sequencer.port_valid_q``
   * - Port outputs
     - +172.3
     - +144.1
     - +43.8
     - ``u_writeback.ret_valid`` to ``ret_valid``

.. list-table:: ``tattler_cu_900`` (ps)
   :header-rows: 1

   * - Class
     - Setup, placed
     - Setup, after the tree
     - Hold, after the tree
     - Worst setup path after the tree
   * - ``srst_n`` inputs
     - +106.7
     - +70.5
     - +20.6
     - ``srst_n`` to a clock gate's enable (``u_load.credit_due[4]`` at
       placement)
   * - Other inputs
     - +127.0
     - +63.6
     - +13.9
     - ``st_ready`` to a clock gate's enable
   * - Outputs
     - +118.8
     - +76.2
     - +34.9
     - ``u_store.head[521]`` to ``st_addr[9]``
   * - Issue
     - +71.0
     - +32.9
     - +31.4
     - ``u_opqueue.head_op[566]`` to ``g_issue[2].u_issue.cand_fault``
   * - Load return
     - +106.7
     - +71.9
     - +14.9
     - ``srst_n`` to ``u_load.credit_due[4]``
   * - Store path
     - +124.2
     - +77.5
     - +17.5
     - ``srst_n`` to ``u_store.head[279]``
   * - Into the partitions
     - +240.5
     - +105.4
     - +41.7
     - ``u_load.drain_row[2]`` to ``u_simd0``
   * - From the partitions
     - +240.2
     - +203.3
     - +21.2
     - ``u_simd3`` to ``u_load.drain_valid``

The partition's FMA stages 1 and 2 lost about 36 and 48 ps from placement
to the tree, which is the early capture clock that review row G2 gives, and
kept +9.5 ps with placement parasitics. With extracted parasitics sign-off
reads +41.4 ps on the same stage. The plan's estimate of about -89 ps on
``s1_sticky`` took the 800 MHz netlist at 1.110 ns. Synthesis against the
new period built that cone with 892 SLVT and 2,614 LVT cells in the
partition, where the 800 MHz partition has 580 and 1,356. The ``srst_n``
paths, which the plan put at -29 and -15 ps, read +70.5 ps after the tree in
the top, for the same reason.

Sign-off
--------

``signoff run signoff/cu_simd_900.toml --record`` gave SIGNOFF PASS (29
passed), and ``signoff run signoff/tattler_cu_900.toml --record`` gave
SIGNOFF PASS (30 passed, ``levels`` with the grade partition's run). The
``frozen`` check held ports, pins, pin order and outline of both levels to
the 800 MHz levels of R18. The port budget of ``srst_n`` is 560 ps in the
grade's locked limits, and ``sdc`` passed on it. The timer warns that
``sclk`` at 1.11 ns and ``refclk`` at 10 ns share no period (STA-1010); the
crossing between them is the synchronizer's, bounded at 1,110 ps by
``set_max_delay``, and ``crossings``, ``exceptions`` and ``constrained``
passed. The own checks passed 7 of 7 on the grade (``make
own-checks-grade_900``).

.. list-table:: Each grade level against its 800 MHz level (R18)
   :header-rows: 1

   * - Figure
     - ``cu_simd``
     - ``cu_simd_900``
     - ``tattler_cu``
     - ``tattler_cu_900``
   * - Period
     - 1.25 ns
     - 1.110 ns
     - 1.25 ns
     - 1.110 ns
   * - Setup at SS, func / shift
     - +50.6 / +8,800.6 ps
     - +41.4 / +8,931.4 ps
     - +159.1 / +5,608.0 ps
     - +37.0 / +5,657.7 ps
   * - Hold at FF, func / shift
     - +12.9 / +12.9 ps
     - +9.7 / +9.7 ps
     - +13.6 / +13.6 ps
     - +13.7 / +13.7 ps
   * - Worst setup path
     - FMA stage 1, ``operand_a`` to ``s1_sticky``
     - FMA stage 1, ``operand_b[56]`` to ``s1_sum[30]``
     - op queue head to ``cand_take``
     - op queue head to ``cand_fault``
   * - Worst hold path
     - port input register
     - ``iss_op[26]`` to its port register
     - shift path between adjacent flops
     - shift path between adjacent flops
   * - Cells in RVT / LVT / SLVT
     - 88.1 / 8.3 / 3.6%
     - 78.9 / 15.7 / 5.4%
     - 95.6 / 4.3 / 0.0%
     - 90.3 / 5.5 / 4.3%
   * - Hold buffers after the tree
     - 294
     - 343
     - 1,844
     - 2,297
   * - Placed cells
     - 16,318
     - 16,613
     - 28,763
     - 29,795
   * - Spare and tie cells
     - 202
     - 202
     - 511
     - 511
   * - Cell area
     - 2,438.6 um2
     - 2,449.8 um2
     - 4,955.8 um2
     - 5,001.5 um2
   * - Utilization of the core (floorplan figures)
     - 52.3%
     - 52.3% (53.0% allowed)
     -
     -
   * - Workload power (estimate), of which leakage
     - 26.84 mW, 1.043 mW
     - 30.03 mW, 1.048 mW
     - 125.89 mW, 0.528 mW
     - 141.25 mW, 0.548 mW
   * - IR drop VDD / VSS (estimate)
     - 0.43 / 0.53%
     - 0.60 / 0.61%
     - 0.43 / 0.56%
     - 0.63 / 0.63%
   * - Wire length
     - 116,044 um
     - 114,995 um
     - 311,629 um
     - 314,108 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

.. list-table:: Own checks of the grade
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - every chain shifts its length, 4 partition chains of 672 and 28 top
       chains of 35 to 672 flops, one load 6.72 us at 100 MHz
   * - Four-state
     - no unknown control output in 949 ``sclk`` and 118 ``refclk`` cycles
       after reset
   * - Flat timing
     - +37.0 ps setup, +13.7 ps hold across the hierarchy
   * - SLVT share
     - 5.4% partition, 4.3% top, 5.0% of the CU (at most 32% each)
   * - Idle power at 1.110 ns
     - 6.044 of 44.590 mW, 13.6% (at most 15%), against 12.7% at 800 MHz
   * - Floorplan figures
     - utilization 52.3% (at most 53.0%), aspect 1.13, channels 11.04 um,
       no shape past the die at either level
   * - IR sum
     - VDD 0.60 + 0.63 = 1.23%, VSS 0.61 + 0.63 = 1.23% (at most 2.5%)

The Vt plan's cost is the SLVT and LVT that synthesis and repair chose
against 1.110 ns: 312 more SLVT cells in each partition and 1,257 at the
top, for 6 uW more leakage in a partition and 20 uW at the top at the
typical corner. The idle share rises from 12.7% to 13.6%, because idle power
grew 1.21 times and workload power 1.13 times, against the clock's 1.126.
Where the extra idle power goes was not examined. It leaves 1.4 points to
the limit.

.. figure:: ../doc/img/cu_simd_900_routed.png

   Routed ``cu_simd_900``, with each unit's registers and the spare groups in
   colour

.. figure:: ../doc/img/tattler_cu_900_routed.png

   Routed ``tattler_cu_900``, drawn as the 800 MHz top


Views
-----

``make views`` wrote the grade's hand-off views in the project's build,
after the sign-off above. Timed from the hand-off files alone, the top's
worst slacks of ``func`` lie within 0.3 ps of sign-off's at every corner, and
those of ``shift`` read up to 4.1 ps more hold slack, as the views' README
says (``scan_en`` held at 1).

.. list-table:: Files of ``build/views/cu_simd_900``
   :header-rows: 1

   * - File
     - Bytes
   * - ``README.txt``
     - 3,807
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
     - 4,160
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

Not done here: the release run of the five levels from a clean checkout
(release 1.3). R21 built the grade again from a clean checkout with
``NUM_CORES=8``.
