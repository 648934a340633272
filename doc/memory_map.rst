Tattler-CU rebanked memory map
==============================

The memory release withdrew the 256x64 shape on which the VGPR banks and the
op buffer were planned. Each of those memories is rebanked on two
``fakeram7_128x64`` at the same latency, and one address bit now selects the
macro. The load staging was planned on ``fakeram7_64x256`` and is unchanged.

.. list-table::
   :header-rows: 1

   * - Memory
     - Level
     - Macros
     - Macro select
     - Macro address
   * - VGPR bank ``v[1:0]``
     - ``cu_simd``, four banks
     - 2 x ``fakeram7_128x64``
     - ``row[0]``
     - ``{slot[1:0], v[4:2], row[2:1]}``
   * - Op buffer
     - ``tattler_cu``
     - 2 x ``fakeram7_128x64``
     - ``wave[3]``
     - ``{wave[2:0], slot[3:0]}``
   * - Load staging
     - ``tattler_cu``
     - 2 x ``fakeram7_64x256``
     - none, both at one address
     - ``entry[5:0]``

The design holds 32 VGPR macros in the four partitions and 4 macros in the
top, 36 in all. Each of the three memories fills its macros exactly.

VGPR banks
----------

Row ``r`` of VGPR ``v`` of wave slot ``slot`` lies in bank ``v[1:0]``
(``u_bank0`` to ``u_bank3``) and half ``r[0]`` (``u_half0`` or ``u_half1``).
A word holds work-item ``2r`` in bits 31:0 and work-item ``2r+1`` in bits
63:32. Operand reads, write-backs and load rows all use this address.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - 6:5
     - Wave slot in the SIMD
   * - 4:2
     - VGPR bits 4:2
   * - 1:0
     - Row bits 2:1

For example, row 5 of ``v6`` in wave slot 2 lies in bank 2, half 1, at
address 0x46. Four waves of 32 VGPRs of 16 work-items fill the eight macros
of a partition exactly (64 Kbit).

Op buffer
---------

The op buffer holds a queue of 16 ops for each of the 16 waves. Wave bit 3
selects the macro, so SIMDs 0 and 1 use ``u_opbuf0`` and SIMDs 2 and 3 use
``u_opbuf1``. The address is ``{wave[2:0], slot[3:0]}``, where ``slot`` is the
op's place in its wave's queue. A word holds bits 63:0 of the op.

Each issue is followed by at most one refill read. Each macro serves two
SIMDs, which in steady state issue one op each per 8-cycle cadence, so a macro
sees at most two refill reads per cadence. That leaves six cycles in eight
for dispatch writes, which wait behind the reads.

Load staging
------------

The staging FIFO has 64 entries, and ``entry`` is its write pointer in a
cycle with an incoming row and its read pointer otherwise. Both macros take
the same address in the same cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row bits
   * - ``u_stage_lo``
     - 255:0 (work-items 0 to 7)
   * - ``u_stage_hi``
     - 511:256 (work-items 8 to 15)

The tag of each entry (wave and VGPR) is kept in flops. The drain reads a row
once and sends its eight 64-bit parts straight from the macros' read outputs.
It therefore needs a read output that holds its value through the writes of
later rows, as the ``fakeram7_64x256`` model does. A memory whose output
changes on a write would need a 512-bit copy of the row.

Read-to-write loop
------------------

A ``fakeram7_128x64`` has the same one-cycle read as the withdrawn shape. The
half select adds a 2:1 multiplexer in the read cycle and no register, so the
row pipeline keeps its length.

.. list-table::
   :header-rows: 1

   * - Edge
     - Row ``r`` of op A
     - Row ``r`` of the next op B
   * - 1
     - The half ``r[0]`` samples the read
     -
   * - 8
     - The same half and address sample the write-back
     -
   * - 9 or later
     -
     - The half samples the read and returns the new value

A bank read to the write-back of the same row stays within 8 cycles for these
reasons:

- The write-back samples 7 cycles after the last read of its row, retries
  included. It wins every conflict on its half, so it is never delayed.
- Between A's read of row ``r`` and B's read of row ``r`` the read sequencer
  serves the seven other rows, one per cycle at most, so B reads at edge 9 at
  the earliest.
- A read of row ``r`` waits for a cycle of parity ``r[0]``, and a write-back
  falls in a cycle of the other parity, so the write-back meets only reads of
  the other half and does not delay a read of that row.

Dependent ops therefore issue back to back, and B reads A's result straight
from the SRAM with no bypass.
