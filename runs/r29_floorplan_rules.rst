R29 Floorplan and scan rules on every final top
===============================================

The floorplan check (``scripts/check_floorplan.py``) holds the rules of
``scripts/floorplan_rules.toml``: pin sides and layers, keep-outs,
partition orientation and facing, routing layers, scan chains, scan
coverage and clocks, the ``refclk`` chain, the synchronizer ends and the
spare rules. Before this run it judged only the partitions in the landing
checks, and the own check ``floorplan_figures`` kept only the figures of
each final top (aspect ratio, channel, shapes past the die, die area).
From this run on:

- the own check ``floorplan_figures`` judges every rule of the final
  partition and of the final top at each level that ``make signoff`` signs
  off (``tattler_cu``, ``tattler_cu_eco1``, ``tattler_cu_900`` with
  ``cu_simd_900``, ``tattler_cu_compact``), with each level's spare plan
  and a listing of the final layout's spare cells with their dont_touch
  flags (``make spare-listing-final-LEVEL``, from the routed database), and
  fails on any failed rule, on a rule without a verdict or on a non-zero
  exit of the floorplan check;
- the ECO'd top names the four spare gates that its change puts to use
  (``build/tattler_cu_eco1/eco/used_spares.txt``, from the change's edits),
  and the check wants their outputs in use and judges every other spare as
  before;
- ``make floorplan-figures-bad``, which ``make signoff`` runs, shows the
  check failing on a copy of the final top's DEF with the south pin
  ``ld_valid`` moved from M3 to M4;
- the landing checks run the rules on the three tops that they place
  (``tattler_cu``, ``tattler_cu_900``, ``tattler_cu_compact``) beside both
  partitions. Every rule applies there.

The ECO'd top has no globally placed layout of its own: its floorplan and
settings are those of ``tattler_cu``, and its final layout is judged in
``make signoff``.

Sign-off from a clean checkout
------------------------------

A clean checkout of commit ``08147cf`` (the new checks, the landing step and
the two corrected written reasons: the port-register window in
``flow/tattler_cu/clock_prepare.tcl`` and the idle flag's crossing reason
in the four tops' sign-off configurations) in a folder beside the project,
with its own empty build folder, ran ``make platform`` and ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=12`` in 118.8 minutes, exit 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold (ps)
     - Own floorplan and scan rules (final layout)
   * - ``cu_simd``
     - SIGNOFF PASS, 29 passed
     - +67.7 / +14.8
     - 22 of 22
   * - ``tattler_cu``
     - SIGNOFF PASS, 30 passed
     - +173.2 / +18.2
     - 24 of 24
   * - ``tattler_cu_eco1``
     - SIGNOFF PASS, 31 passed
     - +173.1 / +18.3
     - 24 of 24, with 4 spare gates in use by the change
   * - ``cu_simd_900``
     - SIGNOFF PASS, 30 passed
     - +32.4 / +15.2
     - 22 of 22
   * - ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed
     - +122.1 / +18.4
     - 24 of 24
   * - ``tattler_cu_compact``
     - SIGNOFF PASS, 31 passed
     - +162.7 / +14.8
     - 25 of 25

Own checks 7 of 7 at each of the four runs (800 MHz top, ECO'd top,
900 MHz grade, compact top), the spares of every final layout unchanged
from placement (202, 511, 511, 202, 511, 461 cells), no shape past the die,
the slot equal to release 1.3's at the five levels that keep it, and
``make floorplan-figures-bad`` failing as it should. All twelve GDS and DEF
files equal R28's SHA-256 checksums, so the comment and the reasons changed
no layout. Excerpts:

::

  SIGNOFF PASS cu_simd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tattler_cu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tattler_cu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cu_simd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tattler_cu_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tattler_cu_compact: 31 passed; not applicable: antenna, rebuilt, faults

  [floorplan_figures] tattler_cu spare_ties: PASS 119 tie cells with 1 to 12 loads (at most 12); the inputs of 374 gates tied, their outputs open; 4 gates in use by an ECO (spare_grid32_6, spare_issue0_6, spare_score0_6, spare_score1_6)
  PASS  floorplan_figures  cu_simd 22 of 22 rules; tattler_cu 24 of 24 rules; cu_simd utilization 51.6% ... (final)
  PASS  floorplan_figures  cu_simd_900 22 of 22 rules; tattler_cu_900 24 of 24 rules; cu_simd_900 utilization 51.7% ... (final)
  PASS  floorplan_figures  cu_simd 22 of 22 rules; tattler_cu_compact 25 of 25 rules; cu_simd utilization 51.6% ... (final)
  tattler_cu FAIL pin_layers 1 signal pin on other layers: ld_valid (M4, not M3/M5/M7) (given)

The main line's own checks in that run:

::

  scan_shift: PASS every chain shifts its length with the traced polarity: cu_simd 4 chains of 672 to 672 flops (final); tattler_cu 28 chains of 35 to 672 flops (final, partitions linked in), one load 672 cycles or 6.72 us at 100 MHz
  four_state: PASS 0 cycles with an unknown control output in 949 sclk and 118 refclk cycles after reset (35 ops completed, 6 requests, 3 loads, 2 of 2 resets while gated)
  flat_timing: PASS worst setup +67.7 ps, worst hold +15.2 ps
  slvt_share: PASS cu_simd 2.9%, tattler_cu 0.0%, compute unit 2.0% (at most 32%, final netlists)
  idle_power: PASS idle 1.984 mW / workload 33.935 mW = 5.8% of standard-cell power (estimate)
  ir_sum: PASS VDD 0.70 + 0.40 = 1.10%, VSS 0.73 + 0.53 = 1.27% (at most 2.5% a rail, estimate)

Delivered layouts
-----------------

The layouts of release 1.6 were built again in the project's build folder
(``make platform cu_simd-final cu_simd-views tattler_cu-final
tattler_cu_eco1-final cu_simd_900-final cu_simd_900-views
tattler_cu_900-final tattler_cu_compact-final NUM_CORES=8``). All twelve
GDS and DEF files equal R28's SHA-256 checksums. The own check on them,
as committed in ``fa27637``:

.. list-table::
   :header-rows: 1

   * - Levels
     - Result
   * - ``cu_simd`` and ``tattler_cu``
     - 22 of 22 and 24 of 24 rules pass
   * - ``cu_simd`` and ``tattler_cu_eco1`` (rules of ``tattler_cu``)
     - 22 of 22 and 24 of 24; without the list of used spares,
       ``spare_ties`` fails on the four gates in use (``8 gate inputs
       untied ... 4 gate outputs in use: spare_grid32_6/Y,
       spare_issue0_6/Y, spare_score0_6/Y, spare_score1_6/Y``)
   * - ``cu_simd_900`` and ``tattler_cu_900``
     - 22 of 22 and 24 of 24
   * - ``cu_simd`` and ``tattler_cu_compact``
     - 22 of 22 and 25 of 25 (the die-area rule included)

No rule fails on a delivered layout, so no layout, ECO or metal change was
needed, and no pending row is added.

The failing case:

::

  [floorplan_figures] tattler_cu pin_layers: FAIL 1 signal pin on other layers: ld_valid (M4, not M3/M5/M7)
  floorplan_figures: FAIL tattler_cu FAIL pin_layers 1 signal pin on other layers: ld_valid (M4, not M3/M5/M7) (given); cu_simd 22 of 22 rules; tattler_cu 23 of 24 rules

The landing checks' step on the globally placed levels
(``python3 scripts/run_checks.py floorplan-rules``) in the project's build,
where the partitions' views exist:

::

  floorplan check cu_simd: 22 passed, 0 failed, 0 not applicable
  floorplan check cu_simd_900: 22 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu: 24 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu_900: 24 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu_compact: 25 passed, 0 failed, 0 not applicable
  === floorplan-rules: PASS in 15 s

The first landing run on a clean clone of ``d5d5c0b`` (``.ci/run`` with an
empty HOME) failed in that step, 16 of 17 steps passing in 25.6 minutes.
The step then asked for the top's layout checks at global placement, and
there the top is placed on the partition's placement model, which has no
timing through the partitions' scan outputs:

::

  check: constraints  FAIL Warning: There are 16 unconstrained endpoints.
  === floorplan-rules: FAIL (exit 2) in 28 s

The rules need only the placed DEF and the spare listing, so
``make floorplan-rules-LEVEL`` now writes both straight from the globally
placed database (``build/LEVEL/gp_rules``) and leaves the layout checks to
their own targets, as before for the tops. In the same clone:

::

  floorplan check cu_simd: 22 passed, 0 failed, 0 not applicable
  floorplan check cu_simd_900: 22 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu: 24 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu_900: 24 passed, 0 failed, 0 not applicable
  floorplan check tattler_cu_compact: 25 passed, 0 failed, 0 not applicable

Cell counts
-----------

``make cell-counts`` on the same layouts (release 1.5's main-line levels):

::

  cells: tattler_cu with its partitions
  cells:   standard cells                  90,626
  cells:   with tap cells                 100,789
  cells:   with fill and decap too        271,476
  cells:   SRAM macros                         36

The standard cells equal R25's count (four partitions of 15,661 and a top
of 27,982).
