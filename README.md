# Tattler-CU

Tattler-CU is the vector execution slice of a GPU compute unit. It takes
decoded wave instructions from the sequencer and runs them on four SIMD
partitions (`cu_simd`, hardened once and placed four times), each with two
FP32/INT32 lanes, banked VGPR files in eight 128x64 SRAMs and a four-stage
fused multiply-add. The top (`tattler_cu`) holds the op buffer, issue and
scoreboard, the credited load-return staging and the store path. The block is
built on ASAP7 for 800 MHz and has 36 SRAM macros and 90,626 placed cells (R25),
with spare cells in both levels for fixes in metal alone. A 900 MHz grade
(`cu_simd_900`, `tattler_cu_900`) of the same design takes the same slot,
and a compact top (`tattler_cu_compact`) on the same partition layout stacks
the staging macros in a narrower spine, for a die 9.4% smaller.

![Routed top level: four partitions beside the spine, op buffer at the north end, load staging at the south end](doc/img/tattler_cu_routed.png)

The picture shows the routed top of run R25 with its supply straps hidden and
the partitions drawn as their abstracts. `make tattler_cu-picture` writes it
from the final layout. `make cu_simd-picture` draws the routed partition
with each unit's registers and the spare groups in colour
(`doc/img/cu_simd_routed.png`), and `make tattler_cu-spares-picture` the
top's spare groups (`doc/img/tattler_cu_spares.png`, R15). The 900 MHz
grade's routed levels are drawn in `doc/img/cu_simd_900_routed.png` and
`doc/img/tattler_cu_900_routed.png` (R25). `make tree-picture-tattler_cu`
draws the top's clock tree with the trunk in black and each domain gate's
branch in its own colour (`doc/img/tattler_cu_tree.png` and
`doc/img/tattler_cu_900_tree.png`, R25). The compact top's routed layout,
clock tree and global-route maps are in `doc/img/tattler_cu_compact_routed.png`,
`doc/img/tattler_cu_compact_tree.png` and `doc/img/tattler_cu_compact_maps.png`
(R27, `make tattler_cu_compact-picture`, `make tree-picture-tattler_cu_compact`,
`make maps-tattler_cu_compact`).

## Status

Release 1.6 (commit `6528574`, run R28, from the project build of run R27)
adds the compact top `tattler_cu_compact`: the ECO'd top's RTL and bench on
release 1.5's partition layout, with the two staging macros stacked in the
middle of a 62.64 um spine. Its die is 250.992 x 244.35 um (61,329.9 um2,
9.4% below release 1.5's top and within the 62,250 um2 target), with the
same ports on the same edges in the same order. It reads SIGNOFF PASS with
setup +162.7 ps and hold +14.8 ps, and its CU takes 34.26 mW at full load
and 2.21 mW in idle (6.4%). Its global route leaves 13 edges over the
router's adjusted capacity at the staging macros' pin edges, all with free
tracks, which stays open (below). A clean checkout read SIGNOFF PASS at
all six levels in `make signoff` and at the release bars, with the five
levels of release 1.5 equal to R26's checksums byte for byte, the compact
top equal to the project build's, and the views of all six levels written;
release 1.5 rebuilt from `9099719` gave R26's checksums (R28).

After release 1.6 the own checks judge every floorplan and scan rule (pin
sides and layers, keep-outs, orientation, chains with their clocks and ends,
routing layers, spares) on each final partition and top, and the landing
checks on the three tops that they place. A clean checkout of `08147cf`
read SIGNOFF PASS at all six levels in `make signoff`, with every rule met
on each final layout and all twelve GDS and DEF files equal to release
1.6's (R29).

Both grades are **signed off** and released as release 1.5 (commit
`9099719`, run R26, from the project build of run R25): the 800 MHz partition `cu_simd`, its top
`tattler_cu` and the ECO'd top `tattler_cu_eco1` (wake latency 2 cycles,
made in metal alone on spares of the top), and the 900 MHz grade
`cu_simd_900` and `tattler_cu_900` in the same slot. The outlines are
frozen at 94.176 x 116.64 um and 276.912 x 244.35 um for both grades.
A clean checkout of the release commit read SIGNOFF PASS at all five
levels in `make signoff` and at the release bars, with every GDS and DEF
equal to the project build's, and release 1.4 rebuilt from `22817ca` gave
R24's checksums at all five levels (R26).

