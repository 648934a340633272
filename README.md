# Tattler-CU

Tattler-CU is the vector execution slice of a GPU compute unit. It takes
decoded wave instructions from the sequencer and runs them on four SIMD
partitions (`cu_simd`, hardened once and placed four times), each with two
FP32/INT32 lanes, banked VGPR files in eight 128x64 SRAMs and a four-stage
fused multiply-add. The top (`tattler_cu`) holds the op buffer, issue and
scoreboard, the credited load-return staging and the store path. The block is
built on ASAP7 for 800 MHz and has 36 SRAM macros and 93,584 placed cells,
with spare cells in both levels for fixes in metal alone.

![Routed top level: four partitions beside the spine, op buffer at the north end, load staging at the south end](doc/img/tattler_cu_routed.png)

The picture shows the routed top of run R10 with its supply straps hidden and
the partitions drawn as their abstracts. `make tattler_cu-picture` writes it
from the final layout. `make cu_simd-picture` draws the routed partition
with each unit's registers and the spare groups in colour
(`doc/img/cu_simd_routed.png`), and `make tattler_cu-spares-picture` the
top's spare groups (`doc/img/tattler_cu_spares.png`, R15).

## Status

Both levels are **signed off** at the frozen outline with their spare cells.
The whole sign-off of the partition `cu_simd` reads SIGNOFF PASS and that of
the top `tattler_cu` reads SIGNOFF PASS with the partition's run passed on
the same GDS and RTL (run R15). The ECO'd top `tattler_cu_eco1` (wake
latency 2 cycles), made in metal alone on four of the top's spares, reads
SIGNOFF PASS with its base layers, placement and clock tree unchanged (R16).
The releases below passed their release bars from a clean checkout.
`signoff/pending` is empty. The RTL is frozen as of commit `7e7c614`, with
one change since (the scan ports, commit `436329e`), and the outlines are
frozen at 94.176 x 116.64 um and 276.912 x 244.35 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 8000 FMAs per kcycle | 8000 | bench `+test=workload`, R15 |
| Partition setup and hold, SS and FF, both modes | no negative slack | +50.6 ps, +12.9 ps | R15 |
| Top setup and hold, SS and FF, both modes | no negative slack | +111.4 ps, +13.5 ps | R15 |
| Flat timing across the hierarchy | no negative slack | +50.6 ps setup, +12.9 ps hold | own check, R15 |
| Partition cells (synthesis) | 48,000 setting, 1.5 times allowed | 14,796 | R15 |
| Top cells of its own (synthesis) | 28,000 setting, 1.5 times allowed | 21,206 | R15 |
| Placed cells of the CU | about 110,000 (early estimate) | 93,584 | R15 |
| Partition utilization | 52% | 52.3% at the frozen outline, spares included | own check, R15 |
| Spare cells | about 1% of the partition's cells, 1 to 2% of the top's | 156 in 10 groups (1.1%), 392 in 21 groups (1.9%) | R15 |
| Die area | 10,985 um2 partition, 67,664 um2 top | 10,984.7 and 67,663.4 um2 | R15 |
| Top aspect ratio | at most 1.3 | 1.13 | R15 |
| Channel between partitions | at most 12 um | 11.04 um | R15 |
| SLVT share | at most 32% | 3.6% partition, 0.0% top, 2.5% of the CU | own check, R15 |
| Idle standard-cell power | at most 15% of full load | 12.2% (4.79 of 39.32 mW) | own check, R15 |
| Static IR drop, partition (estimate) | 1.5% | 0.43% VDD, 0.53% VSS | R15 |
| Static IR drop, top (estimate) | 1.0% | 0.43% VDD, 0.56% VSS | R15 |
| Static IR drop, sum per rail (estimate) | 2.5% | 0.85% VDD, 1.09% VSS | own check, R15 |
| Scan shift of one load at 100 MHz | | 6.72 us (longest chain 672 flops) | own check, R15 |
| Dispatch to `cmp_done` of the first op after a wake | exactly 2 below the base top in the ECO'd top | 26 cycles (base top), 24 cycles (ECO'd top) | bench `+test=idle`, R15 and R16 |
| ECO'd top: setup, hold, throughput | no negative slack, 8000 FMAs per kcycle | +111.7 ps, +13.5 ps, 8000 | R16 |
| ECO'd top: cells added, removed, resized or moved | none (frozen base layers, placement and clock tree) | 0; 4 spares used, 22 nets routed again on M2 to M6 | R16 |

