R21 900 MHz grade from a clean checkout
=======================================

A clean checkout of commit ``95f937c`` in a folder beside the project, with
its own empty build folder, ran ``make cu_simd-views`` and ``make
tattler_cu-final`` with ``NUM_CORES=8`` (the 800 MHz layouts against which
the grade is frozen, 3.8 minutes), then ``make signoff-grade_900
NUM_CORES=8 SIGNOFF_JOBS=12`` (32.7 minutes). It shared the sign-off lock of
the project's build. This is not a release run: the 800 MHz levels were laid
out but not signed off here, and no ``--release`` run or view was made.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of ``cu_simd_900``
     - SIGNOFF PASS, 30 passed, ``record`` among them
   * - Sign-off of ``tattler_cu_900``
     - SIGNOFF PASS, 31 passed, ``levels`` and ``record`` among them
   * - Spares and shapes of both levels
     - 202 and 511 spare and tie cells unchanged since global placement, no
       shape past the die in the DEF, GDS or abstract
   * - Own checks of the grade
     - 7 of 7, with the figures of R20 (idle 13.6%, flat timing +37.0 ps
       setup and +13.7 ps hold, IR sum 1.23% on each rail)

Every layout equals the project's build of R18 and R20 byte for byte, so the
grade's layouts do not depend on the thread count of 4 or 8.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cu_simd.gds``
     - ``37ac111fc402d52177134843b8d2bda5ea93884abeabfc8401395f6311135d3b``
   * - ``tattler_cu.gds``
     - ``cf538b7eb71194c6afdb22daf20bfdb8b979dff544966f5375912668aa403244``
   * - ``cu_simd_900.gds``
     - ``366955f7642230b5553cabcb72940ac86a1c3c25670a06b982b58dd7b83a52cd``
   * - ``tattler_cu_900.gds``
     - ``074e568f16893696d3f1436f05734ada39c651db7c2b5a16e4e92f6af43e5d81``
