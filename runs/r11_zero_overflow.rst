Run 11: zero global-route overflow, and the record of both steppings
=====================================================================

Run 07 left one gcell edge one track over at the end of global route, under the pin edge of record buffer 1. This run
traces that edge and the ones that appeared as it was cleared to their causes, fixes each in the floorplan or the
grid, and takes both steppings of the new layout through the full sign-off with the record. The layout commit is
518e626, and the ECO script of the production stepping is that of c12b76a. The RTL is the frozen 14b0dcb, and the
synthesized netlist is the same file as in runs 07 to 10.

Global route
------------

Each step below was judged at global route from a copy of the flow's build, and each hot spot was read from the
congestion report, the nets it lists and the shapes under it. The overflow counts edges over the derated capacity, at
the end of the router's own rounds and, after the arrow, at the end of the repairs that follow it (the state that
detailed routing starts from). Steps a to f are those of run 07.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow
     - Where, and why
     - Setup at global route
   * - g
     - every macro's pin edge just inside a gcell line (``cdp_pin_edge_y``)
     - 7 edges -> 1 edge, 1 track
     - record buffer 1's edge is clear. Its pins had stood 0.54 um inside a gcell that was otherwise macro, so the
       router could reach them only over the four tracks left at that edge. The merger's rows ran over again, all
       five edges in the gcell column at x = 1,490 um, beside the ``VDD`` TopMetal1 strap at 1,496.8 um
     - +0.810 ns
   * - (g')
     - Metal3 derate 0.4 instead of 0.5 (tried and taken back)
     - 6 edges -> 2 edges, 2 tracks
     - the merger's strap column and the notch's inner corner; the column's capacity rose by one track and the
       router filled it
     - +0.897 ns
   * - h
     - one TopMetal1 strap of each supply every 151.2 um instead of 75.6 um
     - 3 edges -> 2 edges, 2 tracks
     - the merger is clear. Left is the notch's inner corner, where merger registers stood on both sides of the
       corner within 40 um of it and their nets and a leaf clock net crossed its half-obstructed gcell
     - +0.983 ns
   * - i
     - cell keep-out at the notch's inner corner 45 um instead of 30 um
     - 1 edge -> 1 edge, 1 track
     - the corner is clear. Left is the gcell column at x = 727 um under the north-east corner of record buffer 5,
       three quarters macro, where four nets between the arm's north end and the lane band passed the stack
     - +0.980 ns
   * - j
     - the side of each stack toward open rows on a gcell line (``cdp_side_edge_x``): the west side of the south-east
       stack, the east side of the north-west stack and of the histogram stack
     - 0 -> 0
     - no edge over, from the fourth round on and through every repair
     - +1.014 ns

The strap columns explain the merger's edges. Each TopMetal1 strap collects the Metal1 rails through a via stack at
every rail it crosses, and each stack blocks Metal3 and Metal5 tracks around the rail, so a strap column carries fewer
horizontal tracks per gcell: 21 or 22 in the congestion reports, against 24 in a column clear of straps. The merger's rows run near the
router's capacity across the bend, and every horizontal overflow of runs 07 and 11 lay in a strap column: at x = 1,526
um beside the ``VSS`` strap in run 07, at x = 1,490 um beside the ``VDD`` strap here. A run with the 45 um keep-out
and the old strap pitch brought the strap-column edges back (3 edges after the repairs), so step h is needed as well
as step i. The static drop rises with the sparser grid and stays far inside the budget (see below).

Steps g and j follow the same rule, which ``flow/outline.tcl`` now states once: a macro edge that faces open rows lies
within 1.26 um (three rows) past a line of the router's 7.2 um grid, so the gcell beside it is whole rows and not a
sliver. The router's grid is 15 Metal2 tracks from the die's origin. ``flow/post_global_route.tcl`` reads the grid of
each global route and stops if it differs, or if any macro's pin gcell is more than 1.26 um macro. The floorplan check
tests the pin edges in the placed DEF as well. Both checks were seen to fail once:

.. code-block:: text

   bad input 1, a router grid of 6.0 um:
   caught: pin edges: the router's X grid starts 0 7200, not 0 and 6.0 um
   bad input 2, record buffer 2 raised by 1.26 um:
   caught: pin edges: g_buf\[2\].u_single_buf.u_sram.u_macro covers 1.67 um of its pins' gcell, over 1.26

   check_floorplan: FAIL g_buf[2].u_single_buf.u_sram.u_macro pin edge on the router's grid: the macro covers 1.67 um
   of its pins' gcell, at most 1.26

The second is the case ``floorplan_pin_edge`` of ``make test-checks``. The pair stack in the north-east corner already
met the rule, so the east and north pins, whose places follow from that stack, did not move. The other macros moved
by 1.7 to 10.3 um against run 07, and no signal pin moved; the supply pins follow the new strap pitch.

Detailed routing left only the 193 known markers at the notch edges, where each ``smp_word`` pin and the ``clk`` pin
touch the notch's obstruction. The router's lines of this run are in the team tools' log excerpts
(``tools/logs.rst``, run 11).

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 268 s
   PASS  slack        57 of 57 items passed, 296 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  lvs          12 of 12 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1550 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardoal_cdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (2,150 um)
     - Run 07 (2,112 um)
     - This run
   * - Global-route overflow before detailed routing
     - 1 edge, 1 track
     - 1 edge, 1 track
     - none
   * - Setup slack, slow corner, every mode
     - +0.739 ns
     - +0.669 ns
     - +1.095 ns (func), +1.275 ns (shift, capture)
   * - Hold slack, fast corner
     - +0.069 ns
     - +0.045 ns
     - +0.043 ns
   * - Worst data-net transition
     - 0.799 ns
     - 0.772 ns
     - 0.831 ns
   * - Cell area after routing
     - 1,038,445 um2
     - 1,032,735 um2
     - 1,036,380 um2
   * - Hold buffers
     -
     - 1.19% (990 cells)
     - 0.99% (902 cells)
   * - Power on the workload
     - 56.9 mW
     - 55.3 mW
     - 56.8 mW (clock 14.5, macros 9.1)
   * - Static IR drop
     - 0.107% on VDD, 0.080% on VSS
     - 0.092% on VDD, 0.079% on VSS
     - 0.127% on VDD, 0.153% on VSS
   * - Clock latency and skew at sign-off
     - 1.74 ns, 0.28 ns
     - 2.02 ns, 0.30 ns
     - 1.60 ns, 0.19 ns

Setup gained 0.43 ns, and the tree is 0.42 ns shorter with less skew. The reset recovery across the block that bound
run 07 now has 1.97 ns to spare. The worst setup path is the pair queue's ``full_x[1]`` register into the enable of
slot 7's clock gate (func mode), and in the test modes an APB address register into the register file's read data.

Hold and transition came out below run 06's, and hold by 2 ps below run 07's. The worst hold path is now the read
pointer of record buffer 1 into its own SRAM's ``B_ADDR[0]`` at the fast corner. The flow repairs hold with 0.1 ns of
margin on its own extraction, and sign-off's extraction of the short net into the macro pin gives 57 ps less. The worst
transition is one net in the merger's rows, a ``sg13g2_nand4_1`` driving an ``sg13g2_or2_1`` 163 um away (net
``_015465_``), which the flow's repair left at 0.8 ns, the edge of its 20% margin on its own extraction, and sign-off
reads at 0.831 ns. Both meet the specification's limits with 43 ps and 0.169 ns to spare. The base was not repaired
further for either, because the late change must not shape it, and the production stepping repairs that net.