The IR and power figures are estimates, because the SRAM views are typical
only. Sign-off takes the macros' power from those views (2.29 mW for each
128x64, above the 1.8 mW that the specification budgets, and 2.28 mW for
each 64x256, to which the top's configuration adds the 2.22 mW that is
missing from its 4.5 mW budget). Paths through the SRAMs are timed with a
10% derate on those typical-only views.

## Releases

Each release is named by its commit and by the run that rebuilt and signed
it off from a clean checkout. The repository holds no tags.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `36df8c7` | R11 | both levels signed off, the top's views stopped at its IR report |
| 1.0.1 | `678b550` | R12 | the same layouts, the top's views complete, repeatable GDS |
| 1.1 | `f64ec1e` | R14 | release 1.0.1 and the ECO'd top with a wake latency of 2 cycles |
| 1.2 | `a524b31` | R17 | both levels with spare cells, and the ECO'd top made in metal alone on four of them |

Run R11 rebuilt release 1.0 with `make signoff NUM_CORES=6` (SIGNOFF PASS at
both levels, own checks 7 of 7), then ran `signoff run signoff/NAME.toml
--release` at both levels (SIGNOFF PASS, 29 and 30 checks passed, nothing
open) and `make views`. Its layouts equal those of R10. `make views` stopped
at the top's IR report, because its own sum of the macro power left out the
4.43 mW that `power.macro_mw` adds to the staging macros.

Release 1.0.1 keeps the layouts, RTL and outlines of release 1.0. The views'
IR report now adds `power.macro_mw` to each macro and still stops when its
sum disagrees with sign-off's, the final GDS carries no time stamp, so that
a rebuild from one commit gives the same file, and the bench checks the
latency of the first op after a wake at the ports. The release contains the
routed partition and top databases, their GDS, LEF, Liberty at three
corners, netlists, SPEF of the three extraction corners, SDC for each mode,
timing and IR reports, and a README of the views, all written by `make
views` under `build/views/`. The run record lists the files with their
sizes, the GDS checksums and the worst paths of each level. Figures that
rest on the typical-only SRAM views are estimates. Run R12 rebuilt it from a
clean checkout: `make signoff` (SIGNOFF PASS at both levels, own checks 7 of
7), `--release` at both levels (SIGNOFF PASS) and `make views`, both levels
complete. Its figures equal those of R10, and two rebuilds gave the same DEF
and GDS bytes.

Release 1.1 adds the ECO'd top `tattler_cu_eco1` beside the unchanged
release 1.0.1. Its wake latency is 2 cycles, so the first op into a sleeping
CU completes 2 cycles sooner (24 against 26 cycles from dispatch). The
change lives in `eco/` as patches that `make` applies to a copy of the RTL
and bench under `build/`, and the ECO stage (`flow/tattler_cu_eco1`) edits
the routed top of release 1.0.1 with four OR gates and routes 15 nets again
(R13). `make views` writes its views under `build/views/tattler_cu_eco1`.

Release 1.2 lays both levels out again with spare cells in their base layers
(R15) and makes the same wake-latency change as a metal-only ECO on four OR2
spares of the new top (R16). Its RTL, constraints, outlines and limits are
those of release 1.1. The spare stage (`flow/common/spares.tcl`, with each
level's plan in `flow/LEVEL/spares.tcl`) fixes a flop of each lattice group
before the scan chains are stitched and the gates after global placement.
The ECO stage runs in its metal-only mode (`ECO_MODE=metal`, the default),
and the release 1.1 mode stays behind `ECO_MODE=cell`.

You build a release from its own commit in a clean checkout, with `make
signoff` and then `make views`. Release 1.1 stays buildable from `f64ec1e`
with the tools as installed: rebuilt there, its partition, top and ECO'd top
gave the GDS and DEF checksums of R14. The layouts of a release belong to
its own commit: `build/cu_simd/final`, `build/tattler_cu/final` and
`build/tattler_cu_eco1/final` of release 1.1 hold no spares, and those of
release 1.2 do. *Tattler-CU integration notes* ("Releases") says which top
has which wake latency. Run R17 records the release run of release 1.2: the
three levels passed the release bars from a clean checkout of `a524b31`,
with the GDS of R15 and R16 byte for byte.

### What is closed and what is open

Closed in release 1.0: the top's hold buffers fixed at their causes (about
2,700 against 4,257, R10), eleven scan chains for the top's own registers
with no chain of the CU longer than a partition's, the top's VDD drop down
to 0.42% of its 1.0% share with the staging macros' budgeted power, tests
for every mutant that survived, and the planned sizes corrected to the
measured ones. The partition's hold buffers are explained in R09. Closed in
release 1.0.1: the top's hand-off views, a repeatable GDS, the picture of
the routed partition, the worst paths of each sign-off run in its record,
and the wake-latency mutant in the design's own bench. Closed in release
1.1: the wake latency of 2 cycles as a scripted ECO on the routed top,
reviewed before it was written (design review, rows E1 to E8), signed off
with its own configuration and with no start cell moved. Closed in release
1.2: spare cells in both levels (design review, rows S1 to S5), counted and
placed by a stage that the floorplan check verifies, the wake-latency ECO in
metal alone with `base_layers` frozen, the ECO stage's list of every net
whose wiring changed and its whole-top timing in both modes, and both of its
stops run (a missing function, and a timing miss, R16).

