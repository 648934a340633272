R23 Power baseline, scatter and recovery trials
===============================================

This run measures release 1.3's standard-cell power by group, level and
unit, measures how far the figures move between equivalent layouts, and
tries the first steps of the power recovery at 800 MHz. It makes no
release. All power figures come from the own idle-power check
(``scripts/own/idle_power.py``: gate-level simulation of the final netlists
in the locked bench's windows, the timer's power at the typical corner with
the layout flow's parasitics, macros left out), which from this run also
splits each window by group and unit (specification, "Power"). The tables
were written by ``scripts/power_table.py`` from the check's
``power_groups.json`` files. Figures that rest on the typical-only SRAM
views are estimates; the standard-cell figures here do not include the
macros.

Baseline
--------

Release 1.3's layouts (the 800 MHz levels of R18 and the grade of R20,
whose GDS release 1.3 rebuilt byte for byte in R22) measured again with the
breakdown: 39.573 mW full load and 5.013 mW idle at 800 MHz, 44.590 and
6.044 mW at 900 MHz, as release 1.3 recorded. The scatter comes from three
rebuilds of commit ``2235661`` in clean clones, with the placement density
of ``cu_simd`` and ``tattler_cu`` raised from 0.60 by 0.001, 0.002 and 0.003
and everything else unchanged, both grades (the grade's configurations
include the 800 MHz ones), ``NUM_CORES=4``, measured by the same check.

800 MHz, compute unit:

.. list-table::
   :header-rows: 1

   * - Figure (cu), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 9.309
     - 9.182
     - 8.436
     - 8.710
     - 0.747
   * - full load, register clocks
     - 9.444
     - 9.436
     - 9.429
     - 9.438
     - 0.008
   * - full load, register data
     - 5.552
     - 5.553
     - 5.512
     - 5.573
     - 0.062
   * - full load, logic
     - 15.209
     - 15.136
     - 15.288
     - 15.249
     - 0.152
   * - full load, leakage
     - 0.059
     - 0.046
     - 0.055
     - 0.047
     - 0.009
   * - full load, total
     - 39.573
     - 39.353
     - 38.719
     - 39.017
     - 0.634
   * - idle, clock network
     - 3.325
     - 3.149
     - 3.214
     - 3.195
     - 0.064
   * - idle, register clocks
     - 0.601
     - 0.601
     - 0.601
     - 0.601
     - 0.000
   * - idle, register data
     - 0.254
     - 0.254
     - 0.254
     - 0.254
     - 0.000
   * - idle, logic
     - 0.764
     - 0.764
     - 0.684
     - 0.782
     - 0.098
   * - idle, leakage
     - 0.069
     - 0.054
     - 0.064
     - 0.055
     - 0.010
   * - idle, total
     - 5.013
     - 4.822
     - 4.817
     - 4.887
     - 0.070

Hold buffers (cells named by the hold repair): Release 1.3: cu_simd u_simd0 325, tattler_cu top 2444; Rebuild 1: cu_simd u_simd0 293, tattler_cu top 2420; Rebuild 2: cu_simd u_simd0 382, tattler_cu top 2195; Rebuild 3: cu_simd u_simd0 260, tattler_cu top 2357.

800 MHz, the top alone:

.. list-table::
   :header-rows: 1

   * - Figure (top), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 3.070
     - 2.891
     - 2.939
     - 2.883
     - 0.056
   * - full load, register clocks
     - 0.713
     - 0.713
     - 0.713
     - 0.712
     - 0.000
   * - full load, register data
     - 0.297
     - 0.297
     - 0.294
     - 0.297
     - 0.003
   * - full load, logic
     - 0.960
     - 0.963
     - 0.869
     - 0.968
     - 0.098
   * - full load, leakage
     - 0.013
     - 0.013
     - 0.012
     - 0.013
     - 0.000
   * - full load, total
     - 5.053
     - 4.877
     - 4.827
     - 4.872
     - 0.050
   * - idle, clock network
     - 2.861
     - 2.691
     - 2.749
     - 2.686
     - 0.063
   * - idle, register clocks
     - 0.575
     - 0.575
     - 0.575
     - 0.575
     - 0.000
   * - idle, register data
     - 0.248
     - 0.248
     - 0.248
     - 0.247
     - 0.000
   * - idle, logic
     - 0.764
     - 0.764
     - 0.684
     - 0.782
     - 0.098
   * - idle, leakage
     - 0.013
     - 0.013
     - 0.013
     - 0.013
     - 0.000
   * - idle, total
     - 4.461
     - 4.290
     - 4.269
     - 4.303
     - 0.035

