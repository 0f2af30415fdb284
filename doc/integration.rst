Sardoal-CDP integration notes
=============================

``sardoal_cdp`` is a flat hard block for the chip's corner, wrapped around the SiGe sampler. You place it so that its
notch holds the sampler, join the sampler's lane pins and word clock across the notch edges, and run the record, trigger
and APB ports to the rest of the chip. This page lists what you need for that. The behaviour at the ports is in the
Sardoal-CDP interface document.

Revisions
---------

The block is handed off in two revisions. Each has a full set of views, and both have the same pins, outline and
supply grid.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Revision
     - Stepping
     - Source
   * - ``base``
     - First stepping
     - The routed layout of the main flow, with the constraints of the project
   * - ``eco``
     - Production stepping
     - An ECO on the routed base. Its constraints are the base constraints with 60 ps of hold uncertainty in place of
       40 ps and a transition limit of 0.75 ns in place of 1.0 ns

Hand-off views
--------------

Each revision's views are written into a folder of their own, ``build/flow/handoff/base/`` and
``build/flow/handoff/eco/``. Logs, the read-back summary and the insertion delay tables go to
``build/flow/handoff/work/<revision>/``. None of these files are committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - ``sardoal_cdp.gds``
     - Layout with the kit cells and the ten SRAMs merged
   * - ``sardoal_cdp.lef``
     - Abstract of the L: pins, obstructions on Metal1 to Metal5 and TopMetal1, the ``VDD`` and ``VSS`` straps on
       TopMetal1 as supply pins, and the outline on the ``OVERLAP`` layer (see `Placing the block`_)
   * - ``sardoal_cdp_<corner>.lib``
     - Timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``sardoal_cdp.v``
     - Routed netlist, with scan
   * - ``sardoal_cdp_<corner>.spef``
     - Parasitics at the same three corners
   * - ``sardoal_cdp_<mode>.sdc``
     - Constraints of the ``func``, ``shift`` and ``capture`` modes, for the netlist and parasitics above
   * - ``views/sige_sampler/`` (in the repository)
     - The sampler's black-box view, see `Sampler view`_

Each timing view is written in a session of its own with only that corner loaded, the SRAMs at the kit's matching
corner (``fast_1p32V_m55C`` for the fast one). It is written from the functional constraints, with the driving cells
taken out so that no driver delay enters the clock arcs, the clocks propagated and no source latency. The 5% derates
are in the setup and hold arcs, and clock uncertainty is not. The views leave out the bounds on the ``clk`` to
``pclk`` crossings, which only makes a port path through a crossing look tighter than it is.

The platform has one set of extraction rules, and they are nominal. The three SPEF files come from one extraction of
the routed DEF with those rules. ``typ_1p20V_25C`` is nominal, ``slow_1p08V_125C`` has every capacitance 12% higher
and ``fast_1p32V_m40C`` 12% lower, and resistance stays nominal in all three. These are the RC corners that the
sign-off timing uses.

The constraint files are the project's constraints read on the routed layout in each mode and written out by the timer.
The project's constraints time ``smp_word`` from the clock edge at the ``clk`` pin, and count every other port budget
from the mean clock arrival at the registers through a helper of the sign-off command. In the written files each of
those other port delays names a reference register instead (``-reference_pin``), the register nearest that mean at all
three corners, so the files read in any timing session with the netlist and need no sign-off installation. Read the
netlist and the SPEF first. The clocks are propagated by the files themselves.

Building the views
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make handoff``
     - Runs the layout stages whose inputs changed, copies the results to ``build/flow/results/``, draws the routed
       picture and builds the base revision's views
   * - ``make eco-handoff``
     - Runs the ECO where its inputs changed (``make eco``) and builds the production stepping's views
   * - ``make handoff-views REVISION=base`` (or ``eco``)
     - Builds one revision's views from routed results that are already there, without any layout stage.
       ``VIEW_RESULTS`` names another folder of ``6_final.*`` files
   * - ``make insertion-delay REVISION=base`` (or ``eco``)
     - Builds the parasitics and constraints where needed and only the insertion delay tables

