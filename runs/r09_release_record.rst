Run 09: both steppings from a clean checkout, with the record
==============================================================

This run takes commit 8baa679 from a clean clone, with ``build/`` linked to an empty cache folder, on 8 threads,
through ``make signoff``. It builds both steppings to GDS and their hand-off views, signs off both configurations and
runs the project's own checks. It writes the record that later runs and releases compare with.

The first call passed ``SIGNOFF_FLAGS="--record --release"``, and the sign-off command refused both of its runs,
because a release compares its figures with a record written in a run of its own. Everything else of that call ran to
the end in 32 minutes 11 seconds: both layouts, both steppings' views with their read-back, and every own check
passed. The same checkout and build folder were then run again with ``SIGNOFF_FLAGS=--record``. The stage stamps kept
every layout and view, so this second call ran the two sign-offs and the own checks again, in 51 minutes 39 seconds, and ended with exit 0.

Both layouts came out bit for bit as in runs 07 and 08: the final DEF of the first stepping and of the production
stepping have the same checksums as in the working trees of those runs.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 222 s
   PASS  lvs          12 of 12 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1299 s
   N/A   record       18 figures were written to runs/signoff.csv
   SIGNOFF PASS sardoal_cdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 249 s
   PASS  slack        57 of 57 items passed, 265 s
   PASS  frozen       6 of 6 items passed, 518 s
   PASS  lvs          12 of 12 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 1642 s
   SIGNOFF PASS sardoal_cdp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures in ``runs/signoff.csv`` are those of runs 07 and 08: setup +0.669 ns in both steppings, hold +0.045 ns at
40 ps in the first and +0.065 ns at 60 ps in the production stepping, 55.3 mW on the workload.

Own checks
----------

.. code-block:: text

   xcheck: the bad case fails as it must
   scan: the cut chain fails as it must
   hold share: 990 hold cells, 12291 of 1032735 um2, 1.19% (at most 8.0%)
   check_floorplan: 0 failed
   eco equivalence: the changed gate fails as it must
   eco changes: 11 instances changed (at most 1500)
   eco changes: the bad cases fail as they must
   hold share: 993 hold cells, 12313 of 1032811 um2, 1.19% (at most 8.0%)
