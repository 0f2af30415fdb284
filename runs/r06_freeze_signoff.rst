Run 06: RTL freeze and the full sign-off from a clean checkout
==============================================================

This run takes the frozen RTL of commit 14b0dcb through ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 0594707, on 8 threads, in 30 minutes 17 seconds, with ``build/`` linked to an empty cache folder. It is the first layout with the
rebuilt pair path (design review R12 to R15), the 2,150 um outline and the south-facing coincidence stack of run 05.
The sign-off ended in SIGNOFF PASS, and the project's own checks passed.

Synthesis and outline
---------------------

The frame queue that absorbs the envelope's frame bursts grew the netlist from 35,062 to 45,771 cells. The size rule
then asks for a side of 2,112 um, so the outline is locked at 2,150 um, and the sampler's view was generated again
for it.

.. code-block:: text

   all cells 45771
   logic cells 43446 (buffers and ties aside)
   flops 9249
   cell area 781204 um2, scan twins add 134469 um2
   side for 53% of the L core 2112 um
   side rounded up to 50 um 2150

Memory clocks
-------------

On the new outline the clock tree left memory clock pins after the register mean, up to 71 ps at the fast corner
(``g_buf[5]`` port B), where the specification wants them never later. Each late pin is now tried on the input nets
of the plain buffers above it, within the fanout limit of 8, and kept on the earliest. The moved loads delay the
registers below them, so the pass repeats until no pin moves. Two passes moved 14 pins.

.. code-block:: text

   memory clocks: pass 0, 8 pins moved
   memory clocks: pass 1, 6 pins moved
   memory clocks: pass 2, 0 pins moved
   clock report: 0 memory clock pins later than the register mean

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree alone
     - After the memory clock pass
   * - Memory clock pins after the register mean (pin and corner)
     - 7
     - 0
   * - Setup slack after the tree's repair
     - +0.099 ns
     - +0.134 ns
   * - Setup and hold slack at global route
     - +0.844 ns, +0.100 ns
     - +0.699 ns, +0.100 ns
   * - Hold cells at global route
     - 1,095 (1.24% of cell area)
     - 730 (0.80%)

On the extracted final layout every memory clock pin leads the register mean, by 0.132 to 0.649 ns at the slow
corner and by 0.051 to 0.273 ns at the fast corner. The ``clk`` tree is 9 to 11 levels deep, with latency from 1.54 to 1.75 ns and a largest register slew of 105 ps.

Layout
------

Global routing ended with one gcell edge one track over at (1123, 1065) um beside the merger, with free tracks on
it, and no limit violation. Detailed routing left the 193 known markers at the notch edge, where each ``smp_word`` pin
and the ``clk`` pin touch the notch's obstruction, and the routed repair found no pin at a limit:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.838, total 0.000, hold slack 0.058, pins at or over limits 0.

Sign-off
--------

Every check ran and passed. The run recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 221 s
   PASS  slack        57 of 57 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  lvs          12 of 12 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1435 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sardoal_cdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (first route)
     - This run
   * - Setup slack, slow corner, every mode
     - +0.722 ns
     - +0.739 ns
   * - Hold slack, fast corner
     - +0.037 ns
     - +0.069 ns
   * - Worst data-net transition
     - 1.193 ns (one pin over)
     - 0.799 ns
   * - Synthesized cells
     - 35,846
     - 45,761 (sign-off's count)
   * - Die area
     - 4,000,000 um2
     - 4,622,500 um2
   * - Cell area after routing
     - 807,000 um2
     - 1,038,445 um2
   * - Power on the workload
     - 57.2 mW
     - 56.9 mW (clock 14.6, macros 9.1)
   * - Static IR drop
     - 0.068% on VDD, 0.064% on VSS
     - 0.107% on VDD, 0.080% on VSS
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.3%, 98.5%
   * - Clock latency and skew at sign-off
     - 1.50 ns, 0.40 ns
     - 1.74 ns, 0.28 ns

Own checks
----------

``make signoff`` runs them after the sign-off command, each with its bad input:

.. code-block:: text

   xcheck: pass
   xcheck: the bad case fails as it must
   scan: chain 0 length 1308 (placed design 1308)
   scan: chain 7 length 82 (placed design 82)
   scan: pass
   scan: the cut chain fails as it must
   hold share: 730 hold cells, 8317 of 1038445 um2, 0.80% (at most 8.0%)
   hold share: the bad case fails as it must
   check_floorplan: 0 failed

The first clean run, at commit df95f6f, gave the same layout and the same sign-off verdict, but two of the project's
own checks failed on faults of their benches. The scan bench measured chains of up to 1,200 flops, and the clk chains
now hold 1,308, so it read them as broken. The four-state reset check set its resets at declaration, which gives no
edge, so the first clock edge met unknown registers and a new assertion of the coincidence buffer failed. Both
benches were corrected at 0594707, and the scan bench now fails with its own message when a placed chain is longer
than it can measure.

Mutants and their tests
-----------------------

The mutant check caught 29 of 30 over all modules and 18 of 20 in control logic, with one more proved equivalent.
Since run 04 the bench gained the runs of the second review and tests for the survivors: overload now overflows
every buffer and reads back every cleared ``LOST`` counter, ``pair_burst`` drains a backlog at one record a cycle and
checks that records of one time leave back to back after a port-B burst, ``frame_burst`` leaves 14 frames waiting at
126 to 127 of the envelope's 128, and ``multiple`` checks ``MULT`` of full-form pairs whose second event lies in the
next word. Three mutants survive:

- ``cdp_pair_queue.sv:238``, the comparator for lane 11 in the check for pairs waiting in the next frame, stuck at
  0. The queue then no longer sends the head frame's last pair together with the next frame's first when the next
  frame has exactly two pairs and lane 11 owns one of them. This only slows the drain in that case. A search for the
  deepest burst with such frames never borrowed from still found no burst inside the envelope that needs more than
  14 slots, and the port's cycle timing is not specified, so no test through the ports was found. It stays open.
- ``cdp_single_buf.sv:269``, ``shadow_exact`` with its first term stuck at 1. It only adds loads of the bound while
  no record is on its way, and the bound is read only when more records than the shadow holds are on their way.
  Since that count rises by at most two a cycle, it passes through the exact range, where both versions load the
  same word before any read. No output can change.
- ``cdp_regs.sv:277``, ``serve`` stuck at 1 in the load of the held APB response. It reloads the held response in
  idle cycles, but the serving cycle loads the same value, and the APB side copies it only when it answers an
  acknowledged access. No output can change.

The test that caught the merger-bound mutant of ``cdp_single_buf.sv:272`` sees it only when buffer 2 wins the free
order of two records of equal time.

Not checked
-----------

DRC ran without the kit's extra rules, as a release of over 10,000 cells does, and density was not checked. The IR
drop is static, fed at every TopMetal1 pin. The histogram's choice between two pairs of one cycle is free, so the
bench checks only that bins plus ``HIST_MISSED`` equal the pairs offered, and a histogram that never misses would
pass. Flag-mode bursts with many pairs can still drop frames inside the envelope, which the specification states.
