R10 top closure at the frozen outline
=====================================

The top was laid out again at the frozen outline to remove the causes of its
hold buffers, to split its scan chains, and to restore margin in its VDD
drop. The partition did not change (its hold buffers are in R09). Every
layout below was built with 6 threads a tool unless it says otherwise, and
the whole sign-off of the last one is at the end.

Hold buffers by class
---------------------

The clock tree stage now writes two reports (``flow/tattler_cu/hold_classes.tcl``).
Ahead of repair it lists every endpoint whose hold slack is below the 15 ps
repair margin, over both corners, by the class of its path. After repair it
follows each ``hold*`` buffer through buffers and inverters to the register,
memory, partition pin or port that it delays and to the driver of the path,
and counts the buffers by the same classes. Shift paths are split by whether
launch and capture flop sit behind the same clock gate.

To give the starting point the same reports, the flow of commit ``9e87a8f``
(the R08 layout) was rebuilt in a copy with the reports added, at 4 threads.
Its repair inserted 3,311 buffers after the tree and 683 after global
routing, against 2,961 and 674 of R07.

.. list-table:: Endpoints below the margin ahead of repair (tree stage)
   :header-rows: 1

   * - Class
     - Before: below 15 ps / below 0
     - Before: worst (ps)
     - After: below 15 ps / below 0
     - After: worst (ps)
   * - Port input registers
     - 645 / 631
     - -59.8
     - 652 / 631
     - -30.3
   * - Shift paths between clock-gate groups
     - 1,027 / 62
     - -6.7
     - 294 / 15
     - -9.4
   * - Shift paths within a group
     - 23 / 2
     - -0.7
     - 2 / 0
     - +2.6
   * - Register to register
     - 52 / 0
     - +9.7
     - 54 / 0
     - +7.0
   * - SRAM inputs (estimate)
     - 0 / 0
     - above +15
     - 59 / 0
     - +11.4
   * - ``refclk`` registers
     - 17 / 1
     - -4.9
     - 1 / 1
     - -0.4
   * - ``scan_in`` ports to the first flop
     - 1 / 0
     - +0.5
     - 1 / 0
     - +5.2

.. list-table:: Hold buffers in the final database by the class of path they delay
   :header-rows: 1

   * - Class
     - Before
     - After
   * - Port input registers
     - 2,136
     - 1,640
   * - Shift paths between clock-gate groups
     - 1,399
     - 391
   * - Shift paths within a group
     - 42
     - 6
   * - Register to register
     - 409
     - 208
   * - SRAM inputs
     - 266
     - 427
   * - ``refclk`` registers and ``scan_in`` ports
     - 5
     - 5
   * - All ``hold*`` cells
     - 4,257
     - 2,677

Port input registers. The 512 ``ld_data`` bits and the ``disp_op`` bits are
captured straight from their ports. Sign-off counts the input delay from the
register nearest the mean clock arrival, with a minimum of 0, so the timer
launches the data at that register's early arrival and captures it at the
port register's late arrival, with no credit for the common part of the
tree. On a tree of 431 ps at SS the 5% derates on each side open about 40 ps,
and the port registers sat on leaves up to 25 ps after the mean::

    ld_data[31] (in)                     405.77   input external delay 403.75
    u_load.row_data[31]$_DFFE_PP_/CLK    482.11   clock 474.11 + uncertainty 8.00
    library hold time                      9.35   slack -58.12 (VIOLATED)

Two changes act on that cause. The tree is now built on BUFx12f and BUFx16f
in LVT with clock wires priced on M5, as in the partition, which cut the mean
arrival from 431 to 374 ps and so the derate gap. The tree is also asked to
place the registers behind the functional input ports 20 ps ahead of the
mean (``PORT_CLOCK_ADVANCE``). Sign-off allows a port register 62.5 ps from
the mean, and the port budgets still count from the mean of all registers.
The port budget's minimum of 0, the 8 ps hold uncertainty and the 5% derate
are the specification's and did not change. The worst endpoint ahead of
repair went from -59.8 to -30.3 ps, and the class needs about one buffer in
three fewer.

Shift paths between groups. The chains were stitched in strips by location
alone, so 3,082 of the top's shift paths ran from a flop of one clock gate
into a flop of another, where the skew between two gated branches of the
tree adds to the flop's own hold time on ``SI``. The stitching now takes the
flops of one gate within a 10 um square as a unit and orders units, which
leaves 1,008 such paths (5,696 stay within a group). Their buffers fell from
1,399 to 391.

SRAM inputs. The staging macros are written from ``row_data``, which is now
20 ps early, so their clock branch gets the same 20 ps of extra lead (60 ps
ahead of the mean at SS). The lead is set at the slow corner and shrinks at
the fast one, where the macros' hold of 50 ps binds, so this class grew. A
lead of 70 ps (a trial layout at commit ``b401c38`` with the lead raised)
took the class to 225 buffers, but the total did not fall, so the lead stays
at 40 ps.

