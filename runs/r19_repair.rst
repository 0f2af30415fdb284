Run 19: repaired RTL, new layouts of both steppings and of the derivative
=========================================================================

Directed simulation at the ports and a reading of the reset crossings showed three faults of the RTL, at every lane
count: reject-mode frames dropped inside the event envelope with ``coinc_ready`` high, histogram pairs lost to APB bin
accesses, and an APB response exposed to the core reset's assertion. This run mends them, lays out the first stepping
again at its locked outline, makes the production stepping by the same ECO on that base, lays out the sixteen-lane
derivative again, and signs all three off. Layout stages ran on 8 threads.

Frame queue depth
-----------------

With pairs (0,1), (2,3) to (10,11) open at ``WINDOW`` 15, eight repetitions of six pairs that reach from one word into
the next, each behind a one-pair frame, followed by one pair a word, kept 17 frames waiting at 12 lanes. The 15-slot
queue dropped the frames of two words. A six-pair frame behind a one-pair frame leaves in four cycles: the one-pair
frame's pair with its first pair, then two and two, and a last pair alone because the frame behind holds one. The old
depth rested on a beam search that the specification itself called a lower bound. The same burst with eight-pair
frames filled the 17-slot queue at 16 lanes.

The cycle in which a frame leaves follows from the record-slot count when it arrives (two slots a cycle, one lost
behind an odd count when a one-pair frame follows), so the deepest queue is one frame with the largest count that the
envelope allows, followed by a frame in every word while it waits. ``tests/pair_path/queue_bound.py`` searches that
exhaustively and checks the RTL's depth (commit d9560b3):

.. code-block:: text

   queue bound: 12 lanes: at most 17 frames waiting, reached by 25 words ...
   queue bound: 12 lanes, allowance 40: 6 by the reduction, 6 over whole queues
   queue bound: 14 lanes: at most 20 frames waiting, reached by 36 words ...
   queue bound: 16 lanes: at most 20 frames waiting, reached by 30 words ...
   queue bound: 16 lanes, allowance 40: 7 by the reduction, 7 over whole queues
   queue bound: PASS

The depth is now 17 slots at 12 lanes and 20 at 14 and 16. The bench run ``reject_burst`` plays the burst above at 12
lanes and its eight-pair form at 16:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Before
     - After
   * - 12
     - ``ERROR 3896.0 ns frame of word 438 (1 pairs) dropped or out of order inside the envelope`` (15 slots,
       envelope peak 126 of 128)
     - PASS (17 slots)
   * - 16
     - ``ERROR 8056.0 ns frame of word 542 (1 pairs) dropped or out of order inside the envelope`` (17 slots, peak
       122 of 128)
     - PASS (20 slots)

Histogram slots
---------------

A waiting bin access held pairs off once it had waited two cycles, whether or not an update had taken its read slot,
and also in the cycle that served it. An access now counts only the even read slots that it loses to updates, holds
pairs off after two such losses until it is served, and never in the serving cycle. An APB write takes a read slot
like a read and writes from the second read stage (commit 1283c4c). The bench run ``hist_access`` (pairs every fourth,
third and second word beside bin reads and writes of other lanes in both banks, ``pclk`` drawn from 20 to 34 ns):

.. list-table::
   :header-rows: 1

   * - Lanes
     - Before
     - After (misses at every 4, 3 and 2 words)
   * - 12
     - ``ERROR 9085.0 ns APB read 024: 00000003, expected 00000000`` (3 and 11 missed at every 4 and 3 words, 26
       for 19 accesses at every 2)
     - 0, 0 and 18 for 18 accesses
   * - 16
     - ``ERROR 9709.0 ns APB read 024: 00000006, expected 00000000``
     - 0, 0 and 18 for 18 accesses

Sign-off's mutant check then left ``cdp_hist.sv:232`` alive (a lost slot never counted), because bin accesses still
ended once the pairs stopped. ``hist_access`` now fails any bin access longer than 11 ``pclk`` cycles, and the
mutant fails it with 153 (commit d0a9a3e).

Core reset at the APB response and the histogram macros
-------------------------------------------------------