The drop is higher with half the straps, 1.83 mV on ``VSS`` at a clock buffer in the south-east arm, and 0.153% is
about a twentieth of the 3% budget.

For the ECO of the late change, on the sign-off's own parasitics of this layout (``eco/eco_figures.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Hold endpoints under +20 ps, 40 ps uncertainty
     - 0
     - 0
   * - Hold endpoints under +20 ps, 60 ps uncertainty
     - 0
     - 0
   * - Worst hold slack at 60 ps
     - +0.136 ns
     - +0.023 ns

Two data nets are above 0.75 ns, the worst at 0.831 ns (above).

Production stepping
-------------------

``make eco`` runs the same ECO on the new base (run 08 describes its steps). Its first call, in the first sign-off
run of 518e626, repaired the revised budget but failed the project's own move check: the repair had resized an inverter on
a scan-enable branch (``rebuffer7667``) and moved it 16.96 um, over the 10 um that the revised budget
allows. The legalizer exceeds its 7 um limit where a larger cell has no room, so returning the cell to its base place
before legalizing was not enough. ``eco/eco.tcl`` now takes back any resize whose cell would move more than 7 um on an
axis: the cell keeps its base size and place, which were legal, and the new cells are legalized around it (c12b76a).
That resize is the only one taken back, and the net it drives stays under the new limit at 0.7245 ns.

