Run records
===========

Each row is one run that decided something. Timing is setup at the slow
corner with OCV derates and 38 ps uncertainty, hold at the fast corner, both
with ideal clocks before the clock tree. Area is the standard-cell and macro
area of the level. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - ``cu_simd``
     - synthesis
     - +1 (estimate)
     - 0
     -
     -
     -
     - 4,833
     - `R01 first synthesis <r01_first_synthesis.rst>`_
   * - R02
     - ``tattler_cu``
     - placement
     - -189
     - -391
     - +3.6
     - 3 edges (trial)
     -
     - 4,162 of own cells
     - `R02 reset port paths <r02_reset_port_paths.rst>`_
   * - R03
     - ``cu_simd``
     - placement
     - +128
     - 0
     - +10
     -
     -
     - 5,335
     - `R03 partition placement <r03_partition_placement.rst>`_
   * - R04
     - ``tattler_cu``
     - placement
     - +109
     - 0
     - +5.1
     -
     -
     - 27,821 with partitions
     - `R04 top placement <r04_top_placement.rst>`_
   * - R05
     - ``cu_simd``
     - sign-off
     - +53.4
     - 0
     - +10.2
     - 0
     - 0
     - 2,411.7 of cells, 53.0%
     - `R05 partition sign-off <r05_partition_signoff.rst>`_
   * - R06
     - ``tattler_cu``
     - sign-off
     - +138
     - 0
     - +10.8
     - 0
     - 0
     - 4,770.5 of own cells
     - `R06 top sign-off <r06_top_signoff.rst>`_
   * - R07
     - ``tattler_cu``
     - sign-off, SIGNOFF PASS
     - +167
     - 0
     - +7.8
     - 0
     - 0
     - 4,921.1 of own cells
     - `R07 both levels signed off <r07_top_signoff_pass.rst>`_
   * - R08
     - both
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +53.4 / +175.7
     - 0
     - +10.2 / +10.8
     - 0
     - 0
     - as R05 and R07
     - `R08 clean sign-off <r08_clean_signoff.rst>`_

   * - R09
     - ``cu_simd``
     - analysis of R08's layout
     - +53.4
     - 0
     - +10.2
     - 0
     - 0
     - as R08
     - `R09 partition hold buffers <r09_partition_hold_buffers.rst>`_
   * - R10
     - ``tattler_cu`` (``cu_simd`` signed off again)
     - sign-off, SIGNOFF PASS
     - +212.1
     - 0
     - +12.8
     - 0
     - 0
     - 4,927.5 of own cells
     - `R10 top closure <r10_top_closure.rst>`_
   * - R11
     - both, release 1.0
     - release bars, SIGNOFF PASS; views stopped at the top
     - +212.1
     - 0
     - +12.8
     - 0
     - 0
     - as R10
     - `R11 release 1.0 <r11_release.rst>`_
   * - R12
     - both, release 1.0.1
     - release bars, SIGNOFF PASS; views complete
     - +212.1
     - 0
     - +12.8
     - 0
     - 0
     - as R10
     - `R12 release 1.0.1 <r12_release_1_0_1.rst>`_
   * - R13
     - ``tattler_cu_eco1``
     - ECO, sign-off, SIGNOFF PASS
     - +212.1
     - 0
     - +12.8
     - 0
     - 0
     - 4,927.8 of own cells
     - `R13 ECO 1 wake latency <r13_eco1_wake_latency.rst>`_
   * - R14
     - all three, release 1.1
     - release bars, SIGNOFF PASS; views complete
     - +212.1
     - 0
     - +12.8
     - 0
     - 0
     - as R12 and R13
     - `R14 release 1.1 <r14_release_1_1.rst>`_
   * - R15
     - both, spare cells
     - SIGNOFF PASS at both levels, own checks 7 of 7
     - +111.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,438.62 and 4,892.13
     - `R15 spare cells in both levels <r15_spare_cells.rst>`_
   * - R16
     - ``tattler_cu_eco1``, metal-only ECO
     - SIGNOFF PASS, nothing added, moved or resized, base layers frozen
     - +111.7
     - 0
     - +13.5
     - 0
     - 0
     - as R15
     - `R16 ECO 1 in metal alone <r16_eco1_metal_only.rst>`_
   * - R17
     - all three, release 1.2
     - release bars, SIGNOFF PASS; views complete
     - +111.4
     - 0
     - +12.9
     - 0
     - 0
     - as R15 and R16
     - `R17 release 1.2 <r17_release_1_2.rst>`_
   * - R18
     - ``tattler_cu`` and ``tattler_cu_eco1``, rows inside the die
     - SIGNOFF PASS at both, no shape past the die, release 1.2's pins
     - +159.1
     - 0
     - +13.6
     - 0
     - 0
     - 4,956 cells, 47,773 macros
     - `R18 shapes inside the die <r18_shapes_inside_die.rst>`_
   * - R19
     - all three, release 1.2.1
     - release bars, SIGNOFF PASS; views complete
     - +159.1
     - 0
     - +13.6
     - 0
     - 0
     - as R18
     - `R19 release 1.2.1 <r19_release_1_2_1.rst>`_
   * - R20
     - ``cu_simd_900`` and ``tattler_cu_900``, first layout
     - SIGNOFF PASS at both, own checks 7 of 7
     - +41.4 partition, +37.0 top
     - 0
     - +9.7 partition, +13.7 top
     - 0
     - 0
     - 2,450 and 5,002 cells
     - `R20 900 MHz grade <r20_grade_900_first_pass.rst>`_
   * - R21
     - ``cu_simd_900`` and ``tattler_cu_900``, clean checkout at eight threads
     - SIGNOFF PASS at both, own checks 7 of 7, GDS equal to R20
     - as R20
     - 0
     - as R20
     - 0
     - 0
     - as R20
     - `R21 900 MHz grade rebuilt <r21_grade_900_clean_rebuild.rst>`_
   * - R22
     - all five, release 1.3
     - release bars, SIGNOFF PASS; views complete
     - as R19 and R20
     - 0
     - as R19 and R20
     - 0
     - 0
     - as R19 and R20
     - `R22 release 1.3 <r22_release_1_3.rst>`_
   * - R23
     - all four layout levels, power trials
     - routed, own power check; sign-off timing checks on trials F and G
     - partition +69.8 (trial G, routed, SS)
     - 0
     - partition +18.6 (trial G, routed, FF)
     -
     -
     -
     - `R23 power recovery trials <r23_power_recovery_trials.rst>`_
   * - R24
     - all five, release 1.4
     - release bars, SIGNOFF PASS; views complete
     - +55.1, +59.0, +59.0, +33.0, +50.3 (SS)
     - 0
     - +15.2, +15.0, +15.0, +15.2, +15.4 (FF)
     - 0
     - 0
     - as the project build
     - `R24 release 1.4 <r24_release_1_4.rst>`_
   * - R25
     - all five, idle clock domains and clock gate sizes
     - sign-off of the project build, SIGNOFF PASS; trials L and M, scatter
     - +67.7, +173.2, +173.1, +32.4, +122.1 (SS)
     - 0
     - +14.8, +18.2, +18.3, +15.2, +18.4 (FF)
     - 0
     - 0
     - as R24 (frozen outlines)
     - `R25 idle clock domains <r25_idle_clock_domains.rst>`_
   * - R26
     - all five, release 1.5
     - release bars, SIGNOFF PASS; views complete
     - +67.7, +173.2, +173.1, +32.4, +122.1 (SS)
     - 0
     - +14.8, +18.2, +18.3, +15.2, +18.4 (FF)
     - 0
     - 0
     - as the project build
     - `R26 release 1.5 <r26_release_1_5.rst>`_
   * - R27
     - ``tattler_cu_compact``, width trials at 56.16 to 64.80 um
     - sign-off of the kept 62.64 um layout, SIGNOFF PASS; ten trials at global route and after the tree
     - +162.7 (SS)
     - 0
     - +14.8 (FF)
     - 13 edges over the adjusted capacity, free tracks on all (trials 13 to 125)
     - 0
     - die 61,329.9; cells 4,828.6
     - `R27 compact top <r27_compact_top.rst>`_
   * - R28
     - all six, release 1.6
     - release bars, SIGNOFF PASS; views complete
     - +67.7, +173.2, +173.1, +32.4, +122.1, +162.7 (SS)
     - 0
     - +14.8, +18.2, +18.3, +15.2, +18.4, +14.8 (FF)
     - as R27
     - 0
     - as the project build
     - `R28 release 1.6 <r28_release_1_6.rst>`_
   * - R29
     - all six, floorplan and scan rules on every final top
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; own floorplan rules pass at all six
     - as R28
     - 0
     - as R28
     - as R27
     - 0
     - as the project build
     - `R29 floorplan rules <r29_floorplan_rules.rst>`_
   * - R30
     - all six, load credits across a reset in the bench
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (lock not applicable there, ``signoff lock`` passes in the project); the new bench resets and check fail on the credit reset fault
     - as R28
     - 0
     - as R28
     - as R27
     - 0
     - as the project build
     - `R30 load credits across a reset <r30_load_credit_reset.rst>`_

