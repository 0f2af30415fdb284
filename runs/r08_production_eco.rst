Run 08: the production stepping by ECO
======================================

The chip clock owner's revised budget raises the hold uncertainty from 40 to 60 ps at both corners and lowers the
data-net transition limit from 1.0 to 0.75 ns, for the production stepping only. This run makes that stepping by ECO
on the routed first stepping of run 07, from the working tree of commit 82a1897, and signs it off with its own
configuration, ``signoff/sardoal_cdp_eco.toml``.

The change
----------

``eco/sardoal_cdp_eco.sdc`` reads the first stepping's constraints and sets the two new values on every clock, in
every mode. ``make eco`` runs ``eco/eco.tcl`` on a copy of the routed database in ``build/flow/eco/``:

1. It reads the sign-off's own parasitics of the base at the slow and fast corners, which ``make eco-parasitics``
   takes from the sign-off command (``--only parasitics``), and times the base against both budgets.
2. It holds every clock net and the cells that drive them, takes the fill out and opens an incremental global route.
3. It repairs transition, then hold, each with a small margin for the nets that it routes again.
4. It legalizes the new and resized cells with every unchanged cell locked, removes the wires of each net whose pins
   changed or moved, closes the global route and runs the detailed router, then antenna repair, fill and the supply
   connections.

The flow's final and GDS steps then write the stepping's database, netlist, parasitics and merged GDS. The first
stepping's database, RTL and scripts are not changed, and no patch was needed, since a timing ECO leaves the function
alone.

Before and after
----------------

The base columns come from ``eco/eco_figures.tcl`` on the sign-off's parasitics of the base. The ECO column is the
sign-off of the production stepping, with the worst transition and the counts read by the same script on that
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 40 ps
     - Base, 60 ps
     - ECO, 60 ps
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.023 ns
     - +0.065 ns
   * - Hold slack, slow corner
     - +0.201 ns
     - +0.181 ns
     - +0.186 ns
   * - Hold endpoints under +20 ps, slow and fast
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Worst data-net transition
     - 0.772 ns (limit 1.0 ns)
     - 0.772 ns
     - 0.711 ns
   * - Data nets over 0.75 ns
     - 5
     - 5
     - 0
   * - Setup slack, slow corner, every mode
     - +0.669 ns
     - +0.669 ns
     - +0.669 ns

The base already meets the new hold budget: its worst hold slack at 60 ps is +0.023 ns at the fast corner, and no
endpoint lies under +20 ps. Only transition misses, on five nets, the worst a scan-enable branch into record buffer
2's read register at 0.772 ns.

The repair found eleven pins within its 5% margin of the limit, resized five cells and added six buffers. The hold
repair found no endpoint below zero and added three buffers for its 10 ps margin: two on the path from ``scan_in[6]``
into the head of chain 6, the base's worst hold path, and one on a frame-queue register. The worst hold path of the
stepping is now a write into record buffer 2's SRAM, at +0.065 ns with 60 ps of uncertainty, more than the base had
with 40 ps. The repair's own lines are in ``tools/logs.rst`` (run 08). Twenty nets were routed again.

Instances and equivalence
-------------------------

``make eco-changes`` compares the two DEF files, fill aside:

.. code-block:: text

   eco changes: 9 added, 2 resized, 1 moved, 0 removed
   eco changes: 11 instances changed (at most 1500)
   eco changes: largest move 0.48 um (load_slew21603), at most 10.0 um
   eco changes: 0 fixed instances moved, pins unchanged
   hold share: 993 hold cells, 12313 of 1032811 um2, 1.19% (at most 8.0%)

``make eco-equivalence`` proves the stepping's netlist equal to the first stepping's, register by register, with the
scan chains included and the ten SRAMs compared at their pins. Glitches on clocks and resets are not looked for. The
same proof fails on a netlist with one gate changed:

.. code-block:: text

   eco equivalence: pass
   eco equivalence: the changed gate fails as it must

Sign-off
--------

``signoff run signoff/sardoal_cdp_eco.toml`` on the stepping passed every check but ``record``, since
``runs/signoff.csv`` had no row for this configuration before a run with ``--record``. The frozen check found no change
to the ports, logic, clock tree, pins, pin order or outline against the base, and counted 9 cells added, 2 resized, 1
moved and 23 nets routed again.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 261 s
   PASS  slack        57 of 57 items passed, 290 s
   PASS  frozen       6 of 6 items passed, 574 s
   PASS  lvs          12 of 12 items passed, 1456 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sardoal_cdp_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First stepping (run 07)
     - Production stepping
   * - Setup slack, slow corner, every mode
     - +0.669 ns
     - +0.669 ns
   * - Hold slack, fast corner
     - +0.045 ns (40 ps)
     - +0.065 ns (60 ps)
   * - Cell area
     - 1,032,735 um2
     - 1,032,811 um2
   * - Power on the workload
     - 55.3 mW
     - 55.3 mW
   * - Static IR drop
     - 0.092% on VDD, 0.079% on VSS
     - 0.092% on VDD, 0.079% on VSS
   * - DRC (sign-off deck), LVS
     - clean
     - clean

Own checks: ``make eco-checks`` passed (equivalence, scan shift through all eight chains, 11 instances changed with the
largest move 0.48 um, hold buffers 1.19% of cell area), each with its bad input failing.

Hand-off views
--------------

``make handoff-views``, for ``REVISION=base`` and ``REVISION=eco``, built the views of both steppings from copies
of these layouts. The clock insertion
delay, from ``scripts/insertion_delay.sh`` with one corner loaded in each session, minimum and maximum over the sinks
in ns:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow
     - Typical
     - Fast
   * - ``clk``, 9,159 registers
     - 1.555 / 1.856
     - 1.002 / 1.183
     - 0.684 / 0.801
   * - ``clk``, 16 SRAM clock pins
     - 0.039 / 1.125
     - 0.035 / 0.720 (0.721 in the production stepping)
     - 0.032 / 0.494
   * - ``pclk``, 90 registers
     - 0.362 / 0.384
     - 0.232 / 0.248
     - 0.162 / 0.176

The read-back (``scripts/read_views.sh``) read the technology LEF, the block's abstract and the sampler's LEF, the
block's three timing views and the sampler's, and a small top in which the sampler drives ``clk`` and ``smp_word``.
The abstract reads as a 2,112 by 2,112 um block with ``VDD`` and ``VSS`` on TopMetal1, obstructions on Metal1 to
Metal5 and TopMetal1 and the L as two ``OVERLAP`` rectangles. LEF and Liberty agree on 407 signal pins at every corner,
and every SRAM type in the GDS has shapes. The two steppings' abstracts differ only in their title line. At
``smp_word`` the block needs each word until 1.193, 0.764 and 0.518 ns after the ``clk`` edge at its pin, longer than
the sampler view's earliest launch by 0.593, 0.314 and 0.218 ns (slow, typical, fast). The integration notes state
this as an open item of the interface.
