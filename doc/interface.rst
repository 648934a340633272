Tattler-CU interface
====================

Tattler-CU takes decoded wave instructions from the sequencer, runs them on four
SIMD partitions (``u_simd0`` to ``u_simd3``, module ``cu_simd``) and exchanges
rows of 512 bits with the L1/LDS pipeline. This document gives everything that
can be seen at the ports of ``tattler_cu`` and at the ports of ``cu_simd``, with
enough detail to verify the design from it. All times are in cycles of ``sclk``
unless ``refclk`` is named. Every signal is active high unless its name ends in
``_n``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sclk``
     - in
     - 1
     -
     - Core clock, 800 MHz in functional mode
   * - ``srst_n``
     - in
     - 1
     - ``sclk``
     - Synchronous reset of the ``sclk`` domain, active low
   * - ``disp_valid``
     - in
     - 1
     - ``sclk``
     - Dispatch request
   * - ``disp_op``
     - in
     - 68
     - ``sclk``
     - Decoded operation (see `Operation format`_)
   * - ``disp_ready``
     - out
     - 1
     - ``sclk``
     - An op is taken in each cycle in which ``disp_valid`` and ``disp_ready`` are both high
   * - ``cmp_done``
     - out
     - 16
     - ``sclk``
     - One-cycle pulse per wave when an op of that wave has completed
   * - ``cmp_fault``
     - out
     - 16
     - ``sclk``
     - Pulses together with ``cmp_done`` when the completed op faulted
   * - ``cmp_load``
     - out
     - 16
     - ``sclk``
     - One-cycle pulse per wave when the data of a ``LOAD`` has been written
   * - ``ld_valid``
     - in
     - 1
     - ``sclk``
     - Load-return row present
   * - ``ld_wave``
     - in
     - 4
     - ``sclk``
     - Wave of the returned row
   * - ``ld_vgpr``
     - in
     - 5
     - ``sclk``
     - Destination VGPR of the returned row
   * - ``ld_data``
     - in
     - 512
     - ``sclk``
     - Work-item ``i`` in bits ``32i+31:32i``
   * - ``ld_credit``
     - out
     - 1
     - ``sclk``
     - One-cycle pulse returns one staging entry to the sender
   * - ``st_valid``
     - out
     - 1
     - ``sclk``
     - Store or load request present
   * - ``st_load``
     - out
     - 1
     - ``sclk``
     - 1 for a load request, 0 for a store
   * - ``st_wave``
     - out
     - 4
     - ``sclk``
     - Wave of the request
   * - ``st_vgpr``
     - out
     - 5
     - ``sclk``
     - Source VGPR of a store, destination VGPR of a load
   * - ``st_addr``
     - out
     - 32
     - ``sclk``
     - Memory address (the op's literal)
   * - ``st_data``
     - out
     - 512
     - ``sclk``
     - Store data, work-item ``i`` in bits ``32i+31:32i``, or zero for a load
   * - ``st_ready``
     - in
     - 1
     - ``sclk``
     - A request is taken in each cycle in which ``st_valid`` and ``st_ready`` are both high
   * - ``refclk``
     - in
     - 1
     -
     - 100 MHz reference clock, asynchronous to ``sclk``
   * - ``refrst_n``
     - in
     - 1
     - ``refclk``
     - Synchronous reset of the ``refclk`` domain, active low
   * - ``pm_idle``
     - out
     - 1
     - ``refclk``
     - The CU is idle (see `Idle status`_)
   * - ``pm_idle_count``
     - out
     - 32
     - ``refclk``
     - Count of ``refclk`` cycles with ``pm_idle`` high, wrapping
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 28
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 28
     -
     - Scan chain outputs

While ``st_valid`` is low, ``st_load``, ``st_wave``, ``st_vgpr``, ``st_addr``
and ``st_data`` are zero. ``cmp_fault`` and ``cmp_load`` are zero except in the
pulses described below.

Scan chains 4s to 4s+3 run through partition ``u_simd<s>``, chains 16 to 26
through the top's own ``sclk`` registers, and chain 27 through the ``refclk``
registers. Chain 27 shifts on ``refclk`` and every other chain on ``sclk``.
In functional mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.

Operation format
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 67:64
     - Wave. Bits 3:2 select the SIMD and bits 1:0 the wave slot in it
   * - 63:56
     - Opcode
   * - 55:51
     - Destination VGPR, or configuration register for ``CONFIG``
   * - 50:46
     - Source 0 (``a``)
   * - 45:41
     - Source 1 (``b``)
   * - 40:36
     - Source 2 (``c``)
   * - 35
     - Negate addend
   * - 34
     - Negate product
   * - 33
     - Source 2 from literal
   * - 32
     - Source 1 from literal
   * - 31:0
     - Literal

The op buffer keeps bits 63:0, because the wave is implied by the address.

Opcodes
~~~~~~~

Every operation works on each of the 16 work-items of the wave independently.
``a``, ``b`` and ``c`` are the values of sources 0, 1 and 2 for that work-item,
where ``b`` is the literal when bit 32 is set and ``c`` is the literal when bit
33 is set. ``d`` is written to the destination VGPR.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
     - Registers named
   * - 0x00
     - ``NOP``
     - nothing
     - none
   * - 0x01
     - ``CONFIG``
     - see `Configuration`_
     - none
   * - 0x02
     - ``LOAD``
     - memory at the literal address into the destination
     - d
   * - 0x03
     - ``STORE``
     - source 0 to memory at the literal address
     - a
   * - 0x10
     - ``FMA``
     - d = (±a x b) + (±c), FP32
     - d, a, b, c
   * - 0x20
     - ``IADD``
     - d = a + b, modulo 2^32
     - d, a, b
   * - 0x21
     - ``ISUB``
     - d = a - b, modulo 2^32
     - d, a, b
   * - 0x28
     - ``AND``
     - d = a & b
     - d, a, b
   * - 0x29
     - ``OR``
     - d = a | b
     - d, a, b
   * - 0x2A
     - ``XOR``
     - d = a ^ b
     - d, a, b
   * - 0x30
     - ``SHL``
     - d = a << b[4:0]
     - d, a, b
   * - 0x31
     - ``SHR``
     - d = a >> b[4:0], zero fill
     - d, a, b
   * - 0x32
     - ``SRA``
     - d = a >> b[4:0], sign fill
     - d, a, b
   * - 0x38
     - ``CMPEQ``
     - d = 0xFFFFFFFF if a == b, else 0
     - d, a, b
   * - 0x39
     - ``CMPLT``
     - d = 0xFFFFFFFF if a < b as signed integers, else 0
     - d, a, b
   * - 0x3A
     - ``CMPLTU``
     - d = 0xFFFFFFFF if a < b as unsigned integers, else 0
     - d, a, b

A source whose literal bit is set is not a named register. Any other opcode is
undefined and faults. Fields that an opcode does not use are ignored, and
modifier bits 34 and 35 apply to ``FMA`` alone.

FP32 fused multiply-add
~~~~~~~~~~~~~~~~~~~~~~~

``FMA`` computes ``p = a x b``, negated when bit 34 is set, and ``s = c``,
negated when bit 35 is set, then ``d = p + s`` with a single rounding.

1. An input whose exponent field is 0 (zero or denormal) is read as a zero of
   its own sign.
2. If ``a``, ``b`` or ``c`` is a NaN, or the operation is invalid
   (infinity times zero, or infinities of opposite sign added), ``d`` is the
   quiet NaN 0x7FC00000.
3. Otherwise, if ``p`` or ``s`` is infinite, ``d`` is that infinity.
4. Otherwise the exact value ``p + s`` is rounded to 24 significant bits, to
   nearest with ties to even, with no bound on the exponent. A rounded
   magnitude of 2^128 or more gives an infinity of the exact result's sign. A
   rounded magnitude below 2^-126 gives a zero of the exact result's sign.
5. An exact zero result is +0, unless ``p`` and ``s`` are both -0 (then -0).

The sign of a product is the exclusive or of the signs of ``a`` and ``b``,
before the negate modifier, also when the product is zero.

Configuration
~~~~~~~~~~~~~

``CONFIG`` writes the configuration register that bits 55:51 name.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Reset
     - Meaning
   * - 0
     - literal bits 3:0
     - 0xF
     - SIMD enable mask, bit s for SIMD s
   * - 1
     - literal bits 5:0
     - 0 for every wave
     - VGPR allocation of the op's own wave, 0 to 32
   * - 2
     - literal bits 15:0
     - 32
     - Idle hysteresis in ``sclk`` cycles

A ``CONFIG`` to register 0 or 2 is carried out by the top. It waits at the head
of the input buffer until every earlier op of its wave has completed, then
writes the register and completes without a fault (see "Dispatch and
queues" for the cycle of its ``cmp_done`` pulse). It is carried out whether
or not its wave's SIMD is enabled.

A ``CONFIG`` to register 1 travels through its wave's queue like any op. When
it issues, the allocation of its wave takes the value, and the op passes the
SIMD as a ``NOP`` and completes without a fault. A value above 32 faults and
leaves the allocation unchanged. A change of the allocation leaves every
VGPR's contents as they are. A ``CONFIG`` to any register from 3 to 31
faults and changes nothing.

A wave with an allocation of 0 is not resident.

Dispatch and queues
-------------------

``disp_op`` and ``disp_valid`` are registered into a two-entry input buffer.
``disp_ready`` comes from a register and never depends on ``disp_valid`` or
``disp_op`` in the same cycle. It is low from the first edge at which
``srst_n`` is sampled low until the second cycle after ``srst_n`` rises.

The op at the head of the input buffer leaves it in the first cycle in which
its rule below allows. Ops leave in dispatch order, so an op that waits blocks
every op behind it.

.. list-table::
   :header-rows: 1

   * - Op at the head
     - Leaves when
     - Then
   * - ``CONFIG`` to register 0 or 2
     - every earlier op of its wave has completed
     - the register is written and ``cmp_done`` pulses for the wave
   * - Any other op whose SIMD is disabled
     - every earlier op of its wave has completed
     - ``cmp_done`` and ``cmp_fault`` pulse for the wave, and nothing is queued
   * - Any other op
     - its wave's queue holds fewer than 16 ops, and the op buffer is free of
       refill reads for the write (see *Tattler-CU rebanked memory map*, "Op
       buffer"), so ``disp_ready`` can fall while every queue has room
     - the op joins the tail of its wave's queue

An op of the first two rows completes without joining a queue. Its
``cmp_done`` pulse comes in the cycle after it leaves the input buffer: two
cycles after its dispatch handshake at the earliest, and one cycle after the
``cmp_done`` of the last earlier op of its wave.

"Earlier op of its wave" counts every op of that wave that has left the input
buffer before it and not yet completed. The enable mask decides only whether
new ops join a queue. Ops already queued or in a SIMD when their SIMD is
disabled still issue, run and complete normally.

Each wave has a queue of 16 ops, the oldest of which waits in the wave's
head-op register and the others in the op buffer. An op that joins an empty
queue goes straight into the head-op register. The order of ops in a queue is
the dispatch order.

Issue
-----

Each SIMD has one issue arbiter for its four waves. A wave is eligible when:

- its head-op register holds an op,
- no VGPR that the op names, destination included, has a pending load
  (see `Scoreboard`_), after the allocation check below,
- for a ``LOAD`` or ``STORE`` that does not fault, the SIMD's gather buffer is
  free,
- the SIMD's clock has been enabled for at least the wake latency,
- the SIMD accepts an instruction (``iss_ready``).

The wake latency is 4 cycles in release 1.0.1 and 2 cycles in release 1.1,
which differs from it only by that change. Release 1.2 has both: its base
top ``tattler_cu`` keeps 4 cycles, and its ECO'd top ``tattler_cu_eco1``
has 2. A load row waits for the same
latency. *Tattler-CU integration notes* ("Releases") says how each release is
built.

The arbiter picks one eligible wave, round robin starting after the last wave
that it picked, and issues that wave's head op. A SIMD issues at most one op
every 8 cycles in steady state, and no two ops in consecutive cycles.

At issue, the op is checked against its wave's allocation. An op that names a
register at or above the allocation, or has an undefined opcode, faults. It
sets no pending bit, takes no gather buffer and passes the SIMD as a ``NOP``
that completes with a fault. A non-faulting ``LOAD`` sets the pending bit of
its destination. A non-faulting ``LOAD`` or ``STORE`` takes the SIMD's gather
buffer.

Back-to-back dependent ops need no interlock, because the pipeline writes
row ``r`` of one op before the next op of the SIMD reads row ``r``.

Completion
----------

Every op that joins a queue completes with one ``cmp_done`` pulse for its wave
when its SIMD retires it, with ``cmp_fault`` in the same cycle if it faulted.
Ops of one wave complete in dispatch order, and each op gives a pulse of its
own. ``cmp_done``, ``cmp_fault`` and ``cmp_load`` are registered, so a pulse
appears one cycle after the event in the SIMD or the top.

A ``LOAD`` completes when it retires, before its request is sent. ``cmp_load``
pulses for the wave when the last row of its returned data has been written
into the VGPR. A faulted ``LOAD`` gives no ``cmp_load`` pulse.

Within one cycle a wave can see at most one ``cmp_done`` and one ``cmp_load``
pulse, because a SIMD retires at most one op and finishes at most one load per
cycle, and the top completes an op only when its wave has nothing else
outstanding.

Scoreboard
----------

The top keeps a 32-bit pending-load mask for each wave. A non-faulting
``LOAD`` sets the bit of its destination at issue. The bit clears when the last
row of the returned data has been written (the cycle of the ``cmp_load``
event). While the bit is set, no op of that wave that names the register, as a
source or as its destination, can issue, unless the op faults at the
allocation check, which is never held.

Store and load requests
-----------------------

Each SIMD has a 512-bit gather buffer. A ``STORE`` fills it with the 8 rows of
source 0 as they are read. A ``LOAD`` holds it with no data. The buffer becomes
full after its 8th row (``STORE``) or when the ``LOAD`` retires, and is then
moved into a two-entry output queue. At most one buffer moves per cycle,
picked round robin over the SIMDs, and the buffer is free again in the next
cycle. The output queue drives ``st_*`` in order, one request per cycle while
``st_ready`` is high.

Requests of one SIMD leave in program order. The order between SIMDs is free.
A load request leaves no earlier than the cycle after the ``LOAD`` retires, so
its data can never meet an older write-back.

.. list-table::
   :header-rows: 1

   * - Field
     - ``STORE``
     - ``LOAD``
   * - ``st_load``
     - 0
     - 1
   * - ``st_wave``
     - op's wave
     - op's wave
   * - ``st_vgpr``
     - source 0
     - destination
   * - ``st_addr``
     - literal
     - literal
   * - ``st_data``
     - source 0, work-item ``i`` in bits ``32i+31:32i``
     - 0

Load return
-----------

The sender holds a credit count, which is 0 while ``srst_n`` is low. After
``srst_n`` rises, ``ld_credit`` pulses 64 times, once per cycle, starting in
the third cycle after ``srst_n`` rises, giving the sender 64 credits. A credit
for a staging read in those cycles makes the run one cycle longer. The sender
spends one credit for each row that it sends with ``ld_valid`` high, and gets
one back for each later ``ld_credit`` pulse. A row sent without a credit is
lost and the design's behaviour is undefined.

``ld_valid`` is ignored while ``srst_n`` is low. Each row is registered at the
south edge and written into the 64-entry staging FIFO in the next cycle. An
incoming row always gets the staging memory's port, and the drain engine reads
the oldest row only in a cycle with no incoming write. The drain writes the
row into the owning SIMD over 8 cycles, one 64-bit row per cycle, as soon as
that SIMD's clock is awake and the SIMD accepts rows. ``ld_credit`` pulses when
the row's entry is read from the staging memory. ``cmp_load`` pulses at most
452 cycles after the cycle in which the row arrives, plus 89 cycles for each
row ahead of it in the staging FIFO, whether its SIMD is awake or not (see
*Tattler-CU specification*, "Load return latency").

Replies may return in any order. Each non-faulting ``LOAD`` gets exactly one
reply with its wave and destination. The memory pipeline discards every reply
to a request that it accepted before the last assertion of ``srst_n``, so a
reply never reaches the CU after a reset that followed its request.

Idle status
-----------

A SIMD's clock is enabled when any of these holds, and for the idle
hysteresis count (configuration register 2) of cycles after the last cycle in
which one held:

- it has an op issued and not retired,
- a queue of one of its waves holds an op,
- a row for one of its waves is in the load path (staging FIFO or drain),
- it is enabled and one of its waves is resident.

The CU is idle when every SIMD's clock is off, the input buffer, every queue,
the staging FIFO, every gather buffer and the output queue are empty. The CU
can be idle while replies to its load requests are still to come. Each row is
written when it arrives. The idle flag is registered in the ``sclk`` domain,
passes a two-flop synchronizer into the ``refclk`` domain and is registered
once more as ``pm_idle``. The flag rises at the edge that opens cycle
L + H + 2, where H is the hysteresis and L is the cycle of the last
``cmp_done`` or ``cmp_load`` pulse of a SIMD's work, or later while the top
still holds an op, row or request. ``pm_idle`` rises at the third ``refclk``
edge after that edge.
``pm_idle_count`` increments by one, modulo 2^32, at each ``refclk`` edge at
which ``pm_idle`` is high.

While the CU is idle, most of the top's clock tree is stopped as well (see
*Tattler-CU specification*, "Clock gating and idle"). It restarts in the
cycle after a dispatch handshake, after ``ld_valid``, or at a reset, in time
for the registers behind the ports, so the ports behave exactly as with a
free-running clock. A chip's power manager needs no action for it. The
clock pin and the ports that the bench drives in idle (``ld_data`` and its
input register) still load ``sclk`` and switch.

The proof that the domain gates change nothing at the ports rests on two
rules, which the CU and its integration keep:

- ``srst_n`` is low in the first ``sclk`` cycle after power-up. The proof
  judges every edge from the second on. At the first, the staged reset and
  the enable register still hold their power-up values, and the gates open
  one edge after ``srst_n``, so the registers that the staged reset clears
  see its second edge. Every later entry into reset is judged.
- A partition's ``ret_*``, ``sd_*`` and ``lw_done*`` outputs change only at
  an edge of its own gated clock, which passes two cycles after its
  ``clock_en`` or its reset was high (see "Partition ports").

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``srst_n``
     - 8 ``sclk`` cycles
     - every ``sclk`` register of the top and partitions: input buffer, queues,
       head-op registers, scoreboard, allocations, configuration, staging
       pointers and credits, gather buffers, output queue, completion masks,
       pipelines and the idle flag
     - the ``refclk`` domain, and the contents of the SRAMs
   * - ``refrst_n``
     - 2 ``refclk`` cycles
     - the synchronizer, ``pm_idle`` and ``pm_idle_count``
     - the ``sclk`` domain

While ``srst_n`` is low the idle flag is 0. From the first ``refclk`` edge at
which ``refrst_n`` is low until it rises, ``pm_idle`` and ``pm_idle_count`` are
0, and counting resumes from 0 after it.

No port takes a transfer while the logic behind it is in reset. A handshake in
a cycle in which ``srst_n`` is low never counts, on either side, and
``ld_valid`` is ignored then. ``disp_ready``, ``st_valid`` and ``ld_credit``
come straight from registers, so they are low from the first edge at which
``srst_n`` is sampled low until the reset ends, and may still be high in the
cycle in which ``srst_n`` first falls. ``cmp_done``, ``cmp_fault`` and
``cmp_load`` come from registers behind the top's reset register, so they can
still pulse in the cycle after that edge, and are 0 from the next edge until
the reset ends. The first cycle after ``srst_n`` rises, a row
may arrive on ``ld_*`` only if a credit has been returned, and ``disp_ready``
rises in the second cycle.

A VGPR read before any write returns the SRAM's contents, which are not
defined after power-up. A reset does not clear the VGPRs.

Partition ports
---------------

Every port of ``cu_simd`` is registered on the partition's side. ``LANES`` is 2,
so a row holds two work-items (``2r`` in bits 31:0 and ``2r+1`` in bits 63:32).

The outputs come from registers on the partition's gated clock. Its entry
gate passes an edge when ``clock_en`` was high, or ``srst_n`` low, two cycles
before it, so an output never changes at any other edge. The top's domain
enable relies on this rule.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sclk``
     - in
     - 1
     - Ungated clock, which the partition gates at its entry
   * - ``srst_n``
     - in
     - 1
     - Reset from the top's reset register
   * - ``clock_en``
     - in
     - 1
     - Enable for the partition's clock gate
   * - ``iss_valid``
     - in
     - 1
     - Instruction present
   * - ``iss_wave``
     - in
     - 2
     - Wave slot in the SIMD
   * - ``iss_op``
     - in
     - 64
     - Bits 63:0 of the op
   * - ``iss_fault``
     - in
     - 1
     - The op faulted at issue and passes as a ``NOP``
   * - ``iss_ready``
     - out
     - 1
     - The partition can take an instruction in this cycle
   * - ``lw_valid``
     - in
     - 1
     - Load row present
   * - ``lw_wave``
     - in
     - 2
     - Wave slot
   * - ``lw_vgpr``
     - in
     - 5
     - Destination VGPR
   * - ``lw_row``
     - in
     - 3
     - Row 0 to 7, in order within one reply
   * - ``lw_data``
     - in
     - 64
     - Row data
   * - ``lw_ready``
     - out
     - 1
     - The partition can take a row in this cycle
   * - ``lw_done``
     - out
     - 1
     - Row 7 of a reply has been written
   * - ``lw_done_wave``
     - out
     - 2
     - Wave slot of that reply
   * - ``lw_done_vgpr``
     - out
     - 5
     - VGPR of that reply
   * - ``sd_valid``
     - out
     - 1
     - Store row present
   * - ``sd_row``
     - out
     - 3
     - Row number, 0 to 7 in order
   * - ``sd_data``
     - out
     - 64
     - Row data of source 0
   * - ``ret_valid``
     - out
     - 1
     - An op retires
   * - ``ret_wave``
     - out
     - 2
     - Its wave slot
   * - ``ret_fault``
     - out
     - 1
     - It faulted
   * - ``ret_load``
     - out
     - 1
     - It is a ``LOAD`` that did not fault
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gate's test enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The top asserts ``iss_valid`` only in a cycle in which ``iss_ready`` is high,
and never in two consecutive cycles. It asserts ``lw_valid`` only in a cycle in
which ``lw_ready`` is high. The partition drives ``iss_ready`` and ``lw_ready``
from registers and keeps room for one transfer that arrives while the register
still shows the previous state.

Every op that the partition takes occupies 8 row slots of the read sequencer,
in order, and retires at the write-back of its last row. ``NOP``, ``LOAD``,
``CONFIG`` and faulted ops read and write nothing. ``ret_valid`` pulses once per
op, in issue order, at most once per cycle.

Bank arbitration
~~~~~~~~~~~~~~~~

Row ``r`` of VGPR ``v`` of wave slot ``s`` lies in bank ``v[1:0]``, half
``r[0]``, at macro address ``{s, v[4:2], r[2:1]}``. Each bank half takes one
access per cycle. A free-running toggle gives each cycle a parity, and row
``r`` is read only in a cycle whose parity equals ``r[0]``, retries included.
Because the write-back samples 7 cycles after the last read of its row, a
write-back always meets reads of the other half.

When several accesses want one bank half in one cycle, the order is:

1. the write-back of a result,
2. a load row that has waited 8 cycles or more,
3. operand reads,
4. other load rows.

Sources of one op that name the same VGPR share one read, and a source taken
from the literal reads nothing. A row whose sources need two or three reads of
one bank, or whose read loses to a load row, is held in the operand collector
and reads the rest in later cycles of its parity. The lane pipeline then
receives a bubble. No access is ever lost.

A load row and an operand read of the same VGPR row cannot meet, because the
scoreboard holds an op that names a pending register. Load rows of one SIMD are
written in arrival order.
