Tattler-CU integration notes
============================

Tattler-CU is delivered as one hardened block, ``tattler_cu``, with its four
SIMD partitions and 36 SRAM macros inside. You place it as a macro of 276.912
x 244.35 um, with signal pins on the north, south and west edges and supply
pins as M9 straps. The function of each port is specified in *Tattler-CU
interface*. These notes give what you need to connect, constrain and check
the block in the chip.

Figures name the run that produced them, and the run records describe each
run. Layout figures come from run R25, the project build of release 1.5,
which laid every level out again in the slot of release 1.3 with domain
gates on the top's clock tree and stronger clock gates. Figures that rest on
the typical-only SRAM views are marked as estimates.

Pins
----

The sequencer connects on the north edge, the L1/LDS and memory pipelines on
the south edge, and the power manager and the tester on the west edge. The
north and south pins lie over the spine between the partitions, and the west
pins lie in the channel between the two west partitions, beside the
``refclk`` logic. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span of pin centres (R15)
   * - North
     - ``sclk``, ``srst_n``, ``disp_*``, ``cmp_*``
     - 120
     - M3, M5, M7
     - x = 96.3 to 180.0 um
   * - South
     - ``ld_*``, ``st_*``
     - 1,079
     - M3, M5, M7
     - x = 115.2 to 178.4 um
   * - West
     - ``refclk``, ``refrst_n``, ``pm_*``, ``scan_*``
     - 92
     - M4, M6
     - y = 116.7 to 127.6 um

Until R08 the block had 78 west pins, because its scan ports were 21 bits
wide.

Pins sit on every second routing track, so the pitch between two pins on one
layer is twice the track pitch. The pin placer chooses each pin's place in its
span, and the place of every pin is given in the LEF of the hand-off views.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Track pitch
     - Pin pitch
     - Pin size
     - North pins (R15)
     - South pins (R15)
     - West pins (R15)
   * - M3
     - vertical
     - 36 nm
     - 72 nm
     - 18 x 37 nm
     - 70
     - 510
     -
   * - M4
     - horizontal
     - 48 nm
     - 96 nm
     - 84 x 24 nm
     -
     -
     - 57
   * - M5
     - vertical
     - 48 nm
     - 96 nm
     - 24 x 84 nm
     - 31
     - 362
     -
   * - M6
     - horizontal
     - 64 nm
     - 128 nm
     - 69 x 32 nm
     -
     -
     - 35
   * - M7
     - vertical
     - 64 nm
     - 128 nm
     - 32 x 69 nm
     - 19
     - 207
     -

The M7 power straps run at a pitch of 5.4 um and take some of the M7 pin
slots (R15). Inside the block, signals route on M2 to M7, and M8 and
M9 carry its power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``sclk``
     - ``sclk`` (north)
     - 1.25 ns (800 MHz)
     - 10 ns (100 MHz)
   * - ``refclk``
     - ``refclk`` (west)
     - 10 ns, asynchronous to ``sclk``
     - 10 ns, in phase with ``sclk``

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. The block was timed with 38 ps of setup uncertainty and
8 ps of hold uncertainty on both clocks, which must cover the jitter of your
clock sources. In shift mode you must drive both clocks from one source, in
phase, because the block times them there as one synchronous pair. In
functional mode you can stop both clocks together in any cycle and start them
again without a reset (see "Standard-cell power" for when ``sclk`` may stop
alone).

The block has its own clock trees. The mean arrival below is the insertion
delay from the clock pin to the level's own registers, averaged over the
registers (SRAM macros and the partitions' registers are not counted at the
top). Clock skew is the figure that sign-off reports for the level's tree,
and port skew is the largest distance of a register on a port path from the
mean at any of the three corners.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Mean arrival SS
     - Mean arrival TT
     - Mean arrival FF
     - Clock skew
     - Port skew
     - Slew at TT
     - Run
   * - ``tattler_cu``, ``sclk``
     - 353.6 ps
     - 266.1 ps
     - 217.3 ps
     - 59.2 ps
     - 40.9 ps
     - 27.9 ps
     - R25
   * - ``tattler_cu``, ``refclk``
     - 69.8 ps
     - 49.5 ps
     - 38.6 ps
     -
     -
     -
     - R25
   * - ``cu_simd``, ``sclk`` from its own clock pin
     - 264.6 ps
     - 188.3 ps
     - 146.9 ps
     - 10.6 ps
     - 4.4 ps
     - 31.0 ps
     - R25

