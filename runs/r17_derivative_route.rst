Run 17: sixteen-lane derivative, global route and sign-off limits
===================================================================

Run 16 left one global-route edge a track over before detailed routing, beside the lower coincidence bank. This run
moves that bank onto the router's grid, closes two sign-off limits that the move exposed, reads where the last
overflow lies, and signs the derivative off again from a clean checkout with its new testbench. The outline (side
2,448 um, die area 5,992,704 um2) and the RTL are those of run 16. Layout stages ran with ``make LEVEL=sardoal_cdp16``
on 8 threads.

Coincidence stack on the grid
-----------------------------

The stack's west side now snaps west onto a gcell line (commit 651a17b). The first route and the flow's repairs
then ended with no overflow in two layouts, but sign-off failed its electrical group on two limits that the flow had
met:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cdp.g_buf[1].u_single_buf.u_sram.u_macro/B_DOUT[15] 65.1 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_cdp.g_buf[2].u_single_buf.u_sram.u_macro/A_CLK 0.6037 ns (at most 0.5952)

The data output drove a 300 um net that the flow read at 58 fF, and sign-off extracts the slow corner at 1.12 times
the nominal capacitance. The sixteen-lane repairs now keep 15% under each capacitance limit. The clock pins of two
record buffers had been moved up the tree by the memory-clock step until they hung on the ``clk`` port's own net,
whose wire no cell drives. That step now stops below the port (commit 1d73ce0). At twelve lanes no pin reached the
port, and both steppings' trees and DEFs are unchanged.

Where the last overflow lies
----------------------------

With the clock pins kept off the port, the tree changed and one edge a track over came back. Each global route
prints how many gcell edges it leaves over the router's adjusted capacity. The congestion reports were no guide: a
route that ends with no overflow still writes the markers of an earlier one into its report. The hook now clears
the router's markers before each of its two routes and counts what each leaves (commit bcbf567). The table gives
the router's own figures for every layout of this run, all with the same netlist and outline:

.. list-table::
   :header-rows: 1

   * - Layout
     - First route
     - The flow's three repairs
     - The hook's repairs, port buffers
     - Edges over before detailed routing
   * - A: stack on the grid
     - 0
     - 0, 0, 0
     - 0, 0
     - none
   * - B: A with the capacitance margin
     - 0
     - 0, 0, 0
     - not logged
     - not logged
   * - C: B with the clock pins off the port
     - 1
     - 1, 1, 1
     - 1, 1
     - 1, upright, x 1,231.2 to 1,238.4 um, y 871 to 886 um
   * - C with the straps clear of the notch
     - 3
     - 4, 5, 3
     - 3, 3
     - 3, crosswise at the strap column x 1,404.0 to 1,411.2 um and upright beside the notch
   * - D: C with the placer at 90%
     - 0
     - 0, 2, 0
     - 0, 0
     - none, but a coincidence bank's clock pin over its slew limit at sign-off
   * - E: D with the straps clear of the notch (final, commit af3382a)
     - 0
     - 2, 1, 0
     - 0, 1
     - 1, upright, x 1,224.0 to 1,231.2 um, y 878 to 886 um
   * - that, no cells in the first column east of the notch
     - 0
     - 3, 6, 1
     - 1, 1
     - 1, upright, x 1,224.0 to 1,231.2 um, y 1,217 to 1,224 um
   * - that, pin registers moved in front of their pins
     - 0
     - 0, 2, 0
     - 0, 0
     - none

Every edge over lies in the first two gcell columns east of the notch, or on a strap column just east of it, at
the height of lanes 5 and 6. The nets between the two arms run north and south there, past the inner corner, and
lane 5's word nets run along the edge from their pins to input buffers up to 150 um north of them. A TopMetal1 strap
stands 9.3 um east of the notch's edge, and its via stacks leave its gcell column 15 upright tracks against 21
beside it. East of the notch the setup repair's buffers make 60% of the cells, and aiming the placer at 90% of the
routing capacity in place of 95% gave the repairs their room back.