Each step below is a stage that is redone only when its inputs change. Three of them end with a check, and each check
is run on a bad input in the same stage and must fail there.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Step
     - Files
     - How they are made, and the check
   * - Copy
     - ``.gds``, ``.v``
     - Copied from ``6_final.gds`` and ``6_final.v``
   * - Parasitics
     - ``.spef``
     - OpenROAD's extraction, ``flow/handoff_parasitics.tcl``
   * - Constraints
     - ``.sdc``
     - OpenROAD's timer with all three corners loaded, ``flow/handoff_constraints.tcl`` and ``scripts/handoff_sdc.py``.
       ``scripts/check_plain_sdc.sh`` reads each file in a fresh ``sta`` session that refuses anything from the
       sign-off installation. The revision's own constraint file must fail it
   * - Timing views
     - ``.lib``
     - The layout tool's ``write_timing_model``, ``flow/handoff_timing.tcl``, one session a corner
   * - Abstract
     - ``.lef``
     - The layout tool's ``write_abstract_lef -bloat_occupied_layers``, then ``scripts/abstract_lef.py``, which
       replaces its obstructions, because they cover the notch and TopMetal2 and bury the pins
   * - Insertion delay
     - tables in the work folder
     - ``scripts/insertion_delay.sh`` runs ``flow/insertion_delay.tcl`` in OpenROAD, one session a corner, on the
       routed DEF with that corner's SPEF. Every driver with a load must have parasitics, and a session without the
       SPEF must fail
   * - Read-back
     - ``read_views.txt`` in the work folder
     - ``scripts/read_views.sh`` reads the abstract and the three timing views in a fresh OpenROAD session with the
       sampler's view, as a chip would, and checks the SRAMs in the GDS. An abstract without one pin and a GDS with
       one SRAM emptied must fail

Placing the block
-----------------

The bounding box is a square of side ``S``, 2,112 um in the build that made the figures on this page. The notch is its
south-west quadrant. In the abstract, ``SIZE`` is the whole square and the ``OVERLAP`` layer covers only the L, as two
rectangles, so a placer lets the sampler's abstract sit in the notch. Obstructions cover the L on Metal1 to Metal5 and
on TopMetal1, cut back from each pin by the layer's widest spacing. No layer is obstructed over the notch, and
TopMetal2 is obstructed nowhere.

Every signal pin is a stub 0.2 um wide and 1 um deep at the edge of the L, Metal3 on an upright edge and Metal4 on a
level one. Lane ``i`` of ``smp_word`` has its 16 pins together in bit order. The positions below are for
``S`` = 2,112 um, and they move with ``S``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 46 20

   * - Edge and direction
     - Layer
     - Ports, in order
     - Span (um)
   * - Notch east edge (x = S/2), south to north
     - Metal3
     - ``smp_word[0]`` to ``smp_word[95]``, lanes 0 to 5
     - y 26.88 to 1,040.76
   * - Notch north edge (y = S/2), east to west
     - Metal4
     - ``smp_word[96]`` to ``smp_word[191]``, lanes 6 to 11
     - x 1,040.64 to 26.88
   * - Inner corner of the notch
     - Metal4
     - ``clk``, on the notch north edge
     - x 1,055.52
   * - East edge (x = S), south to north
     - Metal3
     - ``single_valid``, ``single_data[0:31]``, ``single_ready``, ``coinc_valid``, ``coinc_data[0:63]``,
       ``coinc_ready``, ``trig_vec[0:11]``
     - y 1,078.56 to 1,672.02
   * - North edge (y = S), west to east
     - Metal4
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[0:31]``,
       ``prdata[0:31]``, ``pready``, ``pslverr``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:7]``,
       ``scan_out[0:7]``
     - x 1,061.76 to 1,251.36

Sampler view
------------

``views/sige_sampler/`` holds the sampler as a black box, written by its generator from the flow's outline and the
RTL's lane count. Its LEF is a square of side ``S``/2 for the notch. Each of its pins faces the block's pin of the same
name and abuts it, so the two connect without routing.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Sampler edge and direction
     - Layer
     - Pins, in order
   * - East edge, south to north
     - Metal3
     - ``smp_word[0]`` to ``smp_word[95]``, outputs
   * - North edge, east to west
     - Metal4
     - ``clk`` at the north-east corner, an output, then ``smp_word[96]`` to ``smp_word[191]``, outputs

