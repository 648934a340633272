Tattler-CU design review
========================

The plan was checked by working concrete cases through it step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a failing case, and the fix is now part of *Tattler-CU
specification* and *Tattler-CU interface*.

Rows O1 to O5 concern ordinary operation, L1 to L5 limits, errors and mode
changes, and B1 to B5 budgets. Rows C1 to C4 come from a second pass over the
plan. Bench runs are named by their plusargs, and sign-off checks by their
names in ``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Issue needs the head op of each wave, but the op buffer is single-port.
       Reading the 8 heads of two SIMDs takes 8 reads per cadence, plus 2
       dispatch writes, against 8 slots, so cadences are lost and dispatch
       starves.
     - Serious
     - A 64-bit head-op register per wave, refilled by one read after each
       issue, with reads ahead of dispatch writes.
     - ``+test=blocking``, in which three waves of each SIMD wait on loads
       beside one ready wave and no cadence is lost
   * - O2
     - With 64 credits the sender can send a row in each cycle. If a drain
       read takes the staging port, the next row overwrites one that was not
       yet written, because ``ld_*`` has no ready.
     - Serious
     - An incoming row always gets the staging port, and the drain reads only
       in cycles with no write.
     - ``+test=memory``, with 64 rows back to back checked row by row
   * - O3
     - Four SIMDs that store at once fill four gather buffers on one edge in
       front of a two-entry output queue. Moving them all overwrites entries,
       and a fixed priority starves SIMD 3 while ``st_ready`` is throttled.
     - Serious
     - One buffer moves per cycle, round robin. Requests keep program order
       within a SIMD, and the order between SIMDs is free.
     - ``+test=stores``, in which four SIMDs store while ``st_ready`` is
       throttled, and each must progress and keep its order
   * - O4
     - Two sources that name one VGPR (``v6 = v1 x v1 + v2``) count as a bank
       conflict and halve the rate of a common form.
     - Serious
     - Equal source numbers share one read, and a literal source reads
       nothing.
     - ``+test=banks``, with a stream of such ops that must run at one row
       per cycle
   * - O5
     - The throughput target is the exact peak, so fill, drain or a gap after
       a stall reads below 8,000. Reads and write-backs meet on opposite
       halves only in a stream with no gaps.
     - Serious
     - The measuring window opens after every SIMD has retired its first op
       and spans whole cadences of a conflict-free ``FMA`` stream with no
       loads or stores. The parity rule of C1 extends this to streams with gaps.
     - ``+test=workload``, whose ``bench_fmas_per_kcycle`` must read 8,000 in
       the ``goals`` check
   * - L1
     - At power-on the top resets ``clock_en`` to 0, the enable register
       takes it, and the gate blocks all edges however long ``srst_n``
       stays low. The partition's control outputs stay unknown.
     - Serious
     - The enable register and the reset stage sit on the ungated clock, the
       enable resets to open, the gate is held open during reset, and the
       minimum length of ``srst_n`` covers that path.
     - Four-state reset simulation (project script), and ``+test=reset_sclk`` with a
       reset while the partitions are gated
   * - L2
     - Disabling a SIMD closes its gate with an ``FMA`` in the pipeline. The
       wave never completes, its queue fills, and the input buffer blocks the
       ``CONFIG`` that would enable the SIMD again.
     - Serious
     - The enable mask stops only new ops. Work in flight, queued ops and
       pending load rows keep the clock on, an op for a disabled SIMD
       completes with a fault, and the drain waits for its SIMD to wake.
     - ``+test=config``, which disables a SIMD in mid-op and in mid-load and
       then dispatches to it
   * - L3
     - A ``LOAD`` beyond its allocation sets its pending bit and takes the
       gather buffer at issue, then faults. Memory is touched, or the bit and
       the buffer stay held and the CU never goes idle.
     - Serious
     - The top checks the allocation at issue. A faulted op reserves nothing
       and passes as a ``NOP`` with a fault.
     - ``+test=config``, with a faulted ``LOAD`` and ``STORE`` followed by a
       raised allocation and the same registers
   * - L4
     - ``srst_n`` alone in mid-traffic leaves the sender with 40 credits while
       the block returns 64 more, so rows overwrite undrained entries and old
       loads return into the new waves.
     - Serious
     - The sender's credit counter is in the ``sclk`` reset domain and is
       reset with ``srst_n``. ``ld_valid`` is ignored during reset, and the
       credits are returned after it.
     - ``+test=reset_sclk`` and ``+test=reset_both``, with ``srst_n`` in mid-traffic, the bench's sender
       reset with it, and a row in the first cycle after. ``+test=reset_sclk``
       also resets twice in the run of 64 credits, where the bench
       wants ``ld_credit`` low from the first edge at which ``srst_n`` is
       sampled low, and the extra
       bench's credit check wants the first credit in the third cycle after
       ``srst_n`` rises
   * - L5
     - With no phase relation between the clocks in shift mode, paths from
       ``scan_in`` and ``scan_en`` into the ``refclk`` chain are untimed
       crossings.
     - Serious
     - The tester drives both clocks in phase in shift mode, and the scan
       ports of the ``refclk`` chain are constrained against ``refclk``.
     - ``slack`` in shift mode at both corners at each level, and the scan
       shift simulation (project script) through the ``refclk`` chain
       (chain 27)
   * - B1
     - About 5,000 ungated top flops burn at least 3.2 mW at 800 MHz, so idle
       reaches about 20% of full load against the 15% limit.
     - Serious
     - The top's storage is clock gated by its load enables, for about
       1.5 mW of idle standard-cell power in the top.
     - Idle-power script (project) on the routed netlists, ``+test=workload``
       against ``+test=idle``
   * - B2
     - The 625 ps output budgets seemed to leave too little time after the
       clock's insertion delay from the north edge.
     - Not a fault
     - None needed. Port budgets count from the mean clock arrival at the
       level's registers, so insertion delay does not consume them. Port
       registers must lie within the sign-off window of that mean.
     - ``clocks`` at the top, and flat timing (project script)
   * - B3
     - With the window of O5 the sustained figure is exactly 8,000, but the
       limit is 4,000 x ``LANES``, so a one-lane fallback has no limit and an
       unreviewed row mapping.
     - Serious
     - The window is defined, and the specification says what a one-lane
       variant changes and that it needs its own review.
     - ``+test=workload`` and the ``goals`` check
   * - B4
     - A 70 um spine gives about 1,097 free pin slots on M5 and M7 after
       straps, 98% used by the 1,079 south pins.
     - Serious
     - The spine is about 80 um wide, with M3 as a third pin layer and at
       most 80% of the free slots used.
     - Floorplan rules (project script) ``pin_edges`` and ``pin_layers`` on
       each top: globally placed in CI (``make floorplan-rules-LEVEL``) and
       final in ``make signoff`` (own check ``floorplan_figures``), and
       global routing with no overflow at the south edge
   * - B5
     - At the fast corner the SRAMs need 50 ps of hold plus 8 ps of
       uncertainty, and a register beside them gives 35 to 44 ps, so about
       3,000 inputs need delay cells in crowded bank channels.
     - Serious
     - The SRAM clock pins are clocked about 40 ps ahead of the registers
       that feed them.
     - ``slack`` (hold) at the fast corner at both levels, with the count of
       hold buffers in the run records
   * - C1
     - One op with both sources in one bank (``v3 = v1 x v5 + v3``) delays
       the conflict-free stream behind it, so that its reads keep meeting
       write-backs on the same half and the SIMD runs at half rate
       indefinitely.
     - Serious
     - A row is read only in cycles whose parity matches its row bit 0,
       retries included, so a write-back always meets reads of the other
       half.
     - ``+test=banks``, with a conflicting op ahead of a measured stream
       that must run at full rate
   * - C2
     - The fault pulse for an op to a disabled SIMD could merge with, or
       overtake, another completion of the same wave.
     - Serious
     - Ops already queued still issue. A refused op waits at the head of the
       input buffer until every earlier op of its wave has completed, then
       completes with a fault, one pulse per op in wave order.
     - ``+test=config``
   * - C3
     - A ``CONFIG`` that disables its wave's SIMD never completes, and the
       ``CONFIG`` that enables it again might be refused.
     - Serious
     - A ``CONFIG`` to register 0 or 2 is carried out and completed in the
       top, in wave order, whatever the enable mask.
     - ``+test=config``
   * - C4
     - Load replies to requests from before a reset could satisfy loads
       issued after it.
     - Serious
     - Besides the credit reset, a port rule makes the memory pipeline discard
       every reply to a request that it accepted before ``srst_n``.
     - ``+test=reset_sclk`` with long-latency loads outstanding

