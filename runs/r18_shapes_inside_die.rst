R18 shapes inside the die, content-driven ECO rebuild, idle-power annotation
============================================================================

The top's layout of release 1.2 had shapes past its die, which an abutting
block would overlap. This run finds them, fixes their cause, lays the top
out again and makes the ECO level again on it. It also makes the ECO level's
rules follow the content of their inputs and examines the drivers that the
idle-power runs reported without parasitics. The partition's layout is
unchanged. Everything ran in the project's build with ``NUM_CORES=8``, with
the working tree of commit ``2d834bc``.

Shapes past the die
-------------------

The new check (``scripts/check_die_shapes.py``, in ``make signoff`` for each
level) and the floorplan check's new rule ``die_shapes`` read the release 1.2
layouts of R17 first. Both failed on the top and passed on the partition.

.. code-block:: text

   FAIL  DEF  tattler_cu.def: 694 shapes reach past the die: M1 4 (up to 9 nm), M2 36 (up to 9 nm),
         M3 96 (up to 17 nm), M4 64 (up to 12 nm), M5 64 (up to 23 nm), M9 204 (up to 9 nm), V1 2,
         V2 96, V3 64, V4 64
   FAIL  GDS  tattler_cu.gds: GCut 169, Gate 3200, LIG 169, M1 173, M2 36, M3 96, M4 64, M5 64,
         M9 102, M9.pin 102, V0 3031, V1 4800, V2 96, V3 64, V4 64 distinct shapes past the die
   FAIL  LEF  tattler_cu.lef: 117 shapes reach past the die: M9 103 (up to 23 nm), and one
         obstruction a layer on M1 to M8 and the Vt layers (up to 23 nm)
   PASS  cu_simd.def, cu_simd.gds, cu_simd.lef: no shape past the die

Every shape past the die lay on the north or the south edge. The top's core
was the die, so its first and last rows stood on the die's edge. Their outer
M1 and M2 rails reached 9 nm past it, the gate, cut and contact shapes of
the cells in those rows (decaps, taps and port buffers) 5 to 22 nm, and the
via stacks from the rails to the M5 straps up to 23 nm. The grid carries
every strap out to the outer edge of the last rail, so the M9 straps, which
are the top's supply pins, ran 9 nm past both ends, and the abstract's pins
and obstructions with them. The M7 straps end on the die (their
``-extend_to_boundary``) and were clean.

The fix is at the cause. The top's rows now stand one row (0.27 um) inside
the north and south edges (``flow/tattler_cu/outline.tcl``), and the
partitions still meet the die's edges. They are placed in the database,
since the macro placer refuses a macro outside the core, and the placement
check holds them to the die rather than the core (``DIE_EDGE_MACROS``). The
grid counts the offsets of horizontal straps from the core, so the power
grid script now subtracts the core's new bottom from the M6 and M8 offsets,
and every M6, M7 and M8 strap stands exactly where it stood in R17. A first
trial that also gave M8 and M9 ``-extend_to_boundary`` ended them on the die
but left the supply pins as 40 nm stubs at the die's edge, and a second
trial that left the M6 offset counted from the new core moved every M6 strap
by 0.27 um, which shut two ``scan_out`` pins of R17 in (DRT-0073 in global
routing). Neither went further.

.. list-table:: Supply shapes against R17
   :header-rows: 1

   * - Shapes
     - R17
     - R18
   * - Rows
     - 0 to 244.35 um, 905 rows
     - 0.27 to 244.08 um, 903 rows
   * - M1 and M2 rails
     - on the die's north and south edges
     - the outermost rails 0.27 um inside
   * - M5 straps of the spine
     - -0.023 to 244.373 um
     - 0.247 to 244.103 um
   * - M6, M7 and M8 straps
     - 92, 103 and 90 segments
     - the same segments at the same places
   * - M9 straps (supply pins)
     - -0.009 to 244.359 um, 51 a net
     - 0.261 to 244.089 um, 51 a net

The top's abstract gives each supply pin as its 51 M9 straps (``RECT 273.9
0.261 275.5 244.089`` and so on), which are the straps of the DEF and of the
GDS. The new top passes all three checks:

.. code-block:: text

   PASS  DEF  tattler_cu.def: no shape past the die; 338217 shapes judged
   PASS  GDS  tattler_cu.gds: no shape past the die; layout bounds (0,0;1107648,977400), die (0,0;1107648,977400)
   PASS  LEF  tattler_cu.lef: no shape past the die; 1408 shapes judged

The floorplan check is also seen failing on a bad case in its tests (a
strap, a rail and a via past the die), and the own floorplan figures check
includes the rule for both levels. On R17's final top it reads
``tattler_cu die_shapes: FAIL 694 shapes reach past the die``.

Pins
----

The first top laid out with the new rows (commit ``175ad9d``) had 1,237 of
its 1,291 signal pins in other places than in R17, because the pin placer
follows the new placement. The chip's routing to the slot expects the pins
of release 1.2, so the top's signal pins are now set after the pin placer
from ``flow/tattler_cu/pin_places.tcl``, a list written by
``scripts/pin_places.py`` from R17's routed DEF (``flow/common/pin_places.tcl``
replaces the placer's result and saves the stage's database again, because
the flow writes it before that hook). Every signal pin of the new top has
the layer and shape it had in R17, which ``scripts/pin_places.py`` on both
final DEFs confirms line for line. The flow also lost the buffer of
``st_ready`` in that first layout (``electrical`` failed on ``port_buffers``)
because timing repair removed it after the port-buffer step, so every port
buffer is now marked ``dont_touch`` in that step.