Register to register and ``refclk``. These fall with the shorter tree and
are small. A change that moves the placement (the power grid below, or one
more port buffer) moved the total by up to 600 buffers between otherwise
equal runs, mostly in the port and SRAM classes and in the repair after
global routing. The figures above are of the final layout and of the one
starting point, so they are single samples.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R08)
     - After
   * - Chains of the top's ``sclk`` registers
     - 4 (16 to 19)
     - 11 (16 to 26)
   * - Flops per chain
     - 1,734 or 1,735
     - 630 or 631
   * - ``refclk`` chain
     - 20, 35 flops
     - 27, 35 flops
   * - Longest chain of the CU
     - 1,735
     - 671 (a partition chain)
   * - One full load at 100 MHz
     - 17.35 us
     - 6.71 us
   * - Shift paths between clock-gate groups
     - 3,082
     - 1,008

``scan_in`` and ``scan_out`` are now 28 bits wide. Chains 0 to 15 keep their
partition ports, and all scan ports stay on the west edge. The scan shift
check (own check) traced all 28 chains in the final netlist and shifted a
pattern through each.

VDD drop
--------

Sign-off feeds the top's grid at its 51 M9 straps of each net and draws each
partition's current at the partition's middle. In R08 the worst VDD drop,
6.90 mV or 0.986% of the top's 1.0% share, sat at the middle of ``u_simd2``
(229.8, 184.7). There the current ran along the partition's own M6 straps,
1.17 mA on each of the five nearest, to the V6 arrays of the closest M7
straps, 3.6 and 7.2 um away at an M7 pitch of 10.8 um. The staging macros
and the M9 straps were not involved. M7 now runs at the 5.4 um pitch of M8
and M9, which halves that path and adds V6 arrays over every partition
strap.

The power run's instance report gives each 128x64 2.29 mW (partition and
top) and each 64x256 2.28 mW by the typical Liberty views. The 64x256 lies
below the 4.5 mW that the specification budgets, so the top's configuration
adds the 2.22 mW shortfall to each (``power.macro_mw``). The 128x64 already
lies above its 1.8 mW.

.. list-table::
   :header-rows: 1

   * - Figure (estimates)
     - R08
     - After
   * - Top power in the workload
     - 120.4 mW
     - 125.1 mW
   * - VDD drop of the top
     - 6.90 mV, 0.986%
     - 2.96 mV, 0.423%
   * - VSS drop of the top
     - 5.68 mV, 0.81%
     - 3.90 mV, 0.557%

The picture below (``scripts/ir_map.py`` from the final sign-off's voltage file)
shows the drop at every cell terminal, with each partition and memory drawn
as a square at the terminal where sign-off feeds it. The east partitions read
highest, at 2.96 mV.

.. image:: ../doc/img/tattler_cu_vdd_drop.png
   :alt: VDD drop of the top, largest 2.96 mV at the middle of u_simd2

Sign-off
--------

The first whole sign-off of the new top (on the layout before the last port
fix) failed two checks. ``electrical`` found ``st_ready`` meeting logic with
no buffer: the timing-driven pass of global placement had removed the buffer
that ``buffer_ports`` put there, and a hook ahead of placement repair
(``flow/tattler_cu/port_buffers.tcl``) now buffers such an input again.
``levels`` found the partition's run older than the widened scan ports of
``rtl/top/tattler_cu.sv``, which the partition's bench reads, so the
partition was signed off again on its unchanged layout (SIGNOFF PASS, 28
passed, figures equal to R08). The top was then signed off on the final
layout with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup WNS at SS
     - +175.7 ps
     - +212.1 ps
   * - Hold WNS at FF
     - +10.8 ps
     - +12.8 ps
   * - Mean ``sclk`` arrival at SS
     - 443.6 ps (R07)
     - 338.7 ps
   * - Port skew at SS
     - 17.0 ps (R07)
     - 21.1 ps (at most 62.5)
   * - Synthesized cells
     - 21,248
     - 21,114
   * - Placed cells
     - 30,601 (R07)
     - 28,613
   * - Cell area
     - 4,921 um2 (R07)
     - 4,927 um2
   * - Power in the workload (estimate)
     - 120.4 mW
     - 125.1 mW
   * - VDD / VSS drop (estimate)
     - 0.986% / 0.81%
     - 0.423% / 0.557%

The project's own checks all pass on the final data: 28 chains shift with
the longest at 671 flops, flat timing +53.4 ps setup and +12.8 ps hold, SLVT
3.0% of the CU, idle power 12.2%, and the IR drops of both levels add to
0.99% on VDD and 1.08% on VSS. The layout of R10 was built in a copy of the
build folder and moved into place for the sign-off. A clean ``make signoff``
rebuilds it at 6 threads a tool. Not checked here: the shift-mode slack of
the hand-off reports, which differs from sign-off's (see the integration
notes).