Its supply pins ``VDD`` and ``VSS`` are one TopMetal1 strap each. ``sige_sampler.sv`` is the behavioural model that
the testbench uses.

The sampler launches the words on the rising edge of its ``clk`` pin, and each corner has two Liberty views, one for
each end of the launch window. The slews are those of the words at the sampler's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 13 13

   * - Corner
     - Min view, early launch
     - Max view, late launch
     - Launch, min / max (ns)
     - Slew (ns)
   * - ``slow_1p08V_125C``
     - ``sige_sampler_slow_1p08V_125C_min.lib``
     - ``sige_sampler_slow_1p08V_125C_max.lib``
     - 0.60 / 3.00
     - 0.30
   * - ``typ_1p20V_25C``
     - ``sige_sampler_typ_1p20V_25C_min.lib``
     - ``sige_sampler_typ_1p20V_25C_max.lib``
     - 0.45 / 2.20
     - 0.22
   * - ``fast_1p32V_m40C``
     - ``sige_sampler_fast_1p32V_m40C_min.lib``
     - ``sige_sampler_fast_1p32V_m40C_max.lib``
     - 0.30 / 1.60
     - 0.16

Read both views of a corner, so that hold is timed from the early launch and setup from the late one. In OpenSTA and
OpenROAD this is ``read_liberty -min`` for the min view and ``read_liberty -max`` for the max view, with
``-corner <corner>`` added to both when a session holds several corners. Then create the word clock on the sampler
instance's ``clk`` pin. The timer warns once for each view (STA-1214) because the launch arc starts at an output pin.
The arc is read all the same. Never merge the two launches into one file as two timing groups of the same arc,
because OpenSTA then keeps only one of them and no longer times hold from the early launch.

The generator takes the lane count, the side ``S`` and the core margin on its command line, for example
``views/sige_sampler/generate.py --lanes 16 --side <S> --margin 11.34``, which writes ``sige_sampler16`` into
``views/sige_sampler16/``. With no options it writes the views above from ``flow/config.mk`` and the top's ``LANES``.

Interface margins
~~~~~~~~~~~~~~~~~

``make interface-check`` (first stepping) and ``make eco-interface-check`` (production stepping) time the sampler view
against the revision's timing views as the two abut, in an OpenROAD session for each corner. The word clock is created
on the sampler's ``clk`` pin at 7.35 ns and propagated, and the stepping's own constraint file gives the clock
uncertainty and the derates. The derates act on the sampler's launch, because the block's views carry their own in
their check arcs, so the early launch counts at 95% of the figure above. Every ``smp_word`` bit must have a setup and a
hold path, and no slack may be negative. The check fails on a negative slack, on a bit without a path and on a report
that it cannot read, and it must also fail on a sampler view whose early launch is 2 ns earlier.

``scripts/interface_check.sh`` runs the check, and you can call it on any folder of views as
``bash scripts/interface_check.sh <views> <work folder> <constraint file>``. Its summary is ``interface_check.txt``
and its slack for each bit ``interface_bits.txt``, both in ``build/flow/handoff/work/<revision>/``.

.. list-table:: Worst slack of the sampler words
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Stepping
     - Corner
     - Hold slack (ns)
     - Hold, worst bit
     - Setup slack (ns)
     - Setup, worst bit
   * - First
     - ``slow_1p08V_125C``
     - +1.291
     - ``smp_word[150]``
     - +1.638
     - ``smp_word[181]``
   * - First
     - ``typ_1p20V_25C``
     - +0.853
     - ``smp_word[150]``
     - +3.405
     - ``smp_word[181]``
   * - First
     - ``fast_1p32V_m40C``
     - +0.559
     - ``smp_word[142]``
     - +4.539
     - ``smp_word[177]``
   * - Production
     - ``slow_1p08V_125C``
     - +1.276
     - ``smp_word[154]``
     - +1.638
     - ``smp_word[181]``
   * - Production
     - ``typ_1p20V_25C``
     - +0.837
     - ``smp_word[148]``
     - +3.405
     - ``smp_word[181]``
   * - Production
     - ``fast_1p32V_m40C``
     - +0.544
     - ``smp_word[148]``
     - +4.539
     - ``smp_word[177]``