800 MHz, the four partitions together:

.. list-table::
   :header-rows: 1

   * - Figure (partitions), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 6.239
     - 6.292
     - 5.497
     - 5.828
     - 0.795
   * - full load, register clocks
     - 8.731
     - 8.723
     - 8.717
     - 8.725
     - 0.008
   * - full load, register data
     - 5.254
     - 5.255
     - 5.218
     - 5.277
     - 0.059
   * - full load, logic
     - 14.249
     - 14.172
     - 14.418
     - 14.281
     - 0.246
   * - full load, leakage
     - 0.046
     - 0.033
     - 0.042
     - 0.034
     - 0.009
   * - full load, total
     - 34.519
     - 34.476
     - 33.892
     - 34.145
     - 0.584
   * - idle, clock network
     - 0.464
     - 0.459
     - 0.465
     - 0.509
     - 0.050
   * - idle, register clocks
     - 0.026
     - 0.026
     - 0.026
     - 0.026
     - 0.000
   * - idle, register data
     - 0.006
     - 0.006
     - 0.006
     - 0.006
     - 0.000
   * - idle, logic
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - idle, leakage
     - 0.056
     - 0.041
     - 0.051
     - 0.042
     - 0.010
   * - idle, total
     - 0.552
     - 0.532
     - 0.548
     - 0.584
     - 0.051

900 MHz, compute unit:

.. list-table::
   :header-rows: 1

   * - Figure (cu), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 9.755
     - 10.035
     - 10.424
     - 10.033
     - 0.391
   * - full load, register clocks
     - 10.662
     - 10.678
     - 10.656
     - 10.669
     - 0.021
   * - full load, register data
     - 6.259
     - 6.336
     - 6.333
     - 6.282
     - 0.054
   * - full load, logic
     - 17.813
     - 17.579
     - 17.487
     - 17.550
     - 0.092
   * - full load, leakage
     - 0.101
     - 0.090
     - 0.078
     - 0.087
     - 0.012
   * - full load, total
     - 44.590
     - 44.718
     - 44.977
     - 44.622
     - 0.355
   * - idle, clock network
     - 3.777
     - 3.419
     - 3.636
     - 3.408
     - 0.228
   * - idle, register clocks
     - 0.675
     - 0.675
     - 0.679
     - 0.677
     - 0.004
   * - idle, register data
     - 0.286
     - 0.286
     - 0.286
     - 0.286
     - 0.000
   * - idle, logic
     - 1.191
     - 0.901
     - 0.867
     - 0.875
     - 0.034
   * - idle, leakage
     - 0.114
     - 0.105
     - 0.092
     - 0.100
     - 0.012
   * - idle, total
     - 6.044
     - 5.385
     - 5.560
     - 5.346
     - 0.214

Hold buffers (cells named by the hold repair): Release 1.3: cu_simd u_simd0 373, tattler_cu top 3461; Rebuild 1: cu_simd u_simd0 364, tattler_cu top 2439; Rebuild 2: cu_simd u_simd0 299, tattler_cu top 3238; Rebuild 3: cu_simd u_simd0 290, tattler_cu top 2304.

The scatter is largest in the partitions' clock network at full load (0.80
mW over the four copies at 800 MHz) and in the top's tree (0.06 mW idle at
800 MHz, 0.23 mW at 900 MHz). Release 1.3's own layouts lie at the high end
of their rebuilds in idle at both grades: 5.013 mW against 4.817 to 4.887 at
800 MHz, and 6.044 against 5.346 to 5.560 at 900 MHz, where the grade top's
hold buffers (3,461 against 2,304 to 3,238) and its tree make the
difference. The register clocks, which the recovery's largest step aims at,
move by 0.01 mW.

