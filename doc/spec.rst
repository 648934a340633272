Tattler-CU specification
========================

Tattler-CU is the vector execution slice of a GPU compute unit. It takes
decoded wave instructions from the sequencer and runs them on four SIMD
partitions of two FP32/INT32 lanes each. It writes returned load data into the
register files and sends store data and load requests toward the memory
pipeline. The block is built on ASAP7 for 800 MHz with 36 SRAM macros, and
the GPU places 96 copies of it. Its routed layout holds 90,626 placed cells
(R25), against an early estimate of about 110,000. Release 1.3 adds a 900 MHz
grade in the same slot (see "900 MHz speed grade").

Everything that can be seen at the ports is specified in *Tattler-CU
interface*. This specification describes how the design behind those ports is
built, placed, clocked, powered and tested.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (synthesis)
     - Early estimate
     - Placed cells (routed)
     - Macros
   * - SIMD partition
     - ``cu_simd``
     - ``u_simd0`` to ``u_simd3``, hardened once
     - 14,796 (R08)
     - 24,000
     - 15,661 (R25)
     - 8 x ``fakeram7_128x64`` (VGPR banks)
   * - Top
     - ``tattler_cu``
     - one
     - 21,114 of its own (R10)
     - 14,000 of its own
     - 27,982 of its own (R25)
     - 2 x ``fakeram7_128x64`` (op buffer), 2 x ``fakeram7_64x256`` (load
       staging)
   * - Compute unit
     -
     - four partitions and the top
     - 80,298
     - about 110,000
     - 90,626 (R25)
     - 36

The planned sizes are those of synthesis. The early estimates came before
the first synthesis and are kept for comparison. The top's synthesis gave
21,248 cells in R08, and 21,114 once the scan ports were widened to 28 chains
(R10).

Placed cells are the standard cells of the routed layout, including the
buffers of placement, clock tree and hold repair, and without fill, decap and
tap cells. Sign-off counts them the same way. With tap cells the compute unit
has 100,789 cells, and with fill and decap cells as well 271,476 (R29, on the
layouts of R25). ``make cell-counts`` prints these counts from the routed
databases.

The partition is smaller than the estimate, because ``LANES`` is 2 and two
lanes hold less logic than the estimate assumed. ``LANES`` can only be 1 or
2. The top is larger than the estimate. About 7,000 bits of its storage are
fixed by the interface (head-op registers, gather buffers, output queue,
staging tags and the load-return register), and every ASAP7 flop has only an
inverted output, so each bit costs a flop and an inverter before any logic.
Clock gating of that storage already took the top from 29,980 to 21,147
cells (R04). In R10, port buffers, the clock tree, timing repair and hold
buffers added about 1,500 cells to the partition and 7,500 to the top from
synthesis to routing (about 2,700 hold buffers). The whole compute unit
places about 18% fewer cells than the estimate (R25), and neither level was
padded or cut to meet it.

Each level has its own sign-off configuration, which includes the
specification's locked limits for that level. The lane count is the parameter
``LANES`` of ``cu_simd``, which is 2. A one-lane variant is described at the
end of this document.

The 256x64 memory was withdrawn from the memory release. The build removes it
from its run-time copy of the platform, so any use of it fails. The
replacement banking is given in *Tattler-CU rebanked memory map*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``sclk``
     - ``sclk``
     - 1.25 ns (800 MHz)
     - 10 ns
   * - ``refclk``
     - ``refclk``
     - 10 ns, asynchronous to ``sclk``
     - 10 ns, in phase with ``sclk``

Setup is timed at the slow corner (SS, 0.63 V, 100 C), and hold at the slow
and the fast corner. Both clocks carry 38 ps of setup uncertainty and 8 ps of
hold uncertainty, with 5% derates for on-chip variation.

In functional mode the only signal that crosses between the clocks is the idle
flag, which enters the ``refclk`` domain through a two-flop synchronizer
wrapper. In shift mode the tester drives both clocks in phase from one source,
so the two are timed as one synchronous pair.

Resets
------

``srst_n`` resets the ``sclk`` domain of the top and the partitions, and
``refrst_n`` resets the ``refclk`` domain. Both are synchronous to their own
clock and active low. Each flop has a reset or is shown not to need one. A
reset of one domain leaves the other domain running, and *Tattler-CU
interface* ("Resets") lists what each reset clears.

``srst_n`` is registered in the top's reset register, which drives the
``srst_n`` port of each partition. Inside the partition it passes a reset
stage that sits on the ungated clock beside the clock gate. The gate's enable
register resets to open, and the gate is held open while the reset is
asserted, so the reset reaches the partition's registers even when the top
had closed the gate before. The reset reaches the gated registers within
four ``sclk`` edges (the top's reset register, the reset stage, the enable
register and the first edge through the opened gate). The minimum length of
``srst_n`` in the interface covers that path with the same again as margin.

The load-return sender keeps its credit counter in the ``sclk`` reset domain
and is reset with ``srst_n``. *Tattler-CU integration notes* describe what
this asks of the chip.

Operations
----------

A dispatched op is 68 bits long and holds the wave, the opcode, a destination,
three sources, four modifier bits and a 32-bit literal. The encodings, the
FP32 rules and the configuration registers are given in *Tattler-CU interface*
("Operation format"). The op buffer keeps the low 64 bits, because the wave is
implied by the address. An op works on the 16 work-items of its wave over
one cadence of 8 cycles.

SIMD partition
--------------

Each partition holds four waves of 16 work-items with 32 VGPRs each (64 Kbit).
An op runs on two lanes over an 8-cycle cadence, one 64-bit row (work-items
``2r`` and ``2r+1``) per cycle. Each lane has an FP32 FMA and an INT32 unit
for add, subtract, logic, shifts and compares.

Banks
~~~~~

The register file is made of four single-port banks, and each bank is two
``fakeram7_128x64`` halves. Row ``r`` of VGPR ``v`` lies in bank ``v[1:0]``
and half ``r[0]``. The macro addresses are given in *Tattler-CU rebanked
memory map*.

Row pipeline
~~~~~~~~~~~~

Each row of an op moves through a fixed pipeline. Edges count from the edge
that registers the row's bank address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - Bank-half address and enables are registered
   * - 1
     - The SRAM samples the read
   * - 2
     - Half select, bank select and literal select, then the operand
       collector registers the three sources
   * - 3 to 6
     - FMA in four stages (multiply, align and add, normalize, round), or the
       INT32 unit padded to the same latency
   * - 7
     - The result is registered beside its bank
   * - 8
     - The SRAM samples the write-back

Read to write-back is 7 cycles. The next op of the SIMD reads row ``r`` at
edge 9 at the earliest and sees the result, so dependent ops issue back to
back with no bypass.

Bank access
~~~~~~~~~~~

Each bank half takes one access per cycle. A free-running toggle gives each
cycle a parity, and row ``r`` is read only in cycles whose parity equals
``r[0]``, retries included. A write-back comes 7 cycles after the last read of
its row. Because 7 is odd, the write-back falls in a cycle of the other parity
and meets only reads of the other half. A conflict-free stream therefore runs
at one row per cycle, also after a stall has shifted it.

Sources of one op that name the same VGPR share one read, and a source taken
from the literal reads nothing. When accesses still meet on one half, the
write-back wins, then a load row that has waited long, then operand reads,
then other load rows. *Tattler-CU interface* ("Bank arbitration") gives the
exact order. A row that loses, or whose sources need two reads of one bank,
waits in the operand collector and reads the rest in later cycles of its
parity. The lanes then receive a bubble, and no access is lost.

Retire and ports
~~~~~~~~~~~~~~~~

Each op that the partition takes fills 8 row slots of the read sequencer in
order and retires at the write-back of its last row. ``NOP``, ``LOAD``,
``CONFIG`` and faulted ops pass as rows that read and write nothing. A
``STORE`` sends its source rows from the collector to the top on ``sd_*``.

All partition ports are registered on the partition's side. ``iss_ready`` and
``lw_ready`` come from registers, and the partition keeps room for one
transfer that arrives while they still show the previous state. The ports are
listed in *Tattler-CU interface* ("Partition ports").

Top
---

The top sits in a spine between the partitions. It holds dispatch, the op
buffer, issue, the scoreboard, the load-return and store paths, completion and
the clock enables.

