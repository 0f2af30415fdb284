Run 13: sampler words timed from the clk pin, and the record of both steppings
==============================================================================

The specification's limits now time ``smp_word`` from the clock edge at the ``clk`` pin (input 0.0 to 3.3 ns,
against the pin, functional mode), because the sampler's word clock drives that pin across the notch. This run brings
the constraints to that budget, closes hold at the pin registers with delay cells beside them, and takes both
steppings through the full sign-off with the record. The limits were copied in 87788a6, the constraints changed in
eaaf8bd and 3ce1cf1, the layout in e6b0f19. The RTL is the frozen 14b0dcb and the netlist is that of runs 07 to 12.

The miss to close
-----------------

Sign-off's timing (``--only timing``, its own output folder) on release 1.1's routed layout, with the constraints
already timing the words from the pin, passed its ``sdc``, ``constrained``, ``clocks`` and ``exceptions`` groups and
failed hold on all 192 pin registers, the same in every mode:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -1.2774 ns (at least 0), smp_word[93] to g_lane[5].u_lane.pin_q[13]$_DFF_PP0_/D; 192 of 19252 endpoints miss, by 215.5 ns in all
   fail hold/func/typ_1p20V_25C: -0.81783 ns (at least 0), smp_word[93] to g_lane[5].u_lane.pin_q[13]$_DFF_PP0_/D; 192 of 19252 endpoints miss, by 141 ns in all
   fail hold/func/fast_1p32V_m40C: -0.56428 ns (at least 0), smp_word[93] to g_lane[5].u_lane.pin_q[13]$_DFF_PP0_/D; 192 of 19252 endpoints miss, by 97.06 ns in all

The production stepping of release 1.1, at 60 ps, missed by 1.270, 0.823 and 0.573 ns (slow, typical, fast). The
worst path shows the cause: the word reaches the register 0.21 ns after the edge at the pin, through the port buffer
and one hold buffer, while the register's clock arrives 1.67 ns after it, through the tree and the lane's clock gate.
The miss is larger than the 0.41 ns of design review R16, because the new budget lets a word change at the edge where
the sampler view launched it 0.60 ns after it, and because sign-off adds the uncertainty and derates that the views
leave out.

Constraints
-----------

``constraints/sardoal_cdp.sdc`` sets the words' input delays ``-clock clk -max 3.3`` and ``-min 0.0`` with no reference
pin, in every mode, and the flow, the ECO (whose file reads the base file) and the hand-off constraints take them
from there. The other ports keep their budgets against the registers' mean clock arrival. Sign-off's lock check
refuses a budget against the pin outside the specification's limits, which give one only for the functional mode, so
the test modes' entry in ``signoff/sardoal_cdp_common.toml`` bounds the same delays against the mean instead, at 0.0
and 1.5 ns: 3.3 ns after the edge at the pin is 1.71 ns after the mean at the slow corner. The first try, a test-mode
entry against the pin, failed the lock check and was replaced (3ce1cf1).

Delay cells
-----------

``flow/word_delays.tcl`` runs in the clock tree stage, once the tree is built and the setup repair is done. It traces
each word bit from its port buffer to the D pin of its pin register and stops on any other shape. It then adds one
delay cell to every bit that is still short of +0.15 ns of hold at either corner on placement estimates, placed on the
register and legalized beside it, and measures again. The fast corner chooses the cell, because delay cells gain least
on the tree there (an ``sg13g2_dlygate4sd3_1`` is 0.25 ns at fast and 0.56 ns at slow, the tree 0.7 and 1.6 ns). The
cells are named ``hold_word*`` and count as hold cells. The repair of hold follows them.

.. code-block:: text

   word delays: round 3, 192 bits short of 0.15 ns
   word delays: round 4, 30 bits short of 0.15 ns
   word delays: round 5, 0 bits short of 0.15 ns
   word delays: 798 cells on 192 bits, worst hold 0.149 ns fast, 0.509 ns slow

The first order put the delay cells ahead of the setup repair. The repair then sized the rest of the layout around
them differently from run 11, and global route ended with one edge one track over, in the merger's rows at
x = 1,490 um, where the congestion report showed 24 tracks used of 24. Nothing in that window had moved (the cells in
a 36 um square around it were those of run 11, at 48% density), so the edge came from the repair's choices elsewhere.
A trial with wider padding on the frame registers left two edges and was taken back. With the setup repair ahead of
the delay cells, as in the committed order, the repair sees run 11's netlist, the router ends with no edge over from
its fourth round on and through every repair, and setup at global route is +0.989 ns (run 11 +1.014). The router's
lines are in the tool log excerpts (``tools/logs.rst``, run 13).

