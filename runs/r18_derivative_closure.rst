Run 18: sixteen-lane derivative, no overflow before detailed routing
=====================================================================

Run 17 kept a layout (E, straps clear of the notch's east edge) that signed off with one global-route edge a track
over after the port buffers, and set aside a layout (D, straps at the twelve-lane offset) that ended every route
with no overflow but failed one memory clock pin's slew limit at sign-off. This run finds that slew at the
memory-clock step, keeps memory clock pins off the clock tree's root net, builds both strap settings again, and signs
the derivative off from a clean checkout. The outline (side 2,448 um, die area 5,992,704 um2), the RTL and the
constraints are those of run 16. Layout stages ran with ``make LEVEL=sardoal_cdp16`` on 8 threads.

Memory clock pins off the root net
----------------------------------

In layout D the memory-clock step had moved four pins up the tree onto the root buffer's net: the A_CLK pins of
coincidence bank 0 and histogram bank 0, and both clock pins of record buffer 7. That net runs from the root buffer
at the L's centre to the first branch buffers across the whole block, and the flow's extraction gave it 0.39 pF. The
farthest pin, coincidence bank 0's A_CLK, read 0.477 ns of slew at typical (at most 0.476) and 0.411 ns at fast (at
most 0.38) at sign-off. The step cannot bound slew by itself: on placement estimates the same pin reads 1.91 ns at
fast, where the routed layout's extraction in the flow gives 0.328 ns.

The climb now stops below the root buffer's net, as it already stopped below the ``clk`` port's net (commit
40a8182). At twelve lanes no climb reaches the root net (the pins end on nets three to five levels down), and both
steppings rebuilt with every later change of this run gave their final DEF files bit for bit (SHA-256 7aa9773c and
113ace1d).

Two layouts
-----------

Both layouts below have the same netlist, outline and flow apart from the strap offset. Each route's figure is the
router's own count of gcell edges over the adjusted capacity (run 17 gives how it is read).

.. list-table::
   :header-rows: 1

   * - Layout
     - First route
     - The flow's three repairs
     - The hook's repairs, port buffers
     - Sign-off
     - Floorplan check
   * - D': straps at the twelve-lane offset, pins off the root net (commit 0ae4e5a)
     - 0
     - 0, 0, 0
     - 0, 0
     - SIGNOFF PASS, 29 passed; coincidence bank 0's A_CLK 0.374 ns typical, 0.303 ns fast
     - fails: 292 read flops over 100 um from their memory pins, up to 421 um
   * - E': straps clear of the notch, pins off the root net (final, commit d367fb3)
     - 0
     - 0, 2, 1
     - 0, 0
     - SIGNOFF PASS, 29 passed (below)
     - passes: every read flop within 75 um of its pin

In D' the placement is that of layout D, and legalization in detailed placement moved the read flops of the eight
record buffers and of coincidence bank 0 along their rows, away from the pins in front of which the placement hook
had stacked them (largest move 394.7 um, against 159.5 um in E). Record buffer 0's ``read_q[16]`` went from x
2,170.0 um to 1,812.5 um, where the same step in E moved it by 4 um, though before the step cells filled about 7% of
the 130 um in front of that macro in both layouts.
``make signoff16`` from a clean clone of commit 0ae4e5a ended after 58 minutes with exit 2: sign-off passed, and
the project's floorplan check failed:

.. code-block:: text

   SIGNOFF PASS sardoal_cdp16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: FAIL read flops within 100 um of their memory pins: u_cdp.g_buf[0].u_single_buf.read_q[0]$_DFF_P_ 126 um, u_cdp.g_buf[0].u_single_buf.read_q[1]$_DFF_P_ 133 um, u_cdp.g_buf[0].u_single_buf.read_q[2]$_DFF_P_ 163 um and 289 more

E' keeps run 17's placement (the placed DEF is the same file, SHA-256 465d4eda), and with the pins off the root net
its tree changed: coincidence bank 0's A_CLK now hangs one level below the root (``clknet_1_1_0_clk``), and on the
flow's estimates after the tree every memory clock pin arrives at or ahead of the register mean at both corners. Its first route needed eight extra rounds
and ended with no edge over; the flow's repairs after the timing repair and after power recovery left 2 and 1 edges
over the adjusted capacity, with free tracks; the hook's repairs and the port buffers ended with none. E' is kept.

Sign-off
--------

