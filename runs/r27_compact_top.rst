R27 Compact top: width trials and the kept layout
=================================================

Release 1.5's top is 276.912 um wide because its two staging macros stand
side by side in an 88.56 um spine. This run lays out ``tattler_cu_compact``,
the ECO'd top's RTL with the staging macros stacked in a narrower spine, on
the partition layout of release 1.5. The width comes from the derivation in
*Tattler-CU specification*, "Compact top outline". Every trial is a full
layout in the project build at ``NUM_CORES=8``, judged on the router's final
congestion report after global routing (``make maps-tattler_cu_compact``
draws the demand map with the overflow boxes and the placement density
map), and after the tree with the sign-off SDC of each mode (``make
class-tables-tattler_cu_compact STAGE=4_cts``).

Partition and released levels
-----------------------------

The compact top takes the partition of the project build, the same layout
that release 1.5's top takes:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to R26
   * - ``cu_simd.gds``
     - ``14366c012cd613b7fda9a8ed51ca057a8c3cf7aaee72f2cec64548c7e1bb5806``
     - yes
   * - ``cu_simd.lef`` (abstract)
     - ``ce25eb7112ea0424b0718cb66136cf2a61ce82736fb32d1b9d66677d8db78743``
     - yes, and equal in a clean rebuild of ``9099719``

The outline script counted the M7 straps at a pair each 10.8 um, where the
grid has a pair each 5.4 um. With the count corrected the south pins need
45.97 um (44.49 before). Release 1.5's spine stays 88.56 um, which its
macros set: the three tops laid out again with the corrected outline and
macro scripts give R26's GDS and DEF checksums byte for byte
(``tattler_cu``, ``tattler_cu_eco1``, ``tattler_cu_900``). Release 1.5
rebuilt from ``9099719`` in a clean checkout beside the project, with its
own build folder, gives R26's GDS and DEF checksums at all five levels (9
minutes of layout at ``NUM_CORES=8``).

Trials
------

The first layout stacked both macros in the middle of a 64.80 um spine, the
width that the south cells need at the placement density, above the
released 10.8 um port band. Each later step was made for what the reports
showed. Overflow is counted in gcell edges over the router's adjusted
capacity, and every one of them still had free tracks. The class columns
give the worst class at SS setup and FF hold in ``func`` after the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine
     - Change and reason
     - Overflow by layer
     - Overflow by region
     - After the tree, setup / hold
   * - 1
     - 64.80 um
     - first layout; the narrow strips' rows kept by ``ROW_MIN_WIDTH`` 12
     - 125: M2 18, M4 43, M6 61
     - 86 in the port band under the stack, 25 beside the lower macro's pins
     - +130.3 / +15.0 ps
   * - 2
     - 64.80 um
     - port band 10.8 to 15.12 um, since its horizontal tracks overflowed;
       each macro 2.7 um off the middle away from its 520 pins
     - 68: M2 18, M4 25, M6 24
     - 63 in the port band
     -
   * - 3
     - 64.80 um
     - the port band held to 50% cells in global placement: hold, input
       and repair buffers had filled its middle to 97%, its sides to 3%
     - 37: M4 5, M6 32
     - 5 in the band, 31 at the two macros' pin edges
     -
   * - 4
     - 64.80 um
     - a 1.62 um soft blockage beside each macro's pin edge
     - 35: M3 3, M5 3, M6 29
     - at the pin edges
     - +118.4 / +14.7 ps
   * - 5
     - 62.64 um
     - narrower; two spare lattice points in the narrow strip skipped
     - 14: M2 1, M3 1, M6 12
     - 10 at the pin edges, 2 in the band
     - +161.8 / +15.0 ps
   * - 6
     - 60.48 um
     - narrower
     - 16: M5 1, M6 15
     - at the pin edges
     - +153.5 / +14.6 ps
   * - 7
     - 58.32 um
     - narrower
     - 37: M6 24, M2 4, M3 4, M7 3
     - at the pin edges; the final extraction stopped
     - +118.3 / +15.0 ps
   * - 8
     - 56.16 um
     - narrower
     - the south pins do not pack in the released order
     -
   * - 9
     - 62.64 um
     - gap between the macros 2.16 to 6.48 um, for wires across the stack
     - 17: M4 11, M6 3
     - 13 in the band, fewer at the pin edges
     -
   * - 10
     - 62.64 um
     - 100 congestion passes of the router in place of 30
     - 14, the same
     - the router stopped after 17 passes, with free tracks on every edge
     -