Dispatch and op buffer
~~~~~~~~~~~~~~~~~~~~~~

The dispatch input is registered at the north edge into a two-entry input
buffer, and ``disp_ready`` comes from a register. The op buffer keeps a queue
of 16 ops for each of the 16 waves in two ``fakeram7_128x64``.

The oldest op of each wave waits in a head-op register (16 x 64 flops). The
issue check needs the head ops of all waves in each cycle, and the single-port
op buffer could not read them fast enough beside the dispatch writes. After each
issue the head-op register is refilled by one op-buffer read, and such reads
go ahead of dispatch writes. An op dispatched into an empty queue goes
straight into the head-op register.

Issue and scoreboard
~~~~~~~~~~~~~~~~~~~~

Each SIMD has an issue arbiter that picks one eligible wave per cadence, round
robin. A wave is eligible when its head op is present, the scoreboard clears
it, its SIMD's clock has been awake for the wake latency, and, for a ``LOAD``
or ``STORE``, its SIMD's gather buffer is free.

The scoreboard holds a 32-bit pending-load mask per wave. A ``LOAD`` sets the
bit of its destination at issue, and ``lw_done`` clears it once the last row
of the returned data is written. An op that names a pending register, as a
source or as its destination, is held.

The top also checks each op against its wave's VGPR allocation at issue. An op
that names a register at or above the allocation, or has an undefined opcode,
sets no pending bit, takes no gather buffer and passes the partition as a
``NOP`` that retires with a fault.

Load return
~~~~~~~~~~~

``ld_*`` is registered at the south edge. Each 512-bit row is written into a
64-entry staging FIFO made of two ``fakeram7_64x256`` at one address, with its
tag (wave and VGPR) in flops. ``ld_*`` has no ready, so an incoming row always
gets the staging port. One drain engine reads the oldest row in a cycle with
no incoming write and writes it into the owning SIMD over ``lw_*``, 64 bits
per cycle, once that SIMD is awake. ``ld_credit`` returns one staging entry
per pulse.

Load return latency
~~~~~~~~~~~~~~~~~~~

