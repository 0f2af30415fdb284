Run 02: first placement at full size
====================================

The full RTL at 12 lanes was taken through synthesis, floorplan, grid, scan swap, global placement and chain
stitching by ``make flow-ci`` (commit 11a8a4a, eight threads). It is the first layout of the whole design and the
judge of the RTL's pipelining before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 35,856 (33,433 without buffers and ties), 6,984 flip-flops, 10 macros
   * - Die side ``S``
     - 2,000 um. Cells with scan and the macros at 53% of the L need 1,982 um, and the north-west arm's stack needs 1,502
   * - Utilization over the L core
     - 54.2%
   * - Setup, slow corner, ideal clocks
     - WNS +0.512 ns, TNS 0
   * - Worst SRAM read path
     - +1.097 ns
   * - Scan
     - 6,972 scan flip-flops in eight chains (seven of about 985 on ``clk``, one of 82 on ``pclk``), 12 synchronizer
       flip-flops left plain
   * - Equivalence of the placed netlist with the RTL
     - proved
   * - Floorplan check, flow gates
     - pass, 0 failures
   * - Time from a clean build folder
     - 3 min 35 s

The five worst paths all run inside the merger, from the pending-bound key registers through the oldest-of selection to
the output queue, 31 to 32 cells deep:

.. code-block:: text

   | slack (ns) | start                           | end                        | logic depth |
   | 0.512      | u_merge.key_bound_q[3]          | u_merge.out0_q[26]         | 32          |
   | 0.516      | u_merge.key_bound_q[3]          | u_merge.out0_q[25]         | 32          |
   | 0.538      | u_merge.key_bound_q[3]          | u_merge.out0_q[8]          | 32          |

No RTL path needed a change at this stage: the placed slack is well inside the 5% bound of the period (-0.37 ns).
Hold reads -0.47 ns before the clock tree, because no hold repair runs before it. The SRAM read flip-flops sat 100 to
350 um from their macros after the first global placement, so the flow now moves each read flip-flop, with the buffers
on its way, just past the halo in front of its data pin.