Release 1.5 stops most of the top's clock tree while the CU is idle and
lowers both levels' clock trees. Nine domain gates, one where each branch
of the top's tree leaves the trunk, take one enable register that opens
on any event that can reach the gated registers (an RTL change, with a
formal proof of the gating in `make domain-gate-proof`). The layout flow
puts the clock gates on LVT masters that drive their branches without a
buffer, which takes about 30 ps out of the partition's insertion delay, and
builds the top's tree with a skew bound of 0, which removed the cause of
its swing between layouts. The flow's routed hold step reads the
constraints again on the extracted wires, so that the port budgets count
from the routed tree's reference register as in sign-off, and class tables
with the sign-off constraints of each mode compare the flow's timing with
sign-off's (`make class-tables-LEVEL`, `make correlation-LEVEL`). The CU
takes 33.94 mW at full load and 1.98 mW in idle (5.8%) at 800 MHz, against
35.72 and 4.37 mW in release 1.4, and 39.55 and 2.37 mW (6.0%) at 900 MHz,
against 41.16 and 5.82 mW. Every power target and every timing guard is
met.

| Target | Limit | 800 MHz grade | Run | 900 MHz grade | Run |
|---|---|---|---|---|---|
| Clock `sclk` in `func` | | 1.25 ns | | 1.110 ns | |
| Sustained throughput | at least 8000 FMAs per kcycle | 8000 | bench `+test=workload`, R25 | 8000 | R25 |
| Partition setup and hold, SS and FF, both modes | no negative slack; setup at least +20 ps, hold no lower than release 1.3's (+12.9, +9.7 ps) | +67.7 ps, +14.8 ps | R25 | +32.4 ps, +15.2 ps | R25 |
| Top setup and hold, SS and FF, both modes | no negative slack; setup at least +20 ps, hold no lower than release 1.3's (+13.6, +13.7 ps) | +173.2 ps, +18.2 ps | R25 | +122.1 ps, +18.4 ps | R25 |
| Flat timing across the hierarchy | no negative slack | +67.7 ps setup, +15.2 ps hold | own check, R25 | +32.4 ps setup, +15.2 ps hold | own check, R25 |
| Partition cells (synthesis) | 48,000 setting, 1.5 times allowed | 14,048 | R25 | 14,209 | R25 |
| Top cells of its own (synthesis) | 28,000 setting, 1.5 times allowed | 21,197 | R25 | 21,618 | R25 |
| Placed cells of the CU | about 110,000 (early estimate) | 90,626 | R25 | 93,343 | R25 |
| Partition utilization | 52%, at most 53.0% for the 900 MHz grade | 51.6% at the frozen outline, spares included | own check, R25 | 51.7% at the frozen outline | own check, R25 |
| Spare cells | about 1% of the partition's cells, 1 to 2% of the top's | 156 in 10 groups, 392 in 21 groups | R18 | the same plan and counts | R20 |
| Die area | 10,985 um2 partition, 67,664 um2 top | 10,984.7 and 67,663.4 um2 | R25 | the same | R25 |
| Shapes past the die | none, in DEF, GDS and LEF | none at both levels | own check, R25 | none at both levels | R25 |
| Slot against release 1.3 | die, ports, pin shapes and pin order unchanged | unchanged at all three levels | `make slot-LEVEL`, R25 | unchanged at both levels | R25 |
| Top aspect ratio | at most 1.3 | 1.13 | R25 | 1.13 | R25 |
| Channel between partitions | at most 12 um | 11.04 um | R25 | 11.04 um | R25 |
| Floorplan and scan rules of the final layouts (pin sides and layers, keep-outs, orientation, chains and their clocks and ends, routing layers, spares) | every rule of the level | 22 of 22 partition, 24 of 24 top and ECO'd top | own check, R29 | 22 of 22, 24 of 24 | own check, R29 |
| SLVT share | at most 32% a level and over the CU | 2.9% partition, 0.0% top, 2.0% of the CU | own check, R25 | 5.5%, 0.1%, 3.8% | own check, R25 |
| Full-load standard-cell power of the CU | release 1.5: at most 35.6 mW, 40.1 mW at 900 MHz, and no rise above release 1.4 | 33.94 mW (release 1.4: 35.72 mW, R24), met | own check, R25 | 39.55 mW (release 1.4: 41.16 mW, R24), met | own check, R25 |
| Idle standard-cell power of the CU | release 1.5: at most 4.01 mW, 4.83 mW at 900 MHz | 1.98 mW (release 1.4: 4.37 mW, R24), met | own check, R25 | 2.37 mW (release 1.4: 5.82 mW, R24), met | own check, R25 |
| Idle share of full load | at most 15%; release 1.5: at most 13.6% at 900 MHz | 5.8% | own check, R25 | 6.0% | own check, R25 |
| Scatter over three rebuilds, full load / idle | | 34.85 to 35.12 / 2.04 to 2.34 mW | own check, R25 | 39.03 to 39.54 / 2.27 to 2.42 mW | own check, R25 |
| Flow's final timing against sign-off's, by class | within 3 ps, or each larger gap explained | hold within 3 ps but for the output budgets (the timer's reference arrival), the top's partition inputs (gates with joined inputs) and one class at 3.0 ps from extraction; port inputs within 1.3 ps; setup gaps from the flow's extraction, output budgets and joined inputs | `make correlation-LEVEL`, R25 | the same causes, and the scan-in ports' hold 4.4 ps apart from extraction | R25 |
| Static IR drop, partition (estimate) | 1.5% | 0.70% VDD, 0.73% VSS | R25 | 0.50% VDD, 0.55% VSS | R25 |
| Static IR drop, top (estimate) | 1.0% | 0.40% VDD, 0.53% VSS | R25 | 0.46% VDD, 0.60% VSS | R25 |
| Static IR drop, sum per rail (estimate) | 2.5% | 1.10% VDD, 1.27% VSS | own check, R25 | 0.96% VDD, 1.15% VSS | own check, R25 |
| Scan shift of one load at 100 MHz | | 6.72 us (longest chain 672 flops) | own check, R25 | 6.72 us (longest chain 672 flops) | own check, R25 |
| Dispatch to `cmp_done` of the first op after a wake | 26 cycles in the base top, 24 in the ECO'd top and the 900 MHz grade | 26 cycles (base top), 24 cycles (ECO'd top) | bench `+test=idle`, R25 | 24 cycles | R25 |
| ECO'd top: setup, hold, throughput | no negative slack, 8000 FMAs per kcycle | +173.1 ps, +18.3 ps, 8000 | R25 | | |
| ECO'd top: cells added, removed, resized or moved | none (frozen base layers, placement and clock tree) | 0; 4 spares used, 22 nets with new wiring on M2 to M7 | R25 | | |
| Slot of the 900 MHz grade | ports, pins, pin order and outline of the 800 MHz levels | | | unchanged at both levels (`frozen`) | R25 |
| Compact top: die area | at most 62,250 um2, aspect at most 1.3, channel at most 12 um | 61,329.9 um2 (250.992 x 244.35 um), aspect 1.03, channel 11.04 um | own check, R27 | | |
| Compact top: floorplan and scan rules of the final layout | every rule of the level | 25 of 25 | own check, R29 | | |
| Compact top: setup at SS in `func`, hold at FF in both modes | at least +20 ps, at least +13.6 ps | +162.7 ps, +14.8 ps | R27 | | |
| Compact top: flat timing across the hierarchy | no negative slack | +67.7 ps setup, +10.1 ps hold | own check, R27 | | |
| Compact top: full-load and idle standard-cell power of the CU | at most 35.12 / 2.34 mW, idle share at most 15% | 34.26 / 2.21 mW, 6.4% | own check, R27 | | |
| Compact top: dispatch to `cmp_done` after a wake, throughput | 24 cycles, 8000 FMAs per kcycle | 24 cycles, 8000 | bench, R27 | | |
| Compact top: SLVT, IR drop (estimate) | at most 32%; top 1.0%, 2.5% a rail in sum | 0.1% top, 2.0% CU; top 0.40% VDD, 0.53% VSS; sum 1.09% / 1.27% | own check, R27 | | |
| Compact top: ports | release 1.5's ports, edges and order | unchanged (`frozen`) | R27 | | |
| Compact top: global route | no overflow | 13 edges over the adjusted capacity, all with free tracks (open) | R27 | | |
| Compact top: flow's final timing against sign-off's, by class | within 3 ps, or each larger gap explained | hold within 3 ps but for the output budgets (timer's reference arrival), the partition inputs (joined inputs) and the SRAM inputs (3.9 ps, 1.0 ps on sign-off's SPEF); setup gaps close on sign-off's SPEF but for the output budgets | `make correlation-tattler_cu_compact`, R27 | | |