The bound on a row's ``cmp_load`` in *Tattler-CU interface* ("Load return")
follows from the drain and the bank order. Let the row arrive in cycle
``a`` with ``k`` rows ahead of it in the staging FIFO. A 64-bit row at the
head of a partition's load queue is written within 10 cycles: it wins its
bank half over operand reads once it has waited 8 cycles, and loses it to a
write-back at most once more, because consecutive write-backs alternate
halves (the load wait proof, ``make load-wait-proof``). Each cycle after
``a`` up to the pulse is spent on one of the items below, so the pulse comes
at most 452 + 89k cycles after ``a``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Spent on
   * - 1
     - The row's own write into the staging memory
   * - k + 1
     - Staging reads of the rows ahead and of the row
   * - 8k + 16
     - Sends on ``lw_*``: at most 8 of the row that the drain is sending when
       the row arrives, 8 for each row ahead and 8 of the row itself
   * - 80k + 360
     - Sends held by ``lw_ready``, and the wait of the row's last 64-bit row
       behind its queue: in each such cycle a 64-bit row waits at the head of
       a partition's queue, and at most 36 + 8k of them can, 20 already in
       the partitions' queues and port registers, 8 of the row that the drain
       is sending, 8k of the rows ahead and 8 of the row, each for at most 10
       cycles
   * - 63
     - Reads put off by later rows, which take the port first; the sender
       holds at most 63 credits beside the row's and the ones that the reads
       ahead return
   * - 6
     - Sends held until the SIMDs of the rows in the staging FIFO are awake,
       which they are 7 cycles after the row arrives at the latest (5 with
       the ECO'd wake latency)
   * - 2
     - The last 64-bit row's port register in the partition
   * - 3
     - ``lw_done`` and the completion register
   * - 452 + 89k
     - In all

Store path
~~~~~~~~~~

Each SIMD has a 512-bit gather buffer that eight ``sd_*`` rows fill. A
``LOAD`` holds the same buffer with no data, so the requests of one SIMD leave
in program order. Full buffers move into a two-entry output queue, one per
cycle and round robin over the SIMDs, and the queue drives ``st_*`` with
valid and ready. The order between SIMDs is free. A load request leaves no
earlier than the cycle after its ``LOAD`` retires, so its data cannot meet
an older write-back in the bank.

Completion
~~~~~~~~~~

Completion gives one pulse per wave and event on three 16-bit masks
(``cmp_done``, ``cmp_fault`` and ``cmp_load``), registered at the north edge.
The ops of one wave complete in dispatch order, one pulse each.

Clock gating and idle
~~~~~~~~~~~~~~~~~~~~~

A SIMD's clock runs while it has work in flight, queued ops, load rows in the
load path, or an enabled resident wave, and for the idle hysteresis count
after that. The exact conditions are in *Tattler-CU interface* ("Idle
status"). The top holds issue and load rows to a SIMD until its ``clock_en``
has been high for the wake latency of 4 cycles.

The partition needs only one of these cycles. The enable register in its
clock entry takes ``clock_en`` at the next edge, and the gate passes every
edge after that, so a transfer sent in the cycle after ``clock_en`` rises
would already be taken at the first edge of the partition's clock. The reset
stage runs on the ungated clock, and the clock stops only after the
hysteresis has run out with nothing in flight, so nothing has to settle or
refill after a wake. The other 3 cycles are margin, which keeps the wake
latency that the interface states independent of the depth of the clock
entry. With the full wait, the first op or load row after a wake is taken at
the fourth edge of the partition's clock. It reaches a bank at the seventh
edge at the earliest.

If you dispatch an op into a CU whose SIMDs are all asleep, its ``cmp_done``
pulse is sampled exactly 26 ``sclk`` cycles after the edge that samples its
dispatch handshake, unless an op of another wave of the same SIMD becomes
eligible in the same cycle and the round robin takes it first, which adds 8
cycles. The op reads no operands, because a SIMD sleeps only with no enabled
resident wave, so each of its rows takes one cycle. The cycles are spent as
follows.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - The op leaves the input buffer for its wave's queue
   * - 1
     - ``clock_en`` rises
   * - 4
     - Wake latency
   * - 1
     - The partition takes the op
   * - 1
     - The op reaches the head of the instruction buffer
   * - 1
     - Row 0 waits for its read parity
   * - 8
     - Rows 0 to 7 are read
   * - 7
     - Banks, operand collector, lanes and write-back up to the retire port
   * - 2
     - The completion register drives the pulse, which is sampled at the next
       edge

The figure follows the wake latency cycle for cycle. The read parity toggles
on the partition's clock, so it stands still while the SIMD sleeps. It is 0
when the clock stops after a reset, or when the SIMD's last activity was a
retirement and the hysteresis is even, and row 0 then waits one cycle. When
the last activity was a retirement and the hysteresis is odd, the wait falls
away and the pulse comes one cycle earlier. When a load row's write or a
change of the enable mask came after the last retirement, either can happen. The testbench checks this figure at
every wake that it can predict from its own traffic and the hysteresis it
configured, and reports it from the idle test. It also checks the bank bound,
and that in functional mode a gated clock never rises while its enable
register is low.

Release 1.1 cuts the wake latency to 2 cycles and changes nothing else. The
top then releases issue and load rows once the wake counter reaches 2, and
the counter still runs to 4, so the change is one decode per SIMD. The first
op after a wake is taken at the second edge of the partition's clock, one
edge after the first that the gate passes, which leaves one cycle of margin.
It reaches a bank at the fifth edge at the earliest, and the figure above is
then 24 cycles, again unless an op of another wave of the same SIMD becomes
eligible in the same cycle and the round robin takes it first, which adds 8
cycles. The change is made as an ECO on the routed top of release
1.0.1, from the patches in ``eco/``. Release 1.2 makes the same change from
the same patches in metal alone, on the spare cells of its own top (see
"Spare cells"). *Tattler-CU integration notes* ("Releases") says how each
release is built.

The top's storage is clock gated by its load enables. That covers the
head-op registers, the scoreboard words, the staging tags, the ``ld_*`` input
register, the gather buffers and the output queue entries. With no wave
resident, only the top's control registers and its part of the clock tree
toggle.

From release 1.5 the top's own clock tree is split into an always-on group
and a gated group, so that most of the tree also stops while the CU is
idle. The always-on group holds the reset stage, the input buffer with
``disp_ready``, ``u_clock_control``, the domain enable, the ``ld_*`` input
register, the store path's output queue and the credit counters (which
``srst_n`` clears at its first edge), the four top SRAMs, the spare flops
and the partitions' clock pins, which keep their own entry gates. Every
other register of the top is in the gated group, behind one of nine domain
gates (``domain_gate`` on ``ICGx4``): the dispatch counters and
configuration, the op queue, each SIMD's issue arbiter, the completion
masks, the store path's gather buffers and the load path behind its input
register. The gates sit where their branches leave the trunk that the
always-on group also uses, and all take the one enable register in
``u_domain_enable``. The test enable of each gate is ``scan_en``, so every
register shifts in test mode.

The enable register is set at an edge when, in the cycle before it, any of
these holds:

- ``srst_n`` or the staged reset is low,
- a dispatch handshake completes, or the input buffer holds an op,
- ``ld_valid`` is high,
- a SIMD's ``clock_en`` is high, now or one cycle earlier,
- a partition drives a retirement, a store row or a load write-back,
- a gated unit is not quiet: the op queue has a staged op, a refill or a
  late issue count, an issue arbiter has a candidate or an eligible head
  op, the store path has a full gather buffer or a request, the load path
  has a row, a staging entry, a drain or credits to return, or a completion
  mask is set.

With none of these, no register of the gated group would take a new value
at the next edge, so closing the gate changes nothing that the ports can
see. The domain proof (``make domain-gate-proof``) shows this from any
power-up state on the base RTL and on the patched sources of the ECO'd top
and the 900 MHz grade, under the interface rules that it assumes (*Tattler-CU
interface*, "Idle status"). The raw handshakes open the gate one cycle
before the registers behind the input buffer and the ``ld_*`` register
react, so no port sees an extra cycle, and the wake figures above are
unchanged.

The CU is idle when every SIMD's clock is off and the input buffer, the
queues, the staging FIFO and the store path are empty. The idle flag crosses
to ``refclk`` through the synchronizer wrapper, and the ``refclk`` domain
drives ``pm_idle`` and the wrapping count of idle ``refclk`` cycles on
``pm_idle_count``.

Configuration and faults
~~~~~~~~~~~~~~~~~~~~~~~~

A ``CONFIG`` to register 0 (enable mask) or 2 (idle hysteresis) is carried out
by the top, whatever the enable mask. It waits at the head of the input buffer
until every earlier op of its wave has completed, and then completes there.
A SIMD that was disabled can therefore always be enabled again, and the pulse
keeps its place in wave order.

The enable mask decides only whether new ops join a queue. Ops already queued
or in flight still issue and complete. An op for a disabled SIMD waits at the
head of the input buffer in the same way and then completes with a fault.

A ``CONFIG`` to register 1 sets the allocation of its wave. It travels through
the wave's queue and takes effect when it issues, in program order.

Floorplan
---------

Top outline
~~~~~~~~~~~

The four partitions sit in a 2 x 2 arrangement on both sides of a north-south
spine. The west partitions are placed R0 and the east ones MY, so the pins of
all four partitions face the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Partition
     - 94.176 x 116.64 um (planned about 100 x 125 um)
     - See "Partition outline"
   * - Spine
     - 88.56 um wide (planned about 80 um)
     - South pin slots and the two staging macros, derived below
   * - Channel between north and south partitions
     - 11.04 um, at most 12 um
     - Project target
   * - Top
     - 276.912 x 244.35 um, aspect 1.13 (planned about 280 x 262 um)
     - 2 x 94.176 + 88.56 wide, 2 x 116.64 + 11.04 tall

The north end of the spine holds the dispatch registers, the op buffer macros
and the issue logic. The south end holds the staging macros, the drain engine,
the gather buffers and the port registers. The ``refclk`` logic sits at the
west end of the channel between the west partitions, beside its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``sclk``, ``srst_n``, ``disp_*``, ``cmp_*`` (120 pins)
   * - South
     - ``ld_*``, ``st_*`` (1,079 pins)
   * - West
     - ``refclk``, ``refrst_n``, ``pm_*``, ``scan_*`` (78 pins)

The spine's width is chosen for the south pins. They sit on the vertical
layers M3, M5 and M7 with one pin slot on every second track, and at most 80%
of the free slots may be used so that the router can still reach the pins.
The 1,079 pins therefore need 1,349 free slots. Power straps on M5 and M7 take
about 14% of their slots.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Slots over 80 um
     - Free after straps
   * - M3
     - 36 nm
     - 1,111
     - 1,111
   * - M5
     - 48 nm
     - 833
     - 716
   * - M7
     - 64 nm
     - 625
     - 537
   * - Total
     -
     - 2,569
     - 2,364

M5 and M7 alone give about 1,097 free slots over 70 um and 1,254 over 80 um,
which the pins would fill to 98% and 86%. M3 is therefore the third pin layer,
and at 80 um the pins use 46% of the free slots. On pins alone about 46 um
would do, so the 80 um also leaves room for the two staging macros (33.25 um
wide each) side by side at the south end. The layout needs 88.56 um there,
because the two macros face each other across a 16.2 um channel and each
stands 2.16 um off its partition. The top's logic and macros fill
about 28% of the spine, which leaves room for the buffers on the 512-bit
buses.

Compact top outline
~~~~~~~~~~~~~~~~~~~

The compact top (``tattler_cu_compact``) stacks the two staging macros in the
south half of the spine and narrows the spine from 88.56 um to 62.64 um, on
the released partition layout. It keeps the released top's height, channel,
partition orientations and port edges, and the order of the ports along each
edge. Its area target is 62,250 um2, 8% below release 1.5's 67,664 um2, and
the outline script refuses a larger die.

.. list-table::
   :header-rows: 1

   * - Item
     - Released top
     - Compact top
   * - Spine
     - 88.56 um
     - 62.64 um
   * - Die
     - 276.912 x 244.35 um (67,664 um2), aspect 1.13
     - 250.992 x 244.35 um (61,330 um2), aspect 1.03
   * - Staging macros
     - side by side at y 10.8 um, facing across a 16.2 um channel
     - stacked in the middle of the spine, ``u_stage_lo`` (R0, pins west)
       at y 15.12 um and ``u_stage_hi`` (MY, pins east) at y 64.80 um
   * - East partitions
     - x 182.736 um
     - x 156.816 um
   * - Port band under the staging macros
     - 10.8 um
     - 15.12 um, held to 50% cells in global placement

Both south partitions have their ``sclk``, ``lw_*`` and ``sd_*`` pins at the
same height (y 49 to 77 um), so a macro against one side would hide one of
them behind it. The stack therefore stands in the middle of the spine with a
strip of rows on each side, and no macro stands against a partition. Each
macro sits 2.7 um off the middle away from its pins, which gives its 520
pins the wider strip (16.3 um of rows against 10.9 um). The narrow strips'
rows are kept (``ROW_MIN_WIDTH`` of 10 um), since their end caps are tap
cells. A 1.62 um soft blockage beside each macro's pin edge keeps cells off
the routing cells there, which the macro already half covers.

Four needs set the width, and the largest gave the first trial:

.. list-table::
   :header-rows: 1

   * - Need
     - Figures
     - Width
   * - South pins
     - 1,079 pins at 80% of 29.3 free slots per um on M3, M5 and M7, with a
       pair of M7 straps each 5.4 um (the outline script had counted one
       pair each 10.8 um, which gave 44.49 um; the released outline is set
       by its macros and does not move). Kept in the released order, with
       each layer's two-track spacing and clear of the M7 straps, they pack
       into 58.32 um and not into 56.16 um.
     - 45.97 um, 58.32 um in order
   * - Stack
     - One 33.25 um macro with a 2.16 um gap and 5.4 um of rows on each side
       for the partitions' pins and the drain engine
     - 48.37 um
   * - South cells
     - Release 1.5's layout holds 2,503 um2 of cells in the south half of
       the spine (load path 409, store path 1,144, buffers, repair and clock
       cells 913, taps 38). At the 0.60 placement density they need
       4,171 um2 of rows. The south half (122.16 um tall) offers
       122.16 W - 3,731 um2 beside the two macros with their halos.
     - 64.80 um
   * - Tracks through the stack
     - About 950 nets cross it (the ``ld`` bits to the upper macro, the
       store move bus, half the drain reads, the south partitions' ``sd_*``
       and ``iss_*`` bits). At 62.64 um a cut through the upper macro has
       756 M3 tracks in the strips, about 1,150 M5 and 675 M7 tracks clear
       of the straps, about 1,930 after the router's adjustment of 0.25, so
       the nets take 49% of them (71% at 49.68 um).
     - about 47 um at 70%

Each width was judged at global route (overflow by layer and region, read on
the congestion map) and after the tree with the sign-off SDC of each mode.
The port band's density cap and the pin-edge blockages came from the first
trials at 64.80 um, and every width was then laid out with them:

.. list-table::
   :header-rows: 1

   * - Spine
     - Die
     - Global route overflow
     - After the tree, worst class
   * - 64.80 um
     - 61,858 um2
     - 35 edges, M6 29, M3 3, M5 3
     - setup +118.4 ps, hold +14.7 ps
   * - 62.64 um
     - 61,330 um2
     - 14 edges, M6 12, M2 1, M3 1
     - setup +161.8 ps, hold +15.0 ps
   * - 60.48 um
     - 60,802 um2
     - 16 edges
     - setup +153.5 ps, hold +14.6 ps
   * - 58.32 um
     - 60,274 um2
     - 37 edges, and the final extraction stopped
     - setup +118.3 ps, hold +15.0 ps
   * - 56.16 um
     - 59,747 um2
     - the pins do not fit in the released order
     -

No width routes globally without overflow. Every remaining edge exceeds
only the capacity that the router's layer adjustment leaves, and the router
reports free tracks on all of them. They lie on the routing cells at the
staging macros' pin edges, mostly on M6, and they do not shrink with a wider
spine, so the width is not what limits them. The 62.64 um spine, with the
fewest, is kept, and the miss stands in the pending list. The kept layout
leaves 13 such edges, and the detailed router leaves no violation. R27 holds
the records, maps and class tables.

The compact top asks its port input registers 50 ps ahead of the mean
arrival, where the released top asks 40 ps. Its port registers stand closer
to the south pins, and at 40 ps the shorter wires took twice the released
top's hold buffers on ``ld_data``, which the bench drives in both power
windows. Sign-off allows the port registers 62.5 ps about the mean. Its hold
repair after routing asks 16 ps, since its correlation table shows
sign-off's port hold within 2 ps of the flow's (R27).

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is 52% in each partition, counting standard cells, taps and
macros over the core. The eight banks take 8 x 361 um2 = 2,889 um2. The
planned 24,000 cells at about 0.15 um2 each add about 3,600 um2, so the core
needs about 12,480 um2, which is an outline of about 100 x 125 um.

The outline is set from the cell area measured at the first full pass and
then frozen. That pass gave 14,804 cells, far fewer than planned: 2,081 um2
of cells, 196 um2 of scan growth and 73 um2 of taps, which with the 2,889
um2 of macros make 5,238 um2. At 52% this needs a core of about 10,070 um2.
The four banks stacked in one column along the west edge set the core height
at 112.32 um, and the core is 89.856 um wide, so the frozen die is 94.176 x
116.64 um and the first pass filled 51.9% of the core.

Inside a partition, the two halves of each bank face each other across a
narrow channel that holds the bank's address and write registers and its half
select. The four banks surround the operand collectors, and the lanes lie
between the collectors and the spine edge. Read data, results and port
traffic thus each cross the partition once. The 238 partition pins sit on the
east edge on M4 and M6, where they use about a tenth of the slots.

.. figure:: img/cu_simd_routed.png
   :alt: Routed SIMD partition with its eight register file macros in two columns on the west side

   The routed partition, with the eight register file macros in dark slate,
   the lane registers in red, the operand collectors in blue, the banks'
   address and write registers in green, the load queue in amber, the
   sequencer in purple, the writeback in teal and the ten spare groups in
   red with a ring. The other cells are light grey, the pins on the east
   edge are marked black on M4 and magenta on M6, and ``make
   cu_simd-picture`` draws the picture from the final layout (R15).

Layers
~~~~~~

Partitions route on M1 to M6 and put their supply pins on M6. The top routes
on M1 to M7. M8 and M9 carry power only, and the top's supply pins are M9
straps.

Clocking
--------

``sclk`` enters at the north edge. The top's trunk runs down the spine, with
taps for the top's register groups and for each partition's clock port.
``refclk`` enters at the west edge and clocks only the registers in the
channel beside it.

Each partition gates its clock at its clock port through a clock gate
wrapper. The gate's enable register and the partition's reset stage sit beside
it on the ungated clock, and ``clock_en`` from the top feeds the enable
register. The enable thus has a full cycle on a short path and meets timing
ahead of the partition's insertion delay.

Each clock gate, at the partitions' entries and on the top's storage, takes
``scan_en`` as its test enable, so gated registers shift in shift mode.

The RTL and synthesis leave the gates small and in RVT (``ICGx2`` at the
partition's entry, ``ICGx1`` on storage), and timing repair never resizes
a clock gate. Before the tree is built, the layout flow therefore swaps the
entry gate for ``ICGx5`` and every storage gate for ``ICGx3``, both in
LVT, so that each gate drives its branch or its 8 registers without a
buffer behind it. This takes about 30 ps out of the partition's insertion
delay and 200 buffers out of each partition's tree. The top's domain gates
keep their ``ICGx4``.

The top's tree is built with a skew bound of 0. The tree builder keeps
about 60 ps back for what legalizing and routing may add, and a smaller
bound than that turned it to a fully balanced tree, which moved with
ordinary placement changes by up to 200 buffers.

The SRAM clock pins are driven from a branch about 40 ps ahead of the
registers that feed them. This is a deliberate skew. At the fast corner the
macros need 50 ps of hold and the clock has 8 ps of hold uncertainty, while a
register beside a macro gives only 35 to 44 ps from clock to output.

.. list-table::
   :header-rows: 1

   * - Fast corner, SRAM input
     - Same clock
     - SRAM clock 40 ps early
   * - Hold needed (macro plus uncertainty)
     - 58 ps
     - 58 ps
   * - Register clock to output
     - 35 to 44 ps
     - 35 to 44 ps
   * - Clock advance of the SRAM
     - 0 ps
     - 40 ps
   * - Hold slack
     - -23 to -14 ps
     - +17 to +26 ps

Without the early branch, about 3,000 SRAM inputs would need delay cells in
the crowded bank channels. The branch costs the write side 40 ps of setup,
which a register beside its macro can spare, and it adds 40 ps to the read
cycle.

Port budgets count from the mean clock arrival at the level's registers, so
insertion delay does not consume them. The port registers must lie within the
sign-off window of that mean arrival. The budgets themselves are listed in
*Tattler-CU integration notes*.

Power grid and IR drop
----------------------

The partition grid uses M1 to M6 and ends in supply pins on M6. The top's grid
joins the standard-cell rails to its M9 supply straps, and its M7 straps
connect to the partitions' M6 supply pins.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because the drop inside a partition adds to the drop in the top in front of
it. The partition takes 1.5% and the top 1.0% (10.5 mV and 7 mV of the 0.7 V
typical supply). The partition gets the larger share because its grid ends at
M6 and feeds the densest load, the lanes and eight banks, while the top
carries its current on M8 and M9. Each ``fakeram7_128x64`` is taken at 1.8 mW
and each ``fakeram7_64x256`` at 4.5 mW, which is 70.2 mW for the 36 macros.

Scan and test
-------------

The design has full scan. Scan flops (SDFH) are swapped in after the
floorplan, and the chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
   * - ``4s`` to ``4s+3``
     - Partition ``u_simd<s>``
     - ``sclk``
   * - 16 to 26
     - The top's own ``sclk`` registers
     - ``sclk``
   * - 27
     - The ``refclk`` registers
     - ``refclk``

The 28 chains share ``scan_en``, and ``scan_in`` and ``scan_out`` are 28 bits
wide at the top. One load shifts as many cycles as the longest chain has
flops, so the top's ``sclk`` registers are spread over eleven chains and none
of them may be longer than the longest partition chain. No chain mixes
clocks, and no chain ends on the first stage of a synchronizer. The scan
ports of chain 27 are constrained against ``refclk``. The chain lengths and
the shift time of one load are given in *Tattler-CU integration notes*.

The top-level testbench checks the design against the reference model. Each
run is named by its plusargs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - Sustained FMA stream, the throughput figure and the activity for power
   * - ``+test=random +seed=N``
     - Random mixed ops against the reference model
   * - ``+test=memory``
     - Loads and stores against a memory model with zero and long latency,
       and a back-to-back burst of load rows
   * - ``+test=banks``
     - Bank conflicts, shared sources and a conflicting op ahead of a full-rate
       stream
   * - ``+test=blocking``
     - Waves blocked on pending loads beside one ready wave
   * - ``+test=stores``
     - Four SIMDs storing together with ``st_ready`` throttled or held low
   * - ``+test=config``
     - Enable mask, allocation and hysteresis, faults, and ops to a disabled
       SIMD
   * - ``+test=idle``
     - Idle entry and wake
   * - ``+test=reset_sclk``
     - ``srst_n`` alone in mid-traffic with long-latency loads outstanding,
       while the partitions are gated, and a transfer in the first cycle
       after; ``srst_n`` in the run of 64 credits after the power-up reset,
       and again after a reset while load rows arrive with no latency, where
       the bench wants ``ld_credit`` low from the first edge at which
       ``srst_n`` is sampled low
   * - ``+test=reset_ref``
     - ``refrst_n`` alone in mid-traffic
   * - ``+test=reset_both``
     - Both resets together at their minimum lengths

The bench accepts a first credit after a reset in any of the 8 cycles after
``srst_n`` rises. A check of the project's own pins it to the third cycle,
after every reset of at least 8 cycles, in the extra bench that sign-off's
coverage and mutant checks run with the partitions' clock checks
(``+test=config``, ``+test=idle``, ``+test=random +seed=1`` and
``+test=reset_sclk``). The extra bench does not count at a release.

Beside the ``signoff`` command, short scripts of the project run a scan shift
simulation through each chain, a short four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy and
the idle-power comparison.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later fix of a
few gates can be made in metal alone. The spares stand in small groups of
mixed gates, each group able to build a change of a few gates, and every
lattice group also holds one spare flop. ECO 1 of release 1.1 needed one OR2
in each of four places in the top's wake decode, which every group can give.

.. list-table:: Spare population of each level
   :header-rows: 1

   * - Function
     - Master
     - ``cu_simd``
     - ``tattler_cu``
   * - Inverter
     - ``INVx1``
     - 20
     - 42
   * - Buffer
     - ``BUFx2``
     - 10
     - 21
   * - NAND2, NOR2, AND2, OR2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 10 each
     - 21 each
   * - AOI21, OAI21, AOI22, OAI22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 10 each
     - 21 each
   * - XOR2
     - ``XOR2x2``
     - 10
     - 21
   * - AO32, AO21
     - ``AO32x1``, ``AO21x1``
     - 10 each
     - 21 each
   * - AO221
     - ``AO221x1``
     - 10
     -
   * - OA332, OA211, OA331, AND5
     - ``OA332x1``, ``OA211x2``, ``OA331x1``, ``AND5x1``
     -
     - 21 each
   * - Scan flop
     - ``SDFHx1``
     - 6
     - 14
   * - Spares in all
     -
     - 156 in 10 groups
     - 392 in 21 groups
   * - Tie cells
     - ``TIELOx1``
     - 46
     - 119

.. figure:: img/tattler_cu_spares.png
   :alt: Routed top with its 21 spare groups in the spine and the channels

   The routed top of R15 with the partitions and SRAMs in dark slate, the
   spare groups in red with a ring, the issue registers in green and the
   clock control's registers in amber. ``make tattler_cu-spares-picture``
   draws it from the final layout.

All spares are RVT. The base set (inverters to XOR2) is the same at both
levels, and the library has no multiplexer. The wider gates are those that
synthesis uses most in each level's control logic, counted from the
synthesized netlist by ``scripts/spare_plan.py`` (``make spare-plan-LEVEL``
writes ``flow/LEVEL/spare_mix.tcl``). In the partition the control logic is
every gate in the fan-in of a register outside the lanes, where AO32 (950),
AO21 (370) and AO221 (196) lead. The top's logic is control logic almost
throughout, and AO32 (1,418), AO21 (752), OA332 (723), OA211 (665) and
OA331 (634) lead. AND5 is added at the top because the worst path of the
ECO'd top of release 1.1 (R13) runs through one. The partition holds about
1.1% of its 14,796 synthesized cells as spares and the top about 1.9% of its
21,114.

Groups lie on a lattice over the core (44 x 37 um in the partition, 44 x 48
um at the top), at the free place nearest each lattice point, and the
lattice groups hold the flops. Extra groups of gates stand over the units
where most control logic lies, at the middle of the unit's placed cells: two
over the sequencer and two over the operand collectors in the partition,
four over the issue logic, two over the scoreboards and one over the clock
control at the top. The partition has 6 lattice groups and 4 extra ones, the
top 14 and 7. No group lies inside a partition, within a macro's row halo,
in the ``refclk`` region or within the port band along an edge with signal
pins (5.4 um in the partition, 10.8 um at the top). A group takes two
neighbouring rows, about 4 um long, or three where its gates found their
place one row above the flop.

Spares are named ``spare_<group>_<n>``, where the group is ``grid<r><c>``
for a lattice point or the unit's label with a number (``seq0``,
``coll1``, ``issue2``, ``score0``, ``clock0``), and *n* counts the group's
gates in the order of the table, the flop last. An ECO finds spares by that
name, never by position. Tie cells are named ``sparetie_<group>_<k>``.

Every gate input is tied low through a tie cell of its group, with at most
12 inputs on a tie cell (the SDC sets no fanout limit, and the library none
on tie cells). Gate outputs are left open. The gates and tie cells carry
``dont_touch``, so that repair does not remove or resize them, and an ECO
must clear it on the spares that it uses. The spare flops carry no
``dont_touch``, because the tree builder stops on a ``dont_touch`` sink.
At the top they are clocked by ``sclk`` from its ungated branch; in the
partition, from release 1.4's flow on, by the gated clock behind the entry
gate, as every other register of the partition is, so that they stop with
it in idle (specification, "Power"). They take D from a tie cell and
``scan_en`` on SE, and sit on the scan chains. The tree builds
them as ordinary sinks, and an ECO rewires only their D and QN, so the
frozen clock tree is not touched. A flop with a tied clock would be an
unclocked register.

The spare flops are placed after the first global placement, before the
chains are stitched, and the gates after global placement. Both are fixed
there, so that placement, repair, the clock tree and fill go around them,
and they come through routing in place and unchanged.

.. list-table:: Cost of the spares (release 1.2 against release 1.1)
   :header-rows: 1

   * - Figure
     - ``cu_simd``
     - ``tattler_cu``
   * - Cell area of the spares and tie cells
     - 19.7 um2
     - 51.0 um2
   * - Utilization of the partition's core
     - 52.0% to 52.3%
     -
   * - Idle standard-cell power of the CU
     - 4.72 to 4.79 mW (12.2% of full load in both)
     -

The spares take 0.19 points of the partition's core. The other 0.12 points
come from repair, which sized the logic around the fixed groups 12 um2
larger. The idle power counts the spares' leakage and the
spare flops' clock power. The figures come from runs R14 and R15.

Budgets
-------

The read cycle runs from edge 1, where the SRAM samples the address, to edge
2, where the operand collector registers the sources. After setup uncertainty
it has 1,212 ps. The SRAM's clock to output is 218 ps in its typical-only
view, taken as 240 ps with the 10% derate for such a view. The early SRAM
clock adds 40 ps, and the collector's setup takes about 35 ps. That leaves
about 977 ps for the half select, bank select, literal select and wiring.

.. note::

   The read-cycle figures rest on the typical-only SRAM view and are
   estimates.

Each of the four FMA stages also has 1,212 ps. A scan flop at the slow corner
takes about 100 ps from clock to output and needs about 35 ps of setup. With
the 5% late derate on the logic, a stage can hold (1,212 - 100 - 35) / 1.05,
about 1,025 ps of logic. Plan on about 1,000 ps to leave room for clock skew.
The normalize and round steps cannot take more stages, because the cadence
fixes read to write-back.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Partition cells
     - 24,000 planned, against the specification's size setting of 48,000
   * - Top cells
     - 14,000 planned, against the specification's size setting of 28,000
   * - Top idle power
     - About 1.5 mW of standard cells at the typical corner
   * - Idle standard-cell power
     - At most 15% of the sustained workload's, with no wave resident and
       clocks running
   * - SLVT cells
     - At most 32% of all cells, LVT open

Throughput
----------

A SIMD issues one op per 8-cycle cadence, and an ``FMA`` op does 16 FMAs. Four
SIMDs thus give 4 x 16 / 8 = 8 FMAs per cycle, or 8,000 per 1,000 cycles,
which is 4,000 x ``LANES``.

The workload run measures this over a window that opens once all four SIMDs
have retired their first op. The window spans a whole number of cadences of a
pure conflict-free ``FMA`` stream with no loads or stores. A sustained design
reads exactly 8,000, and a single lost cadence reads less (7,984 in a window of
125 cadences). The run prints ``FIGURE fmas_per_kcycle``, which sign-off takes
as the figure ``bench_fmas_per_kcycle`` against the specification's goal.

900 MHz speed grade
-------------------

Release 1.3 adds a 900 MHz grade of the block for a GPU part that runs its
compute units faster. It fits the slot of the 800 MHz grade on the chip, so
either grade can be placed there. The grade has two levels of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Built from
   * - ``cu_simd_900``
     - ``cu_simd``
     - ``u_simd0`` to ``u_simd3`` of ``tattler_cu_900``, hardened once
     - The frozen partition RTL and any grade patch
   * - ``tattler_cu_900``
     - ``tattler_cu``
     - one
     - The frozen top RTL with the wake decode of ECO 1 and any grade patch

Both levels are built from copies of the RTL and the testbench under
``build/``. Both patches of ECO 1 in ``eco/``, the RTL one and the bench
one, are applied to the copies, so the grade has a wake latency of 2 cycles,
and its testbench expects the first op after a wake 24 cycles after
dispatch. A change that only the grade needs is a patch
``eco/grade_900_*.patch``, applied to the copy after the ECO 1 patch. The
frozen RTL, the testbench and the files of the 800 MHz grade stay as they
are, and ``cu_simd``, ``tattler_cu`` and ``tattler_cu_eco1`` are rebuilt
with the GDS of their last release.

The grade keeps everything that the chip sees of the slot. That covers the
outlines and their orientation (94.176 x 116.64 um and 276.912 x 244.35 um,
the west partitions R0 and the east ones MY), the ports and their names, the
pin sides, the pin order and the top's pin positions, the four placements of
the partition, the 36 macros and their shapes, and the spare plan of both
levels (see "Spare cells"). The locked die area is only a maximum, so the
grade's sign-off configurations freeze the ports, pins, pin order and
outline against the 800 MHz grade's routed layouts. Both grades use the same
constraint files, clocks, modes and port names, the same 38 ps of setup and
8 ps of hold uncertainty, the 5% derates and the SRAMs' 10% derate. Scan
shift stays at 10 ns, and ``refclk`` at 10 ns. The targets of throughput,
SLVT share, idle power and IR drop are unchanged, and SLVT is held to 32% at
each level as well as over the CU.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 900 MHz grade
   * - ``sclk`` in ``func``
     - 1.25 ns
     - 1.110 ns (900.9 MHz)
   * - Wake latency, and dispatch to ``cmp_done`` of the first op after a
       wake
     - 4 and 26 cycles (``tattler_cu``), 2 and 24 cycles
       (``tattler_cu_eco1``)
     - 2 and 24 cycles
   * - Bound on the idle flag's crossing from ``sclk`` to ``refclk``
     - 1,250 ps
     - 1,110 ps
   * - Port registers' window around the mean clock arrival
     - 62.5 ps
     - 55.5 ps
   * - Budget of the ``sclk`` scan ports in ``func``
     - 250 ps
     - 222 ps
   * - ``srst_n`` budget in the locked limits
     - none (560 ps in the SDC and the configuration)
     - 560 ps
   * - Power taken for each ``fakeram7_128x64`` and ``fakeram7_64x256``
     - 2.29 and 4.5 mW
     - 2.58 and 5.07 mW
   * - Utilization of the partition's core
     - 52.3% (R15)
     - at most 53.0%

The constraint files read the functional ``sclk`` period in ps from the
environment variable ``SCLK_FUNC_PERIOD``, which is 1250 unless set. The
grade's flow and its sign-off configurations (``signoff/cu_simd_900.toml``
and ``signoff/tattler_cu_900.toml``) set it to 1110 as a mode variable, so
every exception and budget is the same text in both grades. You run the
testbench of the grade with ``+period_ns=1.110``. Every simulation of the
grade, the testbench, the workload power and the idle-power comparison
included, runs at 1.110 ns, so that its power figures are those of
900 MHz. The period is 1.110 ns rather than 1 / 0.9 GHz because the
testbench's 1 ps resolution represents it and its half (555 ps) exactly.