Hold buffers are counted as the cells that the layout flow's hold repair
named ``hold`` followed by a number, in the final netlist of each level.
This counts every hold repair of the flow, so the release 1.3 top reads
2,444, against the 2,030 that the hold classes report gives after the tree's
repair alone (R18) and the 1,844 that the tree step's log gives for its
first repair (R20).

By unit, 800 MHz, release 1.3 (a partition's units summed over its four
copies; units under 0.05 mW in both windows left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Full load: register clocks
     - register data
     - logic
     - clock network
     - total
     - Idle: total
   * - cu_simd
     - g_lane.u_lane.u_fma
     - 2.348
     - 2.291
     - 8.683
     - 0.000
     - 13.343
     - 0.026
   * - cu_simd
     - clock network
     - 0.000
     - 0.000
     - 0.000
     - 6.239
     - 6.241
     - 0.468
   * - cu_simd
     - u_collector
     - 1.362
     - 1.083
     - 2.780
     - 0.000
     - 5.233
     - 0.009
   * - tattler_cu
     - clock network
     - 0.000
     - 0.000
     - 0.000
     - 3.070
     - 3.078
     - 2.869
   * - cu_simd
     - g_lane.u_lane.u_int
     - 0.622
     - 0.531
     - 0.944
     - 0.000
     - 2.099
     - 0.003
   * - cu_simd
     - u_load_queue
     - 1.289
     - 0.076
     - 0.001
     - 0.000
     - 1.368
     - 0.003
   * - cu_simd
     - u_bank1
     - 0.473
     - 0.137
     - 0.551
     - 0.000
     - 1.161
     - 0.001
   * - cu_simd
     - u_sequencer
     - 0.763
     - 0.209
     - 0.106
     - 0.000
     - 1.079
     - 0.001
   * - cu_simd
     - u_bank3
     - 0.473
     - 0.179
     - 0.278
     - 0.000
     - 0.930
     - 0.001
   * - tattler_cu
     - u_load
     - 0.049
     - 0.118
     - 0.761
     - 0.000
     - 0.929
     - 0.931
   * - cu_simd
     - u_bank0
     - 0.473
     - 0.176
     - 0.267
     - 0.000
     - 0.917
     - 0.001
   * - cu_simd
     - u_bank2
     - 0.473
     - 0.147
     - 0.119
     - 0.000
     - 0.740
     - 0.002
   * - cu_simd
     - g_lane.u_lane
     - 0.207
     - 0.311
     - 0.189
     - 0.000
     - 0.712
     - 0.006
   * - tattler_cu
     - u_opqueue
     - 0.319
     - 0.088
     - 0.059
     - 0.000
     - 0.467
     - 0.333
   * - cu_simd
     - u_writeback
     - 0.222
     - 0.109
     - 0.029
     - 0.000
     - 0.360
     - 0.000
   * - tattler_cu
     - u_dispatch
     - 0.104
     - 0.027
     - 0.029
     - 0.000
     - 0.160
     - 0.088
   * - tattler_cu
     - g_issue.u_issue
     - 0.110
     - 0.030
     - 0.015
     - 0.000
     - 0.156
     - 0.138
   * - tattler_cu
     - u_clock_control
     - 0.066
     - 0.016
     - 0.000
     - 0.000
     - 0.082
     - 0.017
   * - cu_simd
     - u_bank3.u_half1
     - 0.000
     - 0.000
     - 0.067
     - 0.000
     - 0.067
     - 0.000
   * - cu_simd
     - u_bank3.u_half0
     - 0.000
     - 0.000
     - 0.062
     - 0.000
     - 0.062
     - 0.000
   * - tattler_cu
     - u_completion
     - 0.039
     - 0.011
     - 0.011
     - 0.000
     - 0.061
     - 0.048
   * - cu_simd
     - u_bank0.u_half1
     - 0.000
     - 0.000
     - 0.057
     - 0.000
     - 0.057
     - 0.000
   * - cu_simd
     - u_bank0.u_half0
     - 0.000
     - 0.000
     - 0.057
     - 0.000
     - 0.057
     - 0.000

Findings
--------

- The partitions take 34.5 of the CU's 39.6 mW at full load. Their register
  clocks take 8.7 mW, 0.81 uW for each register whether it loads or not.
  The load queue, the banks, the sequencer and the writeback stage take 4.2
  mW of register clocks against 1.0 mW of register data.
- The top's 842 storage gates each drive one tree buffer, which drives the
  gate's registers. In idle those 816 buffers below gates are quiet (0.000
  mW); the 2.56 mW of the top's idle clock power is the tree above the
  gates, about 250 ``BUFx12f``, with the long wires to gates that placement
  left beside their registers.
