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
   * - `r03 <r03_first_route.rst>`_
     - 94dba80
     - detailed route, GDS, full sign-off
     - +0.722
     - 0
     - +0.037 (fast corner)
     - 93 edges, 106 tracks at global route
     - 0
     - 1,626,817 (807,000 cells, 820,000 macros)
   * - `r04 <r04_function_checks.rst>`_
     - 9097fb4
     - bench, coverage, mutants, gate simulation, power and IR on run 03's layout
     - +0.722 (run 03)
     - 0
     - +0.037 (run 03)
     - as run 03
     - 0
     - as run 03
   * - `r05 <r05_floorplan.rst>`_
     - cfbcf78 (RTL 9445f8d)
     - detailed route, GDS, sign-off timing, layout, decks and logic
     - +1.203
     - 0
     - +0.068 (fast corner)
     - 2 edges, 3 tracks at global route
     - 0
     - as run 03
   * - `r06 <r06_freeze_signoff.rst>`_
     - 0594707 (RTL 14b0dcb, frozen)
     - full sign-off from a clean checkout, SIGNOFF PASS
     - +0.739
     - 0
     - +0.069 (fast corner)
     - 1 edge, 1 track at global route
     - 0
     - 1,858,660 (1,038,445 cells, 820,215 macros)
   * - `r07 <r07_locked_outline.rst>`_
     - 5729f93 (RTL 14b0dcb, frozen)
     - first stepping at the locked 2,112 um outline, full sign-off, all checks but record
     - +0.669
     - 0
     - +0.045 (fast corner)
     - 1 edge, 1 track at global route
     - 0
     - 1,852,950 (1,032,735 cells, 820,215 macros)
   * - `r08 <r08_production_eco.rst>`_
     - 82a1897
     - production stepping by ECO on run 07, full sign-off, all checks but record
     - +0.669
     - 0
     - +0.065 (fast corner, 60 ps)
     - ECO route of 20 nets
     - 0
     - 1,853,026 (1,032,811 cells, 820,215 macros)
   * - `r09 <r09_release_record.rst>`_
     - 8baa679
     - both steppings from a clean checkout, SIGNOFF PASS for both, record written
     - +0.669 (both)
     - 0
     - +0.045 (40 ps), +0.065 (60 ps)
     - as runs 07 and 08
     - 0
     - as runs 07 and 08
   * - `r10 <r10_release.rst>`_
     - faf088c
     - release 1.0 from a clean checkout, SIGNOFF PASS for both under the release bars
     - +0.669 (both)
     - 0
     - +0.045 (40 ps), +0.065 (60 ps)
     - as runs 07 and 08
     - 0 in sign-off; full deck in r10
     - as runs 07 and 08
   * - `r11 <r11_zero_overflow.rst>`_
     - 518e626 layout, c12b76a ECO (RTL 14b0dcb, frozen)
     - both steppings of the new layout from a clean checkout, SIGNOFF PASS for both, record written
     - +1.095 (both)
     - 0
     - +0.043 (40 ps), +0.061 (60 ps)
     - none at global route
     - 0
     - 1,856,595 (1,036,380 cells, 820,215 macros)
   * - `r12 <r12_release.rst>`_
     - ee974c3
     - release 1.1 from a clean checkout, SIGNOFF PASS for both under the release bars
     - +1.095 (both)
     - 0
     - +0.043 (40 ps), +0.061 (60 ps)
     - as run 11
     - 0
     - as run 11
   * - `r13 <r13_word_delays.rst>`_
     - e6b0f19 layout, 474b692 record (RTL 14b0dcb, frozen)
     - sampler words timed from the ``clk`` pin, delay cells at the pin registers; both steppings from a clean clone, SIGNOFF PASS for both, record written
     - +1.070 (both)
     - 0
     - +0.047 (40 ps), +0.062 (60 ps); words +0.234 fast
     - none at global route
     - 0
     - 1,865,817 (1,045,602 cells, 820,215 macros)
   * - `r14 <r14_release.rst>`_
     - 3be84a9
     - release 1.2 from a clean checkout, SIGNOFF PASS for both under the release bars
     - +1.070 (both)
     - 0
     - +0.047 (40 ps), +0.062 (60 ps); words +0.234 fast
     - as run 13
     - 0
     - as run 13
   * - `r15 <r15_release.rst>`_
     - 568427f
     - release 1.3 from a clean checkout: words timed from the pin in every mode, interface check, full DRC deck; SIGNOFF PASS for both under the release bars
     - +1.070 (both)
     - 0
     - +0.047 (40 ps), +0.062 (60 ps); words +0.234 fast in every mode
     - as run 13
     - 0 in sign-off; full deck 1,669 markers, none in the block
     - as run 13
   * - `r16 <r16_derivative.rst>`_
     - 4bc3297 (sixteen-lane derivative)
     - first full pass of ``sardoal_cdp16`` at 2,448 um: routed, GDS, views; sign-off 29 passed without a record, then SIGNOFF PASS with ``--record``
     - +0.629
     - 0
     - +0.087 (60 ps); words +0.853 fast at the interface
     - 1 edge, 1 track, after the repairs
     - 0
     - 2,556,151 (1,543,403 cells, 1,012,748 macros)
   * - `r17 <r17_derivative_route.rst>`_
     - af3382a (sixteen-lane derivative)
     - coincidence stack on the router's grid, sign-off limits closed, straps clear of the notch; SIGNOFF PASS with ``--record`` from a clean clone
     - +0.693
     - 0
     - +0.078 (60 ps); words +0.564 fast at the interface
     - 1 edge, 1 track, after the repairs
     - 0
     - 2,515,958 (1,503,210 cells, 1,012,748 macros)
   * - `r18 <r18_derivative_closure.rst>`_
     - d367fb3 (sixteen-lane derivative)
     - memory clock pins off the tree's root net; no overflow before detailed routing; SIGNOFF PASS with ``--record`` from a clean clone
     - +0.838
     - 0
     - +0.079 (60 ps); words +0.514 fast at the interface
     - none before detailed routing
     - 0
     - 2,519,526 (1,506,778 cells, 1,012,748 macros)
   * - `r19 <r19_repair.rst>`_
     - d0a9a3e record, layout scripts to 0aa0c54 (RTL 1283c4c, repaired)
     - frame queue depth, histogram slots and reset crossings repaired; both steppings laid out again and SIGNOFF PASS with ``--record`` from a clean clone
     - +0.937 (both)
     - 0
     - +0.082 (40 ps), +0.068 (60 ps); words +0.544 fast at the interface
     - none, first route and every repair
     - 0
     - 1,902,878 (1,082,663 cells, 820,215 macros)
   * - `r19 <r19_repair.rst>`_
     - 0aa0c54 (sixteen-lane derivative)
     - the same repairs laid out at 16 lanes; SIGNOFF PASS from a clean clone, the project's floorplan check fails (293 read flops over 100 um from their pins)
     - +0.289
     - 0
     - +0.057 (60 ps); words +0.496 fast at the interface
     - none before detailed routing
     - 0
     - 2,584,459 (1,571,711 cells, 1,012,748 macros)
   * - `r19 <r19_repair.rst>`_
     - 093f813 (sixteen-lane derivative)
     - read flops seated firm in front of their pins; SIGNOFF PASS with ``--record`` from a clean clone, every own check passing
     - +0.581
     - 0
     - +0.066 (60 ps); words +0.503 fast at the interface
     - none before detailed routing
     - 0
     - 2,569,418 (1,556,670 cells, 1,012,748 macros)