Timing budgets at 1.110 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the 38 ps of setup uncertainty each ``sclk`` cycle has 1,110 - 38 =
1,072 ps, which is 140 ps less than at 1.25 ns.

The register-file read cycle keeps 1,072 - 240 = 832 ps after the SRAM's
derated 240 ps from clock to output. With the early SRAM clock's 40 ps and
the collector's setup of about 35 ps, as in "Budgets", 832 + 40 - 35 = 837 ps
remain for the half select, bank select, literal select and wiring, against
977 ps at 1.25 ns. The partition's tree is built with an advance of 85 ps at
SS on the register-file clocks, so the read side gains 45 ps more after the
tree, which this budget does not count. These figures rest on the
typical-only SRAM view and are estimates.

An FMA stage can hold (1,072 - 100 - 35) / 1.05 = about 892 ps of logic,
from the formula of "Budgets", against 1,025 ps at 1.25 ns.

The port budgets stay in picoseconds, because the neighbours' clock to
output and their wire delay do not shrink with the period. Every ``sclk``
port path therefore loses 140 ps of its internal time, the period less the
budget. The 38 ps of uncertainty and the register's own clock to output or
setup still come out of that time. The scan ports are the exception, because
their budget is a fifth of the period, 1,110 / 5 = 222 ps in ``func``.

