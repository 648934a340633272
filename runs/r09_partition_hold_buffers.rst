R09 partition added buffers and hold buffers
============================================

The signed-off partition of R08 was taken apart again to see which cells the
layout flow adds to it and why. The stage databases of that clean build were
copied and read by instance name, and the state just ahead of hold repair
was rebuilt from the clock-tree database. The flow from the clock tree on
was then run again in a copy, once as committed and three times with a
changed setting, at 4 threads.

Cells added by the flow
-----------------------

Every buffer and inverter that the flow adds carries a name of its stage.
Counts are taken from the synthesized netlist, the placed database (after
placement repair), the database after the tree and its repair, and the
routed one. The routed and final databases hold the same counts.

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
     - Added in
     - Synthesized
     - Placed
     - After tree
     - Routed
   * - Scan tie-offs (tie cells and their buffers)
     - synthesis names
     - synthesis
     - 1 tie, 4 buffers
     - 0
     - 0
     - 0
   * - Port buffers
     - ``input*``, ``output*``
     - global placement
     - 0
     - 150 + 87
     - 150 + 87
     - 150 + 87
   * - Timing-driven buffering
     - ``rebuffer*``
     - global placement
     - 0
     - 816
     - 815
     - 815
   * - Slew repair
     - ``load_slew*``
     - placement repair
     - 0
     - 2
     - 2
     - 2
   * - Clock tree
     - ``clkbuf_*``
     - clock tree
     - 0
     - 0
     - 98
     - 98
   * - Hold buffers
     - ``hold*``
     - repair after the tree, repair after global routing
     - 0
     - 0
     - 320
     - 340
   * - Rebuilt logic, not buffers
     - ``remap*``
     - setup repair
     - 0
     - 49
     - 84
     - 84

The floorplan fans the synthesized tie-off into four tie cells, one for each
scan chain, and the chain stitching removes them with their buffers once every
``SI`` is connected, so the layout carries no tie cell. The global placement
adds 824 ``rebuffer`` cells (391 buffers, 433 inverters) in the timing-driven
pass that it keeps. Of the 815 left, 174 form the fan-out tree of
``scan_en`` behind its port buffer ``input149``, which drives 2,682 ``SE``
pins. The other 641 sit on 387 nets, one or two a net. The 2,889 inverters
with synthesis names are logic of the netlist.

The floorplan check's 1,405 "buffers added in placement" are 815
``rebuffer``, 340 ``hold``, 150 ``input``, 87 ``output``, 2 ``load_slew``
and 11 tree buffers. Its name pattern takes only the tree buffers whose
names end in digits (such as ``clkbuf_0__03195_``) and leaves out the other
87, among them the 63 leaf buffers. The figure is therefore neither all the
added cells nor those of placement alone.

Hold buffers by endpoint class
------------------------------

The repair after the tree found 202 endpoints below the 15 ps margin and
inserted 320 buffers, and the repair after global routing found 16 more and
inserted 20. To see the state ahead of repair, the tree database (and, for
all 340, the global-route database) was loaded, its hold buffers were removed
by an explicit list of names, the constraints were read again after the tree
in functional mode with ``scan_en`` free, and parasitics were estimated from
placement, as the flow does. Every hold buffer was then given the class of
the worst endpoint that it feeds. ``flow/common/hold_classes.tcl`` does this
and writes one line for each endpoint. It runs in the partition's flow
environment through the flow's ``run`` target, as the layout checks do, with
``HOLD_DB`` naming the stage database and ``HOLD_REPORT`` the report file,
and it fails on a missing database, a hold buffer that reaches no endpoint
near the check, or a clock arrival that it cannot read.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below 15 ps
     - Below 0
     - Worst at FF (ps)
     - Worst at SS (ps)
     - Buffers after the tree
     - Buffers in all
   * - Port input registers
     - 143
     - 126
     - -11.8
     - -3.4
     - 260
     - 260
   * - ``scan_in`` to the first flop of a chain
     - 2
     - 1
     - -7.2
     - +2.4
     - 3
     - 4
   * - Shift path between clock leaves
     - 41
     - 0
     - +5.3
     - +18.7
     - 42
     - 55
   * - Shift path on one clock leaf
     - 14
     - 0
     - +10.5
     - +30.0
     - 14
     - 17
   * - Register to register
     - 1
     - 0
     - +14.2
     - above +40
     - 1
     - 3
   * - Shift path from an ungated into a gated flop
     - 0
     - 0
     - +33.9
     - above +40
     - 0
     - 1
   * - SRAM inputs (estimate)
     - 0
     - 0
     - +28.4
     - above +40
     - 0
     - 0
   * - SRAM outputs to registers (estimate)
     - 0
     - 0
     - +185.3
     - above +40
     - 0
     - 0
   * - Output ports
     - 0
     - 0
     - +47.3
     - above +40
     - 0
     - 0

The rebuilt state reads -11.8 ps where the flow's repair started from
-10.5 ps, because the 14 cells that the repair resized stay resized. The 20
buffers of the repair after global routing are classed by their slack under
placement estimates, where it was still above the margin.

