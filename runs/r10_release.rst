Run 10: release 1.0
===================

This run takes commit faf088c from a clean clone, with ``build/`` linked to an empty cache folder, on 8 threads,
through ``make signoff SIGNOFF_FLAGS=--release``. The sign-off command applies its release bars to both
configurations: every check runs, nothing may be open, and the figures must lie within 2% of the record that run 09
wrote. The run took 52 minutes 29 seconds and ended with exit 0. Both layouts came out as in runs 07 to 09.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 288 s
   PASS  lvs          12 of 12 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 518 s
   PASS  lvs          12 of 12 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, each with its bad input failing: the four-state reset check, scan shift through all eight
chains of both netlists, the hold-buffer share of both steppings, the floorplan and scan targets, the ECO's
equivalence proof and its instance count and moves. Both steppings' views were built, and their plain constraints,
insertion delays and read-back passed with their bad inputs failing:

.. code-block:: text

   plain constraints: the revision file fails as it must
   insertion delay: the session without parasitics fails as it must
   read views: the abstract without a pin and the GDS with an empty memory fail as they must

Full DRC deck
-------------

``scripts/drc_extra.py`` (``make drc-extra``) ran the kit's full deck, extra rules and density included, on each
stepping's GDS from the working trees of runs 07 and 08, whose layouts runs 09 and 10 reproduced bit for bit. The deck
splits into 39 rule tables. 38 of them finished on both GDS files, with the same markers on both:

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Cause
   * - ``AFil.g``, ``AFil.g2``, ``GFil.g``, ``M1.j`` to ``M5.j``, ``M1Fil.h`` to ``M5Fil.h``, ``TM1.c``, ``TM2.c``
     - 131
     - Minimum densities of Activ, GatPoly, the metals and the top metals, globally and in 800 um windows. The block
       carries no fill, and TopMetal2 is the chip's. The chip's fill step must cover them (integration notes, Fill).
   * - ``metal1_pin_Offgrid``
     - 1,536
     - Metal1 pin shapes of the kit's SRAMs off the 5 nm grid. Each SRAM's own GDS holds them (80 to 87 off-grid
       Metal1 pin shapes in each of the three macros), so they are not in the block's drawing.

No marker lies in the block's own drawing. The last table, the extra rules (``sg13g2_maximal``), runs on one core
and had not finished when this record was written, after 3 hours on the first stepping's GDS and 2.5 hours on the
production stepping's, so the extra rules are not checked yet.