.. code-block:: text

   eco: 80 instances added or resized, 25 of them resized
   eco: 1 resizes taken back: rebuffer7667
   eco changes: 55 added, 24 resized, 0 moved, 0 removed
   eco changes: 79 instances changed (at most 1500)
   eco changes: 0 fixed instances moved, pins unchanged

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 301 s
   PASS  slack        57 of 57 items passed, 328 s
   PASS  frozen       6 of 6 items passed, 637 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  lvs          12 of 12 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 1591 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardoal_cdp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 40 ps
     - Base, 60 ps
     - ECO, 60 ps
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.023 ns
     - +0.061 ns
   * - Hold slack, slow corner
     - +0.156 ns
     - +0.136 ns
     - +0.189 ns
   * - Hold endpoints under +20 ps, slow and fast
     - 0 and 0
     - 0 and 0
     - 0 and 0 (flow extraction)
   * - Worst data-net transition
     - 0.831 ns (limit 1.0 ns)
     - 0.831 ns
     - 0.725 ns
   * - Data nets over 0.75 ns
     - 2
     - 2
     - 0
   * - Setup slack, slow corner
     - +1.095 ns
     - +1.095 ns
     - +1.095 ns
   * - Hold buffers
     - 0.99% (902 cells)
     -
     - 1.02% (953 cells)

The repair itself added more than run 08's did (55 cells where run 08 added 9), because the router's hold repair pads
endpoints that meet hold by less than its own allowance for coupling, on top of the 10 ps margin that the script
asks for. Every change stays inside the revised budget's limits. The frozen check found no change to ports, logic,
clock tree, pins, pin order or outline, and the ECO netlist was proved equal to the base netlist with the registers
paired and scan included (``make eco-equivalence``).

Record
------

Both sign-offs and the project's own checks ran from a clean clone of c12b76a, with ``build/`` linked to a cache
folder, on 8 threads, as ``make signoff SIGNOFF_FLAGS=--record``, in 56 minutes 18 seconds, exit 0. The cache folder
was empty for the first call of this run, on a clean clone of 518e626, which built both steppings and their views,
ran for 59 minutes and ended with both sign-offs passing and the move check failing as above. The clone was then brought to
c12b76a, whose only change to a stage input is the ECO script, so the stage stamps kept the first stepping's layout
and views and redid the production stepping, its views, both sign-offs and the own checks. ``runs/signoff.csv`` holds
the record of this run.

.. code-block:: text

   xcheck: pass
   scan: pass
   hold share: 902 hold cells, 10233 of 1036380 um2, 0.99% (at most 8.0%)
   check_floorplan: 0 failed
   eco equivalence: pass
   eco changes: pass
   hold share: 953 hold cells, 10614 of 1036728 um2, 1.02% (at most 8.0%)

Each of these checks also failed on its bad input in the same run.

Not checked
-----------

DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does. The IR drop is static, fed
at every TopMetal1 pin. Flag-mode bursts with many pairs can still drop frames inside the envelope, as the
specification states.
