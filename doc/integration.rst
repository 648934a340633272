Tattler-CU integration notes
============================

Tattler-CU is delivered as one hardened block, ``tattler_cu``, with its four
SIMD partitions and 36 SRAM macros inside. You place it as a macro of 276.912
x 244.35 um, with signal pins on the north, south and west edges and supply
pins as M9 straps. The function of each port is specified in *Tattler-CU
interface*. These notes give what you need to connect, constrain and check
the block in the chip.

Figures name the run that produced them, and the run records describe each
run. Layout figures of the top come from run R10, whose layout is the one
described here. Figures that rest on the typical-only SRAM views are marked
as estimates.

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
     - Span (R10)
   * - North
     - ``sclk``, ``srst_n``, ``disp_*``, ``cmp_*``
     - 120
     - M3, M5, M7
     - x = 97.7 to 180.2 um
   * - South
     - ``ld_*``, ``st_*``
     - 1,079
     - M3, M5, M7
     - x = 115.5 to 180.6 um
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
     - North pins (R10)
     - South pins (R10)
     - West pins (R10)
   * - M3
     - vertical
     - 36 nm
     - 72 nm
     - 18 x 37 nm
     - 59
     - 513
     -
   * - M4
     - horizontal
     - 48 nm
     - 96 nm
     - 84 x 24 nm
     -
     -
     - 58
   * - M5
     - vertical
     - 48 nm
     - 96 nm
     - 24 x 84 nm
     - 35
     - 354
     -
   * - M6
     - horizontal
     - 64 nm
     - 128 nm
     - 69 x 32 nm
     -
     -
     - 34
   * - M7
     - vertical
     - 64 nm
     - 128 nm
     - 32 x 69 nm
     - 26
     - 212
     -

The M7 power straps run at a pitch of 5.4 um and take some of the M7 pin
slots (R10). Inside the block, signals route on M2 to M7, and M8 and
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
phase, because the block times them there as one synchronous pair.

The block has its own clock trees. The mean arrival below is the insertion
delay from the clock pin to the level's own registers, averaged over the
registers (SRAM macros and the partitions' registers are not counted at the
top). Clock skew is the figure that sign-off reports for the level's tree,
and port skew is the largest distance of a register on a port path from the
mean.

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
     - 338.7 ps
     - 253.9 ps
     - 206.9 ps
     - 32.2 ps
     - 21.1 ps
     - 25.3 ps
     - R10
   * - ``tattler_cu``, ``refclk``
     - 52.5 ps
     - 37.0 ps
     - 28.9 ps
     -
     - 0.9 ps
     -
     - R10
   * - ``cu_simd``, ``sclk`` from its own clock pin
     - 293.6 ps
     - 212.3 ps
     - 167.8 ps
     - 9.6 ps
     - 4.1 ps
     - 32.0 ps
     - R05

Each partition's registers are clocked through the top's tree and then their
own. Flat timing across both levels meets setup by 53.4 ps and hold by
12.8 ps (own check, R10).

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
built about 20 ps ahead of the mean on purpose, which gives their hold
checks that much more room.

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
     - 670 or 671 (R10)
   * - 16 to 26
     - The top's own ``sclk`` registers
     - ``sclk``
     - 630 or 631 (R10)
   * - 27
     - The top's ``refclk`` registers
     - ``refclk``
     - 35 (R10)

One full load shifts as many cycles as the longest chain has flops, at the
10 ns shift period.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08, 21 chains
     - R10, 28 chains
   * - Longest chain
     - 1,735 flops
     - 671 flops (a partition chain)
   * - Shift time of one load at 100 MHz
     - 17.35 us
     - 6.71 us

In R08 the top's ``sclk`` registers formed four chains (16 to 19) of 1,734 or
1,735 flops, and the ``refclk`` chain was chain 20. The project's scan shift
check traces every chain in the final netlists and prints its length.

Power
-----