- The bench drives ``ld_data`` in both windows, so the top's 2,444 hold
  buffers, most of them on the ``ld_data`` port registers, take 0.51 mW
  and the port buffers 0.24 mW in idle as at full load, not leakage alone.
- In each partition, the six spare flops stood on the ungated branch of the
  clock, and the tree built them a line of twelve ``BUFx12f`` from the
  clock pin to balance them with the gated registers. That line runs in
  idle.

Trials
------

Each trial is a clean copy of the project with one change, laid out from
synthesis to the final database at both levels (the top from the trial's
own partition views) and measured by the same check. Trials A, B and C ran
with ``NUM_CORES=4``, D, E and H with 6, F and G with 8.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and reason
     - Result (800 MHz CU, full load / idle)
     - Kept
   * - A
     - Partition clock gates from synthesis on the load enables of the load
       queue, banks, sequencer, writeback, collectors and integer unit,
       whose register clocks take 4.2 mW against 1.0 mW of data (156 gates
       for 1,220 register bits; the lane results and FMA stages load on
       nearly every workload cycle and keep their multiplexers)
     - 36.227 / 4.749 mW; partition register clocks 8.731 to 5.763 mW,
       partition clock network 6.239 to 7.040 mW (279 tree buffers against
       132); gain 3.35 mW against twice the scatter, 1.27 mW
     - yes
   * - B
     - Tree cells ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` in LVT
       at both levels in place of ``BUFx12f`` alone, so that the builder
       sizes each buffer by its load
     - 39.360 / 5.304 mW; partition tree 5.649 mW (-0.59), top tree 3.486
       mW (+0.42) with 1,846 buffers against 1,096, since smaller leaves
       drive fewer pins; within the scatter, idle worse
     - no
   * - C
     - Top port input registers asked 40 ps early against 20, to meet the
       hold of the ``ld_data`` registers at its cause
     - 39.410 / 4.867 mW; top hold buffers 2,444 to 1,860; top idle logic
       0.764 to 0.566 mW, gain 0.198 mW against twice its scatter, 0.196 mW
     - yes
   * - D
     - A, C and E together, both grades
     - 35.765 / 4.932 mW; 900 MHz 41.863 / 6.199 mW, idle share 14.8%
     - as its parts
   * - E
     - The top's storage gates drawn ahead of the tree to one point of each
       30 um square (842 gates to 18 points, 11.3 um moved on average), so
       that the wire to the registers lies below the gates
     - 39.433 / 4.900 mW; top idle tree 2.686 mW against 2.686 to 2.749
       in the rebuilds: no gain, because the tree's depth above the gates
       (13 levels, 147 to 421 ps of latency) stays
     - no
   * - F
     - A, C, the SRAM tap rule of row P4, and the partition's spare flops
       on the gated clock
     - 35.640 / 4.449 mW; partition idle clock 0.464 to 0.342 mW and
       register clocks 0.026 to 0.006 mW; 900 MHz idle 5.567 mW.
       Sign-off's ``slack``, ``clocks`` and ``electrical`` on the partition:
       pass, setup +55.3 ps, hold +4.5 ps at FF (``lw_data[29]`` to
       ``u_load_queue.port_data_q[29]``), under the +12.9 ps guard
     - yes, with G
   * - G
     - F with the partition's hold repaired to 25 ps against 15
     - 36.250 / 4.694 mW; partition sign-off ``slack``: setup +69.8 ps,
       hold +18.6 ps at FF. The partition's logic rose 0.36 mW with the
       added hold buffers; the top, laid out again from the new
       partition's views with no change of its own, rose 0.25 mW at full
       load and 0.24 mW in idle
     - yes: the main line's flow
   * - H
     - G with the top's storage gates on sets of 4 register bits and more,
       against 8 (1,220 gates for 6,783 bits against 842 for 6,247), since
       596 bits with enables in small sets stood ungated and took 0.48 mW
       of register clocks in idle
     - 36.234 / 4.515 mW; top idle register clocks 0.575 to 0.140 mW,
       top idle clock network 2.798 to 3.122 mW (a leaf above each new
       gate)
     - no: the gain of 0.18 mW is below the 0.24 mW that the top's idle
       power moved between F and G with no change at the top

Power by group of the trials at 800 MHz, compute unit:

.. list-table::
   :header-rows: 1

   * - Figure (cu), mW
     - Release 1.3
     - A
     - B
     - C
     - D
     - E
     - F
     - G
     - H
   * - full load, clock network
     - 9.309
     - 9.791
     - 9.134
     - 9.348
     - 9.474
     - 9.065
     - 9.521
     - 9.674
     - 10.093
   * - full load, register clocks
     - 9.444
     - 6.476
     - 9.434
     - 9.444
     - 6.474
     - 9.436
     - 6.480
     - 6.476
     - 6.074
   * - full load, register data
     - 5.552
     - 5.275
     - 5.524
     - 5.552
     - 5.272
     - 5.630
     - 5.307
     - 5.300
     - 5.232
   * - full load, logic
     - 15.209
     - 14.626
     - 15.213
     - 15.007
     - 14.488
     - 15.252
     - 14.272
     - 14.740
     - 14.772
   * - full load, leakage
     - 0.059
     - 0.059
     - 0.055
     - 0.058
     - 0.056
     - 0.050
     - 0.060
     - 0.059
     - 0.062
   * - full load, total
     - 39.573
     - 36.227
     - 39.360
     - 39.410
     - 35.765
     - 39.433
     - 35.640
     - 36.250
     - 36.234
   * - idle, clock network
     - 3.325
     - 3.017
     - 3.591
     - 3.378
     - 3.292
     - 3.155
     - 2.993
     - 3.141
     - 3.465
   * - idle, register clocks
     - 0.601
     - 0.602
     - 0.602
     - 0.601
     - 0.601
     - 0.601
     - 0.582
     - 0.582
     - 0.146
   * - idle, register data
     - 0.254
     - 0.254
     - 0.254
     - 0.254
     - 0.254
     - 0.254
     - 0.249
     - 0.249
     - 0.142
   * - idle, logic
     - 0.764
     - 0.807
     - 0.793
     - 0.566
     - 0.719
     - 0.832
     - 0.554
     - 0.654
     - 0.690
   * - idle, leakage
     - 0.069
     - 0.069
     - 0.064
     - 0.068
     - 0.066
     - 0.058
     - 0.070
     - 0.068
     - 0.072
   * - idle, total
     - 5.013
     - 4.749
     - 5.304
     - 4.867
     - 4.932
     - 4.900
     - 4.449
     - 4.694
     - 4.515

Hold buffers (cells named by the hold repair): Release 1.3: cu_simd u_simd0 325, tattler_cu top 2444; A: cu_simd u_simd0 533, tattler_cu top 2329; B: cu_simd u_simd0 374, tattler_cu top 2737; C: cu_simd u_simd0 325, tattler_cu top 1860; D: cu_simd u_simd0 493, tattler_cu top 2253; E: cu_simd u_simd0 279, tattler_cu top 2462; F: cu_simd u_simd0 424, tattler_cu top 1827; G: cu_simd u_simd0 1716, tattler_cu top 2084; H: cu_simd u_simd0 1716, tattler_cu top 2548.

The top alone:

.. list-table::
   :header-rows: 1

   * - Figure (top), mW
     - Release 1.3
     - A
     - B
     - C
     - D
     - E
     - F
     - G
     - H
   * - full load, clock network
     - 3.070
     - 2.751
     - 3.486
     - 3.109
     - 3.009
     - 2.879
     - 2.843
     - 2.996
     - 3.414
   * - full load, register clocks
     - 0.713
     - 0.713
     - 0.714
     - 0.713
     - 0.712
     - 0.712
     - 0.713
     - 0.713
     - 0.311
   * - full load, register data
     - 0.297
     - 0.294
     - 0.297
     - 0.298
     - 0.294
     - 0.297
     - 0.295
     - 0.295
     - 0.227
   * - full load, logic
     - 0.960
     - 1.005
     - 0.985
     - 0.759
     - 0.915
     - 1.026
     - 0.753
     - 0.857
     - 0.889
   * - full load, leakage
     - 0.013
     - 0.012
     - 0.011
     - 0.012
     - 0.012
     - 0.013
     - 0.014
     - 0.012
     - 0.015
   * - full load, total
     - 5.053
     - 4.775
     - 5.492
     - 4.891
     - 4.943
     - 4.928
     - 4.618
     - 4.873
     - 4.857
   * - idle, clock network
     - 2.861
     - 2.562
     - 3.319
     - 2.914
     - 2.815
     - 2.686
     - 2.651
     - 2.798
     - 3.122
   * - idle, register clocks
     - 0.575
     - 0.576
     - 0.576
     - 0.575
     - 0.575
     - 0.575
     - 0.576
     - 0.575
     - 0.140
   * - idle, register data
     - 0.248
     - 0.248
     - 0.248
     - 0.248
     - 0.248
     - 0.248
     - 0.248
     - 0.248
     - 0.141
   * - idle, logic
     - 0.764
     - 0.807
     - 0.793
     - 0.566
     - 0.719
     - 0.832
     - 0.554
     - 0.654
     - 0.690
   * - idle, leakage
     - 0.013
     - 0.012
     - 0.011
     - 0.013
     - 0.012
     - 0.013
     - 0.014
     - 0.012
     - 0.016
   * - idle, total
     - 4.461
     - 4.205
     - 4.947
     - 4.315
     - 4.368
     - 4.353
     - 4.043
     - 4.287
     - 4.108

Post-tree worst paths by class
------------------------------

``make stage-paths-LEVEL STAGE=4_cts`` on release 1.3 (R18) and on trials A
to F gives these worst setup and hold slacks (ps) with placement
parasitics. Release 1.3 and trial F:

.. list-table::
   :header-rows: 1

   * - Level, class
     - Release 1.3 setup / hold
     - Trial F setup / hold
   * - ``cu_simd`` FMA stage 1
     - +36.2 / +41.3
     - +42.5 / +37.9
   * - ``cu_simd`` FMA stage 2
     - +90.1 / +27.6
     - +48.6 / +19.4
   * - ``cu_simd`` FMA stage 3
     - +139.9 / +20.8
     - +127.6 / +18.4
   * - ``cu_simd`` FMA stage 4
     - +171.5 / +15.6
     - +164.7 / +15.7
   * - ``cu_simd`` register file read
     - +666.6 / +189.6
     - +736.6 / +183.5
   * - ``cu_simd`` port inputs
     - +268.8 / +15.1
     - +255.1 / +11.8
   * - ``cu_simd`` port outputs
     - +219.9 / +45.7
     - +252.0 / +50.8
   * - ``tattler_cu`` ``srst_n`` inputs
     - +114.0 / +37.3
     - +74.8 / +19.4
   * - ``tattler_cu`` other inputs
     - +154.3 / +22.5
     - +107.4 / +13.3
   * - ``tattler_cu`` outputs
     - +232.3 / +44.8
     - +199.5 / +45.8
   * - ``tattler_cu`` issue
     - +159.8 / +29.4
     - +156.7 / +28.8
   * - ``tattler_cu`` load return
     - +114.0 / +22.5
     - +198.5 / +13.4
   * - ``tattler_cu`` store path
     - +138.7 / +17.0
     - +118.0 / +21.8
   * - ``tattler_cu`` into partitions
     - +197.2 / +55.8
     - +72.8 / +52.2
   * - ``tattler_cu`` from partitions
     - +363.9 / +33.8
     - +363.9 / +27.0

Trials A, D and E read the partition's FMA stage 3 class at +39.0, +53.3
and +120.2 ps. Trial E, which changes only the place of the top's gates,
moves the top's ``srst_n_inputs`` class from +114.0 to +22.0 ps. The plan's rule that no class be worse than release 1.3's post-tree figure
is therefore not met by trials A, D, E and F, and the classes move as far
between layouts that differ only in placement as between trials. The guards at
sign-off decide: trial G's partition meets both.

Main line
---------

First layout
~~~~~~~~~~~~

The flow of trial G was committed and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=10 SIGNOFF_RECORD=1`` run in the project's build; the first
attempt without ``SIGNOFF_RECORD`` stopped at ``cu_simd`` on the ``record``
check, whose figures the change moves (cell area, power, synthesized cells,
timed endpoints, wire length), and the recording run renewed
``runs/signoff.csv``. The layouts equal trial G's (the same own-check
figures to the microwatt).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF
     - Release 1.3
   * - ``cu_simd``
     - SIGNOFF PASS, 28 passed
     - +69.8 / +18.6 ps
     - +50.6 / +12.9 ps
   * - ``tattler_cu``
     - SIGNOFF PASS, 29 passed
     - +117.3 / +13.56 ps
     - +159.1 / +13.65 ps

Own checks 7 of 7: flat timing +69.8 ps setup and +13.6 ps hold; SLVT
3.0%, 0.0% and 2.1% of the CU; idle 4.694 mW against 36.250 mW (12.9%);
partition utilization 51.6% at the frozen outline; IR sums 0.87% VDD and
1.00% VSS; spares unchanged and no shape past the die at both levels. Hold
buffers by the repair's names: 1,716 in each partition (325 in release
1.3), 2,084 at the top (2,444). The top's hold of +13.56 ps lies 0.09 ps
under release 1.3's +13.65 ps, so the hold guard is missed there by that
much, and the idle share rose from 12.7% to 12.9%. The ECO stage made the
ECO level again on the new top in metal alone (22 nets, worst hold 10.0 ps
at the fast corner by the stage's own timing).

The slot check written after this run (``scripts/slot.py``, with
references from release 1.3's routed DEFs) found 237 of the partition's
238 signal pins moved: the 800 MHz partition took its pins from the pin
placer, which follows the placement, while the 900 MHz partition already
kept release 1.2's places. The top, its ECO level and the grade's levels
passed the check on trial F's layouts. Sign-off passes such a partition,
since the top is laid out from its abstract, but the slot is not that of
release 1.3. The partition now keeps release 1.2's pin places, as the
grade's does, and ``make signoff`` checks the slot of every level. This
first layout's ECO level was being signed off when the run was stopped for
the second.

Second layout, with the partition's pins kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=1`` again, from
the commit that keeps the partition's pins (``e1ae9fd``). The session
stopped while the ECO level was being made, so the ECO level and the 900
MHz grade were not signed off on this layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF
     - Guard
   * - ``cu_simd``
     - SIGNOFF PASS, 28 passed; slot equal to release 1.3's
     - +49.8 / +17.4 ps
     - met (+20 / +12.9 ps)
   * - ``tattler_cu``
     - SIGNOFF PASS, 29 passed; slot equal to release 1.3's
     - +131.1 / +4.5 ps (``scan_in[18]`` to
       ``g_issue[1].u_issue.pending[13]`` SI, both modes)
     - hold missed (+13.6 ps)

Own checks 7 of 7: flat timing +49.8 ps setup and +4.8 ps hold; SLVT 2.9%,
0.0% and 2.1% of the CU; idle 4.573 mW against 36.273 mW (12.6%); partition
utilization 51.7%; IR sums 0.89% VDD and 1.01% VSS; spares unchanged and no
shape past the die at both levels. Hold buffers: 1,613 in each partition,
1,809 at the top.

.. list-table::
   :header-rows: 1

   * - 800 MHz CU, mW
     - Release 1.3
     - Main line
   * - full load: clock network / register clocks / register data / logic / leakage
     - 9.309 / 9.444 / 5.552 / 15.209 / 0.059
     - 9.721 / 6.474 / 5.200 / 14.819 / 0.058
   * - full load, total
     - 39.573
     - 36.273
   * - idle: clock network / register clocks / register data / logic / leakage
     - 3.325 / 0.601 / 0.254 / 0.764 / 0.069
     - 3.077 / 0.581 / 0.249 / 0.599 / 0.067
   * - idle, total
     - 5.013 (12.7%)
     - 4.573 (12.6%)

Hold at its cause: trials I, J and K
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second layout's top missed its hold guard at ``scan_in[18]`` to
``g_issue[1].u_issue.pending[13]`` SI (+4.5 ps at FF). The flow's own timer
on the routed database with the extracted parasitics reads that path at
+5.6 ps, and with the global-route estimates at +22.7 ps. The estimates
give the long wire from the west edge more delay than the extraction does
(data path 70.0 ps against 47.6 ps), so the hold repair after global
routing took the path as 15 ps clear. The partition's 10 ps gap at the
load-queue port registers, which trial G had covered with a 25 ps margin,
has the same cause.

The fix repairs hold once more after detailed routing, on the extracted
wires, padding only the ends under 16 ps, and routes the new cells. On the
second layout's routed top a first try that also padded ends which met the
margin narrowly took 914 buffers and 1,097 resized cells; padding only the
ends under the margin took 52 buffers to bring the worst hold from +4.3 to
+16.1 ps. The partition's margin before routing went back to 15 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and reason
     - Result (800 MHz CU, full load / idle)
     - Kept
   * - I
     - Partition hold margin 15 ps before routing, and hold repaired to 16
       ps on the extracted wires after detailed routing at both levels
     - 35.722 / 4.365 mW (12.2%); hold buffers 377 per partition (291
       after the tree, 56 after global routing, 30 after detailed
       routing) against 1,613, and 1,837 at the top. Sign-off's ``slack``,
       ``clocks`` and ``electrical``: partition +55.1 / +15.2 ps, top +59.0
       / +15.0 ps, both guards met
     - yes: the main line's flow
   * - J
     - I, with the repairs after the tree and after global routing also
       padding only the ends under the margin
     - 36.410 / 5.058 mW; partition hold buffers 357, top 1,828. The top's
       tree took 1,162 buffers against trial I's 958 with partition views
       that differ by under 0.5 ps, so the top's idle clock network rose
       0.70 mW
     - no: no hold buffers saved
   * - K
     - I, with the partition's logic sized down and set to a higher
       threshold where setup slack exceeded 60 ps after the tree (the
       plan's sizing and Vt step; 2,475 cells changed, 2,075 of them in
       threshold)
     - 35.947 / 4.585 mW; partition logic 13.691 mW against 13.682 mW, top
       tree 1,017 buffers. The partition's logic is 92% RVT already, the
       highest threshold in the flow, so the step gains nothing
     - no
   * - none
     - Top tree buffers over the layouts of this run
     - 958 (I), 985 (second layout), 1,017 (K), 1,101 (release 1.3),
       1,162 (J); each 100 buffers are about 0.3 mW in idle
     - finding

Trial I's post-tree worst paths by class (ps, setup / hold): partition FMA
stages 1 to 4 +37.9 / +42.9, +68.1 / +20.8, +55.4 / +21.5, +180.0 / +15.4,
port inputs +245.6 / +16.0, port outputs +248.8 / +52.6; top ``srst_n``
inputs +126.4 / +55.8, other inputs +77.6 / +17.6, issue +51.8 / +28.1,
load return +126.4 / +16.6, store path +77.6 / +19.4, into partitions +88.6
/ +63.5, from partitions +282.9 / +41.2. The top's other inputs, issue,
store path and into partitions classes are worse than release 1.3's
post-tree figures, as in trials A to H.

All three trials ran with six threads from the main line's synthesis.

What was not run
----------------

The trials were judged at the routed layout with the own check and, for F
and G, with sign-off's timing checks alone. The main line's two layouts
were signed off at the 800 MHz levels only; the ECO level was made in metal
alone on the first layout's top (22 nets, by the stage's own timing) but
not signed off, and no layout of the 900 MHz grade from the main line was
signed off. No trial was repeated with a placement change, so the kept
steps' gains rest on one layout each against the scatter above. The slot check against release
1.3's pins and outlines, the Vt and sizing step and RTL clock gating were
not made.
