Run 14: release 1.2
===================

This run takes commit 3be84a9 from a clean clone, with ``build/`` linked to an empty cache folder, on 8 threads,
through ``make signoff SIGNOFF_FLAGS=--release``. The sign-off command applies its release bars to both
configurations: every check runs, nothing may be open, and the figures must lie within 2% of the record that run 13
wrote. The run took 83 minutes 59 seconds, beside a run of the CI test command and DRC runs of the kit's extra-rule
table on the same machine, and ended with exit 0. Both steppings' final DEF files came out bit for bit as in run 13.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 324 s
   PASS  lvs          12 of 12 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        57 of 57 items passed, 586 s
   PASS  frozen       6 of 6 items passed, 1015 s
   PASS  lvs          12 of 12 items passed, 2223 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, each with its bad input failing where it has one: the four-state reset check, scan shift
through all eight chains of both netlists, the hold-cell share of both steppings, the delay cells on the sampler words
of both steppings, the floorplan check, the ECO's equivalence proof and its instance count and moves. Both steppings'
views were built, and their plain constraints, insertion delays and read-back passed with their bad inputs failing:

.. code-block:: text

   hold share: 1656 hold cells, 22791 of 1045602 um2, 2.18% (at most 8.0%)
   word delays: worst distance 30.00 um, hold_word168_24310 to g_lane\[10\].u_lane.pin_q\[8\]$_DFF_PP0_ (at most 40 um)
   check_floorplan: 0 failed
   eco changes: 81 instances changed (at most 1500)
   hold share: 1702 hold cells, 23143 of 1045933 um2, 2.21% (at most 8.0%)
   plain constraints: the revision file fails as it must
   insertion delay: the session without parasitics fails as it must
   read views: the abstract without a pin and the GDS with an empty memory fail as they must

Full DRC deck
-------------

The kit's extra-rule table (``sg13g2_maximal``) ran in six partial decks on 6 threads at low priority
(``scripts/drc_extra.py``), on the GDS files of run 13's layout from the working build, whose DEF files are bit for bit
those of runs 13 and 14. On the first stepping it took 112 minutes, the longest part being the latch-up rule LU.c1
alone:

.. code-block:: text

   drc extra: 6 reports read, 6721 s in all
   drc extra: M2.c1 2
   drc extra: 2 markers, 2 distinct with the variants of a cell folded into it

   M2.c1 | RM_IHPSG13_2P_ROWDEC6 | polygon: (9.51,5.14;9.51,5.33;9.7,5.33;9.7,5.14)
   M2.c1 | RM_IHPSG13_2P_ROWDEC6 | polygon: (9.99,5.14;9.99,5.33;10.18,5.33;10.18,5.14)

These are the two markers of releases 1.0 and 1.1, inside ``RM_IHPSG13_2P_ROWDEC6``, a cell of the kit's dual-port
SRAM GDS, and none lies in the block's own drawing. On the production stepping's GDS it took 110 minutes and
found the same two markers and nothing else (``drc extra: 6 reports read, 6615 s in all``). The deck's other 38 tables were not run on this release's
GDS files; on release 1.0 they reported only the density and SRAM off-grid pin markers that run 10 lists.

Not checked
-----------

DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does; the extra rules ran
outside it (above). The IR drop is static, fed at every TopMetal1 pin.
