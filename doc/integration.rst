Sardoal-CDP integration notes
=============================

``sardoal_cdp`` is a flat hard block for the chip's corner, wrapped around the SiGe sampler. You place it so that its
notch holds the sampler, join the sampler's lane pins and word clock across the notch edges, and run the record, trigger
and APB ports to the rest of the chip. This page lists what you need for that. The behaviour at the ports is in the
Sardoal-CDP interface document.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``sardoal_cdp.gds``
     - Layout with the kit cells and SRAMs merged
   * - ``sardoal_cdp.lef``
     - Abstract of the L: the bounding box with an ``OVERLAP`` obstruction over the notch, pins, and obstructions on
       Metal1 to Metal5 and TopMetal1
   * - ``sardoal_cdp_<corner>.lib``
     - Timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each written in a session with only
       that corner loaded
   * - ``sardoal_cdp.v``
     - Routed netlist, with scan
   * - ``sardoal_cdp_<corner>.spef``
     - Extracted parasitics
   * - ``sardoal_cdp_<mode>.sdc``
     - Constraints of the ``func``, ``shift`` and ``capture`` modes
   * - ``sige_sampler``
     - The sampler's black-box view: LEF with the lane pins in notch order, Liberty at the three corners, and the
       behavioural model that the testbench uses

Placing the block
-----------------

The bounding box is a square of side ``S``. The notch is its south-west quadrant. Lane ``i`` of ``smp_word`` has its 16
pins together in bit order: lanes 0 to 5 along the notch's east edge from south to north, lanes 6 to 11 along its north
edge from east to west. ``clk`` enters at the inner corner of the notch. The record and trigger ports face east, toward
the DAQ serializer, and the APB, reset and test ports face north.

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 is free
for the chip. Connect the block from TopMetal2 through vias onto its TopMetal1 straps. The block's static IR drop limit
is 3% of the supply at its own level, so the chip's grid above it needs its own share of the budget.

Clocks and resets
-----------------

``clk`` is the sampler's 136 MHz word clock. Its tree starts at the inner corner of the notch. The sampler launches its
words on the same clock, and the block budgets 3.3 ns of input delay against the mean arrival of its registers' clock.
``pclk`` is the 50 MHz APB clock, asynchronous to ``clk``. Both resets are asserted asynchronously and released through
synchronizers inside the block. In test mode the synchronizers are bypassed.

Test
----

Eight scan chains. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``, at 40 ns. Hold ``scan_en`` and ``test_mode``
at 0 in functional operation. In capture mode every clock gate is open and the resets come straight from the ports.
