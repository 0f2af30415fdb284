Run 03: first route and sign-off
================================

The placed layout of run 02 at 12 lanes (35,856 cells, ten SRAMs, slow-corner WNS +0.51 ns with ideal
clocks) was taken through the clock tree, global and detailed routing, fill cells and the GDS with the new make
targets ``cts``, ``groute``, ``route``, ``final``, ``gds`` and ``handoff``, then through one full sign-off. Every stage
ran on 8 threads. The figures below come from the stage summaries in ``build/flow/*_summary.txt``, the layout
tool's logs and ``build/signoff_full``.

Clock tree
----------

The first tree was built with a buffer distance of 100 um, as the kit's notes suggest for the open tree builder.
The layout tool's builder placed a buffer at least every 40 rows on top of its own levels, so the paths came out 23
to 28 cells deep and 2.2 ns long. Without the distance it chose its own levels:

.. code-block:: text

   [INFO CTS-0102]  Path depth 7 - 9
   [INFO CTS-0901]  Latency 1306.5 - 1526.9 ps, skew 220.3 ps, largest slew at a register 100.4 ps, wire 158765 um
   [INFO CTS-0901]  Latency 468.1 - 472.1 ps, skew 4.0 ps, largest slew at a register 44.5 ps, wire 2472 um

The second line is the ``pclk`` tree at the north edge. The skew bound is 0.2 ns, so that the port budgets, which
count from the registers' mean arrival, stay within the sign-off's window. After the tree every SRAM clock pin
reaches its macro before the register mean at both corners (slow mean 1.397 ns, earliest SRAM pin 1.264 ns).

Global route
------------

The first global route overflowed on 729 gcell edges by 1,379 tracks. All of it was on upright edges and lay in the
northern band of macros: the 50 um gap between the north-west record buffer and the histogram stack, the 205 um
corridor between the histogram and coincidence stacks that also carries the APB pins, and the 10.7 um strip between
the coincidence stack and the east edge. About 40 record and trigger pins sit on that strip beside the stack, and
their nets can only leave it downward. The tracks were still free under the floorplan's derates (Metal2 0.65,
Metal4 0.15), so the global route now derates Metal2 by 0.4 and Metal4 by 0.05. A region derate of zero on the east
strip was tried once and cut the strip's capacity to 2 tracks, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflowing edges
     - Tracks over
     - Tightest area
   * - Floorplan derates
     - 729
     - 1,379
     - 106 % at (1195, 1612)
   * - Metal2 0.4, Metal4 0.05
     - 34
     - 43
     - 114 % at (1123, 1598)
   * - The same, after the scan port buffers
     - 93
     - 106
     - 114 % at (1123, 1598)

The remaining overflow is the east strip and the corridor, which the derates cannot cure. Detailed routing was
started with it, because every overflowing edge still had free tracks and the router closed on them.

Repairs and detailed route
--------------------------

The coincidence banks face each other across a 140 um channel whose only mouths are the corridor and the east strip.
The read flops sit in the channel, and the logic before the write data and after the read data sits south of
the lower bank, so these nets run round the stack, up to 1.8 mm. Hold repair turned some of their drivers into delay
cells, and the first route left slews up to 2.1 ns. A second ``repair_design`` after global route with 20 % slew
margin brought them to three pins near 1.02 ns. Wider margins and a 600 um wire limit made them worse, because new
buffers leave the channel and lengthen the detour. Scan ports that the chain stitching had left without a buffer
get one at the end of the global route. Their small reroute moved read flops away from the coincidence banks'
read-data pins, which then drove up to 82 fF against the macro's 64 fF.

The layout tool's repair on the extracted routed layout, with margins for the sign-off's maximum RC, ends the
route stage and took the limit violations back out without losing slack:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.894, total 0.000, hold slack 0.052, pins at or over limits 103.
   [INFO RCX-0911] Round 1 kept: setup slack 0.730, total 0.000, hold slack 0.092, pins at or over limits 0.

The router closes every marker except 193 at the notch edge, one for each ``smp_word`` pin and the ``clk`` pin,
where the pin's edge touches the notch's routing obstruction:

.. code-block:: text

   Violations left: 97 Short on Metal4, 96 Short on Metal3.
     2 at ( 26.30 1000.00 ) - ( 36.58 1000.00 ): an obstruction takes the tracks

The final DEF is written without these obstructions, and the sign-off's routing check passes on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Limit violations
   * - Clock tree and repair
     - 36 s
     - +0.245 ns
     - +0.100 ns
     - +0.100 ns
     -
   * - Global route (estimated wires)
     - 28 s
     - +0.655 ns
     - +0.025 ns
     - +0.018 ns
     - 49 (slew 25, load 24)
   * - Detailed route, extracted, before the routed repair
     - 45 s
     - +0.895 ns
     - +0.093 ns
     - +0.052 ns
     - 24 (slew 4, load 20)
   * - Detailed route, extracted, after the routed repair
     - 59 s
     - +0.730 ns
     - +0.21 ns
     - +0.092 ns
     - 0

TNS is zero at every stage. Synthesis took 69 s, the floorplan 16 s, placement 22 s, the final report 18 s and the
GDS 28 s. Cells take 807,000 um2 and macros 820,000 um2, 42 % of the square core and 55 % of the L. The 881 hold
cells take 8,871 um2, 1.1 % of the cell area. Antenna repair left no violation (202 nets bridged or given diodes in
the route stage), and the SRAM GDS is merged into the final GDS, with pins on datatype 2 and labels on 25.

Sign-off
--------

The full sign-off (``signoff run signoff/sardoal_cdp.toml --out build/signoff_full``, 20 minutes) ran on the
layout whose routed repair had 15 % margins, and ended in SIGNOFF FAIL with 21 checks passed. Timing passes in every
mode and corner (``slack`` 57 of 57, setup +0.722 ns and hold +0.037 ns, with ``clocks``, ``sdc``, ``constrained``
and ``exceptions``), as do ``drc``, ``lvs``, ``routing``, ``antenna``, ``grid``, ``macros``, ``placement``,
``crossings``, ``structure``, ``equiv`` and ``rtl``. The new ``[[crossing]]`` entries name the request and
acknowledge synchronizers, the held words on both sides and both resets, with a test-mode entry for the reset
bypass. ``electrical`` failed on three pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _54166_/B2 1.193 ns (at most 1), hold19576/A 1.004 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pair_buf.u_bank_0.u_macro/A_DOUT[36] 64.41 fF (at most 64)

The routed repair now takes 30 % slew and 20 % load margins and prices every net exactly. On that layout, which the
committed flow builds, the layout checks were run again with
``signoff run signoff/sardoal_cdp.toml --only timing,layout,decks,logic --out build/signoff_layout``:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Slew pins over
     - Load pins over
     - Setup slack
     - Hold slack
   * - None (an earlier full run, stopped after its timing checks)
     - 21
     - 27
     - met
     - met
   * - 15 % and 10 % margins (full sign-off)
     - 2
     - 1
     - +0.722 ns
     - +0.037 ns
   * - 30 % and 20 % margins, exact extraction
     - 1
     - 0
     - +0.722 ns
     - +0.037 ns

On this layout ``drc``, ``lvs``, ``routing``, ``antenna``, every timing check and the logic checks pass again, and
``electrical`` is left with one pin. ``_54166_/B2`` stays at 1.193 ns. Its net runs 1.6 mm from a read flop in the
coincidence channel round the stack, and the layout tool reads it under 0.7 ns, so no margin makes its repair take
it. The bench's workload run fails on
the RTL (single record rate 0.9048 against 0.99), so ``bench``, ``gatesim`` and ``goals`` fail, ``coverage``,
``mutants``, ``power`` and ``ir`` cannot run, and the static drop has not been measured. ``record`` fails because
``runs/signoff.csv`` holds no figures yet. DRC ran without the kit's extra rules, as a release of this size does,
and density was not checked. Every failing check stands in signoff/pending with its figure.

Open
----

The coincidence stack needs its channel opened toward the logic: the banks' pin edges facing south, or the stack
moved off the east edge with the record pins kept below its halo. That would cure the last slew pin and the
remaining overflow together. The tool reads slews on long detoured wires far lower than the sign-off does, so its
limit repair needs a wider margin or a check of its own there. 7,429 cells of the layout are repair buffers from the
floorplan and placement steps, and were not examined.