The figures marked R25 come from the project build of release 1.5, from
which a clean checkout of the release commit is rebuilt in the release run.
The spare rows
keep the plan of R18 and R20. The IR and power
figures are estimates, because the SRAM views are typical
only. Sign-off takes the macros' power from those views (2.29 mW for each
128x64 at 1.25 ns, above the 1.8 mW that the specification budgets, and
2.28 mW for each 64x256, to which the top's configuration adds the 2.22 mW
that is missing from its 4.5 mW budget). At 1.110 ns the views give about
2.58 mW for each 128x64, above the 2.03 mW budget, and the 900 MHz top adds
2.50 mW to each 64x256 for its 5.07 mW budget. Paths through the SRAMs are
timed with a 10% derate on those typical-only views.

## Releases

Each release is named by its commit and by the run that rebuilt and signed
it off from a clean checkout. The repository holds no tags.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `36df8c7` | R11 | both levels signed off, the top's views stopped at its IR report |
| 1.0.1 | `678b550` | R12 | the same layouts, the top's views complete, repeatable GDS |
| 1.1 | `f64ec1e` | R14 | release 1.0.1 and the ECO'd top with a wake latency of 2 cycles |
| 1.2 | `a524b31` | R17 | both levels with spare cells, and the ECO'd top made in metal alone on four of them |
| 1.2.1 | `5f80036` | R19 | release 1.2's partition, the top with no shape past its die and release 1.2's pins, and the ECO'd top made again on it |
| 1.3 | `2235661` | R22 | release 1.2.1's three levels byte for byte, and the 900 MHz grade `cu_simd_900` and `tattler_cu_900` in the same slot |
| 1.4 | `22817ca` | R24 | all five levels laid out again with lower standard-cell power at both grades, in release 1.3's slot, with the ECO'd top made again in metal alone |
| 1.5 | `9099719` | R26 | domain gates on the top's clock tree and stronger clock gates at both grades, every power target met, in release 1.3's slot, with the ECO'd top made again in metal alone |
| 1.6 | `6528574` | R28 | release 1.5's five levels byte for byte, and the compact top `tattler_cu_compact` on the same partition layout, 9.4% smaller |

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