.. list-table:: Internal time of the port paths
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Internal time at 1.25 ns
     - Internal time at 1.110 ns
   * - ``disp_*``, ``srst_n``
     - ``sclk``
     - 560 ps
     - 690 ps
     - 1,110 - 560 = 550 ps
   * - ``ld_*``, ``st_*``
     - ``sclk``
     - 625 ps
     - 625 ps
     - 1,110 - 625 = 485 ps
   * - ``cmp_*``
     - ``sclk``
     - 500 ps
     - 750 ps
     - 1,110 - 500 = 610 ps
   * - ``scan_in[26:0]``, ``scan_out[26:0]`` in ``func``
     - ``sclk``
     - a fifth of the period, 250 and 222 ps
     - 1,000 ps
     - 1,110 - 222 = 888 ps
   * - Partition ports
     - ``sclk``
     - 700 ps
     - 550 ps
     - 1,110 - 700 = 410 ps
   * - ``refrst_n``, ``pm_*``
     - ``refclk``
     - 4 ns
     - 6 ns
     - 6 ns

Sign-off allows a register on a port path 5% of the period from the mean
clock arrival, which is 0.05 x 1,110 = 55.5 ps. The port registers of
release 1.2 lie within 24.0 ps of it at the top and 5.7 ps in the partition
(R15). The idle flag's path into the ``refclk`` synchronizer is bounded by
one ``sclk`` period, 1,110 ps.