Each partition's registers are clocked through the top's tree and then their
own. Flat timing across both levels meets setup by 67.7 ps and hold by
15.2 ps (own check, R25).

Most of the top's registers are clocked through one of nine domain gates,
which stop their branches of the tree while the CU is idle (*Tattler-CU
specification*, "Clock gating and idle"). The gates are placed where the
branches leave the trunk, and the arrivals above count the registers behind
them like any other.

Port budgets
------------

A budget is the delay that the chip may spend outside the block. Every budget
counts from the mean clock arrival at the block's own registers, so the
block's insertion delay is not taken from it. To the chip, each clock pin of
the block is therefore a sink with an insertion delay of its own, the mean
arrival above. Balance your tree with that delay behind the pin, so that your
registers on a port path are clocked together with the block's, and you can
spend the whole budget between them and the pin. The block's port registers
lie within the port skew above of the mean, and the block's own timing
already includes that offset. The registers behind the input ports are
built about 40 ps ahead of the mean on purpose, which gives their hold
checks that much more room, and is most of the port skew above.

Hold is checked with no delay outside the block, so any delay that you add
there only helps. Budgets were set for a driver of ``BUFx2_ASAP7_75t_R``
strength and a load of 10 fF on each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func`` input
     - ``func`` output
     - ``shift`` input
     - ``shift`` output
   * - ``disp_valid``, ``disp_op``
     - North
     - ``sclk``
     - 560 ps
     -
     - 560 ps
     -
   * - ``disp_ready``
     - North
     - ``sclk``
     -
     - 560 ps
     -
     - 560 ps
   * - ``cmp_done``, ``cmp_fault``, ``cmp_load``
     - North
     - ``sclk``
     -
     - 500 ps
     -
     - 500 ps
   * - ``srst_n``
     - North
     - ``sclk``
     - 560 ps
     -
     - 560 ps
     -
   * - ``ld_valid``, ``ld_wave``, ``ld_vgpr``, ``ld_data``, ``st_ready``
     - South
     - ``sclk``
     - 625 ps
     -
     - 625 ps
     -
   * - ``ld_credit``, ``st_valid``, ``st_load``, ``st_wave``, ``st_vgpr``,
       ``st_addr``, ``st_data``
     - South
     - ``sclk``
     -
     - 625 ps
     -
     - 625 ps
   * - ``refrst_n``
     - West
     - ``refclk``
     - 4 ns
     -
     - 4 ns
     -
   * - ``pm_idle``, ``pm_idle_count``
     - West
     - ``refclk``
     -
     - 4 ns
     -
     - 4 ns
   * - ``scan_in[26:0]``, ``scan_out[26:0]``
     - West
     - ``sclk``
     - 250 ps
     - 250 ps
     - 2 ns
     - 2 ns
   * - ``scan_in[27]``, ``scan_out[27]``
     - West
     - ``refclk``
     - 2 ns
     - 2 ns
     - 2 ns
     - 2 ns
   * - ``scan_en``
     - West
     -
     - held at 0
     -
     - held at 1
     -

Sign-off holds ``scan_en`` constant in each mode, so a change of
``scan_en`` is not signed off. Change it while the clocks are stopped or at
the shift rate.

Resets
------

Both resets are synchronous to their own clock and active low, so drive each
from a register on that clock. You can reset either domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``srst_n``
     - ``sclk``
     - 8 ``sclk`` cycles
     - the ``sclk`` domain of the top and the partitions, not the SRAMs
   * - ``refrst_n``
     - ``refclk``
     - 2 ``refclk`` cycles
     - the ``refclk`` domain

``srst_n`` is registered once in the top before it reaches the partitions,
and the minimum length covers the path through their clock gates. While
``srst_n`` is low the block takes no transfer on any port and ignores
``ld_valid``. *Tattler-CU interface* ("Resets") lists what each reset clears.

Load return
-----------

``ld_*`` has no ready. Flow control is by credits, and the sender that you
connect must follow the protocol in *Tattler-CU interface* ("Load return"):

- The sender's credit counter belongs to the block's ``sclk`` reset domain.
  Reset it with ``srst_n`` to 0, and not with a separate reset.
- After ``srst_n`` rises, the block returns its full set of 64 credits on
  ``ld_credit``, one per cycle.
