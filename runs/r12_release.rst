Run 12: release 1.1
===================

This run takes commit ee974c3 from a clean clone, with ``build/`` linked to an empty cache folder, on 8 threads,
through ``make signoff SIGNOFF_FLAGS=--release``. The sign-off command applies its release bars to both
configurations: every check runs, nothing may be open, and the figures must lie within 2% of the record that run 11
wrote. The run took 63 minutes 52 seconds, beside a run of the CI test command and a DRC run on the same machine, and
ended with exit 0. Both steppings' final DEF files came out bit for bit as in run 11.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 435 s
   PASS  lvs          12 of 12 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 551 s
   PASS  lvs          12 of 12 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, each with its bad input failing: the four-state reset check, scan shift through all eight
chains of both netlists, the hold-buffer share of both steppings, the floorplan check with the macros' pin edges, the
ECO's equivalence proof and its instance count and moves. Both steppings' views were built, and their plain
constraints, insertion delays and read-back passed with their bad inputs failing:

.. code-block:: text

   hold share: 902 hold cells, 10233 of 1036380 um2, 0.99% (at most 8.0%)
   check_floorplan: 0 failed
   eco changes: 79 instances changed (at most 1500)
   hold share: 953 hold cells, 10614 of 1036728 um2, 1.02% (at most 8.0%)
   plain constraints: the revision file fails as it must
   insertion delay: the session without parasitics fails as it must
   read views: the abstract without a pin and the GDS with an empty memory fail as they must

Full DRC deck
-------------

The kit's extra-rule table (``sg13g2_maximal``), which had not finished on one core for release 1.0, now runs as
partial decks side by side (``scripts/drc_extra.py`` with ``scripts/drc_split_deck.py``, commit 3f9fe58). Each part is
a run-time copy of the kit's table with whole rules and the derivations they need, and the bad case of
``make drc-extra-case`` shows that the split run finds exactly the markers of the kit's own unsplit table. On the first
stepping's GDS of this release (``build/flow/results/6_final.gds`` of this run), six parts on 8 threads took 75 minutes
46 seconds, the longest part being the latch-up rule LU.c1 alone, 76 minutes:

.. code-block:: text

   drc extra: 6 reports read, 4546 s in all
   drc extra: M2.c1 2
   drc extra: 2 markers, 2 distinct with the variants of a cell folded into it

   M2.c1 | RM_IHPSG13_2P_ROWDEC6 | polygon: (9.51,5.14;9.51,5.33;9.7,5.33;9.7,5.14)
   M2.c1 | RM_IHPSG13_2P_ROWDEC6 | polygon: (9.99,5.14;9.99,5.33;10.18,5.33;10.18,5.14)

Both markers lie in ``RM_IHPSG13_2P_ROWDEC6``, a cell of the kit's dual-port SRAM GDS, and none in the block's own
drawing. Release 1.0's first-stepping GDS gave the same two markers, with six single-threaded parts in 2 hours 2
minutes and with four parts. The production stepping's GDS, and the deck's other 38 tables on this release's GDS
files, were not run; on release 1.0 those tables reported only the density and SRAM off-grid pin markers that run 10
lists.

Not checked
-----------

DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does; the extra rules ran
outside it on the first stepping only (above). The IR drop is static, fed at every TopMetal1 pin.