At these budgets the layouts of release 1.2 miss setup in the first FMA
stage and on the top's ``srst_n`` paths. *Tattler-CU design review* ("900 MHz
speed grade") gives the figures.

Power and IR drop
~~~~~~~~~~~~~~~~~

A macro's energy per access is fixed, so its power scales with the clock by
1.25 / 1.11 = 1.126. The budgets of "Power grid and IR drop" become
1.8 x 1.25 / 1.11 = 2.03 mW for each ``fakeram7_128x64`` and
4.5 x 1.25 / 1.11 = 5.07 mW for each ``fakeram7_64x256``. The typical views
gave 2.29 and 2.28 mW at 1.25 ns, so they give about 2.29 x 1.126 = 2.58 mW
and 2.28 x 1.126 = 2.57 mW at 1.110 ns. Sign-off and the IR analysis take the
larger of view and budget for each macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Budget
     - Typical view
     - Taken
   * - ``fakeram7_128x64``
     - 34
     - 2.03 mW
     - about 2.58 mW
     - 2.58 mW, the view
   * - ``fakeram7_64x256``
     - 2
     - 5.07 mW
     - about 2.57 mW
     - 5.07 mW, the view and 5.07 - 2.57 = 2.50 mW that the top's
       configuration adds

The 36 macros are thus taken at 34 x 2.58 + 2 x 5.07 = 97.86 mW, against a
budget of 70.2 x 1.126 = 79.05 mW. The IR-drop shares of 1.5% for the
partition and 1.0% for the top, 2.5% a rail in all, are unchanged.