These figures come from the views of run 19. The check takes the
clock at the block's ``clk`` pin with no transition, because the sampler view gives its ``clk`` output none. With a
clock slew of 0.30, 0.22 and 0.16 ns at that pin the block's worst hold time rises by about 0.14, 0.09 and 0.055 ns,
so allow for that much less hold margin if the sampler's clock edge is slower than ideal.

Supplies
--------

The block's supply pins are its TopMetal1 straps. TopMetal2 is free for the chip: connect the block from TopMetal2
through TopVia2 onto the straps.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Straps
   * - ``VSS``
     - TopMetal1, upright, 2.2 um wide, every 151.2 um from x = 22.58 um, over the L only, and two short straps at
       x = 1,122.12 and 2,093.40 um between y = 1,673.91 and 2,098.53 um
   * - ``VDD``
     - TopMetal1, upright, 2.2 um wide, every 151.2 um from x = 98.18 um, over the L only, and a short strap at
       x = 2,088.84 um between y = 1,674.32 and 2,098.12 um

The chip's static drop budget is 3% of the supply. The block's own grid, fed at its TopMetal1 pins, drops 0.146% on
``VDD`` and 0.180% on ``VSS`` (sign-off of run 19, both steppings). The chip's grid down to the block's pins can
therefore take up to 2.85% on ``VDD`` and 2.82% on ``VSS``. The block drew 56.8 mW on the workload in the same run.

Fill
----

The block carries no fill shapes. The kit's density rules for Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2 are therefore met only once the chip's fill step has filled the block's area too, and the kit's full deck
run on the block alone reports them (run 10). Fill must keep off the block's pins and the notch edges.

Clocks and resets
-----------------

``clk`` is the sampler's 136 MHz word clock. Its tree starts at the inner corner of the notch. The sampler launches its
words on the same clock. ``pclk`` is the 50 MHz APB clock, asynchronous to ``clk``. Both resets are asserted
asynchronously and released through synchronizers inside the block. In test mode the synchronizers are bypassed.

The insertion delay runs from the clock pin to the clock pins of the edge-triggered registers and of the SRAMs, with an
ideal edge at the pin and without derates. It is the least early and the greatest late arrival over the sinks. The
flow keeps the SRAM clock pins ahead of the registers' mean, and the earliest is 0.545 ns behind the ``clk`` pin at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Clock
     - Sinks
     - ``slow_1p08V_125C`` min / max (ns)
     - ``typ_1p20V_25C`` min / max (ns)
     - ``fast_1p32V_m40C`` min / max (ns)
   * - ``clk``
     - 9,546 registers
     - 1.280 / 1.505
     - 0.825 / 0.972
     - 0.556 / 0.672
   * - ``clk``
     - 16 SRAM clock pins
     - 0.545 / 1.277
     - 0.352 / 0.818
     - 0.246 / 0.560
   * - ``pclk``
     - 91 registers
     - 0.361 / 0.373
     - 0.232 / 0.241
     - 0.162 / 0.170

These figures come from the views of both steppings of run 19, which give the same table.

Port timing at the clock pins
-----------------------------

The sampler launches its words on the clock that drives the block's ``clk`` pin, so ``smp_word`` is timed from the
rising edge at that pin. A word must arrive no later than 3.3 ns after that edge and may change at the edge itself.
The block makes up its own insertion delay for hold with a chain of delay cells on each word bit, beside the bit's pin
register.

The other ports are budgeted against the mean clock arrival at the block's registers, through the reference register.
For the chip, the same budgets count from the rising edge at the block's ``clk`` or ``pclk`` pin. An input must arrive
no later than the max figure and must not change before the min figure after that edge. For an output, the block
meets an output delay up to the max figure against the edge at the pin, and the output does not change before the min
figure, negated, after that edge. The reference register sits 1.396, 0.885 and 0.598 ns behind the ``clk`` pin and
0.368, 0.239 and 0.168 ns behind the ``pclk`` pin (slow, typical, fast).

