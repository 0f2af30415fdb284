Run 15: release 1.3
===================

The specification's ``smp_word`` budget (input 0.0 to 3.3 ns against the clock at the ``clk`` pin) now covers the
``shift`` and ``capture`` modes as well as ``func``. This run checks release 1.2's layout against it, reads the
sampler view with both of its launches, joins that view with each stepping's timing view at three corners, runs the
kit's full DRC deck on both GDS files, and releases the result from a clean checkout.

Test-mode budget on release 1.2's layout
----------------------------------------

The locked limits were copied and the project's own test-mode entry for the words, which bounded the same delays
against the registers' mean arrival at 0.0 to 1.5 ns, was taken out (commit 4e7103f). Sign-off's timing groups
(``--only timing``, own ``--out``) on release 1.2's routed layouts then passed for both steppings:

.. code-block:: text

   figures: period_ns=7.35 setup_slack_ns=1.0697 hold_slack_ns=0.046691 ...      (sardoal_cdp)
   figures: period_ns=7.35 setup_slack_ns=1.0697 hold_slack_ns=0.06155 ...       (sardoal_cdp_eco)
   SIGNOFF PARTIAL sardoal_cdp (not signed off): 8 passed; not run: lock, design, ...

The words' own hold was read in a timing session on sign-off's database and parasitics of each mode and corner, one
mode and corner a session. The constraints already timed the words from the pin in every mode, so the test modes
give the functional figures, and nothing needed closing.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Mode
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Setup, slow (ns)
   * - First
     - ``func``
     - +0.609
     - +0.234
     - +1.932
   * - First
     - ``shift``, ``capture``
     - +0.609
     - +0.234
     - +34.582
   * - Production
     - ``func``, ``shift``, ``capture``
     - +0.589
     - +0.214
     - as the first

Sampler view with both launches
-------------------------------

The generator wrote the early and the late launch as two timing groups of one arc, and the timer kept only the late
one (0.600 ns early launch, yet a min-path report started at 3.000 ns). It now writes a minimum and a maximum view at
each corner, read with ``read_liberty -min`` and ``-max`` (commit 0834398). At the slow corner the timer's min path
starts at ``0.600 ^ u_smp/smp_word[0]`` and its max path at ``3.000 v u_smp/smp_word[0]``. The LEF and the launch
values are unchanged.

Interface check
---------------

``scripts/interface_check.sh`` joins the sampler's views and a stepping's timing view as they abut, in one session a
corner, with ``clk`` created on the sampler's clock pin, and reports setup and hold slack on every word bit from the
timer's own paths (commit 8b8ef01). On the views of both steppings it passed, and its bad case (early launch 2 ns
earlier) failed:

.. code-block:: text

   interface check: slow_1p08V_125C worst hold  slack   1.370 ns at smp_word[0], launch 0.570 ns, library hold time -0.840 ns
   interface check: slow_1p08V_125C worst setup slack   1.846 ns at smp_word[155], launch 3.150 ns, library setup time 2.134 ns
   interface check: fast_1p32V_m40C worst hold  slack   0.595 ns at smp_word[32], launch 0.285 ns, library hold time -0.350 ns
   interface check: PASS at 3 corners
   interface check: the early launch moved 2 ns earlier fails hold as it must

.. list-table::
   :header-rows: 1

   * - Corner
     - First stepping, hold / setup (ns)
     - Production stepping, hold / setup (ns)
     - Release 1.1, hold (ns)
   * - ``slow_1p08V_125C``
     - +1.370 / +1.846
     - +1.350 / +1.846
     - -0.480
   * - ``typ_1p20V_25C``
     - +0.900 / +3.516
     - +0.880 / +3.516
     - -0.256
   * - ``fast_1p32V_m40C``
     - +0.595 / +4.603
     - +0.575 / +4.603
     - -0.203

The last column is the check's bad input from an earlier release: release 1.1's block view (tag ``v1.1`` rebuilt
from a clean checkout with ``make handoff``) against the regenerated sampler view. The check failed on all 192 bits
at every corner, by the 0.410, 0.193 and 0.148 ns that design review R16 found plus the 40 ps uncertainty and the
early derate on the launch:

.. code-block:: text

   interface check: FAIL slow_1p08V_125C: hold slack below zero on 192 of 192 word pins, worst -0.480 ns at smp_word[93]
   interface check: FAIL typ_1p20V_25C: hold slack below zero on 192 of 192 word pins, worst -0.256 ns at smp_word[93]
   interface check: FAIL fast_1p32V_m40C: hold slack below zero on 192 of 192 word pins, worst -0.203 ns at smp_word[93]