Wake latency ECO
----------------

The first functional ECO on the released top cuts the wake latency from 4 to
2 ``sclk`` cycles. Only the decode in ``cu_clock_control`` changes, to
``awake[s] = (wake[s] >= 3'd2)``, and the counter, the ports and the partition
stay as they are. The change was read against both documents and simulated in
a patched copy of the RTL with the top-level testbench in Verilator. A monitor
on each partition's clock entry checked every transfer, and further cases swept
the end of the hysteresis, the load latency and the phase of ``srst_n``. The
clock entry was also proved with SymbiYosys on a harness of
``cu_clock_control`` and the four enable and reset-stage registers, with
``srst_n`` and every activity input free.

When ``clock_en`` rises at edge *n*, the enable register takes it at edge
*n* + 1 and the gate first passes edge *n* + 2. With the ECO the top offers the
first op or load row in the cycle after edge *n* + 2, so the partition takes it
at the second edge of its clock instead of the fourth. The first bank access
moves from the seventh edge to the fifth, and the first ``cmp_done`` is sampled
at the 20th edge (21st when row 0 waits for its parity) instead of the 22nd.
A nonzero wake count means that ``clock_en`` and the top's reset register were
both high at the last edge, so the enable register is high and the reset stage
released at the edge that takes the transfer. The proof holds for a decode of
``wake[s] >= 3'd1`` too, so one cycle of margin remains.

Timing of the new decode, which adds a gate to the paths from the wake counter,
was not checked here and is left to ``slack`` on the ECO's netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The wake latency of 4 cycles and the edge counts that follow from it
       stay in the interface ("Issue"), the specification ("Clock gating and
       idle") and the clock checks of ``tb/internal``, which ``coverage`` and
       ``mutants`` run as an extra bench. With the ECO, ``+test=config`` ends
       in BENCH FAIL, because the first op of SIMD 0 after the power-up reset
       completes at edge 21 of its clock (cycle 42) against a bound of 22.
       ``+test=idle``, ``+test=random +seed=1`` and ``+test=reset_sclk`` fail
       in the same way, and banks are read at edge 5 against a bound of 7.
       ``signoff`` with ``--only design,bench,coverage`` on the patched copy
       fails ``coverage`` on that run, and passes on the released RTL. The
       design itself is sound, but the ECO cannot be signed off as it stands.
     - Minor
     - State a wake latency of 2 cycles with one cycle of margin in both
       documents, with the first transfer taken at the partition's second
       edge, the first bank access at the fifth and the first ``cmp_done`` at
       the 20th (21st). Set ``FIRST_ACCESS_EDGE`` to 5 and
       ``FIRST_RETIRE_EDGE`` to 20. With those bounds the four extra runs pass,
       and ``+test=random +seed=1`` reaches both bounds exactly.
     - ``coverage`` and ``mutants`` through the extra bench, and the bench's
       port-level check of the first op after a wake, which reads 24 cycles
       on the ECO (``bench_wake_op_cycles``). The bench patch in ``eco/``
       sets both bounds, and the documents state both releases
   * - E2
     - The enable register and the first gated edge were checked at each of
       762 wakes in the patched runs (the 12 bench runs and the sweeps of E3
       to E6). The first gated edge was always edge *n* + 2, and no op or row
       was offered at an edge that the gate blocked or at which the reset
       stage was low. No failure was found.
     - None
     - None needed.
     - The gate check of the extra bench (``coverage``), ``equiv`` for the
       changed netlist
   * - E3
     - The first op after a wake, a ``CONFIG``, ``NOP``, faulting op or
       arithmetic op into a sleeping SIMD, is taken at the partition's second
       edge with ``iss_ready`` high. Completion order, faults and data, read
       back by ``STORE``, match the model. No failure was found.
     - None
     - None needed.
     - ``+test=idle``, ``+test=config`` and the port-level wake check
   * - E4
     - A load reply reaching a sleeping SIMD, at every latency from 0 to 33
       cycles against hysteresis counts of 0, 1, 2 and 4 (128 wakes on a
       row). The first row is taken at the partition's second edge, all 8
       rows are written, ``cmp_load`` pulses and the data reads back
       correctly. No failure was found.
     - None
     - None needed.
     - ``+test=config``, the only bench run in which a reply wakes its SIMD
   * - E5
     - ``clock_en`` falling at the end of the hysteresis and rising again
       after one or two cycles, with hysteresis counts of 0 to 5. The counter
       clears at the edge after ``clock_en`` falls, together with the enable
       register, so the one edge that the gate blocks carries no transfer. In
       the cycle right after the fall ``awake`` is still high, but the enable
       register is too, so a transfer in that cycle is taken. No failure was
       found.
     - None
     - None needed.
     - ``+test=random +seed=2`` and ``+test=idle`` reach gaps of 3 and 4
       cycles. No bench run reaches a gap of one or two cycles.
   * - E6
     - ``srst_n`` at its minimum of 8 cycles with the wake count at 0, 1, 2
       and 3, and traffic from the second cycle after it. The top's reset
       register clears the counter and ``clock_en`` at the next edge, the gate
       is held open, and the partition is reset one edge later. ``awake``
       needs two edges with the top's reset register high, and the reset stage
       is released after the first. Pulses of 1 and 2 cycles, below the
       minimum, also left no transfer lost. No failure was found.
     - None
     - None needed.
     - ``+test=reset_sclk``, which resets only with the counter saturated or
       the partitions gated, so a reset at a wake count of 2 or 3 is not
       reached by the bench
   * - E7
     - Scan shift. ``scan_en`` drives each partition gate's test enable, so
       every gate passes every edge, and the wake counter's flops are scan
       flops (``SDFHx1``) in the top's chains that shift with the rest. The
       new decode lies between those flops and functional data inputs, which
       the scan multiplexers do not select in shift, and the ECO adds no flop,
       so the chains keep their length and order. No failure was found. This
       case was checked on the released netlist's structure, not simulated.
     - None
     - None needed.
     - The scan shift simulation (project script) on the ECO's netlist, and
       ``equiv`` with ``scan_en`` held at 0
   * - E8
     - The load drain. The drain reads a staging entry and pulses
       ``ld_credit`` whatever its SIMD's state, then holds the row until the
       SIMD is awake, which is now 2 cycles sooner. In the 64-row bursts of
       ``+test=memory`` and the sweep of E4 every row was written and the
       sender held 64 credits at the end. No failure was found.
     - None
     - None needed.
     - ``+test=memory``

Spare cells and the metal-only ECO
----------------------------------

Release 1.2 puts spare cells into the base layers of both levels and makes
the wake-latency change of the first ECO again in metal alone. The plan for
the spares and the metal-only mode was read against the requirements and the
released project, and each case below was worked through the released
layouts, the flow scripts and sign-off's checks. Idle power, SLVT share, IR
drop, the spine's density, the outlines and the south pins gave no failing
case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop with its clock pin tied is an unclocked register for
       ``check_setup``. The top's placement check fails on any warning
       there, so make stops before the clock tree, and sign-off's
       ``constrained`` fails the same way on a layout that gets the spares
       later. Connecting a spare flop's clock in an ECO adds a sink, which
       ``[frozen] clock_tree`` rejects, and a flop off the chains breaks full
       scan.
     - Serious
     - The spare flops go in before the chains are stitched, without
       ``dont_touch``, clocked by ``sclk`` from the ungated branch (the
       clock port's net before the tree) with D tied, so that the tree
       builds them as ordinary sinks and the chains take them. An ECO then
       rewires only D and QN.
     - The placement check and ``constrained`` on both levels' layouts with
       spares, the scan shift simulation through every chain, the floorplan
       check's rule on spare flops, and ``frozen`` on the ECO level
   * - S2
     - One spare or a pair of two-input spares cannot build a wide gate of
       the patch. The patch finder copies each new gate's master from the
       resynthesized netlist, and the top's issue and drain logic uses AND5
       and similar gates, so a later fix that changes such a gate cannot be
       made in metal. ECO 1 (four OR2 gates) is not affected.
     - Serious
     - The spare mix adds the wide gates that the level's control logic uses
       most (counted from the synthesized netlist by
       ``scripts/spare_plan.py``), and AND5 at the top. The metal-only mode
       synthesizes the patched RTL again with every function outside the mix
       set don't-use, maps each new gate one to one onto a spare and stops,
       naming the missing function and the nearest group, where none fits.
     - The ECO stage's test on a patch that needs a function that no group
       holds, which must stop
   * - S3
     - Connecting or disconnecting a pin of a ``dont_touch`` instance is an
       error in the database, so the ECO's first edit of a spare fails. The
       spare stage meets the same error when it ties a new gate's inputs.
     - Minor
     - The spare stage sets ``dont_touch`` once a group is connected. The
       ECO clears it on the spares it uses and sets it again after the
       rewiring.
     - The spare stage's log, and the ECO stage's log and edits
   * - S4
     - The router moves more than the changed nets. In R13 it routed 15 nets
       where 13 had changed, and it can move clock trunks. The stage of
       release 1.1 timed only the paths through the new cells, so a moved
       trunk against the top's +12.8 ps of hold would first be seen at
       sign-off, and the list of changed layers would be wrong.
     - Minor
     - The stage compares every signal net's wiring before and after
       routing, lists each net whose wiring changed with its layers, and
       times the whole top at SS and FF in both modes before it writes the
       database.
     - The ECO stage's reports, and ``frozen``'s ``nets_rerouted`` and
       ``base_layers`` on the ECO level
   * - S5
     - Leaving the partition without spares leaves most of the CU without a
       metal-only path. About two thirds of the CU's placed cells are in the
       partitions, and the reason given for leaving them out (utilization)
       does not hold, because about 20 um2 of spares raises the partition's
       52.0% by about 0.2 points at the frozen outline.
     - Minor
     - The partition gets about 1% spares, sized so that its utilization
       rises by no more than about 0.3 points, and is laid out again.
     - The floorplan figures check and the partition's sign-off

900 MHz speed grade
-------------------

Release 1.3 adds a 900 MHz grade of the block (``cu_simd_900`` and
``tattler_cu_900``) in the slot of the 800 MHz grade, with the wake decode of
ECO 1. The grade was worked through at 1.110 ns against its locked limits and
the records of release 1.2. The worst paths of R17 were taken at 1.110 ns
with their delays unchanged, so every setup slack in ``func`` falls by exactly 1,250 - 1,110
= 140 ps, port paths included, because the functional port budgets count from
the mean clock arrival and stay in picoseconds.

Idle power, static IR drop, the shift mode, and the periods, modes and goals
of the locked limits gave no failing case. The idle share of 12.2% (R15) does
not rise with the clock alone, because leakage, the part that does not scale,
weighs more in idle than at full load. With all power scaled by 1.25 / 1.11 =
1.126, which overstates it because leakage does not scale, the IR drops of R15
become 0.60% of 1.5% in the partition and 0.63% of 1.0% at the top on VSS,
and 0.96% VDD and 1.23% VSS summed against 2.5%. Shift mode keeps its 10 ns
and its slack of R17.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 1.110 ns the partition's worst path of R17,
       ``u_collector.operand_a[23]`` to ``u_fma.s1_sticky``, reads 50.6 -
       140 = -89.4 ps, and ``operand_b[61]`` to ``u_fma.s1_sum[22]`` reads
       62.1 - 140 = -77.9 ps. The fix that the first path suggests is to
       register the 24 shifted-out addend bits and reduce them in stage 2,
       ahead of the select of the incremented sum. Made in the shared RTL,
       that edit lays out the released 800 MHz partition again. In R15 a new
       partition layout alone moved the top's synthesis from 21,114 to 21,206
       cells and its worst setup from +212.1 to +111.4 ps (100.7 ps). It
       would also change the GDS of R17 and give ``tattler_cu_eco1`` new base
       layers under its frozen start.
     - Serious
     - An RTL change that only the grade needs is a patch
       ``eco/grade_900_*.patch``, applied to the grade's copy under
       ``build/`` after the ECO 1 patch. The frozen RTL, the testbench and
       the 800 MHz grade's files stay as they are, and ``cu_simd``,
       ``tattler_cu`` and ``tattler_cu_eco1`` are rebuilt with the GDS of
       their last release.
     - The release run's GDS checksums of the three 800 MHz levels against
       their last release, 1.2.1 (R19), and ``equiv`` and ``bench`` at both
       grade levels on the patched copy: R20 and release 1.3 (R22)
   * - G2
     - A closure step judged at placement, with ideal clocks, misses what
       the clock tree adds. After the tree the capture clocks of R17's worst
       setup paths arrive 48 to 51 ps early in the partition and 54 to 62 ps
       early on the top's ``srst_n`` paths. The register-file advance of
       85 ps (``MACRO_CLOCK_ADVANCE``) and the port registers' 20 ps
       (``PORT_CLOCK_ADVANCE``) exist only there, and hold at FF is
       repaired and timed only there. A step that reaches 0 ps at placement
       can therefore be about 50 to 60 ps short at sign-off. R15's +76.4 ps
       for the top's worst path, against +111.4 ps at sign-off, does not
       measure this. It was read on the routed database, tree included,
       with placement parasitics, so it shows only that the parasitic
       estimate was 35 ps pessimistic there.
     - Serious
     - Each step is judged after the clock tree, with the SDC read again at
       the tree's mean arrival, setup at SS and hold at FF. A step judged
       at placement must leave 50 ps in the partition and 65 ps at the top.
       The 50 ps covers the 48 ps of the partition's worst path but not the
       51 ps of ``s1_sum[22]``, so the post-tree figure decides.
     - Each closure trial's post-tree setup at SS and hold at FF in its run
       record: R20, whose first trial closed
   * - G3
     - The top fails on more than one ``srst_n`` path. At 1.110 ns
       ``u_load.credit_due[5]`` reads 111.4 - 140 = -28.6 ps,
       ``u_store.head[155]`` 125.4 - 140 = -14.6 ps and ``u_store.head[157]``
       125.6 - 140 = -14.4 ps (R17). Release 1.1's worst top path (op queue
       into issue, +212.1 ps) would read +72.1 ps, so a count taken from it
       finds none of them. The
       records list three endpoints per check, so the number of ``srst_n``
       endpoints below +140 ps is not known. The 560 ps budget of ``srst_n``
       stands in the SDC and also in the top's own sign-off configuration,
       which is not locked, but not in the 800 MHz grade's locked limits,
       whose port entries cover only ``disp_*``, ``cmp_*``, ``ld_*``,
       ``st_*`` and ``pm_*``. Lowering it to 530 ps in both files would close
       ``credit_due`` with +1.4 ps and no check failing. ``srst_n`` acts in
       the cycle in which it arrives, so it cannot take a register stage.
     - Serious
     - Every ``srst_n`` endpoint below +140 ps at 1.25 ns belongs to the
       grade's closure, and the paths close by placement, sizing and Vt.
       The grade's locked limits hold ``srst_n`` at 560 ps.
     - The port budget check of ``sdc`` on ``srst_n`` against the grade's
       locked limits, and ``slack`` (setup at SS) on ``tattler_cu_900``: R20
       and release 1.3 (R22)
   * - G4
     - Minor points. SLVT over the CU alone would let a partition reach 40%
       while the CU reads 0.40 x 4 x 16,318 / 93,584 = 27.9% (R15's placed
       cells). Figures simulated at 1.25 ns would be 800 MHz figures for
       power, the idle share and IR. The unpatched testbench expects 2 + 4 +
       20 = 26 cycles from dispatch to the first ``cmp_done`` after a wake,
       where the patched top gives 24, and the partition's sign-off runs the
       top-level testbench around it. The crossing bound of one period and
       the port-register window of 5% shrink to 1,110 ps and 55.5 ps. The
       scan ports get a fifth of the period in ``func`` from the shared SDC,
       which is 222 ps at 1.110 ns, while the 800 MHz top's configuration
       asks 250 ps, so ``sdc`` fails if the grade copies that entry. The
       locked die area is only a maximum, so it does not hold the slot. The
       utilization rule allows 3 points either side of 52%, so it would pass
       a partition grown to 54%, and with the buffers that the layout flow
       adds by name R15 already reads 53.3%.
     - Minor
     - SLVT is held to 32% at each level and over the CU. Every simulation
       of the grade runs at 1.110 ns (``+period_ns=1.110``), which the 1 ps
       resolution of the testbench represents exactly. The grade takes both
       ECO 1 patches, and its partition's testbench runs the patched top.
       The grade's configurations give the scan ports a fifth of the period
       and freeze ports, pins, pin order and outline against the 800 MHz
       grade's routed layouts. Closure may grow the partition to 53.0% of its
       core on the floorplan figures check's main figure (52.3% in R15), and
       a larger need comes back to this table. *Tattler-CU specification*
       ("900 MHz speed grade") states each figure.
     - The SLVT share check at each level, ``bench_wake_op_cycles`` (24)
       in ``goals``, ``constrained`` and the recorded ``max_delays_ns``
       (1.11) on the crossing, ``clocks`` on the window, ``sdc`` on the scan
       ports, ``frozen`` at both grade levels, and the floorplan figures
       check's utilization in each trial's record: R20 and release 1.3
       (R22)

Power recovery (release 1.4)
----------------------------

Release 1.4 lowers the standard-cell power of both grades with function,
slot, limits and bench unchanged. The plan was worked through against the
release records, the clock and idle-power scripts and the locked limits,
looking for faults in ordinary operation, at limits and mode changes, and
against the budgets. Five serious faults and one set of minor points were
found, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's 4.3% LVT is mostly its tree of 1,096 ``BUFx12f`` LVT
       buffers (R18). Taking LVT back to RVT there slows every branch after
       the SRAMs have been hung 40 to 60 ps early and the port registers
       placed in their window, so hold at FF on the SRAM inputs and the
       port-register window break, for a Vt saving that R20 prices under
       0.1 mW over the CU.
     - serious
     - The tree's cell types and Vt are chosen in the clock step alone; Vt
       recovery leaves clock-network cells alone; neither target counts on
       Vt.
     - The Vt mix of clock and logic cells of each level in run R24
       (release 1.4)
   * - P2
     - After the tree with placement parasitics, R20 reads the grade
       partition's FMA stages 1 and 2 at +9.6 and +9.5 ps against +41.4 ps
       at sign-off, so a guard of +20 ps read at the step's judgement would
       back out every step of the grade.
     - serious
     - The +20 ps setup guard holds at sign-off (routed, SS, ``func``). At
       the post-tree judgement each path class must be no worse than its
       release 1.3 post-tree figure.
     - Each trial's post-tree paths by class (R23); the sign-off setup of
       each level in run R24
   * - P3
     - Hold at FF is +13.6 ps at the top, +12.9 ps in the partition and
       +9.7 ps in ``cu_simd_900``. A hold step that trims delay cells can
       leave the top a few picoseconds from failing, and the metal-only ECO
       reroutes about 22 nets and moves neighbouring wires (row S4) with no
       cell that it may add, so ``tattler_cu_eco1`` could not be made.
     - serious
     - Hold at FF in both modes stays no lower than release 1.3's figure at
       each level; a step that touches hold is accepted only after the ECO
       level has been made on that top and has passed its timing.
     - The ECO level's sign-off on each top that changes hold (R24, on the
       top with hold repaired after routing)
   * - P4
     - The partition's gate is fixed at its clock pin beside its enable
       register and reset stage (row L1). At the top, a gate moved down to
       its sinks leaves the trunk above it running in idle, which is where
       the idle clock power is. The SRAM tap step takes any early ``sclk``
       buffer, so with subtrees built below storage gates an SRAM could be
       hung on a gated branch and lose its clock whenever that enable is low.
     - serious
     - The partition's entry gate stays at its clock entry; the storage
       gates are drawn upstream, as far as their enable timing allows; SRAM
       taps come only from buffers with no clock gate above them, and the
       tree's report gives each SRAM's tap and the gates above it.
     - The ``clock:`` lines of the top's tree log in each layout; the
       locked bench on the routed netlists (sign-off)
   * - P5
     - The flow repeats exactly, so measuring one layout twice gives no
       noise, while the top's 0.27 um row move from R17 to R18 alone added
       141 tree buffers and 0.29 mW of idle clock power, 29% of the idle
       target's 1.0 mW. A step could be kept on a gain that the next
       unrelated placement change takes back.
     - serious
     - The scatter of each figure is measured over three rebuilds of
       release 1.3 at each grade with a trivial placement change (the
       placement density raised by 0.001, 0.002 and 0.003), and a step is
       kept only when its routed gain exceeds twice that scatter.
     - The scatter table of R23
   * - P6
     - Minor points. The grade's and the ECO level's ``[frozen]`` tables
       start from the same run's 800 MHz layouts, which release 1.4 lays
       out again. The top's port hold buffers come from the 0 ps minimum
       input delay and OCV on the uncommon latency, not from the insertion
       delay. A new clock gate's enable must be open during ``srst_n``, and
       no port can see a mutant that holds a new enable open.
     - minor
     - The slot is also checked against release 1.3's pins and outlines.
       Port hold is fixed at its cause, the clock of the port input
       registers. Clock gating comes from the registers' whole load
       condition, which synchronous reset opens.
     - The slot check against release 1.3; R23's trials

Idle clock domains and flow correlation (release 1.5)
-----------------------------------------------------

Release 1.5 gates the top's clock where its branches leave the trunk and
brings the flow's timing in line with sign-off's, with function, slot,
macros, spare plan, limits and bench unchanged. The plan was read twice
against the requirements, the top's RTL and patches, the locked bench, the
constraints, the clock scripts and the release 1.4 records. Six serious
faults and a set of minor points were found, and the plan was changed for
each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The locked partition clock checks bind ``clock_gate_check`` to every
       ``ICGx2_ASAP7_75t_R`` and fail at time zero on an instance path
       without ``u_simd``, and bind ``bank_wake_check`` to every
       ``fakeram7_128x64``, which holds the first access to the seventh
       edge after its clock restarts. A domain gate on ``ICGx2``, or an op
       buffer on a gated branch (written at the second edge after a
       dispatch into an idle CU), would fail the extra bench at all three
       tops.
     - serious
     - The domain gates have their own wrapper (``domain_gate``) on
       ``ICGx4_ASAP7_75t_R``. The op buffer and staging SRAMs stay on
       ``sclk``, and the SRAM tap step takes only buffers with no clock
       gate above them.
     - The extra bench in sign-off's ``coverage`` and ``mutants`` at the
       three tops (R25)
   * - D2
     - The store path's output queue and the load path's credit counters
       are cleared by ``srst_n`` itself at the first reset edge, and the
       bench checks both from the second edge. A gate opened only through
       its enable register passes no first edge when that register or the
       gate's latch starts at 0, which sign-off's random starts make likely.
     - serious
     - The registers that ``srst_n`` clears itself stay on ``sclk``. The
       enable register is set by ``srst_n`` and by the staged reset, so the
       gated registers, which the staged reset clears, see its edges. The
       gates' enables were first forced from ``srst_n`` directly, which put
       the port's budget on enables clocked 300 ps early (R25).
     - The locked bench's reset runs on the netlists of the three tops
       (gate-level runs in sign-off), and the domain proof, which starts
       from any state
   * - D3
     - One gate at the clock port would need ungated lines of about 12
       levels to both port bands beside the gated trunk, and paths between
       the groups would share only the root buffer, with OCV on the whole
       insertion (about 37 ps of setup at SS, 15 to 20 ps of hold at FF).
     - serious
     - One gate for each branch (dispatch counters, op queue, each issue
       arbiter, completion, store path, load path), all from one enable
       register, placed where the branch leaves the shared trunk. The
       unshared delay below each gate counts in the hold budget of the
       crossing paths.
     - The tree report of the gates' places and the crossing paths in the
       class tables of each top (R25)
   * - D4
     - The domain gates are open in every workload cycle and add cells,
       and trial J moved full load by 0.69 mW with the top's tree going
       from 958 to 1,162 buffers, more than the 0.63 and 0.36 mW between
       release 1.4 and the full-load targets.
     - serious
     - The partitions' insertion delay is lowered as a full-load step,
       release 1.4's full-load rows stay open unless a step meets them,
       and the keep rule rests on a scatter measured on the new tree once
       the cause of the tree's swing is known.
     - The tree-swing finding and the partition latency trial (R25); the
       scatter table on the new tree (open)
   * - D5
     - About 7,000 registers lie within 30 ps of the mean arrival, so the
       reference register of the port budgets moves with hundredths of a
       picosecond, and the repair's buffers and the router's moves come
       after the pick. At 16 ps the grade's top keeps 2.3 ps over its
       guard, and the ECO level cannot add a buffer.
     - serious
     - After detailed routing the flow reads the SDC again on the extracted
       wires, repairs hold, extracts again and repeats the repair if the
       pick moved. Both tops keep asking 20 ps until a run shows sign-off's
       port hold within 2 ps of the flow's.
     - The correlation table of each level (R25)
   * - D6
     - The post-tree class tables come from the flow's SDC with
       ``scan_en`` free, which reads -20.6 ps on ``cu_simd_900`` where
       sign-off reads +33.0 ps, so a rule of no class below 0 ps would stop
       every grade step or pass on noise.
     - serious
     - The post-tree and final class tables are also written with the
       sign-off SDC of each mode, and steps are judged on those.
     - The class tables of each trial and level (R25)
   * - D7
     - Minor points. The enable must take the raw port handshakes and the
       credit return after reset, so its register is a port register. The
       proof must also run on the patched copies of the ECO'd top and the
       grade. The ``ld_data`` port and hold buffers switch with the bench's
       pins in both windows, which no gate removes. ECO 1 lives in
       ``u_clock_control``, which needs a spare flop on the always-on
       clock.
     - minor
     - The enable takes ``disp_valid && disp_ready`` and ``ld_valid`` raw,
       and the load path reports its credit count in its quiet term. The
       proof runs on all three RTLs. The port buffers are not an attempt.
       The top's spare flops stay on ``sclk``.
     - The domain proof (R25); the spare check of each top

Compact top (release 1.6)
-------------------------

Release 1.6 adds ``tattler_cu_compact``, a top with the staging macros
stacked in a narrower spine, on the released partition layout. The plan was
read against the requirements, the whole plan, the earlier rows, the top's
RTL, its floorplan, pin and grid scripts, the macros' LEFs and the release
1.5 records. Four serious faults and a set of minor points were found, and
the plan was changed for each. The rows are cited as compact top C1 to C5,
apart from the second pass's C1 to C4 above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The south end had no rows for the load and store logic. At a 49.68 um
       spine with both staging macros stacked in the south half, about
       2,060 um2 of rows remain there, against about 4,400 flops (row
       register 522, staging tags 576, gather buffers 2,208, output queue
       1,108), roughly 2,300 um2 of cells with their muxes, gates and
       ``ld_data`` hold buffers. That is over 100% before the 0.60
       placement density.
     - serious
     - The width is derived from the south end's cell area at the placement
       density as well as from the pins, the stack and the tracks, and the
       largest need (64.80 um) gave the first trial. The port band under the
       stack carries a density cap during global placement.
     - The width derivation in the specification's "Compact top outline",
       and the placement density map of each trial (R27)
   * - C2
     - The stack column lacked vertical tracks. Over the macros only M5 and
       M7 cross between the grid's straps, and M3 runs only beside them. At
       49.68 um a cut through the stack gives about 950 tracks after the
       router's layer adjustment, against about 950 nets that must cross it.
     - serious
     - The nets through the stack are counted against its tracks before any
       layout, and each width is judged by a trial global route, read by
       layer and region on the congestion map.
     - The trial records with overflow by layer and region and the
       congestion maps (R27)
   * - C3
     - The width rule judged hold where it cannot pass. Before the tree every
       clock is ideal, so the SRAM write class reads -23 to -14 ps at FF at
       any width, and a setup-only reading accepts a width at +1 ps that the
       early capture after the tree takes below the +20 ps guard.
     - serious
     - A width is judged at global route for overflow and after the tree
       with the sign-off SDC of each mode (no class below 0 ps at SS setup
       or FF hold, ``func`` setup at least +20 ps).
     - The class tables of each trial (R27)
   * - C4
     - Nothing checked the die-area target. The compact top's limits are the
       top's without a die-area goal, so a 64.8 um spine over the first
       estimate would pass sign-off with nothing listed.
     - serious
     - The outline script refuses a die above 62,250 um2, and the floorplan
       check's ``die_area`` rule judges the final layout in the own checks.
       The frozen outline joins the limits as a die-area goal at release.
     - The outline script on a 66.96 um spine and the rule on release 1.5's
       top, both failing, and the own checks of the compact top (R27)
   * - C5
     - Minor points. A stack against one side would put most of a south
       partition's pins behind a macro across a 2.16 um gap. The outline
       script counted an M7 strap every 10.8 um where the grid has one
       every 2.7 um. The locked bench expects the ECO'd top's wake latency.
       The east partitions meet the M7 straps at a new offset. A sixth level
       adds a build and views to the release run, which once stopped on a
       full disk.
     - minor
     - Both south partitions have their ``sclk``, ``lw_*`` and ``sd_*`` pins
       at the same height, so the stack stands in the middle of the spine
       with a strip of rows on each side and no macro against a partition.
       The strap count is corrected (45.97 um, release 1.5's outline
       unchanged). The compact top takes the ECO 1 patch set with its bench.
       The IR drop is read again at sign-off. The release run starts with
       more than 20 GB free.
     - The pin report and sign-off's IR check of the compact top, release
       1.5's layouts rebuilt to R26's checksums (R27, R28)
