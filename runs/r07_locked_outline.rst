Run 07: the first stepping at the locked outline
=================================================

The specification's limits now lock the outline at the size rule's own value: a die of at most 4,460,544 um2, a
square of 2,112 um, where run 06 had rounded the rule's 2,112 um up to 2,150 um. This run lays the frozen RTL out at
that side, clears the global-route hot spots at their causes, and takes the block through the full sign-off. The
figures below come from the working tree of commit 5729f93, on 8 threads, with the sign-off command run
from the project's root (``signoff run signoff/sardoal_cdp.toml``).

Outline
-------

``flow/size_outline.py`` now gives the side as the largest of its three sizes, without rounding, and reports the
starting utilization over the L core at the configured side. The stacks still fit with room to spare:

.. code-block:: text

   side for 53% of the L core 2112 um
   side for the north-west stack 1502 um
   side for the corridor, the coincidence stack and its east mouth 1989 um
   side, the largest of the three 2112 um
   starting utilization over the L core at the configured side of 2112 um 53.0%

At 2,150 um the same cells started at 51.0%. The corridor west of the coincidence stack narrows from 230 to 211 um,
above the 140 um that ``flow/outline.tcl`` requires. The sampler's view was generated again for the new side.

Global route
------------

Each hot spot was read from the global router's congestion report and the nets that crossed it. The table lists the
runs of this search in order. The overflow counts edges over the derated capacity at the end of global route, after
the repairs that follow it. Every edge listed still had free tracks.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow
     - Where, and why
     - Setup at global route
   * - a
     - side 2,112 um, nothing else
     - 3 edges, 3 tracks
     - the notch's inner corner, where the notch's obstruction halves the gcells and logic crowded round the clock
       port; the die margin west of the north-west stack, the only way round the stack's west end for nets between
       the lane band and the record-buffer channels; and the merger's rows
     - +0.967 ns
   * - b
     - no cells within 30 um of the notch's inner corner; the north-west stack 20 um off the west core edge
     - 2 edges, 2 tracks
     - the merger's rows only (x of 1,490 to 1,534 um), horizontal
     - +1.043 ns
   * - c
     - the placer aims at 95% of the routing capacity instead of 100%
     - 1 edge, 1 track
     - the merger's rows, beside a TopMetal1 strap whose via stacks take a track at every rail
     - +0.712 ns
   * - d
     - Metal5 derate 0.05 instead of 0.15 (a fifth of the demand, free tracks at the edge)
     - 1 edge, 1 track
     - the same edge: its capacity rose from 20 to 22 tracks, and the router filled them
     - +0.722 ns
   * - e
     - the 198 frame registers of the validation stage padded by two sites on each side
     - 1 edge, 1 track
     - the merger's edge is clear; left is one vertical edge at (1735, 281) um under the pin edge of record buffer 1,
       crossed by its clock net and two data nets, with 4 tracks of capacity
     - +0.894 ns
   * - f
     - Metal2 derate 0.3 (tried and taken back)
     - 2 edges, 2 tracks
     - the pin-edge capacity stayed at 4, so the derate was not its cause
     - +0.740 ns

Raising the router's rounds from 30 to 100 changed nothing, since it stops once every edge left has free tracks, and
was taken back. Step e is the layout of this run. The frame registers' three 66-bit vectors run east to the frame
queue's select logic, and packed together they put all those wires into the same two or three gcell rows, which the
padding spreads out.

The one edge left lies under record buffer 1's pin edge, where the SRAM's pins stand on Metal2 and the router counts
only four tracks into the macro's gcell. It is one track over with free tracks beside it, and detailed routing was
started with it. Zero overflow before detailed routing, which the plan asks for, was not reached in these attempts.
The router's lines for this edge are in the team tools' log excerpts (``tools/logs.rst``, run 07).

Detailed routing left only the 193 known markers at the notch edge, where each ``smp_word`` pin and the ``clk`` pin
touch the notch's obstruction. The routed repair found no pin at a limit, with a setup slack of +0.912 ns and a hold
slack of +0.074 ns on the flow's own extraction.

A fault in the scan port buffers
--------------------------------

