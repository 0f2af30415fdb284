Sardoal-CDP design review
=========================

The plan was reviewed once before design work, against the requirements alone. Each finding below gives its failing
case, the fix that the specification now carries, and the test or run that covers it. The last column says whether
that test or run exists in the repository now. Every bench run named in R1 to R19 passed in the full sign-off of run
06 (commit 0594707). R20 to R22 are faults of the RTL found later, by directed simulation at the ports and by reading
the reset crossings, and their bench runs passed in the full sign-off of run 19.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Exists
   * - R1
     - high
     - W = 12, reject mode. Lane 0 fires at 16N+14, lane 1 at 16N+25, lane 2 at 16N+36. Lane 1 has two partners, so no
       trigger may be set, but with a transport stage the hit (1, 2) registers at edge 5 and the decision at edge 5
       accepts (0, 1), giving a false trigger at edge 6.
     - No transport stage. The compare stage at edge 2 carries the wire from the lane bands. The decision at edge 5
       sees the hits of words a - 1 to a + 2.
     - Bench run ``test=chain`` in reject and flag modes, ``FIGURE trigger_latency`` of the workload run, and the
       compare stage's slack at placement.
     - yes
   * - R2
     - high
     - An APB write toggles the request, then ``rst_n`` is pulsed alone. After reset the core sees the request against
       its cleared copy and replays the write. With toggles, ``pslverr`` during a core reset can't be given, and
       ``presetn`` alone can inject or tear an access.
     - Four-phase level handshake returned to idle by either reset, a core-in-reset level synchronized into ``pclk``
       that gives ``pslverr``, the core acting only after it has seen the request low, held words not reset.
     - Bench run ``test=resets``: each reset alone in mid-traffic after odd and even transfer counts, and an
       access in the first cycle after each reset ends.
     - yes
   * - R3
     - high
     - The north-edge row of two 256x64 and two 256x16 macros needs 2,243 um in a 1,050 um bend. The north-west arm
       needs 300 um of band plus about 876 um of stack. The south-east arm is 3 um short at S = 2.08 mm.
     - Lane band of about 150 um. The 256x16 pair stacked in the north-west arm's north-east corner, the 256x64 pair
       stacked in the bend's north-east corner, APB between them.
     - Floorplan and placement of run 02 with macro legality, and the floorplan check script (macro places, halos,
       orientation, pin sides), run in CI.
     - yes
   * - R4
     - medium
     - Lanes 0 and 1 fire in every word for k words. Port A writes one record a cycle, so k records wait in staging
       flip-flops and the 256 SRAM entries never help.
     - Port B writes a second record whenever the merger's prefetch needs no read. Staging depth derived from the
       envelope.
     - Bench run ``test=burst``: all lanes for 7 words, one lane pair for 64 words, no loss.
     - yes
   * - R5
     - medium
     - Each lane fires with probability 1/16 a word, a mean of one event a cycle. The single port drains one a cycle,
       so the backlog is a driftless random walk and overflows.
     - The sustained rate is an envelope of at most n + B events in any n words, a word in which both lanes of a pair fire counting one extra, B = 128. Loss beyond it is counted
       per lane and tagged on the next record.
     - Workload run with ``FIGURE dropped`` 0, and bench run ``test=overload`` beyond the envelope showing counts and tags.
     - yes
   * - R6
     - medium
     - Flag mode: lanes 0, 5, 10 and 15 fire together every fourth word, 6 pairs each time, so 1.5 records a cycle
       arrive at a port that carries 1. A 16-fold multiple gives 120 pairs in one frame.
     - The frame queue holds at least a full 16-fold multiple. Frames beyond its depth are dropped whole and counted.
     - Bench run ``test=multiple``: one 12-fold multiple (66 pairs, the most that 12 lanes give) in flag mode arrives
       complete, back-to-back multiples show counted drops.
     - yes
   * - R7
     - medium
     - Lane 5 is disabled while its delay line holds a valid event. The gated flip-flops freeze it, and the ungated
       matrix sees lane 5 fire in every word. Re-enabling replays up to 7 stale words.
     - Lane valid masked by the enable outside the gated clock, delay line cleared on enable, trim and delay changed
       only while the lane is disabled.
     - Bench run ``test=disable``: disable a lane with an event in flight, traffic on the others, re-enable, no
       phantom records or triggers.
     - yes
   * - R8
     - medium
     - A low first count makes the size rule pick 18 lanes: 576 bins against 512 histogram words, and nine buffer
       macros in two arms.
     - ``LANES`` limited to even values from 12 to 16.
     - First synthesis count and the chosen ``LANES`` (12) in the run record of the trial synthesis.
     - yes
   * - R9
     - medium
     - ``single_ready`` held low for 20 ms. A quiet buffer's record from 17 ms is compared modulo the coarse time and
       leaves ahead of 255 older records.
     - Heads compared by age against the current aligned word, the limit stated, ``STATUS.AGE`` when half of it is
       passed.
     - Unit bench of the merger with a reduced coarse-time width (``tests/merge``), run in CI.
     - yes
   * - R10
     - medium
     - Lane 0 at fine time 12 and lane 1 at fine time 3 in one word share a buffer. Written in lane order, the merger
       sends (n, 12) before (n, 3).
     - Staging writes two records of one word in fine-time order.
     - Bench run ``test=order``, and the scoreboard's time-order check on every single record of every run.
     - yes
   * - R11
     - medium
     - The plan's 1.5 ns for the SRAM read path is 1.2 ns after derate and scan setup, and an early SRAM branch gains
       only about 0.1 ns.
     - Read flip-flop at the macro pins, SRAM clock pins never later than the register tree's mean.
     - Placed and routed timing of every SRAM read path at the slow corner: run 02 (+1.10 ns placed) and run 03
       (sign-off setup met in every mode).
     - yes