- Each row sent with ``ld_valid`` high spends one credit, and each later
  ``ld_credit`` pulse returns one. A row sent without a credit is lost.

Your memory pipeline must also discard every reply to a request that it
accepted before the last assertion of ``srst_n``. Resetting the credits alone
is not enough, because a late reply would then be written into a wave that
started after the reset. Replies may otherwise come back in any order, and
each ``LOAD`` that did not fault gets exactly one reply.

Requests leave on ``st_*`` with valid and ready. You can hold ``st_ready`` low
for as long as you need. Requests of one SIMD keep program order, and the
order between SIMDs is free.

Scan
----

The block has full scan with 28 chains, which share ``scan_en``. Hold
``scan_en`` at 0 in functional mode. The block's clock gates open while
``scan_en`` is 1, so every chain shifts whatever the clock enables hold. No
chain mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain runs through
     - Clock in shift mode
     - Flops per chain
   * - ``4s`` to ``4s+3``
     - Partition ``u_simd<s>``
     - ``sclk``
     - 672 (R15)
   * - 16 to 26
     - The top's own ``sclk`` registers
     - ``sclk``
     - 631 or 632 (R15)
   * - 27
     - The top's ``refclk`` registers
     - ``refclk``
     - 35 (R15)

One full load shifts as many cycles as the longest chain has flops, at the
10 ns shift period.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08, 21 chains
     - R15, 28 chains
   * - Longest chain
     - 1,735 flops
     - 672 flops (a partition chain)
   * - Shift time of one load at 100 MHz
     - 17.35 us
     - 6.72 us

In R08 the top's ``sclk`` registers formed four chains (16 to 19) of 1,734 or
1,735 flops, and the ``refclk`` chain was chain 20. The project's scan shift
check traces every chain in the final netlists and prints its length.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix of a few
gates can be made in metal alone. The spares stand in groups of mixed gates,
each group with its own tie cells. The groups on a lattice over the core
also hold one spare scan flop, and extra groups of gates stand over the
units that hold most control logic. The partition has 6 lattice groups and
4 extra ones, the top 14 and 7. Every group of the top lies in the spine or
in a channel between two partitions, outside the ``refclk`` region.

Each group holds two inverters and one gate of every other function that
the table below gives for its level, and a lattice group adds the flop.
ECO 1, the wake-latency change of the ECO'd top ``tattler_cu_eco1``, is made
in metal on the top's spares. It takes four OR2 of the top
(``spare_grid32_6``, ``spare_score0_6``, ``spare_score1_6`` and
``spare_issue0_6`` in release 1.2.1, with ``spare_clock0_6`` in place of the
last in release 1.2) and no spare of the partition, so the partition keeps
all its spares and the top keeps those of the last column (R16, R18).

.. list-table:: Spares of each level (R15) and what ECO 1 leaves
   :header-rows: 1

   * - Function
     - Master
     - ``cu_simd``, each copy
     - ``tattler_cu``
     - ``tattler_cu`` after ECO 1
   * - Inverter
     - ``INVx1``
     - 20
     - 42
     - 42
   * - Buffer
     - ``BUFx2``
     - 10
     - 21
     - 21
   * - NAND2, NOR2, AND2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 10 each
     - 21 each
     - 21 each
   * - OR2
     - ``OR2x2``
     - 10
     - 21
     - 17
   * - AOI21, OAI21, AOI22, OAI22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 10 each
     - 21 each
     - 21 each
   * - XOR2
     - ``XOR2x2``
     - 10
     - 21
     - 21
   * - AO32, AO21
     - ``AO32x1``, ``AO21x1``
     - 10 each
     - 21 each
     - 21 each
   * - AO221
     - ``AO221x1``
     - 10
     -
     -
   * - OA332, OA211, OA331, AND5
     - ``OA332x1``, ``OA211x2``, ``OA331x1``, ``AND5x1``
     -
     - 21 each
     - 21 each
   * - Scan flop
     - ``SDFHx1``
     - 6
     - 14
     - 14
   * - Spares in all
     -
     - 156
     - 392
     - 388
   * - Tie cells
     - ``TIELOx1``
     - 46
     - 119
     - 119