Utilization
~~~~~~~~~~~

Closure may add cell area up to 53.0% of the partition's core at the frozen
outline. The core is 89.856 x 112.32 um = 10,093 um2, so the bound is
0.530 x 10,093 = 5,349 um2 of cells, taps and macros. Release 1.2 fills 2,389 + 2,889 = 5,278 um2
(52.3%, R15), so about 71 um2 remain for sizing and any grade patch. The
figure is the floorplan figures check's, which leaves out the buffers that
the layout flow adds by name. With those buffers R15 reads 53.3%. A need
beyond 53.0% is a floorplan question for the design review.

Closure
~~~~~~~

The grade is closed in this order:

#. Synthesis against the 1.110 ns clock.
#. Vt selection on the failing cones. The SLVT cells' leakage counts in the
   idle share.
#. Sizing and placement, first of the FMA stages.
#. Clock advances and useful skew, where a timing report shows the need.

Each step is judged after the clock tree, with the SDC read again at the
tree's mean arrival, for setup at SS and hold at FF. Once the tree is built
the worst paths of release 1.2 capture 48 to 62 ps early (R17), and the
register-file and port advances of 85 and 20 ps exist only there. A step
judged at placement must leave at least 50 ps of setup in the partition and
65 ps at the top.

``srst_n`` acts in the cycle in which it arrives, because no port accepts a
transfer during reset, so it cannot take a register stage. Its paths close by
placement, sizing and Vt.

The 7 cycles from read to write-back fix the FMA's registers. The cycle from
edge 6 to 7 carries only the transport to the bank and the write multiplexer,
though, so logic can move between the FMA's stages and into that cycle without
moving the write-back. An RTL change for the grade needs a reason from a
timing report after the clock tree. It must keep the behaviour at every port
cycle for cycle, so that the testbench passes unchanged, and it is made as a
grade patch in ``eco/``.

The first step closed both levels (R20). Synthesis against 1.110 ns took
the partition's SLVT share from 3.6% to 5.4% and its LVT share from 8.3% to
15.7%, and the top's SLVT share from 0.0% to 4.3%, so Vt selection on the
failing cones was done by synthesis and repair and needed no step of its
own. That costs about 6 uW of leakage in each partition and 20 uW at the
top at the typical corner, and the idle share at 900 MHz is 13.6% against
12.7% at 800 MHz. No grade patch was needed.

Power
-----

Release 1.4 lowers the standard-cell power of both grades with the
function, slot, limits and bench unchanged, and release 1.5 meets its
targets with domain gates on the top's tree and stronger clock gates (see
"Idle clock domains in release 1.5"). The GPU places 96 compute units
and most of them sit idle in light loads, so idle power counts about as much
as full load.

.. list-table::
   :header-rows: 1

   * - Figure (own idle-power check)
     - Release 1.3
     - Release 1.4 target
   * - Full-load standard-cell power of the CU, 800 MHz
     - 39.57 mW
     - at most 35.6 mW
   * - Idle standard-cell power of the CU, 800 MHz
     - 5.01 mW (12.7%)
     - at most 4.01 mW
   * - Full-load standard-cell power of the CU, 900 MHz
     - 44.59 mW
     - at most 40.1 mW
   * - Idle standard-cell power of the CU, 900 MHz
     - 6.04 mW (13.6%)
     - at most 4.83 mW

The idle share stays at most 15% at each grade and no higher than release
1.3's. Two guards hold at sign-off: setup at SS in ``func`` at least +20 ps
at every level, and hold at FF in both modes no lower than release 1.3's
figure of the level (+12.9 ps ``cu_simd``, +13.6 ps ``tattler_cu``,
+9.7 ps ``cu_simd_900``, +13.7 ps ``tattler_cu_900``). Every other target
stands as before. Sign-off's ``power_mw`` includes the macros' fixed power
and is recorded beside these figures, not judged against them.

Measurement
~~~~~~~~~~~

The figures are those of the own idle-power check, measured as release 1.3
measured them: gate-level simulation of the final partition and top
netlists in the locked bench's workload window and in its longest idle
window, the timer's power at the typical corner with the layout flow's
parasitics, macros left out. The check also splits each window by group,
from the timer's power of each leaf instance:

- clock network: internal and switching power of the cells whose outputs
  carry a clock (tree buffers, clock gates, SRAM clock buffers), the
  switching of the clock nets included, so the clock wire and every clock
  pin's capacitance;
- register clocks: the registers' internal power with every pin but the
  clock held still;
- register data: the rest of the registers' internal power and the
  switching of the nets that they drive;
- logic: every other cell;
- leakage: every standard cell.

A register belongs to the unit that its name gives. Any other cell outside
the clock network takes the unit of the nearest register, SRAM or output
port that it feeds. A hold buffer is a cell that the layout flow's hold
repair named ``hold`` followed by a number, counted in the final netlist of
the level; this counts the buffers of every hold repair of the flow, so it
is higher than the count after the tree's repair alone (2,444 against 2,030
at the release 1.3 top).

Baseline and scatter
~~~~~~~~~~~~~~~~~~~~

Release 1.3's layouts and three rebuilds of release 1.3 with a trivial
placement change (the placement density of both levels raised by 0.001,
0.002 and 0.003), at each grade (run R23). A step of the recovery is kept
only when its routed gain exceeds twice the range of the three rebuilds on
the figure that it aims at.

800 MHz, compute unit (four partitions and the top):

.. list-table::
   :header-rows: 1

   * - Figure (cu), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 9.309
     - 9.182
     - 8.436
     - 8.710
     - 0.747
   * - full load, register clocks
     - 9.444
     - 9.436
     - 9.429
     - 9.438
     - 0.008
   * - full load, register data
     - 5.552
     - 5.553
     - 5.512
     - 5.573
     - 0.062
   * - full load, logic
     - 15.209
     - 15.136
     - 15.288
     - 15.249
     - 0.152
   * - full load, leakage
     - 0.059
     - 0.046
     - 0.055
     - 0.047
     - 0.009
   * - full load, total
     - 39.573
     - 39.353
     - 38.719
     - 39.017
     - 0.634
   * - idle, clock network
     - 3.325
     - 3.149
     - 3.214
     - 3.195
     - 0.064
   * - idle, register clocks
     - 0.601
     - 0.601
     - 0.601
     - 0.601
     - 0.000
   * - idle, register data
     - 0.254
     - 0.254
     - 0.254
     - 0.254
     - 0.000
   * - idle, logic
     - 0.764
     - 0.764
     - 0.684
     - 0.782
     - 0.098
   * - idle, leakage
     - 0.069
     - 0.054
     - 0.064
     - 0.055
     - 0.010
   * - idle, total
     - 5.013
     - 4.822
     - 4.817
     - 4.887
     - 0.070

900 MHz, compute unit:

.. list-table::
   :header-rows: 1

   * - Figure (cu), mW
     - Release 1.3
     - Rebuild 1
     - Rebuild 2
     - Rebuild 3
     - Range of the rebuilds
   * - full load, clock network
     - 9.755
     - 10.035
     - 10.424
     - 10.033
     - 0.391
   * - full load, register clocks
     - 10.662
     - 10.678
     - 10.656
     - 10.669
     - 0.021
   * - full load, register data
     - 6.259
     - 6.336
     - 6.333
     - 6.282
     - 0.054
   * - full load, logic
     - 17.813
     - 17.579
     - 17.487
     - 17.550
     - 0.092
   * - full load, leakage
     - 0.101
     - 0.090
     - 0.078
     - 0.087
     - 0.012
   * - full load, total
     - 44.590
     - 44.718
     - 44.977
     - 44.622
     - 0.355
   * - idle, clock network
     - 3.777
     - 3.419
     - 3.636
     - 3.408
     - 0.228
   * - idle, register clocks
     - 0.675
     - 0.675
     - 0.679
     - 0.677
     - 0.004
   * - idle, register data
     - 0.286
     - 0.286
     - 0.286
     - 0.286
     - 0.000
   * - idle, logic
     - 1.191
     - 0.901
     - 0.867
     - 0.875
     - 0.034
   * - idle, leakage
     - 0.114
     - 0.105
     - 0.092
     - 0.100
     - 0.012
   * - idle, total
     - 6.044
     - 5.385
     - 5.560
     - 5.346
     - 0.214

