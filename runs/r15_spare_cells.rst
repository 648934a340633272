R15 spare cells in both levels
==============================

Both levels were laid out again with the spare stage
(``flow/common/spares.tcl``) at their frozen outlines, with the RTL and
constraints of release 1.1 unchanged. The layout tools ran on 8 threads
(``make cu_simd-views``, then ``make tattler_cu-final``), and sign-off ran
with ``-j 10`` on the partition and ``-j 12`` on the top, each level once to
find what moved and once more with ``--record``. Both levels read SIGNOFF
PASS, the top with the new partition's passed run, and the own checks passed
7 of 7 (``make own-checks``).

The first sign-off of the partition failed only ``record``, because its wire
length was 116,044 um against the 120,412 um recorded for release 1.1, more
than the 2% that ``record`` allows. The run with ``--record`` renewed the
partition's figures, and the top's run recorded its own.

Spares
------

The partition holds 156 spares (150 gates and 6 flops) and 46 tie cells in
10 groups, the top 392 spares (378 gates and 14 flops) and 119 tie cells in
21 groups. The spare stage's log of the partition:

.. code-block:: text

   spares: lattice of 2 by 3 points, 6 flops placed, 0 points without a free place
   spares: group seq0, 15 gates and 4 tie cells at 68.202 64.800, 0.136 um from its spot
   spares: group seq1, 15 gates and 4 tie cells at 68.202 94.500, 0.289 um from its spot
   spares: group coll0, 15 gates and 4 tie cells at 52.164 54.810, 0.570 um from its spot
   spares: group coll1, 15 gates and 4 tie cells at 52.164 62.100, 0.590 um from its spot
   spares: 150 gates in 10 groups

At the top, 14 of the 30 lattice points found a free place within half a
pitch, in the spine and in the channels between the partitions. The others
lie inside the partitions. Every spare and tie cell of both levels has the
same master, place and orientation in the final DEF as after global
placement (``make spares-final-LEVEL``), so repair, the clock tree, routing
and fill went around them.
Each partition chain has 672 flops (671 before), and the top's chains 35 to
672. The scan shift check shifted every chain through its spare flops.

.. figure:: ../doc/img/tattler_cu_spares.png
   :alt: Routed top with its spare groups ringed in red

   The routed top with its 21 spare groups (red, ringed), the issue
   registers (green) and the clock control (amber).

.. figure:: ../doc/img/cu_simd_routed.png
   :alt: Routed partition with its ten spare groups ringed in red

   The routed partition with its ten spare groups (red, ringed) among the
   lanes (red), collectors (blue), bank registers (green), load queue
   (amber), sequencer (purple) and writeback (teal).

Before and after
----------------

Release 1.1 is R14, whose layouts equal those of R12 byte for byte. Its
layouts were rebuilt from commit ``a56f508`` in this session for the cell
counts, and gave the same GDS checksums as R14.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cu_simd`` R14
     - ``cu_simd`` R15
     - ``tattler_cu`` R14
     - ``tattler_cu`` R15
   * - Setup at SS, func / shift (ps)
     - +53.4 / +8,803.4
     - +50.6 / +8,800.6
     - +212.1 / +5,639.1
     - +111.4 / +5,622.3
   * - Hold at FF, func / shift (ps)
     - +10.2 / +10.2
     - +12.9 / +12.9
     - +12.8 / +12.8
     - +13.5 / +13.5
   * - Hold buffers
     - 340
     - 325
     - 2,677
     - 2,320
   * - Placed standard cells (level's own)
     - 16,257
     - 16,318
     - 28,613
     - 28,312
   * - Spares, tie cells
     - 0, 0
     - 156, 46
     - 0, 0
     - 392, 119
   * - Cell area (um2)
     - 2,411.68
     - 2,438.62
     - 4,927.47
     - 4,892.13
   * - Utilization of the core
     - 52.0%
     - 52.3%
     -
     -
   * - Workload power (mW, estimate)
     - 26.68
     - 26.84
     - 125.08
     - 125.63
   * - Idle share of the CU's standard-cell power
     - 12.2% (4.72 of 38.77 mW)
     - 12.2% (4.79 of 39.32 mW)
     -
     -
   * - IR drop VDD / VSS (estimate)
     - 0.57% / 0.52%
     - 0.43% / 0.53%
     - 0.42% / 0.56%
     - 0.43% / 0.56%
   * - Wire length (um)
     - 120,412
     - 116,044
     - 305,221
     - 306,804
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The CU has 93,584 placed standard cells against 93,641. The idle share is
taken over the whole CU by the own idle-power check, and the utilization is
the floorplan figures check's. The partition's worst VDD drop moved to a
clock buffer at (33.0, 25.7) um, in the channel between the two macro columns.

Worst paths
-----------

In the partition the worst setup path is still the FMA multiplier
(``u_collector.operand_a[23]`` to ``g_lane[0].u_lane.u_fma.s1_sticky``, +50.6
ps, 17 gates and 8 full adders), and the worst hold paths are still scan
paths between lane registers (+12.9 ps). No spare lies on any of them, and
the 2.8 ps of setup are the multiplier's placement moving around the fixed
groups.

At the top, the worst setup path is now the synchronous reset from
``srst_n`` into ``u_load.credit_due[5]`` (+111.4 ps): 560 ps of input budget,
two hold buffers, the input buffer and seven gates. In release 1.1 the
worst was the op queue into the issue logic (+212.1 ps). Timed with
placement parasitics on both routed databases, this path reads +214.8 ps in
release 1.1 and +76.4 ps now, where sign-off reads +111.4 ps. The difference
is synthesis, not the spares. The top is synthesized against the partition's
timing view, which the partition's new layout changed, so it gave 21,206
cells against 21,114, and the reset now reaches ``credit_due`` through AO32,
INV, two AND3, AND2, XNOR2 and AND2 where release 1.1 had AO331, INV, two
AND3, INV and AO33. No spare lies on the path. The worst hold is the
``refrst_n`` input into the idle synchronizer (+13.5 ps), then scan paths in
the store and load staging. The worst paths of both levels in each mode are
listed in R17.

Not checked here: the spares were not simulated as cells, since their
outputs drive nothing. Equivalence (``equiv`` and ``rtl``) passed with the
spare flops on the chains and no entry for them.