Release 1.2.1 keeps the RTL, constraints in effect, outlines, spare plan and
limits of release 1.2 and its partition byte for byte. The top is laid out
again with its rows one row inside the north and south edges, so that no
rail, cell, via or strap lies past the die in the DEF, GDS or LEF, with its
signal pins where release 1.2 put them (R18). The constraint files read
the functional period from `SCLK_FUNC_PERIOD` (1,250 ps unless set), which
left both synthesized netlists byte for byte the same. The ECO level is made
again in metal alone on four spares of the new top. Run R19 rebuilt it from
a clean checkout of `5f80036` in 113 minutes: `make signoff` (SIGNOFF PASS at
the three levels, own checks 7 of 7 on both tops), `--release` at the three
levels (SIGNOFF PASS, 29, 30 and 31 checks passed) and `make views`, with the
partition's GDS equal to R17's and the top's and ECO'd top's to R18's.

Release 1.3 adds the 900 MHz grade, a second layout of the partition and
the top closed at 1.110 ns from a copy of the RTL and bench with the ECO 1
patches (wake latency 2 cycles), with the ports, pins, pin order, outline,
macros and spare plan of the 800 MHz levels (R20). Its constraint files are
the 800 MHz ones with `SCLK_FUNC_PERIOD=1110`. Run R22 rebuilt it from a
clean checkout of `2235661` in 127 minutes (`NUM_CORES=8`, sign-off `-j
12`): `make signoff` (SIGNOFF PASS at the five levels, own checks 7 of 7 on
both 800 MHz tops and on the grade, spares unchanged and no shape past the
die at all five), `--release` at the five levels (SIGNOFF PASS, 29, 30, 31,
30 and 31 checks passed) and `make views`, five levels complete. The GDS and
DEF of the three 800 MHz levels equal release 1.2.1's (R19), and those of
the grade equal R20's.