Where the power goes
~~~~~~~~~~~~~~~~~~~~

At full load the partitions take 87% of the CU's standard-cell power (34.5
of 39.6 mW at 800 MHz). In each partition the FMA lanes take 3.3 mW, most of
it logic; the register clocks take 2.2 mW, 0.8 uW for each of 2,688
registers, whether or not they load; the clock tree takes 1.6 mW. The
registers of the load queue, the banks, the sequencer and the writeback
stage load on few cycles of the workload: their clock pins take 4.2 mW of
the CU against 1.0 mW of data power. In idle every partition is stopped at
its entry gate. The idle power of the CU (5.0 mW) is the top's clock tree
above its 842 storage gates (2.6 mW on about 250 buffers), the top's
ungated registers (0.6 mW), the top's hold and port buffers on ``ld_data``,
which the bench drives in both windows (0.75 mW), and in each partition a
line of a dozen tree buffers from the clock pin to the spare flops, which
stood on the ungated branch (most of the partition's 0.12 mW of idle clock
power). Leakage is under 0.1 mW
at the typical corner. Run R23 gives the tables by level and unit.

Recovery in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps five steps, each taken on a cause that the breakdown
gave. Run R23 records every trial, kept or not, with its power by group and
its timing.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause
     - Effect when laid out (800 MHz CU)
   * - Clock gates from synthesis on the storage of the load queue, the
       banks, the sequencer, the writeback stage, the collectors and the
       integer unit, on sets of 8 bits and more
     - Registers that load on few workload cycles took 4.2 mW of clock
       pins against 1.0 mW of data
     - Full load 3.35 mW lower (trial A)
   * - The partition's spare flops on its gated clock
     - On the ungated branch they had a line of twelve tree buffers from
       the clock pin, which ran in idle
     - The partition's idle clock power 0.12 mW lower (trial F)
   * - The top's port input registers clocked 40 ps ahead of the mean
       arrival
     - Their data comes at the mean with a hold budget of 0, so the hold
       repair padded the ``ld_data`` bits, which the bench drives in both
       windows
     - Top hold buffers 2,444 to 1,860, idle 0.20 mW lower (trial C)
   * - SRAM clock taps only from tree buffers with no clock gate above them
     - A tap below a storage gate would stop an SRAM's clock (row P4)
     - None on power
   * - Hold repaired to 15 ps before routing and to 16 ps on the extracted
       wires after detailed routing, at ends that miss it only
     - The estimates before routing give long data wires more delay than
       extraction, so port paths read 10 to 17 ps clearer than at sign-off
     - Partition hold buffers 1,613 to 377, and both hold guards met
       (trial I)

Smaller tree cells, gates drawn together, gates on sets of 4 bits, repairs
that pad only missed ends before routing, and sizing and threshold changes
on logic with setup slack were tried and not kept. The partition's logic is
92% RVT already, the highest threshold in the flow, so the sizing and
threshold step changed 2,475 cells for no gain (trial K). RTL clock gating
was not tried. The registers that the breakdown names have gates from
synthesis, or load in small sets whose gates cost more tree than they save
(trial H).

.. list-table::
   :header-rows: 1

   * - Figure (own idle-power check)
     - Release 1.3
     - Release 1.4 (R24)
     - Target
   * - Full-load standard-cell power of the CU, 800 MHz
     - 39.57 mW
     - 35.72 mW
     - at most 35.6 mW, missed
   * - Idle standard-cell power of the CU, 800 MHz
     - 5.01 mW (12.7%)
     - 4.37 mW (12.2%)
     - at most 4.01 mW, missed
   * - Full-load standard-cell power of the CU, 900 MHz
     - 44.59 mW
     - 41.16 mW
     - at most 40.1 mW, missed
   * - Idle standard-cell power of the CU, 900 MHz
     - 6.04 mW (13.6%)
     - 5.82 mW (14.1%)
     - at most 4.83 mW, missed

The idle power that remains at 800 MHz is the top's clock tree above its
842 storage gates (2.6 mW on about 250 ``BUFx12f``, 13 levels deep to
match the partitions' insertion delay of 255 to 322 ps at the slow
corner), the top's ungated
registers (0.58 mW) and the port and hold buffers on ``ld_data`` (about
0.5 mW). The top's tree also moves by up to 200 buffers, 0.7 mW in idle,
between layouts that differ only in the partition's hold buffers (958 to
1,162 buffers in R23), which is more than the gains left to take at the
top. A shallower top tree needs the partitions' latency taken out of the
top's balance, which moves every interface path between the levels by that
latency; release 1.4 does not make that change. Release 1.5 found the
cause of the swing in the tree step's skew bound, and stops the tree above
the storage gates with domain gates instead.

Idle clock domains in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 takes two steps, each from a cause that R23's breakdown and
the tree reports gave. Run R25 records both, with the trials, the scatter
and the timing.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause
     - Effect when laid out (800 MHz CU)
   * - Domain gates where the top's branches leave the trunk (see "Clock
       gating and idle")
     - Leaf gates could not stop the top's tree above them, 2.6 mW in idle
     - Idle 4.37 to 2.33 mW, full load 35.72 to 36.84 mW with release
       1.4's partitions (trial L)
   * - Clock gates on LVT masters that drive their branches, and the top's
       tree built with a skew bound of 0
     - Each gate had a buffer behind it, and the partitions' registers
       followed the SRAM branch by the whole 85 ps advance. A bound under
       the builder's own reserve made the top's tree follow the partitions'
       branch, which moved with placement
     - Full load 36.84 to 33.96 mW, partition latency 298 to 265 ps at SS,
       tree buffers 275 to 68 in each partition and 1,144 to 223 at the
       top (trial M)

.. list-table::
   :header-rows: 1

   * - Figure (own idle-power check)
     - Release 1.4 (R24)
     - Release 1.5 (R25)
     - Scatter of three rebuilds
     - Target
   * - Full-load standard-cell power of the CU, 800 MHz
     - 35.72 mW
     - 33.94 mW
     - 34.85 to 35.12 mW
     - at most 35.6 mW, met
   * - Idle standard-cell power of the CU, 800 MHz
     - 4.37 mW (12.2%)
     - 1.98 mW (5.8%)
     - 2.04 to 2.34 mW
     - at most 4.01 mW, met
   * - Full-load standard-cell power of the CU, 900 MHz
     - 41.16 mW
     - 39.55 mW
     - 39.03 to 39.54 mW
     - at most 40.1 mW, met
   * - Idle standard-cell power of the CU, 900 MHz
     - 5.82 mW (14.1%)
     - 2.37 mW (6.0%)
     - 2.27 to 2.42 mW
     - at most 4.83 mW and 13.6%, met

The rebuilds raise the placement density of both levels by 0.001, 0.002 and
0.003 at ``NUM_CORES=4``. The release's own layouts read 0.9 mW below the
rebuilds at full load at 800 MHz, where their partitions' trees came out
smaller (68 buffers against 78 to 111), so a figure of one layout carries
about 1.2 mW of full-load uncertainty at 800 MHz and 0.5 mW at 900 MHz.
What remains in idle is the always-on trunk (77 buffers and 162 storage
gates at 800 MHz), the ``ld_data`` input register path and its hold
buffers, which the bench drives in both windows, and leakage.

One-lane variant
----------------

With ``LANES`` set to 1, each 64-bit row holds two work-items that take two
lane cycles, so the cadence grows to 16 cycles and the CU peaks at 4,000 FMAs
per 1,000 cycles. The distance from a row's read to its write-back, on which
the parity rule and back-to-back issue rest, changes with it, and the
throughput goal would need a new limit. The variant must have its own design
review before it is used.
