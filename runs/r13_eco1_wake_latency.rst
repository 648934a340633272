R13 ECO 1: wake latency of 2 cycles
===================================

The top held issue and load rows to a SIMD until its ``clock_en`` had been
high for 4 cycles, of which the partition needs one. This ECO cuts the wait to
2 cycles on the routed top of release 1.0.1 (R12), so that the first op into a
sleeping CU completes 2 cycles sooner. It was reviewed before the patch was
written (rows E1 to E8 of the design review, ECO section). The review found
the change sound and the 4-cycle edge counts in both documents and in the
clock checks of ``tb/internal`` wrong for it (E1), which the bench patch and
the documents now carry.

This run is the ECO's whole sign-off in the project's own build folder, at 6
threads a tool for the layout and ``-j 12`` for sign-off. It wrote the ECO's
figures to ``runs/signoff.csv``.

Netlist change
--------------

``eco/wake_latency_rtl.patch`` changes the decode in ``cu_clock_control`` to
``awake[s] = wake[s] >= 3'd2``, and the counter still runs to 4.
``eco/wake_latency_bench.patch`` sets the bench's ``WAKE_LATENCY`` to 2 and
the internal clock checks' bounds to the 20th and 5th edges. The ECO stage
synthesized the patched copy (21,105 cells against 21,114) and compared it
with the released routed netlist by random simulation, 4,096 vectors on every
register, port and macro output, matched by name::

    eco: 10568 sinks compared, 293 differ
    eco: _08791_ replaces _00398_ at 2 pins, 76 sinks fixed, 217 left
    eco: _09361_ replaces _00401_ at 2 pins, 75 sinks fixed, 142 left
    eco: _09954_ replaces _00395_ at 2 pins, 70 sinks fixed, 72 left
    eco: _09658_ replaces _00404_ at 2 pins, 72 sinks fixed, 0 left
    eco: patched netlist agrees with the new one at all 10568 sinks on fresh random values
    eco: 4 cells to add, 8 pins to rewire, 0 start cells left dead

The 293 sinks that differ are each SIMD's ``iss_valid`` and ``lw_valid``
and the registers and clock-gate enables behind issue and the load drain. In
each SIMD, the released netlist's inverted ``wake[2]`` fed two gates of the
issue and drain logic. Each now reads a new ``OR2x2`` of the inverted
``wake[1]`` and ``wake[2]`` that the released netlist already had, and the
counter's own gates keep ``wake[2]``.

.. list-table::
   :header-rows: 1

   * - New cell
     - Placed at (um)
     - Rewired pins
   * - ``eco1_cell0`` (SIMD 0)
     - 119.880, 190.620
     - ``_22107_/B``, ``_22403_/C``
   * - ``eco1_cell1`` (SIMD 1)
     - 123.498, 154.710
     - ``_22683_/B``, ``_22961_/D``
   * - ``eco1_cell2`` (SIMD 3)
     - 139.968, 143.370
     - ``_23246_/B``, ``_23708_/E``
   * - ``eco1_cell3`` (SIMD 2)
     - 139.860, 184.680
     - ``_22965_/B``, ``_23242_/D``

The stage held every start cell, removed the five filler cells under the new
cells' sites, put the other 63,092 back under their own names and filled the
gaps with 12 new ones. It destroyed the wires of the 13 nets whose pins
changed and routed them again (global route incremental, then the detailed
router, 0 violations after the second pass). The router also touched two
neighbouring nets, so sign-off counts 15.

.. image:: ../doc/img/tattler_cu_eco1_change.png
   :alt: The spine between the partitions, with the four new cells ringed in red near the wake counters (blue), issue (green) and load return (amber)

``make tattler_cu_eco1-picture`` draws this window of 50 x 65 um from the
final layout.

Paths of the change
-------------------

The stage read the paths through the new cells on its own extraction. Setup
is worst from the counter of SIMD 2 to the load drain::

    Startpoint: u_clock_control.wake[7]$_SDFFE_PP0P_
    Endpoint: u_load.drain_valid$_SDFFE_PP0P_
      457.1 v u_clock_control.wake[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      498.4 ^ _29163_/Y (INVx1_ASAP7_75t_R)
      584.4 ^ eco1_cell3/Y (OR2x2_ASAP7_75t_R)
      696.9 ^ _23242_/Y (AND5x1_ASAP7_75t_R)
      1154.0   data arrival time
      381.2   slack (MET)

Hold at the fast corner is worst at +114.4 ps, from ``wake[5]`` to ``g_issue[1].u_issue.issued``.
The new gate adds 86 ps at the slow corner, and the changed paths keep
381 ps of setup and 114 ps of hold slack, so no repair was needed and none
was run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 top (R12)
     - ECO'd top
   * - Setup, SS
     - +212.1 ps
     - +212.1 ps
   * - Hold, FF
     - +12.8 ps
     - +12.8 ps
   * - Router and deck markers
     - 0
     - 0
   * - Cell area
     - 4,927.47 um2
     - 4,927.82 um2
   * - Wire length
     - 305,221 um
     - 305,265 um
   * - Power, workload
     - 125.081 mW
     - 125.081 mW
   * - Static drop VDD, VSS (estimate)
     - 0.423%, 0.557%
     - 0.423%, 0.557%
   * - ``bench_wake_op_cycles``
     - 26
     - 24
   * - ``bench_fmas_per_kcycle``
     - 8,000
     - 8,000

Sign-off
--------

``signoff run signoff/tattler_cu_eco1.toml --record`` ended with::

    SIGNOFF PASS tattler_cu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in ports, pins, pin order, outline, clock tree and
placement, with ``cells_added`` 4, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 15. ``equiv`` proved the 6,972
registers, 638 outputs and 1,282 macro inputs equal to the patched RTL's
netlist, and the goals read 24 cycles and 8,000 FMAs per kcycle. The own
checks on the ECO'd top (``make own-checks-tattler_cu_eco1``) passed 7 of 7,
with the same figures as the released top.

Not checked
-----------

The random comparison of the stage finds the patch but proves nothing, and
sign-off's ``equiv`` is the proof. The stage stops rather than repairs when a
changed path misses timing, and that branch has not run.