You find a spare by its name, not by its place. A spare is named
``spare_<group>_<n>``, where *n* counts the group's gates in the order of
the table and the flop comes last (``spare_grid00_15`` in the partition,
``spare_grid22_18`` at the top). The OR2 of every group is
``spare_<group>_6``. Tie cells are named ``sparetie_<group>_<k>``, and the
one on a flop's D is ``sparetie_<group>_d``.

Every gate input is tied low through a tie cell of its group, and the gate
outputs are left open. The gates and tie cells carry ``dont_touch``, so that
repair leaves them alone, and an ECO must lift it on the spares that it
rewires. The flops carry no ``dont_touch``, because the clock tree builds
them as ordinary sinks. They are clocked by ``sclk`` from the top's
ungated branch, and in the partition by its gated clock from release 1.4's
flow on (release 1.3 and earlier: the ungated branch); they take D from a
tie cell and SE from ``scan_en``, and sit on
the scan chains, so the chain lengths above include them. An ECO rewires
only a flop's D and QN, which leaves the clock tree as it is. Every spare
and tie cell was fixed in place after global placement, so the later stages
of the layout went around them.

The places below are the lower-left corner of each group in the final DEF,
in the level's own coordinates.

.. list-table:: Spare groups of ``cu_simd`` (R15)
   :header-rows: 1

   * - Group
     - Kind
     - x (um)
     - y (um)
   * - ``grid00``
     - lattice, with flop
     - 23.112
     - 21.060
   * - ``grid01``
     - lattice, with flop
     - 67.122
     - 21.060
   * - ``grid10``
     - lattice, with flop
     - 23.112
     - 58.050
   * - ``grid11``
     - lattice, with flop
     - 67.122
     - 58.050
   * - ``grid20``
     - lattice, with flop
     - 23.112
     - 95.040
   * - ``grid21``
     - lattice, with flop
     - 67.122
     - 95.040
   * - ``seq0``
     - over the sequencer
     - 68.202
     - 64.800
   * - ``seq1``
     - over the sequencer
     - 68.202
     - 94.500
   * - ``coll0``
     - over the operand collectors
     - 52.164
     - 54.810
   * - ``coll1``
     - over the operand collectors
     - 52.164
     - 62.100

The west channel of the top lies between ``u_simd0`` and ``u_simd1``, the
east channel between ``u_simd2`` and ``u_simd3``.

.. list-table:: Spare groups of ``tattler_cu`` (R18, with the lattice groups where R15 put them)
   :header-rows: 1

   * - Group
     - Kind
     - Lies in
     - x (um)
     - y (um)
   * - ``grid02``
     - lattice, with flop
     - spine
     - 130.788
     - 25.920
   * - ``grid03``
     - lattice, with flop
     - spine
     - 141.372
     - 25.920
   * - ``grid12``
     - lattice, with flop
     - spine
     - 114.102
     - 73.980
   * - ``grid13``
     - lattice, with flop
     - spine
     - 158.058
     - 73.980
   * - ``grid20``
     - lattice, with flop
     - west channel
     - 26.082
     - 121.770
   * - ``grid21``
     - lattice, with flop
     - west channel
     - 70.092
     - 121.770
   * - ``grid22``
     - lattice, with flop
     - spine
     - 114.102
     - 121.770
   * - ``grid23``
     - lattice, with flop
     - spine
     - 158.058
     - 121.770
   * - ``grid24``
     - lattice, with flop
     - east channel
     - 202.068
     - 121.770
   * - ``grid25``
     - lattice, with flop
     - east channel
     - 244.728
     - 121.770
   * - ``grid32``
     - lattice, with flop
     - spine
     - 114.102
     - 169.830
   * - ``grid33``
     - lattice, with flop
     - spine
     - 158.058
     - 169.830
   * - ``grid42``
     - lattice, with flop
     - spine
     - 114.264
     - 217.890
   * - ``grid43``
     - lattice, with flop
     - spine
     - 157.896
     - 217.890
   * - ``issue0`` to ``issue3``
     - over the issue logic
     - spine
     - 145.260
     - 154.710, 157.140, 190.620, 193.050
   * - ``score0``, ``score1``
     - over the scoreboards
     - spine
     - 146.340
     - 147.690, 187.380
   * - ``clock0``
     - over the clock control
     - spine
     - 137.376
     - 181.440