No width reaches zero. From trial 3 on, the edges lie on M6 next to the
staging macros' pin edges, where each routing cell is half covered by the
macro and the wires that cross the stack can only use M6. A wider spine
does not remove them, and neither do a wider gap or more router passes, so
trials 9 and 10 are not kept. The 62.64 um spine has the fewest and is
kept: the die is 250.992 x 244.35 um (61,329.9 um2), 9.4% below release
1.5's top and within the 62,250 um2 target. The miss stands in the pending
list. Release 1.5's top leaves 9 such edges. The detailed router leaves no
violation at the kept width. Every trial's classes after the tree stay
above 0 ps in both modes, with ``func`` setup above +118 ps.

.. image:: ../doc/img/r27_trial_1_maps.png
   :width: 700

Trial 1: demand (left) and placement density (right) of the spine's south
half. The red boxes are the overflowing edges.

.. image:: ../doc/img/r27_trial_3_maps.png
   :width: 700

Trial 3, with the port band under its density cap.

.. image:: ../doc/img/r27_trial_4_maps.png
   :width: 700

Trial 4, 64.80 um with the pin edges kept free.

.. image:: ../doc/img/r27_trial_6_maps.png
   :width: 700

Trial 6, 60.48 um.

Area check
----------

The outline script stops a floorplan above the target. On a 66.96 um spine:

::

  Error: floorplan.tcl, 5 die area 62385.5 um2 is above the 62250.0 um2 target

The floorplan check's ``die_area`` rule, which the own checks run on the
final layout, fails on release 1.5's top:

::

  [floorplan_figures] tattler_cu_compact die_area: FAIL die 276.912 x 244.350 um, 67663.4 um2 (at most 62250)

First sign-off and power
------------------------

The 62.64 um layout with release 1.5's hold margin of 20 ps and port
registers asked 40 ps early failed sign-off only on ``record`` (no row in
``runs/signoff.csv``), with setup +170.9 ps and hold +18.8 ps. The own checks
passed 7 of 7, but its idle power of 2.660 mW was over the 2.34 mW target
(full load 34.581 mW). By group against release 1.5's top, the top's logic
drew 0.62 mW more in both windows. The hold buffers drew 0.784 mW against
0.351 mW (3,932 cells against 2,317) and the input buffers 0.364 against
0.258 mW, nearly all of them on ``ld_data``, which the bench drives in both
windows. The port registers stand closer to the pins than in the released
top, so the shorter wires needed 1,983 hold buffer stages on
``u_load.row_data`` against 1,004.

Its correlation table showed sign-off's port hold within 2 ps of the flow's
(port inputs +0.8 ps, scan inputs -0.1 ps, ``srst_n`` +0.4 ps; port outputs
10.4 ps above the flow's, from the timer's reference arrival), so the routed
hold step asks 16 ps. That took its hold buffers from 339 to 39 and left
power unchanged (2.660 mW), since they sat on store paths that the bench
leaves quiet. Asking the port input registers 50 ps early instead of 40 took
the ``ld_data`` hold stages from 1,983 to 971 and the tree's and global
route's hold buffers from 3,434 to 2,485:

.. list-table::
   :header-rows: 1

   * - Figure
     - 20 ps, 40 ps early
     - 16 ps, 40 ps early
     - 16 ps, 50 ps early (kept)
   * - Idle / full load (own check, TT)
     - 2.660 / 34.581 mW
     - 2.660 / 34.580 mW
     - 2.206 / 34.265 mW
   * - Hold buffers after routing
     - 339
     - 39
     - 23
   * - Global route overflow
     - 14 edges
     - 14 edges
     - 13 edges
   * - After the tree, setup / hold (``func``)
     - +161.8 / +15.0 ps
     -
     - +138.2 / +14.6 ps

Kept layout
-----------

