R30 Load credits across a reset
===============================

The load path returns the sender's 64 credits after a reset from a counter
on ``sclk`` that ``srst_n`` and the top's reset register (``srst_n`` one
edge later) both clear. A copy of the RTL in which the counter is cleared
only when both are low (``rtl/top/cu_load_return.sv``, the credit counter's
reset condition, ``||`` made ``&&``) passed every landing check. At the
ports of ``tattler_cu`` it changes two things within the interface's rules
("Load return" and "Resets" of *Tattler-CU interface*):

- ``ld_credit`` stays high in the cycle after the first edge at which
  ``srst_n`` is sampled low, whenever credits are still owed or a staging
  entry is read at that edge. The interface wants it low from that edge.
- The first of the 64 credits comes in the second cycle after ``srst_n``
  rises, not the third.

A reset of one cycle would leave the counter not cleared at all, but the
interface's minimum length of ``srst_n`` is 8 cycles, so no test uses one.

No run of the landing checks reset while credits were owed, and the bench
accepts a first credit in any of the 8 cycles after ``srst_n`` rises, so
neither change failed a run.

What was added
--------------

- ``+test=reset_sclk`` resets twice within the run of 64 credits: about 6
  cycles after the power-up reset ends, and about 30 cycles after a later reset
  while load rows arrive with no latency and the staging FIFO reads them
  between the credits. The bench wants ``ld_credit`` low from the first
  edge at which ``srst_n`` is sampled low (generator ``tests/gen_cases.py``,
  cases regenerated).
- ``tests/bench/load_credit_checks.sv``, bound to the bench's top, fails
  unless the first credit comes in the third cycle after ``srst_n`` rises,
  after every reset of at least 8 cycles. It joins the extra bench of the
  four tops (``tattler_cu``, ``tattler_cu_eco1``, ``tattler_cu_900``,
  ``tattler_cu_compact``), which sign-off's coverage and mutant checks run
  (``+test=config``, ``+test=idle``, ``+test=random +seed=1``,
  ``+test=reset_sclk``), and which does not count at a release.

The RTL is unchanged.

Runs on the fault
-----------------

A copy of the tree at commit ``ab9a43c`` with the one-line fault, in a
folder of its own under ``/var/cache``:

- ``signoff run signoff/tattler_cu.toml --only design,bench``: bench FAIL,
  15 of 16 items; ``+test=reset_sclk`` fails at both new resets::

    ERROR 31000 cycle 24: ld_credit high while srst_n is low
    ERROR 11613000 cycle 9290: ld_credit high while srst_n is low

- The same copy with the earlier ``+test=reset_sclk`` case (before the two
  new resets), ``--only coverage``: ERROR, the run ``test=config`` of the
  extra bench does not pass. All four extra runs end in BENCH FAIL with the
  new check's message, ``+test=reset_sclk`` at every reset::

    ERROR 22000 cycle 17: ld_credit high in cycle 2 after srst_n rose

  This is the new check seen failing on a bad design.

The same commands on the unchanged tree passed: bench 16 of 16. In the
extra runs of the landing checks every judged reset printed ``first
ld_credit in cycle 3 after srst_n rose``: once in each of ``+test=config``,
``+test=idle`` and ``+test=random +seed=1``, and 25 times in
``+test=reset_sclk``.

Landing checks
--------------

In the project folder, the landing checks' sign-off steps
(``--only lock,design,bench,coverage,mutants``) of ``tattler_cu``,
``tattler_cu_eco1`` and ``tattler_cu_900`` passed, with mutants caught at
86.7% and 90.0% (``tattler_cu`` and ``tattler_cu_eco1``) and 90.0% and
90.0% (``tattler_cu_900``), and the same survivors as listed in the README.
The mutant draw comes from the RTL, which did not change.

Sign-off from a clean checkout
------------------------------

A clean checkout of commit ``ca42c74`` under ``/var/cache``, with its own
empty build folder, ran ``make platform`` and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=12`` in 129.7 minutes, exit 0:

::

  SIGNOFF PASS cu_simd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tattler_cu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS tattler_cu_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS cu_simd_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS tattler_cu_900: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS tattler_cu_compact: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads the locked limits beside the project folder, and this
checkout stood elsewhere, so the check did not apply there; R29's checkout
stood beside the project and passed it. ``signoff lock`` in the project
folder on the same content read ``LOCK PASS`` (0 of 13 locked files missing
or changed, no pending row off the locked list), and the lock step of the
landing checks passed. Otherwise the counts equal R29's.

Gate-level simulation passed 24 of 24 runs at each level, the new
``+test=reset_sclk`` among them on the synthesized and the final netlist.
Setup and hold equal R28's at every level (for example ``tattler_cu`` func
+173.2 ps at SS, +18.2 ps at FF), since all twelve GDS and DEF files equal
R28's SHA-256 checksums. Own checks passed 7 of 7 at each of the four runs,
and ``make floorplan-figures-bad`` failed as it should.
