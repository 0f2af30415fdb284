Run 16: sixteen-lane derivative, first full pass
================================================

The derivative ``sardoal_cdp16`` wraps ``sardoal_cdp`` at ``LANES`` = 16 (commit 568427f) and takes all 16 sampler
channels: 120 lane pairs, eight dual-port record buffers, twelve SRAMs. This run takes it from a trial synthesis with
scan to a routed layout at its sized outline, with GDS, views and a full sign-off run. Layout stages ran with
``make LEVEL=sardoal_cdp16`` on 8 threads in ``build/cdp16``.

Trial synthesis and outline
---------------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic cells (buffers and ties aside)
     - Flip-flops
     - Cell area with scan twins (um2)
     - Side for 53% of the L core
   * - Frame queue of 15 slots (commit 568427f)
     - 65,880
     - 61,993
     - 12,338
     - 1,260,337
     - 2,413 um
   * - Frame queue of 17 slots (commit ccf956c)
     - 67,668
     - 63,419
     - 12,834
     - 1,303,551
     - 2,436 um

The twelve macros take 1,012,748 um2. The logic count lies near the plan's 60,000 and far under the ceiling of 120,000
(design review R17). The north-west arm's stack of four dual-port macros needs a side of 2,056 um and the bend 1,989 um,
so the core's area sets the side.

The first layouts used 2,413 um. The notch's edges then fell inside a gcell of the global router's 7.2 um grid, and the
gcell at the inner corner, half obstruction, carried ``clk`` and five other nets one track over on its vertical edge
after the repairs. At 2,419.2 um, with the notch on a gcell line, the global route ended with no overflow from its
sixth round on, through every repair (setup at global route +0.529 ns). The testbench's ``deepest`` run then showed the
frame queue one slot short at 16 lanes (below), and the larger queue needs 2,436 um, so the outline is 2,448 um, the
next side with the notch on the router's grid: 52.5% starting utilization, die area 5,992,704 um2.

Placement
---------