Release 1.4 keeps the RTL, constraints, outlines, pins, spare plan, limits
and bench of release 1.3 and lays all five levels out again with the steps
of run R23 (see "Status"). The slot check (`make slot-LEVEL`) holds every
level's die, ports, pin shapes and pin order to release 1.3's. The ECO
patch search now names a patch cell after the cells that build its inputs,
since the new top's patch reads inverters of the changed netlist (eight
spares, 32 nets routed again). Run R24 rebuilt it from a clean checkout of
`22817ca` (`NUM_CORES=8`, sign-off `-j 12`), with every GDS and DEF equal to
the project build's, and release 1.3 rebuilt from `2235661` gave R22's GDS
and DEF checksums at all five levels.

Release 1.5 changes the top's RTL (nine domain gates with their enable
register, run R25) and keeps the partition's RTL, the constraints, outlines,
pins, spare plan, limits, bench and ECO 1 patches of release 1.4. The
layout flow swaps the clock gates for stronger LVT masters before the tree,
builds the top's tree with a skew bound of 0, and repairs hold after
routing against the routed tree's reference register, asking 20 ps at both
tops. All five levels were laid out again, and the ECO'd top was made again
in metal alone on four spares of the new top (22 nets with new wiring).

You build a release from its own commit in a clean checkout, with `make
signoff` and then `make views`. The layouts of a release belong to its own
commit. Release 1.2 rebuilt from `a524b31` with the tools as installed
gave the GDS checksums of R17 at all three levels (R19), and release
1.2.1 rebuilt from `5f80036` those of R19 at all three levels (R22). *Tattler-CU integration notes* ("Releases") says which top has
which wake latency and which shapes moved in release 1.2.1.

### What is closed and what is open

Closed in release 1.0: the top's hold buffers fixed at their causes (about
2,700 against 4,257, R10), eleven scan chains for the top's own registers
with no chain of the CU longer than a partition's, the top's VDD drop down
to 0.42% of its 1.0% share with the staging macros' budgeted power, tests
for every mutant that survived, and the planned sizes corrected to the
measured ones. Closed in release 1.0.1: the top's hand-off views, a
repeatable GDS, the picture of the routed partition, the worst paths of each
sign-off run in its record, and the wake-latency mutant in the design's own
bench. Closed in release 1.1: the wake latency of 2 cycles as a scripted ECO
on the routed top (design review, rows E1 to E8). Closed in release 1.2:
spare cells in both levels (design review, rows S1 to S5) and the
wake-latency ECO in metal alone. Closed in release 1.2.1: no shape of either
level past its die in the DEF, GDS or LEF, with a check in the floorplan
rules (CI) and one on each final layout and abstract in `make signoff`; the
top's signal pins kept where release 1.2 put them; the ECO level's patch
search and edit stage following the content of their inputs; and the
idle-power check listing the drivers without parasitics by class, annotating
one-pin nets at zero and failing on any other unannotated driver. Closed in
release 1.3: the 900 MHz grade in the 800 MHz grade's slot (design review,
rows G1 to G4), signed off at both its levels with ports, pins, pin order
and outline frozen against the 800 MHz layouts, its own checks, its views,
and its bench, coverage, mutants and early sign-off in the landing checks.
Closed in release 1.4: the power recovery (design review, rows P1 to P6),
with power by group, level and unit in the own idle-power check, the
scatter of release 1.3 over three rebuilds, storage clock gates in the
partition, the partition's spare flops on its gated clock, the top's port
registers clocked early, SRAM taps only from ungated buffers, hold repaired
on extracted wires after routing (both hold guards met with 377 hold
buffers per partition against 1,613), the slot check against release 1.3,
and all five levels signed off from a clean checkout. Closed in release
1.5: the idle clock domains (design review, rows D1 to D7), with the domain
gates and their proof on the base RTL and the patched sources of the ECO'd
top and the grade, the cause of the top tree's swing (the skew bound below
the tree builder's own reserve) and its fix, the partitions' insertion
delay lowered at its cause (clock gates on stronger LVT masters), the flow's
routed hold step counting the port budgets from the routed tree, class
tables with the sign-off constraints of each mode and a correlation table
of every level, the scatter measured again on the new tree, a picture of
each top's tree by domain gate, and all four power targets of release 1.4
met at both grades with every guard held.