The response logic read ``req_q``, which ``rst_n`` clears between two ``pclk`` edges, and the held read data and
error in the register file were cleared by ``rst_n`` as the APB side loaded them. The response now reads a copy of
the request that only ``presetn`` resets, and the held response has no reset (commit f595d71). The flops that drive
the histogram macros' enable, write enable and address are cleared synchronously from the core reset retimed to
``clk`` by two stages (commit 1283c4c). The APB unit bench (``make apb-bench``) forces the response flops to every mix
of values that an edge skewed against the reset's assertion can leave:

.. code-block:: text

   before: ERROR read of ID, rst_n 0.3 ns before edge 4, busy_q 0 pready_q 0 ...: no pready within 8 pclk cycles
   before: FAIL APB bench: 60 errors in 163 cases
   after:  PASS APB bench: 127 cases, every access ended with pslverr or its own data

The ``rst_n`` reset waiver now names the six synchronizer flops that its reason covers. Sign-off's crossing check
passed before and after the mend with that waiver, since it does not judge the assertion of a reset into flops that
the reset does not clear, so the unit bench is the failing test here.

Layout of the first stepping
----------------------------

Synthesis of the repaired RTL gives 47,676 cells besides the ten SRAM macros (45,035 without buffers and ties, 9,637
flip-flops), 1,915 more than the frozen RTL, nearly all in the queue's two new slots. At the locked side of 2,112 um
that is 54.1% of the L core before the tree and repair, where 53% would have called for 2,134 um.

The first layout (commit 1283c4c) ended global route one track over the adjusted capacity in one gcell, at the notch's
inner corner, from the first route through every repair:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Vertical congestion
       srcs: net:clk net:net24757 net:smp_word[94] net:smp_word[96]
       comment: capacity:5 usage:6 congestion:1
       bbox = (1051.2000, 1051.2000) - (1058.4000, 1058.4000) on Layer -
   global route: after the repairs, 1 gcell edges over
   global route: after the port buffers, 1 gcell edges over

The corner lies at 1,056 um, inside a 7.2 um gcell, so the notch's obstruction takes two thirds of that gcell's
upright tracks. The clk net leaves its pin there under the tree's root rule, whose double spacing takes two of the five
tracks left. Beside it ran two word nets whose registers global placement had put north of the corner's keep-out, and a
setup repair's net from the east arm to the merger rows north of the corner. Three changes were tried, each a full
layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
     - Kept
   * - Registers of the six word pins along the corner's keep-out moved in front of their pins after global placement
     - 2 edges over: the corner gcell, with other merger nets, and one in the north-west arm
     - no
   * - 60 congestion passes in place of 30
     - unchanged: the first route stops on its own after six extra iterations with one edge over
     - no
   * - No root rule on the clk net, which runs from the corner pin to the root buffer
     - no edge over, in the first route and after every repair
     - yes (commit a7852ce)

At sixteen lanes the corner lies on a gcell line. With the root rule kept on the clk net there, the repairs left 1
and then 5 edges over north-east of the corner, where ``clknet_0_clk`` and the clk net cross the matrix and merger
rows; without it they ended with none. A float test in commit 118b5bd meant to keep the rule at sixteen lanes did not,
and commit 0aa0c54 drops it at both levels. The twelve-lane final DEF is the same bit for bit with each of those
commits (SHA-256 6948e2e5).

Sign-off of both steppings
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone whose layout stages had been built at commit
a7852ce and which was then fast-forwarded to commit d0a9a3e, whose change touches only the bench and its run list; no
layout stage ran again. While it ran, a netlist check started from another checkout rewrote the synthesis folder of
that build with the same netlist (SHA-256 4dc63d9e), so the synthesis stage ran once more, bit for bit the same, and
every later stage was kept. It ended after 36 min 51 s with exit 0:

.. code-block:: text

   SIGNOFF PASS sardoal_cdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sardoal_cdp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.3)
     - First stepping, run 19
     - Production stepping, run 19
   * - Setup, slow corner
     - +1.070 ns
     - +0.937 ns (``g_buf[3]`` input stage)
     - +0.937 ns
   * - Hold, fast corner
     - +0.047 ns at 40 ps, +0.062 ns at 60 ps
     - +0.082 ns at 40 ps
     - +0.068 ns at 60 ps (``u_hist.write_data[8]`` to bank 0's ``A_DIN[8]``, shift mode)
   * - Recovery
     - +1.070 ns
     - +1.575 ns
     - +1.575 ns
   * - Worst data-net transition
     - 0.853 ns, 0.706 ns
     - 0.793 ns (at most 1.0)
     - 0.703 ns (at most 0.75)
   * - Static IR drop, VDD / VSS
     - 0.126% / 0.153%
     - 0.146% / 0.180%
     - 0.146% / 0.180%
   * - Power on the workload
     - 56.9 mW
     - 56.8 mW
     - 56.8 mW
   * - Cell area
     - 1,045,602 um2
     - 1,082,663 um2
     - 1,082,794 um2
   * - Mutants, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - same
   * - Coverage, lines / branches
     - 99.3% / 98.5%
     - 99.3% / 98.6%
     - same

The survivors are those of run 07, each with its test or proof there: ``cdp_pair_queue.sv:238``,
``cdp_single_buf.sv:269`` and ``cdp_regs.sv:277``.

The project's own checks in the same run all passed with their bad cases failing: the four-state reset check, scan
shift through 7 chains of 1,358 to 1,364 flip-flops and one of 83, hold cells 2.04% of cell area (1,682 cells) and
2.05% in the production stepping (1,700), 787 delay cells on the 192 word bits, 3 to 6 a bit, worst 31.02 um from its
register, the floorplan check, the ECO's equivalence proof, scan shift, change count (20 added, 13 resized, none
moved) and word delays, and the interface check at three corners:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Hold slack, slow / typical / fast (ns)
     - Setup slack, slow / typical / fast (ns)
   * - First
     - +1.291 / +0.853 / +0.559
     - +1.638 / +3.405 / +4.539
   * - Production
     - +1.276 / +0.837 / +0.544
     - +1.638 / +3.405 / +4.539

The views read back with LEF and Liberty agreeing on 407 signal pins.

APB access lengths
------------------

The longest accesses in the bench's runs were read from a copy of the bench, outside the repository, that printed the
longest access of each kind, run at ``pclk`` 20 ns over every twelve-lane test with seed 1 and over ``hist_access``,
``registers``, ``resets``, ``random`` and ``histogram`` with seeds 2 to 13: register accesses took at most 7 ``pclk``
cycles from the setup phase to ``pready``, 9 in ``resets`` for an access open while the APB domain was in reset, and bin
accesses at most 9, 11 while pairs came every second word. The bench's master leaves one idle cycle between accesses, so
these are not the longest accesses. The interface document gives bounds that follow from the crossing's stages instead
(Sardoal-CDP interface, APB access): 8, 10 and 12 cycles for an access that starts right after the previous one. A
further copy of the bench, also outside the repository, whose master starts the next access in the cycle after
``pready``, reached them at ``pclk`` 20 ns: 8 for registers and 10 for bins over every twelve-lane test with seeds 1 to
6, and 12 for bins in ``hist_access`` with its ``pclk`` held at 20 ns, with pairs every second word (seeds 1 to 16) and,
with the last case's step set to one word, every word (seeds 1 to 14); 11 at most with pairs every third or fourth word.
Its ``hist_access`` runs fail the bench's own limit of 11 cycles, which holds for the bench's master with its idle
cycle.

Sixteen-lane derivative
-----------------------

The repaired RTL synthesizes to 69,007 cells at 16 lanes (64,734 logic cells, 13,582 flip-flops), 53.7% of the L
core at the frozen side of 2,448 um. With the flow of commit 0aa0c54 the first route ends with one edge over the
adjusted capacity, the flow's first incremental route with one, and its later routes, the hook's repairs and the port
buffers with none, so global route ends with no edge over before detailed routing:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   global route: after the repairs, 0 gcell edges over
   global route: after the port buffers, 0 gcell edges over

``make signoff16 THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit 0aa0c54 ended after 40 min 26 s with
exit 2. Sign-off passed (29 passed, setup +0.289 ns from the full-form slot into slot 12, hold +0.057 ns), and so did
the interface, hold-share, word-delay and scan checks, but the floorplan check failed:

.. code-block:: text

   check_floorplan: FAIL read flops within 100 um of their memory pins: u_cdp.g_buf[0].u_single_buf.read_q[0]$_DFF_P_ 114 um, u_cdp.g_buf[0].u_single_buf.read_q[1]$_DFF_P_ 121 um, u_cdp.g_buf[0].u_single_buf.read_q[2]$_DFF_P_ 147 um and 290 more

About 30 read flops of each record buffer and 53 of coincidence bank 0 were over the limit, the worst 427 um. The
placement hook had set every flop in front of its pin (read back from the database after the resize step), and
detailed placement then moved them along their rows, though before that step the rows in front of record buffer 0
were 9% to 39% full. Spreading the flops of each macro over three rows in turn, and bounding the legalizer's
displacement at 60 um (which it warned it could not keep), each left 295 flops over the limit at placement. In the
first, a comparison of every cell before and after detailed placement found 2,063 cells moved over 100 um: 922 tie
cells and 542 buffers drawn to the rows beside the macros' halos, and 221 scan flops. Moving only the flops, without
the buffers in front of them, also failed.

The derivative now seats each read flop on the nearest free site in front of its pin, clear of fixed cells and of
the flops already seated, in three rows in turn (a flop is 16.8 um wide, the dual-port macros' pin pitch), and holds
it firm through detailed placement, whose hook then releases it (commit 093f813). The floorplan check passed at
placement, the largest move in detailed placement fell from 376 um to 160 um, and the twelve-lane steppings, which do
not seat their flops, give their final DEF bit for bit as before (6948e2e5).

``make signoff16 THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit 093f813 ended after 30 min 33 s with
exit 0, global route again ending with no edge over before detailed routing:

.. code-block:: text

   SIGNOFF PASS sardoal_cdp16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19, commit 0aa0c54
     - Run 19, commit 093f813
   * - Setup, slow corner
     - +0.838 ns
     - +0.289 ns
     - +0.581 ns (merger front to output register)
   * - Hold, fast corner, 60 ps
     - +0.079 ns
     - +0.057 ns
     - +0.066 ns
   * - Worst data-net transition
     - 0.683 ns
     - 0.675 ns
     - 0.654 ns
   * - Static IR drop, VDD / VSS
     - 0.203% / 0.198%
     - 0.192% / 0.164%
     - 0.205% / 0.188%
   * - Power on the workload
     - 74.9 mW
     - 75.9 mW
     - 75.5 mW
   * - Cell area
     - 1,506,778 um2
     - 1,571,711 um2
     - 1,556,670 um2
   * - Hold cells
     - 2.23%
     - 2.36%
     - 2.01% (2,506 cells)
   * - Interface hold, slow / typical / fast
     - +1.198 / +0.781 / +0.514 ns
     - +1.119 / +0.748 / +0.496 ns
     - +1.253 / +0.801 / +0.503 ns
   * - Interface setup, slow / typical / fast
     - +1.250 / +3.171 / +4.373 ns
     - +1.649 / +3.397 / +4.512 ns
     - +1.585 / +3.360 / +4.493 ns
   * - Floorplan check
     - passes
     - fails, 293 read flops over 100 um
     - passes
   * - Mutants, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor ``cdp_single_buf.sv:197``)

The other own checks passed: 1,029 delay cells on the 256 word bits, 4 to 5 a bit, worst 32.40 um from its register,
scan shift through 7 chains of 1,925 to 1,927 flip-flops and one of 83, and the views read back with LEF and Liberty
agreeing on 475 pins. The derivative's rows of ``runs/signoff.csv`` come from this run.

Not checked
-----------

The kit's full DRC deck was run on the first stepping's GDS (1,668 markers, none in the block's own drawing: 130
density, 1,536 off-grid Metal1 pins inside the kit's single-port SRAMs, 1,024 in the 256x64 macros and 512 listed
under the top cell, all inside the 256x16 outlines, and 2 M2.c1 inside RM_IHPSG13_2P_ROWDEC6). The production
stepping's GDS gives the same 1,668 markers in the same cells. The deck was not run on the derivative's new GDS. What
inside detailed placement moved the read flops was not traced further. The IR drop is static. Flag-mode bursts with many pairs can still drop frames inside the envelope. No simulation shows the reset
races of R22, which need skew between paths; the APB unit bench forces their outcomes instead.