Scan flops, clock gates, 5% OCV and the uncertainties are in. Placed timing at the slow corner, by path group of the
plan (``flow/placed_groups.tcl``, placement estimates, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Group
     - 2,413 um, synchronizer at the north edge
     - 2,419.2 um
     - 2,448 um, 17-slot queue
   * - Compare stage from lane 0 / 7 / 8 / 15
     - +1.258 / +1.342 / +2.182 / +1.376
     - +1.909 / +1.593 / +2.090 / +1.085
     - +1.692 / +1.179 / +1.569 / +1.574
   * - Merger, select and pop over eight heads
     - +0.466
     - +0.060
     - +0.411
   * - Pair queue
     - +0.783
     - +0.477
     - +0.568
   * - SRAM reads
     - +0.914
     - +0.902
     - +1.098
   * - Core reset release (recovery)
     - +1.511
     - +1.811
     - +1.748
   * - Whole block
     - +0.466
     - +0.060
     - +0.411

Every group meets the target of placement within 5% of the period (no worse than -0.37 ns). The merger's loop is the
worst path at every side, 29 levels from a head register to the output register, and moves with the placement of the
eight heads across both arms.

The core reset's synchronizer and its test-mode mux are held at the centre of the L through global placement
(``flow/reset_root.tcl``), so the fanout repair grows the reset tree from there. At the north edge, where global
placement put the synchronizer beside the ``rst_n`` pin, the recovery checks at the far SRAM counters had +1.511 ns;
from the centre +1.888 ns at the same side.

Clock tree, delay cells, global route
-------------------------------------

The tree has 2,278 buffers and 11 levels for 12,764 sinks. The registers' mean clock arrival is 2.690 ns at slow and
1.461 ns at fast, against 1.954 ns at slow in the layout at 2,419.2 um (10 levels), and the pin registers take 1,645
delay cells on 256 bits, 6 or 7 a bit, with the worst at +0.150 ns fast and +0.947 ns slow on placement estimates. The
setup repair put buffers and inverter pairs between some word ports and their pin registers; the delay-cell script now
follows them. The cause of the longer tree was not found in this run.

The global route ended its first route with one vertical edge one track over (capacity 5) at the south-west corner of
the lower coincidence bank, where the bank's west side stands 1.92 um east of a gcell line, so that gcell column keeps
only the few tracks west of the macro. ``clk``'s branch ``clknet_3_5_0_clk`` and three signal nets crossed it. The
repairs left 26, 70 and 6 tracks over on the way, and the same one edge at the end (setup at global route +0.714 ns).
The detailed router routed it, and its only markers are the 257 known ones where word pins and ``clk`` touch the
notch's obstruction on Metal3 and Metal4, as at twelve lanes. The layout at 2,419.2 um, with the stack's west side
1.92 um past a line as well, had ended with no overflow, so this edge sits at the margin. The fix is the twelve-lane rule for the
dual-port stacks (the side toward open rows on a gcell line) applied to the coincidence stack at 16 lanes, not made in
this run. NOT MET: zero overflow before detailed routing.

The picture below is the global route's demand over the adjusted capacity of each gcell edge, the worst layer of
each gcell (``make congestion-map``; blue under half, green to yellow to red at the capacity, white above; the
capacities are nominal track counts times the router's layer adjustments, with macros and straps not taken off).
The bend carries the most, along the merger's rows and the corridor north of the notch's corner:

.. code-block:: text

   congestion map: bend            gcells  24655  median 0.47  95th 0.93  worst 1.11  over 0.9 1336
   congestion map: north-west arm  gcells  19199  median 0.47  95th 0.82  worst 1.05  over 0.9 345
   congestion map: south-east arm  gcells  19976  median 0.47  95th 0.82  worst 1.11  over 0.9 526

.. image:: r16_congestion.png

After detailed routing, fill and extraction in the flow, setup is +0.709 ns at slow and hold +0.102 ns at fast with
60 ps of uncertainty, and 4,406 hold cells take 4.16% of the cell area.

.. image:: r16_route.png

Sign-off
--------

A first sign-off run on the layout at 2,419.2 um, before the queue change, failed the bench's ``deepest`` run at 16
lanes (``BENCH FAIL 3 errors, first: frame of word 527 (1 pairs) dropped or out of order inside the envelope``), with
coverage and mutants in error for it and gate simulation failing the same run; its electrical check found one net at
0.7535 ns against 0.75. The run was stopped before DRC and LVS once the queue's depth was changed.

The full run on the final layout (``signoff run signoff/sardoal_cdp16.toml``, 40 minutes) passed every check but the
record, for which the derivative had no row yet:

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  electrical   28 of 28 items passed, 996 s
   PASS  slack        57 of 57 items passed, 1013 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  clocks       24 of 24 items passed, 1812 s
   PASS  lvs          12 of 12 items passed, 2267 s
   PASS  drc          3 of 3 items passed, 2396 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for sardoal_cdp16: run once with --record, and commit it
   SIGNOFF FAIL sardoal_cdp16 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=67656 die_area_um2=5.9927e+06 cell_area_um2=1.5436e+06 power_mw=76.232 period_ns=7.35
            setup_slack_ns=0.62916 hold_slack_ns=0.087072 ...

A second run on the same layout with ``--record`` (own ``--out``, 36 minutes) wrote the derivative's rows into
``runs/signoff.csv`` and passed every check; the twelve-lane rows are unchanged:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2104 s
   SIGNOFF PASS sardoal_cdp16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, final layout
   * - Setup, slow corner, every mode
     - +0.629 ns (``u_matrix.hit_pc[64]`` to ``u_validate.sgl_class[25]``)
   * - Hold, fast corner, 60 ps
     - +0.087 ns (a scan path inside the frame queue)
   * - Core reset release, recovery at slow
     - +1.550 ns
   * - Worst data-net transition
     - within 0.75 ns (28 of 28 items)
   * - Port-register skew to the mean, ``clk``
     - 0.088 ns at slow (at most 0.5)
   * - Logic cells (sign-off's count)
     - 63,407 (limit 120,000)
   * - Static IR drop
     - 0.212% VDD, 0.163% VSS
   * - Power on the workload
     - 76.2 mW
   * - Mutants
     - 26 of 30 and 16 of 20 caught
   * - Coverage
     - 99.3% of lines, 98.2% of branches

The project's own checks on the same layout, with the views built from its results in a build folder of their own:

.. code-block:: text

   check_floorplan: 0 failed                                 (placed DEF, sixteen-lane settings and sampler view)
   hold share: 4406 hold cells, 64257 of 1543583 um2, 4.16% (at most 8.0%)
   word delays: 256 of 256 bits reach a pin register (sg13g2_sdfrbpq_1 243, sg13g2_sdfrbpq_2 13)
   word delays: 1645 hold_word cells, 5 to 8 per bit (at least 1)
   word delays: worst distance 33.84 um, hold_word224_40910 to u_cdp.g_lane\[14\].u_lane.pin_q\[0\]$_DFF_PP0_ (at most 40 um)
   scan: chain 0 length 1820 (placed design 1820) ... chain 7 length 82
   scan: pass
   read views: LEF and Liberty agree on 475 signal pins
   interface check: slow_1p08V_125C worst hold  slack   2.122 ns at smp_word[255], launch 0.570 ns, library hold time -1.612 ns
   interface check: slow_1p08V_125C worst setup slack   0.578 ns at smp_word[34], launch 3.150 ns, library setup time 3.402 ns
   interface check: fast_1p32V_m40C worst hold  slack   0.853 ns at smp_word[255], launch 0.285 ns, library hold time -0.628 ns
   interface check: PASS at 3 corners

Each of these failed on its bad input (hold share under a 0.5% limit, a delay cell moved 100 um, a cut scan chain, an
abstract without a pin, the sampler's early launch 2 ns earlier). A rebuild of the layout from the committed files
into an empty folder gave the same final DEF, bit for bit.

Not checked
-----------

- Zero overflow before detailed routing is not met: one vertical edge one track over beside the lower coincidence
  bank (above). The fix, the stack's west side on a gcell line, is for the next run.
- The clock tree's insertion grew from 1.954 ns (mean at slow, 2,419.2 um) to 2.690 ns on placement estimates
  (1.840 ns extracted); the cause was not found, and the pin registers take 6 or 7 delay cells a bit.
- Survivors of the mutant draw at 16 lanes, at the bars and not yet answered by tests: ``cdp_hist.sv:92``
  (``ref_is_b[1]`` stuck at 1), ``cdp_reset_sync.sv:25`` (core-flag synchronizer bypassed), ``cdp_regs.sv:395`` (bit
  14 of one extra-event counter), ``cdp_pair_queue.sv:321`` (``row_multi``), ``cdp_hist.sv:238`` (bank in the bypass
  compare), ``cdp_hist.sv:136`` (read held off by an update), ``cdp_pair_buf.sv:112`` (hold register load),
  ``cdp_single_buf.sv:197`` (buffer 0 full). The branch at ``cdp_pair_queue.sv:535`` is never reached at 16 lanes.
- The frame queue's depth at 16 lanes rests on a copy of the search with the 16-lane limits that is not in the
  repository (``tests/pair_path/deepest_search.py`` runs at 12 lanes), so 17 slots is one beyond a lower bound.
- The word-delay check's new branch for an odd number of inverters was not run on a bad input.
- The views are from a first pass and the full DRC deck was not run on the derivative's GDS.