The first full sign-off of this layout failed its structure check: a combinational loop through ``hold24405`` and
two drivers on ``scan_out[6]``. The routed repair had put a hold buffer on the inner net that ``flow/port_buffers.tcl``
left under the port's own name when it moved the port to a new net, so the DEF held two nets called
``scan_out[6]``. The script now keeps every port on its own net and gives the new name to the inner side. The next
layout passed the structure check.

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 302 s
   PASS  slack        57 of 57 items passed, 325 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  lvs          12 of 12 items passed, 1542 s
   FAIL  record       ... die_area_um2: 4.4605e+06, recorded as 4.6225e+06
   SIGNOFF FAIL sardoal_cdp (not signed off): 29 passed; failed: record

Every check passed but ``record``, whose figures are those of run 06 until a run with ``--record`` renews them; the
clean-checkout run of the release does that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (2,150 um)
     - This run (2,112 um)
   * - Setup slack, slow corner, every mode
     - +0.739 ns
     - +0.669 ns
   * - Hold slack, fast corner
     - +0.069 ns
     - +0.045 ns
   * - Worst data-net transition
     - 0.799 ns
     - 0.772 ns
   * - Die area
     - 4,622,500 um2
     - 4,460,544 um2
   * - Cell area after routing
     - 1,038,445 um2
     - 1,032,735 um2
   * - Power on the workload
     - 56.9 mW
     - 55.3 mW (clock 13.1, macros 9.1)
   * - Static IR drop
     - 0.107% on VDD, 0.080% on VSS
     - 0.092% on VDD, 0.079% on VSS
   * - Clock latency and skew at sign-off
     - 1.74 ns, 0.28 ns
     - 2.02 ns, 0.30 ns

Setup and hold came out below run 06's. The worst setup path is now the recovery of ``lost_strobe`` in record
buffer 0, at the south end of the south-east arm, from the core reset's synchronizer at the bend (func mode), and a
``pclk`` to ``clk`` path of the register file with the same slack in the test modes. Both run across the block, and
the smaller outline starts 2 points fuller. The worst hold path is the port path from ``scan_in[6]`` into the head of
chain 6, which is timed with a minimum input delay of 0 against the registers' mean clock arrival, so its slack
follows where that head flop sits on the tree. The flow closes hold at +0.05 ns on its own extraction, and
sign-off's slower vias take 20 to 30 ps of that. Both still meet the specification's limits, and the base was not
tuned further, as the late change must not shape it.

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
     - +0.181 ns
     - +0.023 ns

Five data nets have pins above 0.75 ns, the worst at 0.772 ns on a scan-enable branch (``g_buf[2]`` read
register, pin ``SCE``).

Mutants
-------

The sign-off's mutant check runs the top-level bench and still lists the three survivors of run 06. Each now has a
test or a proof outside it:

- ``cdp_pair_queue.sv:238`` is caught by the pair path's unit bench. It now checks the queue's send rule on every
  cycle that the port takes records, and a new scenario sends a three-pair frame followed by a two-pair frame, once for
  each lane as an owner in the second. The mutant fails on lane 11 (``make pair-bench``, mutant ``next-lane11``). The
  check showed that the specification's sentence on the rule was incomplete: the queue takes a pair from the next
  frame only when that frame holds two or more, and the specification now says so.
- ``cdp_single_buf.sv:269`` is proved equivalent to the original unit at its ports by k-induction on a miter of the
  two (``make mutant-proofs``). The equivalence tool gave no answer on it (no register pairing found within its
  budget), so an open proof engine stands in for this step.
- ``cdp_regs.sv:277`` is not equivalent at the ports of ``cdp_regs``: the mutant loads ``ack_rdata`` one clock after
  reset where the original holds 0. With the APB slave beside it, a trace that reaches ``prdata`` needs ``test_mode``
  and ``presetn`` to toggle during an access, outside the specified operation. A bounded check under the specified
  clocks reached step 24 without an answer and was stopped. It stays a listed survivor with that reasoning.

Not checked
-----------

DRC in sign-off runs without the kit's extra rules, as a release of over 10,000 cells does; the release run adds them
outside sign-off. The IR drop is static, fed at every TopMetal1 pin. Flag-mode bursts with many pairs can still drop
frames inside the envelope, as the specification states.