``make signoff16 SIGNOFF_FLAGS=--record`` from a clean clone of commit d367fb3, with ``build/`` on an empty cache
folder, rebuilt the layout, ran sign-off in every mode and renewed the derivative's rows of ``runs/signoff.csv``; the
twelve-lane rows are unchanged:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 77 s
   PASS  electrical   28 of 28 items passed, 838 s
   PASS  slack        57 of 57 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  lvs          12 of 12 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2477 s
   SIGNOFF PASS sardoal_cdp16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - This run
   * - Setup, slow corner, every mode
     - +0.693 ns
     - +0.838 ns (``scan_in[0]`` to record buffer 0's ``sram_count_q[7]``, functional mode); +1.205 ns in shift and
       capture
   * - Hold, fast corner, 60 ps
     - +0.078 ns
     - +0.079 ns (record buffer 1's ``stage_q[0][7]`` into its SRAM's ``A_DIN[7]``)
   * - Core reset release, recovery at slow
     - +1.732 ns
     - +2.218 ns
   * - Worst data-net transition, slow
     - 0.746 ns
     - 0.683 ns (``rebuffer20961/A``, at most 0.75)
   * - Memory clock pin slew, coincidence bank 0's ``A_CLK``
     - within limits
     - 0.344 ns typical (at most 0.476), 0.285 ns fast (at most 0.38)
   * - Capacitance check's worst pin, slow
     - 56.0 fF of 64, an SRAM data output
     - 19.96 fF of 64 at record buffer 2's ``B_DOUT[17]``
   * - Port-register skew to the mean, ``clk``, slow
     - 0.219 ns
     - 0.167 ns (at most 0.5)
   * - Static IR drop
     - 0.189% VDD, 0.200% VSS
     - 0.203% VDD, 0.198% VSS
   * - Power on the workload
     - 75.0 mW
     - 74.9 mW
   * - Cell area
     - 1,503,210 um2
     - 1,506,778 um2
   * - Mutants
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20 (survivor ``cdp_single_buf.sv:197``, listed)
   * - Coverage
     - 99.3% of lines, 98.5% of branches
     - 99.3% of lines, 98.5% of branches

The project's own checks on the same layout, from the same ``make signoff16``:

.. code-block:: text

   check_floorplan: 0 failed
   hold share: 2377 hold cells, 33592 of 1506778 um2, 2.23% (at most 8.0%)
   word delays: 256 of 256 bits reach a pin register (sg13g2_sdfrbpq_1 250, sg13g2_sdfrbpq_2 6)
   word delays: 1272 hold_word cells, 4 to 6 per bit (at least 1)
   word delays: worst distance 36.78 um, hold_word123_40360 to u_cdp.g_lane\[7\].u_lane.pin_q\[11\]$_DFF_PP0_ (at most 40 um)
   scan: chain 0 length 1820 (placed design 1820) ... chain 7 length 82 (placed design 82)
   scan: pass
   read views: LEF and Liberty agree on 475 signal pins
   interface check: slow_1p08V_125C worst hold  slack   1.198 ns at smp_word[252], launch 0.570 ns, library hold time -0.688 ns
   interface check: slow_1p08V_125C worst setup slack   1.250 ns at smp_word[254], launch 3.150 ns, library setup time 2.730 ns
   interface check: fast_1p32V_m40C worst hold  slack   0.514 ns at smp_word[252], launch 0.285 ns, library hold time -0.289 ns
   interface check: PASS at 3 corners

Each failed on its bad input in the same run. At typical the interface has +0.781 ns of hold and +3.171 ns of setup.
The registers clock 1.648 to 2.098 ns after the ``clk`` pin at slow (mean 1.781 ns) and 0.698 to 0.890 ns at fast.
The setup margin at the sampler fell from run 17's +1.563 ns to +1.250 ns at slow: the worst bit's setup time at the
pin rose from 2.417 to 2.730 ns, with the registers' mean clock arrival at slow down from 1.848 to 1.781 ns. The
whole run took 61 minutes 37 seconds and ended with exit 0; its final DEF has the SHA-256 e60b28dc.

.. image:: r18_route.png

The global route's demand over capacity (``make congestion-map``):

.. code-block:: text

   congestion map: bend            gcells  24619  median 0.47  95th 0.93  worst 1.05  over 0.9 1279
   congestion map: north-west arm  gcells  19440  median 0.47  95th 0.82  worst 1.05  over 0.9 341
   congestion map: south-east arm  gcells  19903  median 0.47  95th 0.82  worst 1.05  over 0.9 706

.. image:: r18_congestion.png

The map shows demand over the adjusted capacity per gcell and layer; no gcell edge is over it once the hook's last
route ends, as the router counts them.

Full DRC deck
-------------

The kit's full deck, every table with the extra rules, ran on this run's GDS (``scripts/drc_extra.py``, the kit's
runner on four processes and the extra-rule table in four parts, at low priority beside the sign-off run) and took
6,792 s:

.. code-block:: text

   drc extra: 5 reports read, 6792 s in all
   drc extra: M2.c1 2
   drc extra: metal1_pin_Offgrid 1536
   drc extra: 1716 markers, 1716 distinct with the variants of a cell folded into it

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Where and why
   * - AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c
     - 178 (1, 9, 1, 5, 160, 2)
     - Density over the whole square and its windows. The block carries no fill, the notch is empty, and TopMetal2
       is the chip's. The chip's fill must add them; the larger square has more windows than the twelve-lane one (131).
   * - metal1_pin_Offgrid
     - 1,536
     - Metal1 pin shapes of the kit's single-port SRAMs off the grid: 1,024 in the two 256x64 macros, and 512 listed
       under the top cell, every one of them inside the two 256x16 macros' outlines
   * - M2.c1
     - 2
     - Inside the kit's dual-port SRAM cell RM_IHPSG13_2P_ROWDEC6, as on the twelve-lane steppings

No marker lies in the block's own drawing. The script ends in FAIL, as it does on any marker.

Twelve-lane steppings
---------------------

Both steppings were rebuilt in one build folder with the flow of commit d367fb3 (the memory-clock step of this run,
and the power-grid script restored to its run 17 text): the floorplan stage ran again, gave the same outputs, and
every later stage kept its results, so the final DEF files stayed bit for bit the same (SHA-256 7aa9773c and
113ace1d), as they had been when the same folder was rebuilt from synthesis with the flow scripts of commit 0ae4e5a. Their records of
run 13 and the sign-off of run 17 stand; ``make signoff`` was not run again.

Not checked
-----------

- Legalization in detailed placement can push memory read flops away from the pins in front of which the placement
  hook stacks them, as it did with the straps at the twelve-lane offset. The floorplan check catches it; the cause
  inside the legalizer was not traced further.
- The memory-clock step does not read slew. Coincidence bank 0's ``A_CLK`` keeps 0.095 ns of its fast-corner limit.
- ``cdp_single_buf.sv:197`` survives (no input reaches it after reset) and stays listed. ``reset_pulse``,
  ``counter_reach`` and the frame queue's depth rest on what run 17 states.
- The density markers need the chip's fill; the SRAM markers are in the kit's GDS.
- Static IR drop only.