The supplies are ``VDD`` and ``VSS``. Each is brought out as 51 vertical M9
straps, 1.6 um wide and 244.37 um long, at a pitch of 5.4 um. The ``VSS``
straps start at x = 1.2 um and the ``VDD`` straps at x = 3.9 um, so the two
nets alternate every 2.7 um (R10). Connect every strap, because the block's
drop analysis feeds the grid at all of them.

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
     - 0.57%
     - 0.52%
     - R10 (as R05)
   * - ``tattler_cu``, from its M9 pins to its cells and the partitions' pins
     - 1.0%
     - 0.42%
     - 0.56%
     - R10
   * - Both levels
     - 2.5%
     - 0.99%
     - 1.08%
     - own check, R10
   * - Left of the 2.5%
     -
     - 1.51%
     - 1.42%
     -

All drops are estimates. The drop in your grid up to the M9 pins is not
included in any of them. If your chip counts that drop inside the block's
2.5%, the last row is what remains for your grid.

The specification's power budget takes 1.8 mW for each ``fakeram7_128x64``
and 4.5 mW for each ``fakeram7_64x256``, 70.2 mW for the 36 macros. The
sign-off power runs take the macros' power from their typical-only Liberty
views instead: about 2.29 mW for each ``fakeram7_128x64`` and 2.28 mW for
each ``fakeram7_64x256`` (R10). The 128x64 macros thus already count above
their budget. The two staging macros count 2.22 mW each below theirs, and
the top's sign-off configuration adds that shortfall to each, so the drops
above include it.

SRAM-based estimates
--------------------

The SRAM macros have a typical-only view, which every corner uses with a 10%
derate on the macros' arcs. These figures rest on it and are estimates:

- every timing path into and out of an SRAM, and the read cycle of the
  register files in particular,
- the power of the macros, and with it the workload power of 125.1 mW at the
  typical corner (R10), of which 120.3 mW is in the partitions and SRAMs,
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
agree with sign-off's within 2.1 ps.

Releases
--------

Both releases have the same ports, pins, outline, clock tree, budgets and
partition. They differ only in the wake latency, the number of ``sclk``
cycles for which a SIMD's clock must have been enabled before the top sends
it an op or a load row.

.. list-table::
   :header-rows: 1

   * - Release
     - Wake latency
     - Dispatch to ``cmp_done`` of the first op after a wake
     - Layout
     - Run
   * - 1.0.1
     - 4 cycles
     - 26 cycles
     - ``build/tattler_cu``, views in ``build/views/tattler_cu``
     - R12
   * - 1.1
     - 2 cycles
     - 24 cycles
     - ``build/tattler_cu_eco1``, views in ``build/views/tattler_cu_eco1``
     - R14

Release 1.1 is an ECO on the routed top of release 1.0.1. The RTL, bench,
constraints and layout scripts of release 1.0.1 stay in the repository as
they are, and ``make`` still builds that top. The change lives in
``eco/`` as patches to the RTL and the bench, which ``make`` applies to a
copy under ``build/tattler_cu_eco1/source``. The ECO stage synthesizes that
copy, finds the changed logic by random simulation of both netlists, adds
four OR gates in free sites beside their loads and routes only the changed
nets. No cell of release 1.0.1 moves, so the pin, clock and timing figures
in these notes hold for both releases. Sign-off of the ECO'd top is
configured in ``signoff/tattler_cu_eco1.toml`` and proves its netlist
equivalent to the changed RTL.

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
       ECO'd top of release 1.1 from the routed top, signs it off and runs
       the own checks on it
   * - ``make views``
     - Writes the hand-off views of every level under ``build/views/``
   * - ``make own-checks``
     - Runs the project's own checks, among them the scan shift check with
       each chain's length and the sum of the IR drops
   * - ``make cell-counts``
     - Prints the placed cells of each routed level and of the whole CU

The measured status of each level and the sign-off verdicts are kept in the
README and in the run records.