The review also found these sound: the single-port ping-pong coincidence buffer at one read and one write a cycle, the
histogram read-modify-write at one pair per two cycles with a one-bin bypass, trim reach at 15 samples, windows of 1
and 15, the input, output, flip-flop and APB budgets, macro area, pin pitch on the notch edges (about 8 um), static IR
drop through TopMetal1 via stacks, and scan chain length at 25 MHz.

Second review
-------------

A second reading of the plan against the requirements worked four more cases through it. All four held for the plan.
The table gives each case, what the design does now, and the bench run that shows it. Sign-off runs at most twelve
bench runs, so each new run shares a simulation with an older one, for example ``test=chain+trim``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Exists
   * - R12
     - high
     - Trim 1, coarse delay 0, a lane rises at sample 15 of word m. The trim moves the edge into the next trimmed word,
       which is decided one cycle later, so the trigger leaves 7 cycles after word m entered, one more than the
       requirement allows.
     - The trigger flip-flops load from the decision logic with no register between, so the trigger leaves 5 cycles
       after the word that completes the trimmed word and at most 6 after the word that holds the edge.
     - Bench run ``test=trim``: trims of 1, 8 and 15 with edges in early and late samples, every trigger checked
       against the model to the cycle and its latency measured from the raw word, at most 6.
     - yes
   * - R13
     - medium
     - All buffers empty, lanes 0 and 1 fire in each of 64 words. If port B wrote only when the prefetch needs no
       read, staging would grow by one record a cycle and drop records inside the envelope.
     - Already handled: once its four staging places are full, port B writes the second record of a word and the read
       waits, so the burst goes into the SRAM. The envelope counts such a word twice, and ``B`` is 128, half a buffer.
     - Bench run ``test=pair_burst``: the 64-word burst at the envelope's limit, every record in time order, no drop
       or ``LOST`` tag.
     - yes
   * - R14
     - high
     - Reject mode, W = 2. For 32 words lanes 0 and 2 fire at fine time 2 and lanes 4 and 6 at fine time 10. Each word
       gives a frame of two accepted pairs, the queue sends one pair a cycle, and frames are dropped from about word 12
       while the coincidence SRAMs stay nearly empty.
     - The frame queue keeps frames in a compact form with one pair per owning lane, sends up to two records a cycle
       into the coincidence buffer, whose writes take precedence over reads, and its depth is derived from the
       envelope.
     - Bench run ``test=frame_burst``: that burst, then 25 words of three accepted pairs each, no frame dropped.
       Unit bench ``tests/pair_path`` with the envelope's worst bursts.
     - yes
   * - R15
     - medium
     - A lane is disabled while its pin register holds a word that rises at sample 5, the trim is set to 12 and the
       lane enabled later. The kept word is replayed as a new edge. With trim 0 a zero history before a level that is
       already high gives a false edge too.
     - Already handled for the kept word, which the lane never used. Fixed for the history: after an enable the lane
       captures real words while its events are held off, so the first word serves only as history.
     - Bench run ``test=reenable``: a kept rising word with a trim change, and an input held high across the enable
       with a partner lane, no event, record, counter or coincidence.
     - yes

Hand-off
--------

The read-back of the hand-off views found one more fault of the plan, at the boundary with the sampler. Release 1.2
fixes it inside the block.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Exists
   * - R16
     - high
     - The sampler's ``clk`` output drives the block's ``clk`` pin directly, as the two views abut. At the slow corner
       the sampler view launches a word 0.60 ns after its clock edge, and the block's pin registers capture 1.38 to
       1.58 ns after the edge at its pin (run 11; 1.56 to 1.86 ns in run 08), so the next word reaches them before
       they capture the current one.
     - Releases 1.0 and 1.1 timed the words from the registers' mean clock arrival and left the gap to the sampler.
       From release 1.2 the specification times them from the clock edge at the ``clk`` pin, with a minimum of 0.0 ns,
       and each word bit gets a chain of four or five delay cells beside its pin register (``flow/word_delays.tcl``,
       798 cells on 192 bits). Hold at the pin registers is +0.609 ns at slow and +0.234 ns at fast with 40 ps of
       uncertainty, and the timing views give the words a hold time of -0.840, -0.513 and -0.350 ns (run 13).
     - Sign-off timing of both steppings in every mode, the delay-cell check (``make word-delays``), and the interface
       check (``make interface-check``), which times the sampler view against each stepping's timing view at three
       corners, passes on release 1.3 and fails on release 1.1's block view (run 15).
     - yes