Closed in release 1.6: the compact top (design review, rows C1 to C5 of
its section), with the width derived before layout and judged in ten
trials, the outline check failing above 62,250 um2 (seen on a 66.96 um
spine and on release 1.5's top), the outline script's M7 strap count
corrected without moving release 1.5's outline, every target of the
compact top met but the global-route overflow, and release 1.5 rebuilt to
R26's checksums.

Closed after release 1.6 (R29): every floorplan and scan rule judged on the
final layout of each top and partition in `make signoff` (own check
`floorplan_figures`, seen to fail on a copy of the final top's DEF with a
south pin on M4, `make floorplan-figures-bad`) and on the three tops that the
landing checks place, with the ECO'd top's four used spare gates named to
the check; the delivered layouts break no rule.

Closed after release 1.6 (R30): `+test=reset_sclk` resets twice within the
run of 64 load credits, and the extra bench pins the first credit to the
third cycle after `srst_n` rises. A copy whose credit counter is cleared
only when `srst_n` and the top's reset register are both low fails
`+test=reset_sclk`, and the new check fails every extra run on it. A clean checkout read SIGNOFF PASS at all six
levels in `make signoff`, with the layouts equal to release 1.6's; the lock
check did not apply in that checkout's folder and passes in the project.

Open or weak:

- The compact top's global route leaves 13 gcell edges over the router's
  adjusted capacity, all with free tracks, where the specification's
  trial rule asks for none (pending list). They lie on M6 at the staging
  macros' pin edges. A taller port band under a density cap, the macros
  off the middle with their pin edges kept free, a wider gap between them,
  more router passes and widths from 58.32 to 64.80 um gave 13 to 37
  edges, and the detailed router leaves no violation (R27).
- The compact top's flat hold across the hierarchy reads +10.1 ps (FF,
  `func`), against +14.8 ps for the top alone and +15.2 ps at release
  1.5's top. Its worst paths are the `disp_op` port inputs, whose budget
  the flat check counts from a partition register's clock arrival (205.8
  ps) where sign-off counts from the mean at the port registers (228.2
  ps). Its port registers use 52.2 ps of the 62.5 ps window about the mean
  arrival, after the 50 ps ask that took its idle power under the target
  (R27).
- One landing-check run of release 1.6's work stopped in sign-off's mutant
  runs of the ECO'd top, which could not start a bench script ("Text file
  busy") while the machine was loaded; the next run on a clean clone passed
  all 17 steps in 17.6 minutes. The check was not changed.
- A top laid out without `make signoff` needs its partition's views
  first (`make cu_simd-final cu_simd-views tattler_cu-final`). Without
  them the top's flow takes the partition's placement model, and the top's
  placement check stopped on 16 unconstrained endpoints when release 1.5
  was first rebuilt so in R28.
- A level's views read its sign-off folder, which a `--release` run of
  that level empties when it starts. In R28, `make views` started beside
  the first release run stopped at once; the views were then written level
  by level, each after its level's release run, and `make views` found all
  six complete. Run `make views` after `make signoff`, or after the release
  run of each level, never beside one.
- The first release run of the ECO'd top stopped on a full disk, and the
  two levels after it did not start; all three passed when run again after
  scratch builds were removed (R26). A release run with every level needs
  about 20 GB beside the project build.