The 62.64 um layout with the 16 ps routed hold ask and the 50 ps port
register ask is the project build's ``tattler_cu_compact``. It leaves 13
edges over the adjusted capacity at global route (M6 8, M3 2, M4 2, M2 1),
with free tracks on all of them, and no violation after detailed routing.
Sign-off ran with ``SIGNOFF_RECORD=1``:

::

  figures: ... die_area_um2=61330 ... cell_area_um2=4828.6 wire_length_um=3.6752e+05 power_mw=120.67
           period_ns=1.25 setup_slack_ns=0.16267 hold_slack_ns=0.014801 ...
  SIGNOFF PASS tattler_cu_compact: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` holds its ports and pin order to release 1.5's top (2 of 2
items), and ``clocks`` reads its port registers 52.2 ps about the mean at SS
(at most 62.5 ps). The own checks passed 7 of 7:

::

  PASS  flat_timing        worst setup +67.7 ps, worst hold +10.1 ps
  PASS  idle_power         idle 2.206 mW / workload 34.265 mW = 6.4% of standard-cell power
  PASS  floorplan_figures  ... tattler_cu_compact die_area die 250.992 x 244.350 um, 61329.9 um2 (at most 62250) (final)
  PASS  ir_sum             VDD 0.70 + 0.40 = 1.09%, VSS 0.73 + 0.53 = 1.27% (at most 2.5% a rail)

No staging macro stands against a south partition: the upper macro starts
11.99 um east of ``u_simd1``'s spine edge (x 94.176 to 106.164 um) and the
lower one ends 12.00 um west of ``u_simd3``'s (x 144.814 to 156.816 um).
The partition's abstract puts ``sclk`` at y 76.7 um, ``lw_*`` at y 50.0
to 114.2 um and ``sd_*`` at y 49.2 to 114.0 um, so each south partition's
whole spine edge, these pins included, faces rows.

The spare plan puts 19 groups (12 on the 40 um lattice, 7 over the issue
logic, scoreboards and clock control) with 342 gates and 12 flops, 1.6% of
the top's 21,589 synthesized cells. All 12 flops are clocked from the
``sclk`` port's own net, on the always-on trunk (floorplan check,
``spare_flops``).

The flat check's worst hold is a ``disp_op`` input, whose budget it counts
from a partition register's clock arrival (205.8 ps at FF) where sign-off
counts from the mean at the port registers (228.2 ps). The spare and
die-shape checks of the final layout passed. The domain proof's
``domain-gate-proof-eco1`` proves the patched source that the compact top
builds from (``build/tattler_cu_eco1/source``, the same file list), so it
covers the compact top's RTL.

.. list-table:: Compact top against release 1.5's top
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.5 top (R26)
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

The compact top's placed cells, wire and hold buffers are up (the stack
lengthens the runs from the south pins to the upper macro and the north
end), and its idle power is 0.22 mW above release 1.5's top, most of it in
the ``ld_data`` hold and input buffers that the bench drives in both
windows. Both power figures stay within the top of release 1.5's rebuild
range (35.12 and 2.34 mW).

The correlation table (``make correlation-tattler_cu_compact``, flow on its
own and on sign-off's SPEF) puts hold within 3 ps in every class but three:
the port outputs (flow 52.1 ps, sign-off 68.9 ps, the flow's timer counting
the reference register's other arrival, as in R25), the partition inputs
(64.5 against 67.8 ps, gates with joined inputs) and the SRAM inputs (23.9
against 19.9 ps, 20.9 ps on sign-off's SPEF, so 3 ps of it is extraction).
Port inputs read 15.4 against 15.2 ps. Setup gaps of 3 to 20 ps close to
within 1 ps on sign-off's SPEF (the flow's extraction), except the output
budgets (scan and port outputs), which the reference arrival explains.

.. image:: ../doc/img/tattler_cu_compact_maps.png
   :width: 700

The kept layout's global-route maps.

.. image:: ../doc/img/tattler_cu_compact_tree.png
   :width: 600

Its ``sclk`` tree by domain gate: 92 trunk buffers and the nine gates'
branches, the storage and load-path branches reaching past the stack.

Not run
-------

The 58.32 um trial has no final layout to draw, since its extraction
stopped, so it has no maps. Trials 2, 3, 9 and 10 were not timed after the
tree, since their overflow ruled them out first or matched the kept
layout's.