Layout D ended every route before detailed routing with no overflow, and its sign-off run failed the electrical
group on one pin (commit 12d7d83, sign-off from a clean clone):

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_cdp.u_pair_buf.u_bank_0.u_macro/A_CLK 0.477 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_cdp.u_pair_buf.u_bank_0.u_macro/A_CLK 0.4109 ns (at most 0.38)

The memory-clock step had moved that pin onto the root buffer's net, whose wire runs across the bend to the bank;
the step compares arrival times alone and does not look at the pin's slew. Its tree also left 4 memory clock pins
later than the register mean after the step's three passes. Layout E, with the straps set so that the notch's east
edge lies midway between two of them, signed off (below) and is the one kept (commit 6a6dff0), with one edge a track
over after the port buffers, against the router's adjusted capacity and with free tracks under it (the router's
message is among the tool notes). The router's tightest area, 117% of what detailed routing can fill, lies beside it
at x 1,296 to 1,325 um, y 864 to 893 um. Keeping cells out of the first column and moving the pin registers to their
pins were tried on E and not kept. NOT MET: zero overflow before detailed routing together with a clean sign-off.
A slew limit in the memory-clock step's climb would let layout D stand, and is left for the closure. The detailed
router's only markers are the 257 known ones where word pins and ``clk`` touch the notch's obstruction.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Group (placement estimates, slow corner)
     - Run 16
     - This run
   * - Compare stage from lane 0 / 7 / 8 / 15
     - +1.692 / +1.179 / +1.569 / +1.574
     - +1.414 / +1.133 / +1.431 / +1.663
   * - Merger, select and pop over eight heads
     - +0.411
     - +0.139
   * - Pair queue
     - +0.568
     - +0.666
   * - SRAM reads
     - +1.098
     - +1.099
   * - Core reset release (recovery)
     - +1.748
     - +2.262

The merger's loop stays the worst path and meets the target of placement within 5% of the period. The pin registers
take 1,404 delay cells on 256 bits (worst hold 0.155 ns at fast on placement estimates).

Sign-off
--------

``make signoff16 SIGNOFF_FLAGS=--record`` from a clean clone of commit af3382a, with ``build/`` on an empty cache
folder, rebuilt the layout (final DEF bit for bit as in the layout above), ran sign-off in every mode and renewed the
derivative's rows of ``runs/signoff.csv``; the twelve-lane rows are unchanged. The kept flow (commit 6a6dff0) differs
from that commit only in the hook's overflow count, and the global route rebuilt with it led to the same routed
database:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 98 s
   PASS  electrical   28 of 28 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  slack        57 of 57 items passed, 503 s
   PASS  lvs          12 of 12 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 1839 s
   SIGNOFF PASS sardoal_cdp16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - This run
   * - Setup, slow corner, every mode
     - +0.629 ns
     - +0.693 ns (``u_merge.key_bound_q[3]`` to ``u_merge.front_q[5][9]``)
   * - Hold, fast corner, 60 ps
     - +0.087 ns
     - +0.078 ns
   * - Core reset release, recovery at slow
     - +1.550 ns
     - +1.732 ns
   * - Worst data-net transition, slow
     - within 0.75 ns
     - 0.746 ns (``hold41732/A``)
   * - Worst SRAM output load, slow
     - within 64 fF
     - 56.0 fF
   * - Port-register skew to the mean, ``clk``, slow
     - 0.088 ns
     - 0.219 ns (at most 0.5)
   * - Static IR drop
     - 0.212% VDD, 0.163% VSS
     - 0.189% VDD, 0.200% VSS
   * - Power on the workload
     - 76.2 mW
     - 75.0 mW
   * - Cell area
     - 1,543,583 um2
     - 1,503,210 um2
   * - Mutants
     - 26 of 30 and 16 of 20
     - 30 of 30 and 19 of 20
   * - Coverage
     - 99.3% of lines, 98.2% of branches
     - 99.3% of lines, 98.5% of branches

The testbench's four new sixteen-lane cases (commit 5d8af8b) catch seven of run 16's eight surviving mutants. The
eighth, ``cdp_single_buf.sv:197`` (``count_minus == DEPTH`` stuck at 0), cannot be reached after reset: a read cycle
sees at most 256 entries, so the compare is never true. It stays listed.