- Five mutants of the new enable logic survive sign-off's draw at
  `tattler_cu` (bars still met, 86.7% and 90%). Three hold a domain gate
  open more often than needed, which changes power and no port, so the
  locked bench cannot see them. Two remove a term of the enable that another
  term covers a cycle earlier. The domain proof fails when a needed term is
  missing (`make domain-gate-proof-bad`) and cannot fail on a gate held
  open. R25 lists them.
- The domain proof judges every edge from the second after power-up. At the
  first, the staged reset and the enable register hold their power-up
  values, and the gated registers see the staged reset's second edge. Every
  later entry into reset is judged.
- The flow's final timing differs from sign-off's by more than 3 ps in
  several classes (R25). Setup gaps come from the flow's own extraction
  (about 9% more capacitance than sign-off's; on sign-off's SPEF they close
  to about 1 ps), the output budgets (the flow's timer counts the reference
  register's other arrival, pessimistic in both checks) and gates with two
  inputs on one net. The flow still reads ``scan_en`` to the partition's
  entry gate test enable with the free scan enable of its own constraints,
  a path that sign-off times in neither mode.
- Both tops still ask 20 ps of hold after routing. R25 reads the functional
  port inputs' hold within 1.3 ps of sign-off at both tops, and the grade's
  scan-in ports 4.4 ps apart from extraction, so the ask stays for this
  release.
- The release's own layouts read 0.9 mW below the rebuilds at full load at
  800 MHz, where their partition trees came out smaller (68 buffers against
  78 to 111). A figure of one layout carries about 1.2 mW of full-load
  uncertainty at 800 MHz and 0.5 mW at 900 MHz; every rebuild meets the
  targets.
- The partition's static IR drop rose from 0.47% to 0.70% (VDD) with the
  stronger clock gates, within its 1.5% share and a sum of 1.10% against
  2.5%.
- The landing checks look for shapes past the die in the partitions'
  placed DEFs and in the top's floorplan, since the top is not placed there.
  The final DEF, GDS and abstract of every level are checked in `make
  signoff`.
- The partition clock gate's test enable held high is caught only by the
  clock-gate checks in `tb/internal`, because no port can see it. Sign-off
  allows no hierarchical reference in the design's own bench, so these
  checks run as an extra bench, which does not count at a release. The
  partition's load-row wait mutant is shown equivalent by `make
  load-wait-proof` and by sign-off's own analysis.
- The bench accepts the first load credit after a reset in any of the 8
  cycles after `srst_n` rises, where the interface places it in the third.
  `tests/bench/load_credit_checks.sv` pins it to the third cycle in the same
  extra bench, so a credit return that starts a cycle early is caught by
  coverage and mutants, not at a release. `+test=reset_sclk` also resets
  twice within the 64 credits, where the bench wants `ld_credit` low from
  the first edge at which `srst_n` is sampled low (R30).
- The top carries 2,317 hold buffers at 800 MHz and 3,137 at 900 MHz
  (R25), most of them on the registers behind the input ports, and the
  count moves by a thousand between rebuilds.
- The ECO stage finds the patch by random simulation of both netlists,
  which proves nothing by itself. Sign-off's equivalence check on the ECO'd
  top is the proof. The cell mode ran on the release 1.2.1 top (four new
  NAND2 cells, 16 nets routed, R22) but was not signed off there.
- The spare mix has no multiplexer, because the library has none, and a
  change that needs more flops than the 14 spare flops of the top (6 in the
  partition) cannot be made in metal. The tie cells' fanout of 12 is the
  project's own limit.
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
| `make test` | the landing checks: model and script tests, bench, coverage and mutants of each configuration (the ECO'd top's and both 900 MHz levels' too), the load-row wait proof, the domain proof and its failing case, the partition through global placement with its equivalence proof, early sign-off of every level, floorplan and scan rules of both partitions and of the three tops that it places, the top's floorplan checked for shapes past the die |
| `make place` | the partition through placement |
| `make tattler_cu-place` | the top through placement |
| `make ci` | the partition through global placement and the equivalence proof |
| `make signoff` | every level from RTL to GDS, the whole sign-off of each, then the own checks (every floorplan and scan rule of the final partition and top among them) and their failing case, then the ECO'd top from the routed top, its sign-off and own checks, then the 900 MHz grade (`make signoff-grade_900`), then the compact top with its own checks |
| `make tattler_cu_eco1-eco` | the ECO stage alone: patch, synthesize, compare, rewire the spares and route the changed nets of the routed top |
| `make tattler_cu_eco1-timing-stop` | shows the ECO stage stopping on a timing miss, at a margin of 1,000 ps |
| `make own-checks-grade_900` | the own checks on the 900 MHz grade, with its simulations at 1.110 ns |
| `make own-checks-tattler_cu_compact` | the own checks on the compact top, its die-area rule included |
| `make maps-LEVEL` | routing demand with the router's overflow boxes and placement density of a routed level (`MAPS_REGION`, `MAPS_REPORT_REGIONS`) |
| `python3 scripts/own/idle_power.py` | the idle-power check alone, with the power of both windows by group, level and unit (`power_groups.json`, tabled by `scripts/power_table.py`) |
| `make stage-paths-LEVEL STAGE=4_cts` | the worst setup and hold paths of each path class at a stage (`3_place` or `4_cts`) |
| `make class-tables-LEVEL STAGE=4_cts` | the worst setup at SS and hold at FF of each path class with the sign-off constraints of each mode, after the tree (`4_cts`) or on the final layout (`6_final`), and the flow's own worst paths with `scan_en` free |
| `make correlation-LEVEL` | the final class tables beside sign-off's, class by class, with gaps over 3 ps marked |
| `make domain-gate-proof` | the proof that no register behind a domain gate changes while its enable is low, on the base RTL and the patched sources of the ECO'd top and the grade (`make domain-gate-proof-bad` shows it failing without an enable term) |
| `make tree-picture-LEVEL` | a picture of a routed top's clock tree by domain gate (`doc/img/tattler_cu_tree.png`) |
| `make spare-plan-LEVEL` | writes the level's spare mix (`flow/LEVEL/spare_mix.tcl`) from its synthesized netlist |
| `make floorplan-rules-LEVEL` | the floorplan check on the globally placed level, spare groups and shapes past the die included |
| `make floorplan-figures-bad` | shows the own floorplan check failing on a copy of the final top's DEF with the south pin `ld_valid` moved to M4 (`make signoff` runs it) |
| `make spare-listing-final-LEVEL` | the final layout's spare cells with their dont_touch flags, which the own floorplan check reads |
| `make spares-final-LEVEL` | checks that every spare and tie cell of the final layout has the master, place and orientation it had after global placement (`make signoff` runs it for each level) |
| `make die-shapes-LEVEL` | checks that no shape of the final DEF, GDS or abstract lies past the die (`make signoff` runs it for each level) |
| `make slot-LEVEL` | checks the final DEF's die, ports, pin shapes and pin order against release 1.3's (`flow/slot`, written by `scripts/slot.py`; `make signoff` runs it for each level) |
| `make signoff SIGNOFF_RECORD=1` | the same, recording each level's main figures in `runs/signoff.csv` after a change that moves them |
| `make views` | the hand-off views of each level under `build/views/`, after `make signoff` and not beside a `--release` run, which empties the sign-off folder that they read |
| `make cell-counts` | the placed cells of each routed level and of the whole CU |

Runs repeat exactly at a fixed thread count. The layouts of releases 1.2,
1.2.1, 1.3, 1.4 and 1.5 were built with `NUM_CORES=8`. The 900 MHz grade gave the same
layouts with `NUM_CORES=4` (R20) and `NUM_CORES=8` (R21). `scripts/pin_places.py` wrote the committed pin lists
(`flow/LEVEL/pin_places.tcl`) from the routed DEFs of release 1.2.

The design is described in `doc/spec.rst` and its ports in
`doc/interface.rst`. The review table is `doc/design_review.rst`, the memory
map `doc/memory_map.rst`, and the notes for chip integration
`doc/integration.rst`. Runs are recorded in `runs/`.
