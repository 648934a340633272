R16 ECO 1 in metal alone
========================

The wake-latency change of release 1.1 (the patches in ``eco/``, unchanged)
was made again as a metal-only ECO on the routed top of R15, with ``make
tattler_cu_eco1-final NUM_CORES=8`` and sign-off with ``-j 12`` and
``--record``. The ECO'd top reads SIGNOFF PASS (30 passed), ``frozen`` finds
0 changes in ports, pins, pin order, outline, clock tree, placement and base
layers, and the own checks pass on it.

Patch
-----

The patched copy was synthesized with every combinational function outside
the spare mix don't-use (303 gates of 65 functions over the three Vt,
written by ``scripts/spare_dont_use.py``), which gave 24,361 cells. Random
simulation against the routed netlist of R15 found 300 differing sinks
(the four partitions' ``iss_valid`` and ``lw_valid`` and the clock gates'
enables behind them). Four two-input OR functions fix all of them, and the
patched netlist agrees with the new one at all 10,568 sinks on fresh
values. Each OR went to the nearest unused OR2 spare:

.. list-table::
   :header-rows: 1

   * - Decode
     - Spare used
     - Group
     - Place (um)
     - From the mean of its pins
   * - ``wake[2]``
     - ``spare_clock0_6``
     - ``clock0``
     - 140.400, 189.945
     - 16.5 um
   * - ``wake[5]``
     - ``spare_grid32_6``
     - ``grid32``
     - 118.476, 169.965
     - 20.0 um
   * - ``wake[8]``
     - ``spare_score1_6``
     - ``score1``
     - 148.284, 190.215
     - 7.4 um
   * - ``wake[11]``
     - ``spare_score0_6``
     - ``score0``
     - 148.284, 156.465
     - 4.5 um

Eight load pins were moved to the four new nets ``eco1_net0`` to
``eco1_net3``, and each spare's two inputs came off their tie nets. No tie
cell was left without a load, and no spare flop was used.

.. code-block:: text

   eco: 4 spare gates and 0 spare flops used, no cell added, 8 pins to rewire, 0 start cells left dead, 0 tie cells left without loads
   eco: 93714 instances, none added, removed, moved or resized
   eco: wiring changed on 22 signal nets, 22 of them routed by request and 0 moved by the router
   eco: layers with changed wiring: M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56

Wiring
------

The stage compared every signal net's wiring before and after routing. The
22 nets whose wiring changed are the ones it routed: the four new nets,
the ten nets that lost or gained a load (``_08792_``, ``_09552_``,
``_09659_``, ``_09856_``, ``_16015_``, ``_16022_``, ``_16029_``, ``_16036_``,
``net5324``, ``net5327``) and eight tie nets (``sparetie_<group>_3_net`` and
``_4_net`` of the four groups). The router moved no other net. Wiring
changed on M2 (22 nets), M3 (21), M4 (14), M5 (10) and M6 (4), and on VIA12
to VIA56. M1, M7 and the supply layers are unchanged, and so are all 93,714
components, fill included. ``frozen`` reads ``nets_rerouted`` 22 and
``base_layers`` 0 changes. Detailed routing and the antenna check ended with
0 violations.

.. image:: ../doc/img/tattler_cu_eco1_spares.png
   :alt: The four used spares ringed in red among the wake counters, issue and load registers

The picture shows 105 to 155 um by 135 to 200 um of the ECO'd top with the
four used spares ringed in red, the wake counters in blue, the issue
registers in green and the load return in amber.

Timing
------

The stage timed the whole top on extracted parasitics before and after the
change, in both modes, setup at SS and hold at FF. Sign-off read the same
to a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Check
     - Stage, before
     - Stage, after
     - Sign-off, R15 top
     - Sign-off, ECO'd top
   * - func setup SS
     - +108.2 ps
     - +108.1 ps
     - +111.4 ps
     - +111.7 ps
   * - func hold FF
     - +13.6 ps
     - +13.6 ps
     - +13.5 ps
     - +13.5 ps
   * - shift setup SS
     - +5,611.1 ps
     - +5,611.1 ps
     - +5,622.3 ps
     - +5,622.3 ps
   * - shift hold FF
     - +13.6 ps
     - +13.6 ps
     - +13.5 ps
     - +13.5 ps

Paths through the four spares keep 458 to 497 ps of setup and 102 to 136 ps
of hold. The worst paths of the ECO'd top are those of the R15 top (the
``srst_n`` input into ``u_load.credit_due``, and the ``refrst_n`` input into
the idle synchronizer), which the change does not touch. The bench reads
``bench_wake_op_cycles`` 24 and 8,000 FMAs per kcycle.

Stops
-----

Both stops of the stage were run once.

A patch that needs a function that no group holds stops the patch finder.
``tests/test_eco_spares.py`` builds a small start netlist with spare groups
and a new netlist that needs an XNOR2 (and, in a second case, a MAJ):

.. code-block:: text

   eco: no unused spare of function XNOR2 for patch gate eco9_cell0 (XNOR2xp5_ASAP7_75t_R) wanted at (3.378, 10.938) um; the nearest group, issue0, 4.4 um away, holds no XNOR2

A change that misses timing stops the stage before it writes the database.
With ``ECO_SLACK_MARGIN=50`` the stage stopped on the top's 13.6 ps of hold,
and ``make tattler_cu_eco1-timing-stop`` repeats the stop at a margin of
1,000 ps on the routed result:

.. code-block:: text

   Error: eco_timing.tcl, 67 eco: the changed top misses the margin of 50 ps: func hold 13.6 ps at the fast corner; shift hold 13.6 ps at the fast corner; see .../eco/eco_*.rpt

The first real run of the stage stopped as well, at -134.9 ps of setup and
-173.5 ps of hold before and after alike, because its timing session read
the SDC before marking the clock tree as built, so that the port budgets
counted from zero latency. The timing script was corrected before the run
recorded here.

Run times at 8 threads: synthesis 20 s, patch search 2.5 min, the ECO stage
(edits, routing and both timing sessions) under a minute, and the final
stage 33 s.

Not run: the release 1.1 cell mode (``ECO_MODE=cell``) on the new top. The
spare-flop mapping ran only in its test.
