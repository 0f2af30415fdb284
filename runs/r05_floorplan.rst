Run 05: coincidence stack floorplan
===================================

The two 256x64 coincidence banks now both face south, and their stack stands 60 um clear of the east edge of the
bend. The record and trigger pins sit below the stack's halo. This run took the RTL of commit 9445f8d (35,062
cells after synthesis) with the floorplan scripts of commit cfbcf78 from synthesis to the GDS in ``build/fp`` on 4 threads, and ran the sign-off's timing, layout,
decks and logic groups on the result.

Cause
-----

In run 03 the banks faced each other across a 140 um channel. The stack stood flush with the east edge, so the
channel opened only into the corridor to the west and into a 10.7 um strip at the east edge, and about 40 record and
trigger pins sat in that strip as well. The logic before the write data and after the read data lies south of the
stack, so every net of both banks left the channel through one of these two mouths and ran round the stack. This
gave the overflow in the corridor and the strip, and the 1.6 mm net behind the slew pin ``_54166_/B2``.

The floorplan of run 03, placed and globally routed again on this run's netlist, showed the same picture. Its
overflow lay in the corridor (x 1000 to 1200 um, y 1500 to 1800 um), at the channel's west mouth and in the east
strip, and the read flops of both banks (``u_pair_buf.read_q_0`` and ``read_q_1``) sat in the channel at y 1780 to
1812 um:

.. code-block:: text

   [INFO GRT-9010] 80 gcell edges exceed the adjusted capacity by 89 tracks; all have free tracks.
   u_pair_buf.read_q_1[63]$_DFF_P_/SCD     1.000    1.669   -0.669 (VIOLATED)

Fix
---

The macro script places both coincidence banks with R0 orientation. The lower bank's pins face the write and read
logic directly, and its read flops now lie south of it. Only the upper bank still faces a channel, and that channel
is open at both ends: into the corridor, which is 144.8 um wide instead of 204.8 um, and into a 60 um mouth beside the
east edge. The pin script stops the 112 east pins 5 um below the stack's halo, at a pitch of 4.9 um, and ends the APB
pins 5 um short of the stack's west edge. It takes that edge from the same stack box as the macro script, instead of
from a fixed macro width.

The size rule now has a third floor. The bend must hold the corridor (two halos and 60 um of rows), the stack and the
mouth, which calls for a side of 1,989 um. At 2,000 um the corridor is 4.8 um over that floor, and a larger side
from a larger netlist widens the corridor, while the mouth stays at 60 um.

After placement the output registers (``u_pair_buf.coinc_data``) sit at x 1934 um, y 1481 um, beside their pins. In
the final layout the rows of the channel in front of the upper bank are at most 16% full, counted in 100 um squares
without fill cells, and the rows just south of the stack 21 to 57%, so the pair logic has room to grow there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (record)
     - Run 03 floorplan, this netlist
     - This run
   * - Overflow at the end of global route
     - 93 edges, 106 tracks
     - 80 edges, 89 tracks
     - 2 edges, 3 tracks, both at the inner corner
   * - Setup WNS at global route
     - +0.655 ns
     - +0.635 ns
     - +0.876 ns
   * - Hold WNS at global route
     - +0.018 ns
     - +0.040 ns
     - +0.038 ns
   * - Limit violations at global route
     - 49
     - 81 (49 slew, 32 load)
     - 0
   * - Pins at or over limits before the routed repair
     - 103
     - not routed
     - 8
   * - Sign-off setup and hold slack
     - +0.722 ns, +0.037 ns
     - not routed
     - +1.203 ns, +0.068 ns
   * - Sign-off slew pins over the limit
     - 1 (``_54166_/B2`` at 1.193 ns)
     - not routed
     - 0 (worst 0.759 ns)
   * - Sign-off DRC violations
     - 0
     - not routed
     - 0

The remaining overflow is the ``clk`` pin's gcell at the notch's inner corner, where the notch's obstruction leaves
two tracks, and the gcell beside it on the notch's east edge. It has nothing to do with the stack, and the detailed
router left no marker there but the known ones at the ``clk`` and ``smp_word[95]`` pin edges. The tightest area of the
global route moved from the corridor to (1123, 850) um beside the merger, at 107%. The second limit repair after
global route found one slew violation against 78 on run 03's floorplan, and the routed repair kept its first round:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 1.259, total 0.000, hold slack 0.035, pins at or over limits 8.
   [INFO RCX-0911] Round 1 kept: setup slack 1.259, total 0.000, hold slack 0.086, pins at or over limits 0.

The stages took 12 s for the floorplan, 27 s for placement, 44 s for the clock tree, 18 s for global route, 27 s for
detailed route, 16 s for the final report and 23 s for the GDS. The router left the 193 known markers at the notch
edge, one for each ``smp_word`` pin and the ``clk`` pin, and the final DEF is written without the notch's
obstructions, as in run 03.

Sign-off
--------

``signoff run`` with ``--only timing,layout,decks,logic`` on this run's netlist, DEF and GDS took 17 minutes and ended
in SIGNOFF PARTIAL with 22 checks passed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 192 s
   PASS  slack        57 of 57 items passed, 204 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  lvs          12 of 12 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1018 s

Every other check in those groups passed too, ``power`` and ``ir`` among them. The slew row of
``sardoal_cdp:electrical`` in the pending list no longer fails on this layout.

Not checked
-----------

The checks lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults and record were not run.
DRC ran without the kit's extra rules, and density was not checked. The floorplan was also taken through global route
twice on a 2,150 um outline, and neither layout was routed. With this run's netlist the corridor grew to 220 um, and
global route ended with one edge one track over in the south-east arm and five load violations, up to 5 fF over the
limit, on read pins of the north-west buffers. The floorplan check failed there only where the lane and ``clk`` pins must meet the sampler's view, which is drawn for a 2,000 um outline. The
global-route derates of run 03 for Metal2 and Metal4 and the repair margins after global and detailed route were kept
as they were. With the floorplan's own derates alone, the first global route of this placement ended with two edges
over, both at lane pins on the notch edges.
