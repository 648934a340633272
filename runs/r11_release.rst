R11 release 1.0
===============

A clean checkout of commit ``36df8c7`` beside the project ran ``make signoff
NUM_CORES=6``, ``signoff run signoff/NAME.toml --release`` at both levels and
``make views``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS ``cu_simd`` (29 passed) and ``tattler_cu`` (30 passed),
       own checks 7 of 7, 33 min
   * - ``--release`` ``cu_simd``
     - SIGNOFF PASS, 29 passed, record 18 of 18
   * - ``--release`` ``tattler_cu``
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - ``make views``
     - partition complete, top stopped at its IR report

The top's DEF equals that of R10. The figures are those of R10 (setup
+212.1 ps, hold +12.8 ps, VDD 0.423%, VSS 0.557%, estimates where they rest
on the SRAM views).

``make views`` stopped at the top with ``macro power adds up to 115.855 mW
here, but sign-off states 120.280 mW``. The views' IR report adds up the
macros' power from the instance report and leaves out the 2 x 2.22 mW that
``power.macro_mw`` adds. The top's README and IR report were not written,
and the file list of the views was not recorded. This is open.