Open or weak:

- The partition clock gate's test enable held high is caught only by the
  clock-gate checks in `tb/internal`, because no port can see it: a gate
  that passes every edge only lets the sleeping SIMD's registers take clocks
  with nothing to do, which changes power but no value at a port. Sign-off
  allows no hierarchical reference in the design's own bench, so these
  checks run as an extra bench, which does not count at a release. The
  partition's load-row wait mutant is shown equivalent by `make
  load-wait-proof` (a proof by SymbiYosys, since the equivalence checker
  gave no answer) and by sign-off's own analysis.
- The top carries 2,320 hold buffers (R15), most of them on the registers
  behind the input ports. Their port budget's minimum of 0 and the 5%
  derate on a clock tree of about 340 ps leave about 30 ps to buffer on
  each bit, and the count moves by a few hundred between layouts that
  differ only in placement.
- Hold at the fast corner is met by +13.5 ps at the top and +12.9 ps in the
  partition.
- The top's setup margin fell from +212.1 ps to +111.4 ps in R15. The top is
  synthesized against the partition's timing view, which the new partition
  layout changed, and the new netlist takes `srst_n` to
  `u_load.credit_due` through two more gates. The spares are not on the
  path.
- The ECO stage finds the patch by random simulation of both netlists,
  which proves nothing by itself. Sign-off's equivalence check on the ECO'd
  top is the proof. The mapping of a new register onto a spare flop has run
  only in its test, and the cell mode has not run on the release 1.2 top.
- The spare mix has no multiplexer, because the library has none, and a
  change that needs more flops than the 14 spare flops of the top (6 in the
  partition) cannot be made in metal. The tie cells' fanout of 12 is the
  project's own limit, because neither the SDC nor the library sets one.
- The ECO level's patch and edit rules follow the top's final files by
  date, so a rebuild of an unchanged top runs the patch search again (about
  2.5 minutes) without changing its result.
- The hand-off's shift-mode timing reports read more slack than sign-off,
  because OpenSTA drops the checks on a scan flop's D pin when `scan_en` is
  held at 1. The views' README says so.

## Using the repository

You need the tools that the machine provides: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also says
which tool runs each step), OpenROAD-flow-scripts with its ASAP7 platform,
Verilator, SymbiYosys, Python 3 with pytest, and the sign-off command
`signoff`, which judges every level and gives the only verdict that counts.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model and script tests, bench, coverage and mutants of each configuration (the ECO'd top's too), the load-row wait proof, the partition through global placement with its equivalence proof, early sign-off of both levels, floorplan rules |
| `make place` | the partition through placement |
| `make tattler_cu-place` | the top through placement |
| `make ci` | the partition through global placement and the equivalence proof |
| `make signoff` | every level from RTL to GDS, the whole sign-off of each, then the own checks, then the ECO'd top from the routed top, its sign-off and own checks |
| `make tattler_cu_eco1-eco` | the ECO stage alone: patch, synthesize, compare, rewire the spares and route the changed nets of the routed top |
| `make tattler_cu_eco1-timing-stop` | shows the ECO stage stopping on a timing miss, at a margin of 1,000 ps |
| `make spare-plan-LEVEL` | writes the level's spare mix (`flow/LEVEL/spare_mix.tcl`) from its synthesized netlist |
| `make floorplan-rules-LEVEL` | the floorplan check on the globally placed level, spare groups included |
| `make spares-final-LEVEL` | checks that every spare and tie cell of the final layout has the master, place and orientation it had after global placement (`make signoff` runs it for each level) |
| `make views` | the hand-off views of each level under `build/views/`, after `make signoff` |
| `make cell-counts` | the placed cells of each routed level and of the whole CU |

Runs repeat exactly at a fixed thread count. The layouts of release 1.2 were
built with `NUM_CORES=8`.

The design is described in `doc/spec.rst` and its ports in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the memory
map `doc/memory_map.rst`, and the notes for chip integration
`doc/integration.rst`. Runs are recorded in `runs/`.