Results
-------

The partition's layout is that of R17 byte for byte (GDS checksum
``b52d2098``), because none of its inputs changed in meaning. Its constraint
file now reads the functional period from ``SCLK_FUNC_PERIOD`` (1,250 ps
unless set), and its synthesized netlist is the same file as R17's, as is
the top's. Sign-off of the top with ``--record`` gave SIGNOFF PASS (29
passed), and ``runs/signoff.csv`` holds its new figures.

.. list-table:: ``tattler_cu`` against R17
   :header-rows: 1

   * - Figure
     - R17
     - R18
   * - Setup at SS, func / shift
     - +111.4 / +5,622.3 ps
     - +159.1 / +5,608.0 ps
   * - Hold at FF, func / shift
     - +13.5 / +13.5 ps
     - +13.6 / +13.6 ps
   * - Hold buffers after the tree (hold classes report)
     - 1,746
     - 2,030
   * - Placed cells of the top's own
     - 28,312
     - 28,763
   * - Cell area, core area
     - 4,892.1 um2, 67,663.4 um2
     - 4,955.8 um2, 67,513.9 um2
   * - Wire length
     - 306,804 um
     - 311,629 um
   * - Workload power (estimate)
     - 125.63 mW
     - 125.89 mW
   * - IR drop VSS (estimate)
     - 0.56%
     - 0.56%
   * - Clock latency, skew, port-register skew
     - 341.8, 31.3, 24.0 ps
     - 368.5, 32.0, 21.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst setup path moved from ``srst_n`` into ``u_load.credit_due`` (R17)
to the op queue's head op into ``g_issue[2].u_issue.cand_take`` at +159.1 ps
(20 gates, 887 ps). ``srst_n`` to ``u_load.credit_due[5]`` now reads
+166.7 ps, since its registers sit elsewhere in the new placement. The worst
hold paths are shift paths between adjacent flops at +13.6 ps.

ECO level
---------

The patch search ran again on the new top (its inputs changed) and found the
same change. Four spare OR2 gates are used: ``spare_grid32_6``,
``spare_score0_6``, ``spare_score1_6`` and ``spare_issue0_6``, where R16 used
``spare_clock0_6`` in place of the last. The stage routed 22 nets again on
M2 to M7, no cell was added, removed, moved or resized, and the whole top
keeps +148.8 ps of setup and +13.6 ps of hold in both modes after the
change.

Idle-power annotation
---------------------

The idle-power runs of release 1.2 reported 1,066 drivers without
parasitics. Listed by class, they are 978 open spare gate outputs (378 at
the top and 150 in each partition copy) and 88 unused carry outputs of
``FAx1`` full adders (28 at the top and 15 in each partition copy). Each of
those carries drives a net that holds only the driver pin, with no wire and
no load, so no extraction writes a ``D_NET`` for it. No spare flop output,
tie cell, port or net with loads lacked parasitics.

The check now prints the drivers without parasitics by class and level, and
fails on any that is not an open spare output. It gives every net that holds
only its driver a zero-capacitance ``D_NET`` in its work folder, read after
the level's own parasitics, which is exact for a net with no wire and no
load, and it fails if such a net has a load or a wire in the SPEF, or if the
timer refuses a line of that file. Its tests show each failure, among them a
real net with loads left out of the SPEF. On the release 1.2 data the share
is unchanged with the 88 nets annotated: 4.786 of 39.324 mW, 12.2%, with
power reports byte for byte the same as with the nets left out.

Content-driven ECO rebuild
--------------------------

The patch search and the edit stage of the ECO level now follow the content
of their inputs (the patched netlist, the top's final netlist and DEF, the
libraries and LEFs, the edits and the top's final database) through stamps,
as the other stages do. Both were run on this build.

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
   * - The top's GDS removed, then ``make tattler_cu_eco1-eco``
     - the top's final stage again (same GDS checksum), then the two stamps
       of the ECO level, unchanged, and nothing else: no patch search and no
       edit, 38 s in all
   * - A comment line added to ``scripts/eco_netlist.py``, then
       ``make tattler_cu_eco1-eco``
     - ``stamp: .../patch.stamp changed`` and the patch search (2.5 min),
       which wrote the same edits, so the edit stage did not run
   * - The line taken out again, then ``make tattler_cu_eco1-eco``
     - the patch search again, with the same edits and no edit stage

Before this change, the first step ran the patch search, since the rule
followed the top's GDS by date.

The partition's sign-off ran once with the new constraint text and gave
SIGNOFF PASS (29 passed) with the figures of R17. The own checks passed 7 of
7 on the new top, with an idle share of 12.7% (5.013 of 39.573 mW, against
12.2% in R17), scan shift of one load in 6.72 us and flat timing of
+50.6 ps setup and +12.9 ps hold. The ECO'd top's sign-off gave SIGNOFF PASS
(30 passed), and its own checks ran only in the release run (R19).