The four ``u_simd<s>`` are placements of one hardened block, ``cu_simd``.
A fix inside the partition is therefore an ECO of that one layout, and it
goes into all four placements alike, with its spares used in the same place
of each copy. A fix in the top's own logic can use only the top's spares,
because each partition is a macro in the top's layout. ``u_simd0`` and
``u_simd1`` are placed as drawn and ``u_simd2`` and ``u_simd3`` mirrored
(FN). A point (x, y) in the partition's coordinates lies in the top as the
table shows (R15).

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Point (x, y) of the partition in the top (um)
   * - ``u_simd0``
     - (0, 127.68)
     - N
     - (x, y + 127.68)
   * - ``u_simd1``
     - (0, 0)
     - N
     - (x, y)
   * - ``u_simd2``
     - (182.736, 127.68)
     - FN
     - (276.912 - x, y + 127.68)
   * - ``u_simd3``
     - (182.736, 0)
     - FN
     - (276.912 - x, y)

Power
-----

The supplies are ``VDD`` and ``VSS``. Each is brought out as 51 vertical M9
straps, 1.6 um wide and 243.83 um long, from y = 0.261 um to y = 244.089 um,
at a pitch of 5.4 um. The ``VSS`` straps start at x = 1.2 um and the ``VDD``
straps at x = 3.9 um, so the two nets alternate every 2.7 um (R18). Connect
every strap, because the block's drop analysis feeds the grid at all of
them. No shape of either level lies outside its die, in the GDS, the DEF or
the LEF, so you can abut the block and overlay its boundary. In releases up
to 1.2 the M9 straps ran 9 nm past the north and south edges, and the top's
outermost rows put rails, vias and cell shapes up to 23 nm past them.