``scripts/check_word_delays.py`` (``make word-delays``) traces every bit in the routed DEF and fails on a bit with no
delay cell, a branch, a loop, another bit's register or a delay cell more than 40 um from its register. It passed on
both steppings, and failed with one cell moved 100 um and on release 1.1's layout (no delay cell on any bit):

.. code-block:: text

   word delays: 192 of 192 bits reach a pin register (sg13g2_sdfrbpq_1 192)
   word delays: 798 hold_word cells, 4 to 5 per bit (at least 1)
   word delays: 223 other cells on the way (port buffers and hold repair)
   word delays: worst distance 30.00 um, hold_word168_24310 to g_lane\[10\].u_lane.pin_q\[8\]$_DFF_PP0_ (at most 40 um)
   word delays: hold_word sg13g2_dlygate4sd1_1 30
   word delays: hold_word sg13g2_dlygate4sd2_1 45
   word delays: hold_word sg13g2_dlygate4sd3_1 723

``runs/r13_route.png`` is the flow's routed picture of this layout (``flow/picture.tcl``), scaled to 1,200 pixels.
The median bit's farthest delay cell is 17 um from its register, about four cells side by side. The setup repair also
put a buffer on 36 of the words while guarding hold on paths it touched, before the delay cells went in.

Sign-off
--------

Both sign-offs and the project's own checks ran from a clean clone of 474b692, with ``build/`` linked to a cache folder
that the same clone had filled at 158fc5b from empty (both steppings built in 16 minutes, their final DEF files bit for
bit those of the working build), on 8 threads, as ``make signoff SIGNOFF_FLAGS=--record``. The commits in between
change no layout stage's inputs, so the stage stamps kept both steppings.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 430 s
   PASS  slack        57 of 57 items passed, 451 s
   PASS  clocks       24 of 24 items passed, 1007 s
   PASS  sdc          33 of 33 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          12 of 12 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 2044 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardoal_cdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - This run
   * - Hold of ``smp_word`` at the pin registers, 40 ps
     - -1.277 ns slow, -0.564 ns fast (release 1.1 under the new budget)
     - +0.609 ns slow, +0.234 ns fast
   * - Setup of ``smp_word``, slow corner
     -
     - +1.932 ns
   * - Global-route overflow before detailed routing
     - none
     - none
   * - Setup slack, slow corner, every mode
     - +1.095 ns (func), +1.275 ns (shift, capture)
     - +1.070 ns (func), +1.496 ns (shift, capture)
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.047 ns
   * - Worst data-net transition
     - 0.831 ns
     - 0.853 ns
   * - Cell area after routing
     - 1,036,380 um2
     - 1,045,602 um2
   * - Hold cells (repair and delay cells)
     - 0.99% (902 cells)
     - 2.18% (1,656 cells, 798 of them on the words)
   * - Power on the workload
     - 56.8 mW (clock 14.5, macros 9.1)
     - 56.9 mW (clock 14.5, macros 9.1)
   * - Static IR drop
     - 0.127% on VDD, 0.153% on VSS
     - 0.126% on VDD, 0.153% on VSS
   * - Clock latency and skew at sign-off
     - 1.60 ns, 0.19 ns
     - 1.59 ns, 0.20 ns

The delay chains add 9,222 um2 of cells. The worst setup path in the functional mode is now the core reset's release
into the recovery check of record buffer 1's SRAM counter, +1.070 ns. Its distribution is a string of buffers that the
setup repair builds, and in this run it ends in four ``sg13g2_buf_1`` stages of 0.29 to 0.36 ns, where run 11's had
1.97 ns to spare. The path of run 11, the pair queue's ``full_x[1]`` into a clock gate's enable, is not the worst any
more. The worst transition is the read pointer bit ``read_q[15]`` of record buffer 2 into an inverter (0.853 ns, 0.147
ns inside the limit), where run 11's was the merger's net ``_015465_``. Both stay inside the specification's limits, and
the base was not repaired further, so that the production stepping's ECO starts from what the flow leaves.

Views
-----

Both steppings' views were built and read back with the sampler's view, and their plain constraints, insertion delays
and read-back passed with their bad inputs failing. The hand-off constraints carry the words' delays against the
``clk`` pin with no reference register, and the insertion table now lists such ports (474b692). The read-back of both
steppings gives the same figures:

.. code-block:: text

   read views: slow_1p08V_125C  smp_word setup, worst bit     2.134 ns
   read views: slow_1p08V_125C  smp_word hold, worst bit     -0.840 ns
   read views: slow_1p08V_125C  sampler words, hold margin    1.440 ns (early launch 0.600 ns)
   read views: typ_1p20V_25C    smp_word hold, worst bit     -0.513 ns
   read views: typ_1p20V_25C    sampler words, hold margin    0.963 ns (early launch 0.450 ns)
   read views: fast_1p32V_m40C  smp_word hold, worst bit     -0.350 ns
   read views: fast_1p32V_m40C  sampler words, hold margin    0.650 ns (early launch 0.300 ns)

A word may now change at the ``clk`` edge on the block's pin, so design review R16 is closed inside the block. Run 11's
views asked the sampler to hold each word 1.010, 0.643 and 0.448 ns after its edge. The words' setup time rises from
below zero to 2.134 ns at the slow corner, which leaves 2.216 ns against the sampler view's latest launch.

Production stepping
-------------------

``make eco`` ran the ECO script of c12b76a on the new base, unchanged, under the same rules. It left the word paths
alone: their hold exceeds the 60 ps budget by more than the repair's margin.

.. code-block:: text

   eco changes: 53 added, 28 resized, 0 moved, 0 removed
   eco changes: 81 instances changed (at most 1500)
   eco changes: largest move 0.00 um (-), at most 10.0 um
   eco changes: 0 fixed instances moved, pins unchanged

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 474 s
   PASS  slack        57 of 57 items passed, 503 s
   PASS  frozen       6 of 6 items passed, 860 s
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  lvs          12 of 12 items passed, 1882 s
   PASS  drc          3 of 3 items passed, 1948 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardoal_cdp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base columns come from ``eco/eco_figures.tcl`` on sign-off's parasitics of the base, the ECO column from
sign-off of the production stepping. The ``smp_word`` row of the ECO column was read in a timing session with sign-off's
parasitics of the production stepping and its constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 40 ps
     - Base, 60 ps
     - ECO, 60 ps
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.027 ns
     - +0.062 ns
   * - Hold slack, slow corner
     - +0.193 ns
     - +0.173 ns
     - +0.182 ns
   * - Worst ``smp_word`` hold, slow and fast
     - +0.609 and +0.234 ns
     - +0.589 and +0.214 ns
     - +0.589 and +0.214 ns
   * - Hold endpoints under +20 ps, slow and fast
     - 0 and 0
     - 0 and 0
     - 0 and 0 (flow extraction)
   * - Worst data-net transition
     - 0.853 ns (limit 1.0 ns)
     - 0.853 ns
     - 0.706 ns
   * - Data nets over 0.75 ns
     - 2
     - 2
     - 0
   * - Setup slack, slow corner
     - +1.070 ns
     - +1.070 ns
     - +1.070 ns
   * - Hold cells
     - 2.18% (1,656 cells)
     -
     - 2.21% (1,702 cells)

The frozen check found no change to ports, logic, clock tree, pins, pin order or outline, and the ECO netlist was
proved equal to the base netlist with the registers paired and scan included (``make eco-equivalence``).

Record
------

``make signoff SIGNOFF_FLAGS=--record`` took 71 minutes 4 seconds with exit 0, beside a DRC run of the kit's
extra-rule table (below) on the same machine. ``runs/signoff.csv`` holds the record of this run. A first call on
158fc5b in the working build ran both sign-offs and was stopped once the lock check had failed on the test-mode entry
against the pin; everything else in its first-stepping sign-off had passed.

.. code-block:: text

   xcheck: pass
   scan: pass
   hold share: 1656 hold cells, 22791 of 1045602 um2, 2.18% (at most 8.0%)
   word delays: pass
   check_floorplan: 0 failed
   eco equivalence: pass
   eco changes: pass
   hold share: 1702 hold cells, 23143 of 1045933 um2, 2.21% (at most 8.0%)
   word delays: pass

Each of these checks also failed on its bad input in the same run, except three that run without one here: the
floorplan check, whose bad inputs are cases of the CI's ``make test-checks``, and the production stepping's scan shift
and delay-cell check, whose bad inputs run on the first stepping.

Not checked
-----------

DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does. The IR drop is static, fed
at every TopMetal1 pin. The delay cells were sized on placement estimates with 0.15 ns of margin, and sign-off's
extraction left 0.234 ns at the fast corner; no corner beyond sign-off's three was timed.