RTL freeze
----------

The RTL is frozen as of commit ``7e7c614``, after the first full pass of
both levels (R05 and R06) called for no RTL change beyond the reset port fix
of R02. From here on an RTL change needs a reason from a sign-off report, a
review row or a failing test, and is recorded here. The partition outline
is frozen at a die of 94.176 x 116.64 um with a core of 89.856 x 112.32 um.
The coverage check runs at every landing from the freeze on.

The top's scan ports were widened from 21 to 28 bits in commit ``436329e``,
because the scan shift check of R08 read the top's four ``sclk`` chains at
1,735 flops against 671 in each partition chain (R10). No other RTL changed.
Release 1.1 changes the top's wake decode, for the reason in the
specification ("Clock gating and idle"), as a patch in ``eco/`` that is
applied to a copy under ``build/``. The frozen RTL itself is unchanged.
Release 1.2 lays both levels out again with spare cells (R15) and makes the
same change from the same patches in metal alone on the new top (R16). The
RTL is unchanged. Release 1.2.1 changes no RTL. The 900 MHz grade builds
from a copy with both ECO 1 patches and no patch of its own (R20), and
release 1.3 changes no RTL (R22). The power recovery of R23 changes no RTL:
the partition's new clock gates come from synthesis. Release 1.4 changes no RTL (R24).
Release 1.5 changes the top's RTL, for the reason in run R23's idle
breakdown (2.6 mW of the top's tree above its storage gates, which leaf
gates cannot stop): nine domain gates with their enable register
(``rtl/top/cu_domain_enable.sv``, ``rtl/common/domain_gate.sv``), a quiet
output of the op queue, the issue arbiters, the store path and the load
path, and a second clock for the units that keep registers on the always-on
group (R25). The partition's RTL, the patches in ``eco/`` and the bench are
unchanged, and the ECO 1 patches apply as before.
