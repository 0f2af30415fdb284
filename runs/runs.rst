Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 4605483
     - synthesis at 12, 14, 16 lanes
     - not timed
     -
     -
     -
     -
     - 1,398,825 at 12 lanes
   * - `r02 <r02_placement.rst>`_
     - 11a8a4a
     - global placement
     - +0.512
     - 0
     - -0.473 before the tree
     - not routed
     - not routed
     - 1,588,434 (cells with scan and buffers, and macros)