Full DRC deck
-------------

The kit's full deck, every table with the extra rules, ran on both steppings' GDS files (``scripts/drc_extra.py``,
the kit's runner in two parts and the extra-rule table in six, at low priority beside the other runs). The files are
release 1.2's, and they equal this run's record for record apart from their date fields. On the first stepping it
took 9,493 s:

.. code-block:: text

   drc extra: 7 reports read, 9493 s in all
   drc extra: M2.c1 2
   drc extra: metal1_pin_Offgrid 1536
   drc extra: 1669 markers, 1669 distinct with the variants of a cell folded into it

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Where and why
   * - AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c
     - 131 (1, 8, 1, 5, 114, 2)
     - Density over the whole square and its 800 um windows. The block carries no fill, the notch is empty, and
       TopMetal2 is the chip's. The chip's fill must add them.
   * - metal1_pin_Offgrid
     - 1,536
     - Metal1 pin shapes of the kit's single-port SRAMs off the 5 nm grid: 512 in each 256x64 macro and 256 in each
       256x16 macro (the latter listed under the top cell), inside the macros' own GDS
   * - M2.c1
     - 2
     - Inside the kit's dual-port SRAM cell RM_IHPSG13_2P_ROWDEC6, as in releases 1.0 to 1.2

No marker lies in the block's own drawing.
On the production stepping's GDS the deck ran after the release was tagged, with the kit's runner in one part and
the extra-rule table in four, and took 7,842 s:

.. code-block:: text

   drc extra: 5 reports read, 7835 s in all
   drc extra: M2.c1 2
   drc extra: metal1_pin_Offgrid 16
   drc extra: 149 markers, 137 distinct with the variants of a cell folded into it

It found the same 131 density markers and the same two M2.c1 markers in RM_IHPSG13_2P_ROWDEC6. Its off-grid Metal1
pin markers lie in the kit's cell RM_IHPSG13_1P_BLDRV of the single-port SRAMs, 16 items and 4 distinct shapes,
where the first stepping's run, with the runner in two parts, listed them once for each placement (1,536). Both lie
inside the kit's SRAMs; the two lists were not compared shape by shape. No marker lies in the block's own drawing.

Release
-------

This run takes commit 568427f from a clean clone, with ``build/`` linked to an empty cache folder, on 8 threads,
through ``make signoff SIGNOFF_FLAGS=--release``. It took 145 minutes 33 seconds, beside the layout, sign-off and DRC
runs of the sixteen-lane derivative and the full DRC deck on the same machine, and ended with exit 0. Both steppings'
final DEF files came out bit for bit as in runs 13 and 14, and their record of run 13 stands.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 1035 s
   PASS  lvs          12 of 12 items passed, 4994 s
   PASS  drc          3 of 3 items passed, 5209 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1049 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, each with its bad input failing where it has one: the four-state reset check, scan shift of
both netlists, the hold-cell share and the delay cells on the words of both steppings, the floorplan check, the ECO's
equivalence proof and its instance count and moves, and now the interface check of both steppings:

.. code-block:: text

   hold share: 1656 hold cells, 22791 of 1045602 um2, 2.18% (at most 8.0%)
   word delays: worst distance 30.00 um, hold_word168_24310 to g_lane\[10\].u_lane.pin_q\[8\]$_DFF_PP0_ (at most 40 um)
   interface check: PASS at 3 corners, table in .../handoff/work/base/interface_bits.txt
   interface check: PASS at 3 corners, table in .../handoff/work/eco/interface_bits.txt
   interface check: the early launch moved 2 ns earlier fails hold as it must
   hold share: 1702 hold cells, 23143 of 1045933 um2, 2.21% (at most 8.0%)

Not checked
-----------

The interface check takes the clock at the block's ``clk`` pin with no transition, because the sampler view gives its
``clk`` output none and the timer ignores a clock transition on a propagated clock. The block's hold times grow less
negative with clock slew: at 0.30, 0.22 and 0.16 ns the worst would be -0.698, -0.423 and -0.295 ns instead of
-0.840, -0.513 and -0.350 ns (measured once with an ideal clock), which would leave 0.14, 0.09 and 0.055 ns less hold
margin, still positive. The check does not notice a swapped minimum and maximum view, and times the functional mode
alone. DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does. The IR drop is
static.