The project's own checks on the same layout, from the same ``make signoff16``:

.. code-block:: text

   check_floorplan: 0 failed
   hold share: 2705 hold cells, 38110 of 1503207 um2, 2.54% (at most 8.0%)
   word delays: 256 of 256 bits reach a pin register (sg13g2_sdfrbpq_1 250, sg13g2_sdfrbpq_2 6)
   word delays: 1404 hold_word cells, 4 to 6 per bit (at least 1)
   word delays: worst distance 29.10 um, hold_word139_40117 to u_cdp.g_lane\[8\].u_lane.pin_q\[11\]$_DFF_PP0_ (at most 40 um)
   scan: chain 0 length 1820 (placed design 1820) ... chain 7 length 82 (placed design 82)
   scan: pass
   read views: LEF and Liberty agree on 475 signal pins
   interface check: slow_1p08V_125C worst hold  slack   1.222 ns at smp_word[245], launch 0.570 ns, library hold time -0.712 ns
   interface check: slow_1p08V_125C worst setup slack   1.563 ns at smp_word[123], launch 3.150 ns, library setup time 2.417 ns
   interface check: fast_1p32V_m40C worst hold  slack   0.564 ns at smp_word[245], launch 0.285 ns, library hold time -0.339 ns
   interface check: PASS at 3 corners

Each failed on its bad input, the word-delay check now also on a delay cell swapped for an inverter (commit d4e22a7).
At typical the interface has +0.821 ns of hold and +3.336 ns of setup. The registers clock 1.728 to 2.127 ns after the
``clk`` pin at slow (mean 1.848 ns, against 2.690 ns on placement estimates in run 16), and 0.719 to 0.879 ns at fast.
The whole run took 49 minutes 48 seconds and ended with exit 0.

.. image:: r17_route.png

The global route's demand over capacity (``make congestion-map``, as in run 16):

.. code-block:: text

   congestion map: bend            gcells  24665  median 0.47  95th 0.93  worst 1.05  over 0.9 1270
   congestion map: north-west arm  gcells  19442  median 0.47  95th 0.82  worst 1.05  over 0.9 349
   congestion map: south-east arm  gcells  19881  median 0.47  95th 0.82  worst 1.11  over 0.9 686

.. image:: r17_congestion.png

Twelve-lane steppings
---------------------

``make signoff`` from a clean clone of commit 651a17b, with ``build/`` on an empty cache folder, rebuilt both
steppings and their views in 71 minutes 46 seconds and ended with exit 0:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sardoal_cdp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, with the figures of run 15 (hold share 2.18%, 798 delay cells on the words, interface check
at three corners on both steppings). The later changes to the shared flow scripts (the memory-clock step, the
overflow count and the strap offset) were each rebuilt in the same folder: the twelve-lane global route counts 0
edges over after every route, and both steppings' final DEF files stayed bit for bit the same (SHA-256 7aa9773c and
113ace1d). The bench changes leave every twelve-lane run's output as it was. The release records of run 13 stand.

Not checked
-----------

- Zero overflow before detailed routing is not met in the kept layout: one upright edge beside the notch's east
  edge, one track over after the port buffers (above). Layout D meets it and fails one clock pin's slew limit.
- The memory-clock step moves pins up the tree without looking at their slew.
- ``reset_pulse`` pulses ``rst_n`` for 1 to 4 ns, which the interface allows since it states no minimum width; with a
  minimum of one ``pclk`` cycle the mutant it catches could not be seen at the ports.
- ``counter_reach`` reaches bit 14 of one ``EXTRA`` counter only; the wrap of the counters and the high bits of
  ``EVENTS``, ``LOST``, ``PAIR_DROPS`` and ``HIST_MISSED`` are not exercised.
- The full DRC deck was not run on the derivative's GDS.
- The frame queue's 17 slots now rest on ``tests/pair_path/deepest_search.py --lanes 16`` (16 waiting frames, the
  burst of the ``deepest`` run), which is still a lower bound and not a proof.
