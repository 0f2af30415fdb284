Run 01: trial synthesis and the lane count
==========================================

The first complete RTL (commit 4605483) was synthesized at the three even lane counts that the plan allows, with the
project's synthesis script at the slow corner, registers kept as written, and clocks only (no port budgets). The plan
sized the block at about 31,000 logic cells and lets this count pick ``LANES``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Buffers and ties
     - Macros
     - Logic cells
     - Registers
     - Area (um2, macros in)
   * - 16
     - 48,212
     - 4,459
     - 12
     - 43,741
     - 9,092
     - 1,824,440
   * - 14
     - 40,893
     - 3,480
     - 11
     - 37,402
     - 7,832
     - 1,606,557
   * - 12
     - 34,193
     - 2,755
     - 10
     - 31,428
     - 6,640
     - 1,398,825

The count grows by about 3,300 logic cells a lane, most of it in the per-lane registers, the single buffers and the
merger, which together came out three times the plan's estimate. At 12 lanes the logic count lies within 2% of the
planned 31,000, so ``LANES`` is 12: six single buffers, 66 pairs and ten SRAMs.

Each count was made by a copy of the project's synthesis script that sets the parameter ``LANES`` on the RTL, on a
checkout of commit 4605483, with four threads, in ``build/trial/``. The per-unit estimate of the plan was not corrected unit by unit. The figures above
replace it.