**Port input registers** take 260 of the 340 buffers. The input budget is
``-min 0`` from the reference register that the constraints choose at the
mean clock arrival. The timer launches at that pin's early arrival and
captures at the late arrival of the port register, with no reconvergence
credit, since the launch is an external delay::

    160.27 ^ g_lane[1].u_lane.result[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    173.96 v iss_op[33] (in)
    192.50 v input33/Y (BUFx2_ASAP7_75t_R)
    188.25 ^ u_sequencer.port_op_q[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  196.25   clock uncertainty
      0.00  196.25   clock reconvergence pessimism
      8.05  204.31   library hold time
    -11.78   slack (VIOLATED)

The port registers are not late. Over the 145 port endpoints below the
margin, their early arrival lies within 1 ps of the reference pin's (mean
-1.0 ps, at most +0.9 ps). The 25.9 ps between early and late arrival at
one pin comes from the 5% derates and the early and late slews along about
175 ps of tree. With 8 ps uncertainty, 7 to 8 ps hold time and the 15 ps
margin, an input path of about 35 ps (driver model and port buffer, with
little wire) falls short by about 20 ps, 2,909 ps over the class.

**Shift paths** take 72 buffers, and none of them was below zero before
repair. On one leaf the reconvergence credit covers all but 0.5 ps, and
what is left is the flop's own timing. A ``SDFHx1_ASAP7_75t_SL`` launches
``QN`` in 27.8 ps at FF against 8 ps uncertainty and an ``SI`` hold time of
8.8 ps, which leaves +10.5 ps::

    161.56 ^ u_collector.operand_a[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    189.32 v u_collector.operand_a[26]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    187.28 ^ u_collector.operand_a[30]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
     -25.21  170.07   clock reconvergence pessimism
      8.77  178.84   library hold time
     10.54   slack (MET)

Between leaves about 9.6 ps of skew past the branch point stays
uncredited. The chains are stitched by location before the tree is built,
so 686 shift paths within 40 ps of the check cross from one leaf to
another. The only shift path from the ungated pair at the clock
entry into a gated register has +33.9 ps, because the tree balances the
ungated flops to the gated ones.

**SRAM inputs** need no buffer. The tree builds the 85 ps advance of the
macro clock pins, which arrive at FF about 15 ps ahead of the registers
that feed them even when taken late against the registers' early arrival,
and the 50 ps hold of the macro is met by +28.4 ps. These two SRAM figures rest on the
typical-only SRAM view and are estimates.

Fixes tried
-----------

The port class has one clear cause, the input hold budget, so that was
tried first. A minimum input delay of 20 ps was set on every input in a copy
of the constraints (``set_input_delay ... -min 20``), and the flow was run
again from the clock tree with it. The top drives the operand ports
from registers and the load ports from its staging SRAM, both through
multiplexers, and a flop of this library launches in 28 to 39 ps at FF, so
20 ps leaves part of that for the skew between the two levels. The hold margin
was tried as well, alone and together with the budget. Figures come from the
final stage's extraction, with each corner's SPEF read before the
constraints. Hold is given against the constraints of the run and against
the committed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - As committed
     - Input ``-min 20``
     - Margin 8 ps
     - Both
   * - Hold buffers after the tree
     - 320
     - 58
     - 142
     - 3
   * - Hold buffers after global routing
     - 20
     - 17
     - 22
     - 15
   * - Setup WNS at SS
     - +37.9 ps
     - +37.0 ps
     - +34.8 ps
     - +59.5 ps
   * - Hold WNS at FF, own constraints
     - +10.4 ps
     - +13.5 ps
     - +5.9 ps
     - +8.8 ps
   * - Hold WNS at FF, committed constraints
     - +10.4 ps
     - -6.2 ps
     - +5.9 ps
     - -8.4 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 2, 0

The run as committed reproduced the 320 and 20 hold buffers of R08, with
+10.4 ps of hold where sign-off read +10.2 ps. The 20 ps budget takes the
hold buffers from 340 to 75 and leaves the port class one buffer, with
setup unchanged and hold at FF 3 ps better. It is a change of the interface
budget, so it needs the first entry of ``input_ns`` in the partition's
sign-off settings raised to 0.020, the top held to deliver its inputs at
least 20 ps after the partition's mean arrival, new partition views, and a
new sign-off of both levels. A smaller margin cuts buffers in every class
but spends the hold slack that the routed layout needs, and it removes no
cause. The hold buffers after the tree occupy 24.5 um2 (movable area 2,385.8
to 2,410.3 um2 across that repair, 14 resizes included), about 0.24% of the
core, so the gain is in cell count, power and repair noise more than in
area.

For the shift paths, the chains could be reordered after the tree so that
consecutive flops share a leaf where they can. That would take most of the
41 leaf crossings below the margin onto one leaf and save about 40 buffers.
It was not tried. Advancing the port registers' clocks is not proposed,
because they already sit on the mean, sign-off's clock check bounds how far
registers on port paths may sit from it, and their fan-out would lose what
they gain.

Not checked
-----------

No sign-off check, not even ``--only``, ran on any changed layout, and the
top was neither rebuilt nor timed against a partition with the new budget.
Each variant ran once, and setup at SS moves by a few ps between runs of
the post-route repair (+59.5 ps in the combined run is not a gain of the
hold settings). Power, equivalence and the partition views were not
produced for the variants. The scan reorder was not tried, and the buffers
of the repair after global routing were not classed under global-route
parasitics. Not every input port of the partition was traced to its driver
in the top. No file of the partition's flow or constraints was changed.