The plan's section on the sixteen-lane derivative ``sardoal_cdp16`` was reviewed in the same way. Its findings cover the
derivative's size, the pin registers' hold and the twelve-lane netlist that the derivative must leave as released.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Exists
   * - R17
     - medium
     - The derivative's size was put at about 65,000 cells counted with buffers, clock and hold cells, while sign-off's
       size check counts logic cells alone. The specification's 31,000 would fail a derivative of the specified
       function, whose trial synthesis holds 43,741 logic cells.
     - The planned size is about 60,000 logic cells, and the limits lock the ceiling at 120,000.
     - The derivative's trial synthesis with scan (run 16: 63,419 logic cells, 67,668 cells) and sign-off's size check on the
       derivative (run 16).
     - yes
   * - R18
     - high
     - A shorter clock branch to the 256 pin registers in place of delay cells puts every pin register about 0.5 ns off
       the mean clock arrival, and sign-off holds registers on port paths within 300 ps of it.
     - The pin registers keep the tree's mean arrival, with delay cells beside them at 60 ps of hold uncertainty.
     - Sign-off's clocks group on the derivative, ``make LEVEL=sardoal_cdp16 word-delays`` and ``hold-share`` (run 16:
       1,645 delay cells on 256 bits, 5 to 8 a bit, hold cells 4.16% of cell area; run 17: 1,404 delay cells, 4 to 6
       a bit, hold cells 2.54%, port registers within 0.219 ns of the mean at slow; run 18: 1,272 delay cells, 4 to
       6 a bit, hold cells 2.23%, port registers within 0.167 ns of the mean at slow).
     - yes
   * - R19
     - high
     - A sixteen-lane change that leaves the twelve-lane netlist equivalent but not identical rebuilds a different routed
       base, so the ECO script's edits, the record and the production stepping's frozen checks no longer hold.
     - The twelve-lane synthesized netlist stays identical, file for file, to the one that the signed-off layout was
       built from, and CI compares it. A change of the RTL for any lane count therefore comes with a new layout of
       both steppings and a new reference, as the repairs of R20 to R22 did.
     - ``make recorded-netlist`` in CI, which also fails on a copy with one cell renamed, and ``make signoff``
       rebuilding both twelve-lane layouts from the reference's RTL.
     - yes
   * - R20
     - high
     - Reject mode, 12 lanes, pairs (0,1), (2,3) to (10,11), ``WINDOW`` 15. Eight times over, six pairs reach from one
       word into the next, and one more pair follows, then one pair a word. Each six-pair frame behind a one-pair frame
       leaves in four cycles, and 17 frames wait inside the envelope, so the 15-slot queue dropped two frames with
       ``coinc_ready`` high. The same burst with eight-pair frames filled the 17-slot queue at 16 lanes.
     - The queue's depth comes from an exhaustive search of its drain rules against the envelope, 17 slots at 12 lanes
       and 20 at 14 and 16 (specification, Coincidence records).
     - ``make queue-bound`` in CI, which fails with one slot less, and bench run ``test=reject_burst`` at 12 and 16
       lanes.
     - yes
   * - R21
     - medium
     - ``HIST_EN`` 1, a reference pair every third or fourth word, and bin reads of other lanes now and then. A waiting
       bin access held pairs off after two cycles, whether or not an update had taken its slot, and in the cycle that
       served it, so 16 to 24 of 300 pairs were missed.
     - A bin access counts only the read slots that updates take from it, holds pairs off after two such losses until
       it is served, and never in the serving cycle, so it costs at most one pair.
     - Bench run ``test=hist_access``: pairs every 4, 3 and 2 words beside bin reads and writes in both banks, no miss
       at 4 and 3 words, at most one an access at 2.
     - yes
   * - R22
     - high
     - ``rst_n`` falls a few hundred picoseconds before the ``pclk`` edge that answers a served read. The request flop
       clears at once, so the edge can leave ``busy_q`` and ``pready_q`` both low and the bus hangs, and the read data
       held in the core is cleared as the APB side loads it. At a ``clk`` edge of a bin write, the same reset clears
       the flops that drive the histogram macros.
     - The APB response reads a copy of the request that only ``presetn`` resets, the held response has no reset, and
       the histogram's macro controls are cleared synchronously from the core reset retimed to ``clk``.
     - APB unit bench (``make apb-bench``), which forces the response flops to every mix of values such an edge can
       leave. The histogram side has no failing test, because the race needs skew between paths that zero-delay
       simulation lacks, and sign-off's crossing check, with the ``rst_n`` waiver now limited to the synchronizers,
       does not judge a reset's assertion into flops that it does not clear.
     - APB side yes, histogram side no