.. list-table::
   :header-rows: 1
   :widths: 27 6 7 9 11 14 13 13

   * - Ports
     - Dir
     - Clock
     - Counted from
     - Budget, min / max (ns)
     - ``slow_1p08V_125C`` at the pin (ns)
     - ``typ_1p20V_25C`` at the pin (ns)
     - ``fast_1p32V_m40C`` at the pin (ns)
   * - ``smp_word``
     - in
     - ``clk``
     - pin
     - 0.00 / 3.30
     - 0.000 / 3.300
     - 0.000 / 3.300
     - 0.000 / 3.300
   * - ``single_ready``, ``coinc_ready``, ``scan_in[6:0]``
     - in
     - ``clk``
     - register
     - 0.00 / 3.70
     - 1.396 / 5.096
     - 0.885 / 4.585
     - 0.598 / 4.298
   * - ``single_valid``, ``single_data``, ``coinc_valid``, ``coinc_data``, ``trig_vec``, ``scan_out[6:0]``
     - out
     - ``clk``
     - register
     - 0.00 / 3.70
     - -1.396 / 2.304
     - -0.885 / 2.815
     - -0.598 / 3.102
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``scan_in[7]``
     - in
     - ``pclk``
     - register
     - 0.00 / 8.00
     - 0.368 / 8.368
     - 0.239 / 8.239
     - 0.168 / 8.168
   * - ``prdata``, ``pready``, ``pslverr``, ``scan_out[7]``
     - out
     - ``pclk``
     - register
     - 0.00 / 8.00
     - -0.368 / 7.632
     - -0.239 / 7.761
     - -0.168 / 7.832

The table is for the functional mode. In the test modes both clocks run at 40 ns, and the scan ports have 10 ns
against the register in place of 3.7 and 8 ns. ``smp_word`` keeps the same budget from the ``clk`` pin, because the
tester's clock reaches the same pin.

The timing views show what the block needs at its pins. At ``smp_word`` the worst bit has a hold time of -0.761,
-0.465 and -0.314 ns against the ``clk`` edge at the pin (slow, typical, fast; -0.766, -0.469 and -0.319 ns in the
production stepping), so a word may change at that edge, and a setup time of 2.342, 1.415 and 0.911 ns (read-back of
both steppings' views, run 19). The margins that the
sampler's launch leaves against them come from the interface check in `Interface margins`_. Releases 1.0 and 1.1 timed
the words from the registers' mean clock arrival, and the interface check fails on release 1.1's block view by 0.480,
0.256 and 0.203 ns of hold (design review R16).

Test
----

Eight scan chains. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``, at 40 ns. Hold ``scan_en`` and ``test_mode``
at 0 in functional operation. In capture mode every clock gate is open and the resets come straight from the ports.

Sixteen-lane derivative
-----------------------

``sardoal_cdp16`` has the ports of ``sardoal_cdp`` with ``smp_word[255:0]`` and ``trig_vec[15:0]``, and the same pin
sides and orders for 16 lanes: lanes 0 to 7 on the notch's east edge, south to north, lanes 8 to 15 on its north
edge, east to west, 128 word pins on each edge. Its square has a side ``S`` of 2,448 um. ``make LEVEL=sardoal_cdp16
handoff`` writes its views into ``build/cdp16/handoff/base/`` under the names ``sardoal_cdp16.*``, in the same forms as
above, and its sampler view is ``views/sige_sampler16/``. These views come from a first pass, and are meant for floor
planning and for timing the interface, not for tape-out.

The interface check on the views of run 19 passed at three corners with 60 ps of hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack (ns), worst bit
     - Setup slack (ns), worst bit
   * - ``slow_1p08V_125C``
     - +1.253, ``smp_word[254]``
     - +1.585, ``smp_word[121]``
   * - ``typ_1p20V_25C``
     - +0.801, ``smp_word[254]``
     - +3.360, ``smp_word[40]``
   * - ``fast_1p32V_m40C``
     - +0.503, ``smp_word[254]``
     - +4.493, ``smp_word[40]``

The registers clock 1.416 to 1.792 ns after the ``clk`` pin at slow (0.622 to 0.762 ns at fast), and the worst word
bit has a setup time of 2.395 ns at the pin at slow. A word must then arrive within 4.74 ns of the clock edge, and the
sampler's latest launch, 3.15 ns with its derate, leaves the 1.585 ns above. The TopMetal1 straps of the derivative
are set so that the notch's east edge lies midway between two of them; the abstract gives their places.