The static IR-drop limit of 2.5% per rail runs from the block's M9 pins to
its cells. It is shared between the levels, because the drop inside a
partition adds to the drop in the top in front of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` drop
     - ``VSS`` drop
     - Run
   * - ``cu_simd``, from its M6 supply pins
     - 1.5%
     - 0.70%
     - 0.73%
     - R25
   * - ``tattler_cu``, from its M9 pins to its cells and the partitions' pins
     - 1.0%
     - 0.40%
     - 0.53%
     - R25
   * - Both levels
     - 2.5%
     - 1.10%
     - 1.27%
     - own check, R25
   * - Left of the 2.5%
     -
     - 1.40%
     - 1.23%
     -

All drops are estimates. The sum of both levels is taken before rounding,
so it can differ by 0.01 point from the sum of the rows above it. The drop
in your grid up to the M9 pins is not included in any of them. If your chip
counts that drop inside the block's 2.5%, the last row is what remains for
your grid.

The specification's power budget takes 1.8 mW for each ``fakeram7_128x64``
and 4.5 mW for each ``fakeram7_64x256``, 70.2 mW for the 36 macros. The
sign-off power runs take the macros' power from their typical-only Liberty
views instead: about 2.29 mW for each ``fakeram7_128x64`` and 2.28 mW for
each ``fakeram7_64x256`` (R15). The 128x64 macros thus already count above
their budget. The two staging macros count 2.22 mW each below theirs, and
the top's sign-off configuration adds that shortfall to each, so the drops
above include it.

Standard-cell power
-------------------

The standard-cell power of the CU, without the macros, is measured by the
project's own idle-power check at the typical corner with the layout's
parasitics. Full load is the locked bench's workload window (8,000 FMAs per
1,000 cycles), and idle is its longest idle window, in which every
partition is stopped at its clock entry while ``sclk`` runs and
``ld_data`` still toggles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz grade
     - 900 MHz grade
     - Run
   * - Full load
     - 33.94 mW (release 1.4: 35.72 mW)
     - 39.55 mW (release 1.4: 41.16 mW)
     - own check, R25
   * - Idle
     - 1.98 mW (release 1.4: 4.37 mW)
     - 2.37 mW (release 1.4: 5.82 mW)
     - own check, R25
   * - Idle share of full load
     - 5.8%
     - 6.0%
     - own check, R25

Three rebuilds with a trivial placement change read 34.85 to 35.12 mW and
2.04 to 2.34 mW at 800 MHz, and 39.03 to 39.54 mW and 2.27 to 2.42 mW at
900 MHz (R25), so allow about 1.2 mW of full-load uncertainty in a power
plan.

In idle, the top's domain gates stop most of its clock tree. What still
runs is the always-on trunk to the input buffer, the ``ld_*`` input
register, the clock control, the store path's output queue and the four
top SRAMs, and the ``ld_data`` input path, which toggles with the pins. The
gates open by themselves in the cycle after a dispatch handshake, after
``ld_valid`` or at a reset, so your power manager needs no signal for them
and sees no extra latency. ``pm_idle`` does not wait for replies to the
CU's load requests, so stop its ``sclk`` only while ``pm_idle`` is high and
your memory pipeline holds no request of the CU.

SRAM-based estimates
--------------------

The SRAM macros have a typical-only view, which every corner uses with a 10%
derate on the macros' arcs. These figures rest on it and are estimates:

- every timing path into and out of an SRAM, and the read cycle of the
  register files in particular,
- the power of the macros, and with it the workload power of 120.3 mW at
  the typical corner (R25),
- every IR drop above.

Hand-off views
--------------

Run ``make views`` to write the hand-off views of each level from its routed
layout. The views of a level land in ``build/views/LEVEL/``, with a generated
README that lists its files.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - Routed database
     - The final layout in the router's own database format (see
       ``tools/README.rst``)
   * - GDS
     - The merged layout of the top with its partitions. The SRAMs are empty
       cells in it, because they have no layout.
   * - LEF
     - The abstract, with outline, pins and obstructions
   * - Liberty
     - A timing model at each of the slow, typical and fast corners
   * - Netlist
     - The final Verilog netlist with scan, once with and once without supply
       connections
   * - SPEF
     - Parasitics for each of sign-off's extraction corners (SS, TT and FF).
       ASAP7 has one set of extraction rules, so the three carry the same
       wire values.
   * - SDC
     - One file for each mode (``func`` and ``shift``), with the mode fixed
   * - Reports
     - Timing at each mode and corner, and the static IR drop

The Liberty arcs that pass through an SRAM are estimates, as above.

The shift-mode timing reports of the views read more slack than sign-off,
because OpenSTA drops the setup and hold checks on a scan flop's D pin when
``scan_en`` is held at 1 by case analysis. Sign-off keeps those checks, and
its shift-mode slack is the one that is signed off. The functional reports
agree with sign-off's within 2.1 ps (R10).

900 MHz grade
-------------

The 900 MHz grade is a second build of the same design for a part that
runs its compute units at 900.9 MHz (``sclk`` at 1.110 ns). Its top
``tattler_cu_900`` drops into the slot of ``tattler_cu``: it has the same
outline, ports, signal pins in the same places and on the same layers, pin
order, supply straps and spare plan, and sign-off holds ports, pins, pin
order and outline of both its levels to the 800 MHz levels (``frozen``,
R20). Its partition ``cu_simd_900`` is a layout of its own, placed four
times in the same places as ``cu_simd``. Both grades have the wake latency
of 2 cycles of ECO 1, which the 900 MHz grade takes in as RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade (``tattler_cu``, ``tattler_cu_eco1``)
     - 900 MHz grade (``tattler_cu_900``)
   * - ``sclk`` in ``func``
     - 1.25 ns
     - 1.110 ns
   * - Port budgets
     - as in "Timing"
     - the same in ps (dispatch and ``srst_n`` 560, load return and store
       625, completion 500, status 4,000 on ``refclk``)
   * - Scan ports in ``func``
     - 250 ps
     - 222 ps, a fifth of the period
   * - Mean ``sclk`` arrival at the top's registers, SS
     - 353.6 ps
     - 365.1 ps
   * - Port registers' spread about the mean, SS
     - 40.9 ps of 62.5 allowed
     - 50.1 ps of 55.5 allowed
   * - Power of a 128x64 and a 64x256 in the IR analysis (estimate)
     - 2.29 and 4.5 mW
     - 2.58 and 5.07 mW
   * - Static IR drop VDD / VSS, partition and top (estimate)
     - 0.70 / 0.73% and 0.40 / 0.53%
     - 0.50 / 0.55% and 0.46 / 0.60%
   * - Workload power of the CU (estimate)
     - 120.3 mW
     - 136.3 mW

The grade's figures come from R25, the project build of release 1.5. Its
views are written by ``make views`` under ``build/views/cu_simd_900`` and
``build/views/tattler_cu_900``.

The two grades share no layout. A fix inside the partition is an ECO of each
grade's partition, made in each of the two layouts and going into all four
placements of that grade alike, and a fix in the top is made on each top.
The spares of each grade are its own, at the places of its own layout.

Compact top
-----------

``tattler_cu_compact`` (release 1.6) is a narrower top for chips that
place many compute units. It holds the same function as the ECO'd top
(wake latency of 2 cycles, 24 cycles from dispatch to the first
``cmp_done`` after a wake), the same partition layout as release 1.5's tops
in all four places, and the same ports, clocks, modes and budgets. Its two
staging macros are stacked in a 62.64 um spine instead of standing side by
side in an 88.56 um one, so the die is 25.92 um narrower. It does not fit
the slot of ``tattler_cu``: a chip floorplan takes it as a block of its own.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tattler_cu`` (release 1.5)
     - ``tattler_cu_compact``
   * - Die
     - 276.912 x 244.35 um (67,663.4 um2)
     - 250.992 x 244.35 um (61,329.9 um2)
   * - Spine
     - x = 94.176 to 182.736 um
     - x = 94.176 to 156.816 um
   * - East partitions (``u_simd2``, ``u_simd3``, MY)
     - x = 182.736 um
     - x = 156.816 um
   * - North and south pin centres
     - x = 96.3 to 180.0 um (north), 115.2 to 178.4 um (south)
     - x = 94.8 to 156.2 um on both edges
   * - West pin centres
     - y = 116.7 to 127.6 um
     - the same places
   * - Mean ``sclk`` arrival at the port registers, SS / TT / FF
     - 353.6 / 266.1 / 217.3 ps
     - 375.2 / 280.6 / 228.2 ps
   * - Port registers' spread about the mean, SS
     - 40.9 ps of 62.5 allowed
     - 52.2 ps of 62.5 allowed
   * - Static IR drop of the top, VDD / VSS (estimate)
     - 0.40 / 0.53%
     - 0.40 / 0.53%
   * - Workload power at sign-off (estimate)
     - 120.3 mW
     - 120.7 mW
   * - Standard-cell power of the CU, full load / idle (TT)
     - 33.94 / 1.98 mW
     - 34.26 / 2.21 mW

Every port keeps its edge, layer and order along the edge: sign-off holds
the compact top's ports and pin order to release 1.5's top (``frozen``), so
a chip's routing to the block keeps its order and only its positions
change. The pins of the north and south edges were packed into the
narrower spine by ``scripts/compact_pins.py`` in the released order, each
layer two tracks apart and clear of the M7 straps. The abstract
``build/views/tattler_cu_compact/tattler_cu_compact.lef`` gives every
pin's place. The supply pins are the M9 straps at the same 5.4 um pitch
and offset from the die's west edge, so a chip's M9 grid meets them as it
meets release 1.5's top, over a shorter span. The partitions' supply
current enters the top's M7 straps at a new offset in the east column,
and the top's drop stays 0.40% (VDD). Its port registers are clocked 50
ps ahead of the mean arrival, against 40 ps in release 1.5's top, and sit
further from it within sign-off's window, while the budgets still count
from the mean.

The figures come from the project build of run R27 and from the release
run R28. The views are written by ``make views`` under
``build/views/tattler_cu_compact``.

Releases
--------

The 800 MHz levels of every release have the same ports, signal pins,
outline, budgets and RTL.
Releases 1.0.1 and 1.1 share one layout of each level. Release 1.2 lays both
levels out again with spare cells, so its layouts, clock trees and figures
are its own (R15). Release 1.2.1 keeps the partition of release 1.2 byte for
byte and lays the top out again with its rows one row inside the north and
south edges, so that no shape lies past the die. Its signal pins are those
of release 1.2, and its supply straps are 0.27 um shorter at each end
(R18). Release 1.3 keeps the three levels of release 1.2.1 byte for byte and
adds the 900 MHz grade (section "900 MHz grade"), whose port budgets are the
same in picoseconds. These notes give the figures of release 1.2.1, which
are also those of release 1.3's 800 MHz levels. Release 1.6 keeps release
1.5's five levels byte for byte and adds the compact top (section "Compact
top"). Within a release, the base top and
the ECO'd top differ only in the wake latency, the number of ``sclk`` cycles
for which a SIMD's clock must have been enabled before the top sends it an
op or a load row.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Top
     - Wake latency
     - Dispatch to ``cmp_done`` of the first op after a wake
     - How the change was made
     - Run
   * - 1.0.1
     - ``678b550``
     - ``tattler_cu``
     - 4 cycles
     - 26 cycles
     -
     - R12
   * - 1.1
     - ``f64ec1e``
     - ``tattler_cu_eco1``
     - 2 cycles
     - 24 cycles
     - four new OR2 cells in free sites, with new fill
     - R14
   * - 1.2
     - ``a524b31``
     - ``tattler_cu``
     - 4 cycles
     - 26 cycles
     -
     - R17
   * - 1.2
     - ``a524b31``
     - ``tattler_cu_eco1``
     - 2 cycles
     - 24 cycles
     - four spare OR2 gates rewired in metal (M2 to M6)
     - R17
   * - 1.2.1
     - ``5f80036``
     - ``tattler_cu``
     - 4 cycles
     - 26 cycles
     -
     - R19
   * - 1.2.1
     - ``5f80036``
     - ``tattler_cu_eco1``
     - 2 cycles
     - 24 cycles
     - four spare OR2 gates rewired in metal (M2 to M7)
     - R19
   * - 1.3
     - ``2235661``
     - ``tattler_cu`` and ``tattler_cu_eco1``
     - 4 and 2 cycles
     - 26 and 24 cycles
     - the layouts of release 1.2.1, byte for byte
     - R22
   * - 1.3
     - ``2235661``
     - ``tattler_cu_900``
     - 2 cycles
     - 24 cycles
     - in the RTL copy of the 900 MHz grade, from the ECO 1 patches
     - R22
   * - 1.5
     - ``9099719``
     - ``tattler_cu`` and ``tattler_cu_eco1``
     - 4 and 2 cycles
     - 26 and 24 cycles
     - four spare gates rewired in metal on the new top (22 nets)
     - R26
   * - 1.5
     - ``9099719``
     - ``tattler_cu_900``
     - 2 cycles
     - 24 cycles
     - in the RTL copy of the 900 MHz grade, from the ECO 1 patches
     - R26
   * - 1.6
     - ``6528574``
     - ``tattler_cu_compact``
     - 2 cycles
     - 24 cycles
     - in the RTL copy of the ECO'd top, from the ECO 1 patches
     - R28

You build a release from its own commit in a clean checkout with ``make
signoff``, which writes each level's layout under ``build/LEVEL/final``,
then ``make views``, which writes the hand-off views under
``build/views/LEVEL``. The ECO'd top of each release is built from the
routed top of the same commit. Release 1.1 rebuilt from ``f64ec1e`` with the
tools as installed gives the GDS and DEF checksums of R14, and release 1.2
rebuilt from ``a524b31`` those of R17, and release 1.2.1 rebuilt from
``5f80036`` those of R19 (R22). The layouts of
releases 1.1 and 1.2 are not interchangeable: the ECO'd top of release 1.2
uses the spares of the release 1.2 top, and the partition inside both tops
of a release is the partition of that release.

The ECO keeps the RTL, bench, constraints and layout scripts of the base top
as they are, and ``make`` still builds that top. The change lives in
``eco/`` as patches to the RTL and the bench, which ``make`` applies to a
copy under ``build/tattler_cu_eco1/source``. In release 1.2 the ECO stage
synthesizes that copy with only the functions of the spare mix, finds the
changed logic by random simulation of both netlists, maps each new gate onto
the nearest unused spare of its function and routes only the changed nets.
No cell is added, removed, moved or resized, and the fill is unchanged, so
the base layers of both tops of release 1.2 are the same and the pin, clock
and timing figures in these notes hold for both. Sign-off of the ECO'd top
is configured in ``signoff/tattler_cu_eco1.toml``, keeps the base layers
frozen and proves its netlist equivalent to the changed RTL.

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - Builds both levels from the RTL to GDS where their inputs changed,
       runs the whole sign-off of the partition, writes its views, signs off
       the top on them and runs the project's own checks, then builds the
       ECO'd top from the routed top, signs it off and runs the own checks
       on it
   * - ``make views``
     - Writes the hand-off views of every level under ``build/views/``
   * - ``make own-checks``
     - Runs the project's own checks, among them the scan shift check with
       each chain's length, the sum of the IR drops, and every floorplan and
       scan rule of the final partition and top (pin sides and layers,
       keep-outs, orientation, chains and their clocks and ends, routing
       layers, spares)
   * - ``make cell-counts``
     - Prints the placed cells of each routed level and of the whole CU

The measured status of each level and the sign-off verdicts are kept in the
README and in the run records.
