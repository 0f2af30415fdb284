Sardoal-CDP specification
=========================

Sardoal-CDP is the coincidence processor of a time-of-flight PET readout chip in IHP SG13G2, with 12 lanes. A SiGe
sampler outside the block slices each discriminator output at 2.176 GS/s and hands over one 16-bit word per lane on its
136 MHz word clock, so one word holds 16 samples of 459.6 ps. The block finds the first rising edge in each lane word,
aligns the lanes, tests all 66 lane pairs for coincidence, validates the pairs, drives a trigger vector, and streams
single records and coincidence records out through SRAM buffers. A register file on an APB port configures it and
holds per-lane counters and a skew histogram.

The ports, registers, record formats and every rule you need to verify the block are in the Sardoal-CDP interface
document. This specification describes how the block meets them: the pipeline, the memories, the clocks and resets,
the floorplan, and how the main sizes and margins were derived. The whole design is one flat level, ``sardoal_cdp``,
with ``LANES`` = 12, the value that the size rule below picked at the first synthesis.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Instances
     - Function
   * - ``cdp_lane``
     - 12
     - Pin register, fine trim over the last two words, first rising edge and extra-edge count, coarse delay of 0 to 7
       words, masking by the lane enable
   * - ``cdp_matrix``
     - 1
     - For each of the 66 pairs, the three hits (current, current), (current, previous) and (previous, current)
       against the window, masked by the field of view
   * - ``cdp_validate``
     - 1
     - Look-ahead over the hits of four words, partner counts, classes, trigger, single events and pair frames
   * - ``cdp_single_buf``
     - 6
     - One lane pair's records in time order in a two-port SRAM, written on both ports in bursts, with a prefetch
       toward the merger
   * - ``cdp_merge``
     - 1
     - Oldest-first merge of the buffer heads onto the single record port
   * - ``cdp_pair_queue``
     - 1
     - Queue of pair frames in owner form, up to two coincidence records a cycle out
   * - ``cdp_pair_buf``
     - 1
     - Two single-port SRAM banks in ping-pong, output register, coincidence record port
   * - ``cdp_hist``
     - 1
     - Skew histogram, read-modify-write over two single-port banks
   * - ``cdp_regs``
     - 1
     - Register file, per-lane counters, core side of the APB crossing
   * - ``cdp_apb``
     - 1
     - APB slave in the ``pclk`` domain

SRAMs, clock gates and synchronizers sit behind the wrappers ``cdp_sram_2p256x32``, ``cdp_sram_1p256x64``,
``cdp_sram_1p256x16``, ``cdp_clock_gate``, ``cdp_sync`` and ``cdp_reset_sync``.

Pipeline
--------

A word captured by the pin register at edge 0 completes a trimmed word, which gives its trigger at edge 5, plus the
lane's coarse delay ``d``. The table gives the edges for ``d`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Stage
     - Registered
   * - 0
     - Input
     - The lane word, in a flip-flop beside its pin
   * - 1
     - Event
     - Fine trim over the current and previous words, the first rising transition as valid and a 4-bit fine time, and
       the number of further transitions in the word
   * - 1 + d
     - Coarse delay
     - The event state delayed by 0 to 7 words, so that all lanes share one aligned word count
   * - 2
     - Compare and mask
     - The three hits of each pair, ANDed with the field-of-view mask. This stage also carries the wire from the lane
       bands to the matrix
   * - 3, 4
     - Look-ahead
     - The hits of words ``a + 1`` and ``a + 2``, so that each event of word ``a`` and each of its partners has seen every
       partner within its window
   * - 5
     - Decision and trigger
     - For each event of word ``a``, its partners over the hits of words ``a - 1`` to ``a + 2``, its class, the single
       events and the pair frame. The trigger bits go straight into the ``trig_vec`` flip-flops beside the east edge

The trim delays a lane by up to 15 samples, so an edge in the last ``T`` samples of a word belongs to the next
trimmed word, which the following word completes. Such an edge leaves one cycle later than the others, 6 cycles after
its own word entered, and this is why the trigger flip-flops load from the decision logic with no register between.

Because the window is below 16 samples, every partner of an event lies in its own word or a neighbouring one. A pair
is multiple when either event has another partner, and the partner of an event in word ``a`` can itself have a partner
in word ``a + 2``, so the decision waits for that word. There is no separate transport stage between compare and
decision: with one, a chain of three events over three words would be accepted one cycle before its second pair was
seen.

Single records
--------------

The decision stage hands every event of word ``a`` to the buffer of its lane pair. A buffer writes its records through
port A, and writes a second record of the same word through port B in a cycle when the merger's prefetch needs no
read. Two records of one word are written in fine-time order. The buffer's head record moves into a prefetch register
near the merger. The merger compares the heads by age against the current aligned word, then by fine time, and takes
the oldest. It only takes a head when no buffer holds a record that is still on its way to its head and could be
older. The select-and-pop loop closes in one cycle, so a single busy buffer drains at one record a cycle.

Records are compared by age rather than by coarse time, so the order stays exact across the wrap of the 21-bit coarse
field, as long as no record is held for a full wrap of 2\ :sup:`21` words (15.4 ms). ``STATUS.AGE`` warns at half
that age.

Sustained rate
~~~~~~~~~~~~~~

The single port carries exactly one record a cycle. A random arrival process with a mean of one event a cycle is a
driftless random walk against that port, and would overflow any finite buffer. The sustained rate is therefore stated
as an envelope: in any ``n`` consecutive words, at most ``n + B`` events, where a word in which both lanes of one pair
fire counts one extra event for that pair.

The extra count comes from the buffer's two ports. A word with records from both lanes of a pair needs two writes, and
the merger may need a read from the same buffer in that cycle. The buffer stages the second record and lets port B
write it only when its four staging places are full, and that write costs the merger at most one read. Since the port
carries exactly one record a cycle, such a lost cycle is never made up, and it adds one record to the backlog just as
an extra event does. With the double words counted, the backlog of the whole block stays at or below ``B``, wherever it
sits. ``B`` = 128, half the depth of a single buffer, keeps a backlog that sits in one buffer well below its 256
entries, and it also sets the depth of the frame queue (see `Coincidence records`_). One lane pair firing for 64 words
(192 counted events) and all 12 lanes firing for 7 words (126 counted events) both lie inside this envelope.

Coincidence records
-------------------

The decision for word ``a`` forms one frame: every pair to be recorded whose earlier event lies in word ``a``. Each
pair has an owning lane, the lower lane when both events lie in word ``a``, otherwise the lane whose event lies in word
``a``. When no lane owns two pairs, which is always the case in reject mode, the frame is stored in owner form: for
each lane the partner lane, whether the partner lies in word ``a + 1``, both fine times and the ``MULT`` bit, plus the
word and the ``LOST`` tag, 192 bits in all. A frame in which some lane owns two or more pairs (flag mode with
multiples) waits in full form, as three 66-bit pair masks with the fine times and multiple flags, in the one full-form
slot, and its place in the queue holds a marker. A full 12-fold multiple gives 66 pairs in one frame and fits there.

The queue sends up to two records a cycle into the coincidence buffer, both from the head frame, or the head frame's
last pair and the first of the next frame. It takes a pair from the next frame only when that frame holds at least
two, so a frame of one pair always leaves in a cycle of its own. While the buffer has room for two records, the queue
sends two whenever the head frame holds two, or holds one and the next frame holds two or more, so the records of one
frame leave in consecutive cycles.
A frame that finds the queue full, or a frame with multiples that finds the full-form slot taken, is dropped whole, so
frames on the port are always complete.

The queue is as deep as the event envelope requires in reject mode. Count the record slots, two a cycle, until the
newest frame has left. The count falls by two each cycle, and a new frame adds its pairs, plus one empty slot when it
holds one pair and the count is odd. The cycle in which a frame leaves therefore follows from the count when it
arrives, whatever lies ahead of it. Every frame behind the oldest waiting frame is waiting too, and frames arrive at
most one a word, so the deepest queue is one frame with the largest count that the envelope allows, followed by a
frame in every word until it leaves. ``tests/pair_path/queue_bound.py`` searches this exhaustively, over the count,
the partners owed to the next word and the envelope's running excess, for every split of each word into pairs within
the word and pairs that reach the next. It takes each word's events over the fewest shared buffers and lets a frame
hold any number of pairs that the lanes allow, so it covers more traffic than the matrix can form. At small
allowances it agrees with a search over whole queues. At ``B`` = 128 it finds 17 waiting frames at 12 lanes and 20
at 14 and 16 lanes, and the top sets the depth from ``LANES`` to exactly these figures. The search assumes that the
coincidence buffer takes every record. It does, because the buffer delivers a record in every cycle without two
writes, and the envelope allows about ``(n + B)/4`` cycles with two writes in ``n`` cycles, far from its 512 entries.

The costly bursts pair a frame of many pairs with a frame of one pair ahead of it. The one-pair frame's pair leaves
with the first pair of the large frame, and the large frame's last pair leaves alone when the frame behind it holds
one pair. At 12 lanes a six-pair frame behind a one-pair frame takes four cycles, two more than its two words, for 14
counted events beyond them, and frames of one pair a word then wait behind the backlog. Eight such repetitions and a
tail of one pair a word keep 17 frames waiting.

In flag mode a chain of partners in one word gives up to 11 pairs from 12 events with no lane owning two, and absorbing such
bursts would need about 30 slots, so flag mode absorbs only bursts with fewer pairs. At 15 slots the queue took
about 13,000 cells, of which 3,400 were flip-flops, and it is the reason the block grew from about 35,000 to 45,800
cells before the outline was locked.

The coincidence buffer uses two single-port 256x64 banks in ping-pong by address parity. It takes one or two records a
cycle, and two records go to both banks at once. Writes take precedence over reads, so while the queue sends two
records a cycle the port may deliver none. Otherwise a read and a write alternate between banks, and a one-entry
write register holds a write that meets a read on the same bank, so the buffer accepts and delivers one record a
cycle.

Skew histogram
--------------

The histogram takes the accepted pairs that involve the reference lane from the stream between the frame queue and
the coincidence buffer. When two qualifying pairs come in one cycle, the first one is binned if the histogram is free
and the other is counted as missed. Bank 0 holds lanes 0 to 7 and bank 1 lanes 8 to 11. Each 256x16 macro holds 8 lanes of 32
bins of 16 bits, which is why ``LANES`` stops at 16. Reads take even cycles and writes odd cycles, so one pair is binned in
any two cycles, and a bypass covers a bin that is still being written. APB reads and writes of the bins use the free
read slots, and a write goes to the macro from the second read stage in its slot's odd cycle. An access counts the read
slots that updates take from it, and after two it holds new pairs off until it is served, never in the cycle that
serves it, so it costs at most one pair, and only while pairs come every second cycle. The flops that drive the
macros' enable, write enable and address are cleared synchronously from the core reset retimed to ``clk``, so that a
reset never cuts a bin write short. This is the only memory that you can test through the APB.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Count
     - Macro
     - Use
   * - 6
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Single records, one buffer per lane pair
   * - 2
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Coincidence records, ping-pong banks
   * - 2
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - Skew histogram

The single buffers are two-port because one lane pair can carry the whole sustained rate, one write and one read a
cycle. BIST inputs are tied inactive and the ``*_DLY`` pins are tied to 1, as the macros' datasheet requires. Read data
leaves a macro 5.0 to 5.4 ns after its clock at the slow corner, so it goes straight into a flip-flop near the macro
pins with no logic between.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.35 ns
     - Everything except the APB slave
   * - ``pclk``
     - 20 ns
     - ``cdp_apb`` and the synchronizers into it. Asynchronous to ``clk``

Configuration and counters live in the ``clk`` domain. ``cdp_apb`` holds the address and write data in ``pclk``
flip-flops and raises a request level, which ``cdp_sync`` brings into ``clk``. The core answers with an acknowledge
level, in a four-phase handshake that either reset returns to idle. A core-in-reset level, set asynchronously by
``rst_n`` and released through a synchronizer in ``pclk``, lets ``cdp_apb`` end any access at once with ``pslverr``
while the core is in reset. The response logic sees the core reset only through that level. It reads a copy of the
request level that only ``presetn`` resets, while the level sent to the core is also cleared by ``rst_n`` at once, and
the read data and error that the core holds for the APB side have no reset. After its own reset the core acts on a
request only once it has seen the request low, so a
request left high across a core reset is never replayed. The held words are not reset by ``presetn`` and change only
in a new setup phase. Only the request, acknowledge and core-in-reset levels cross through synchronizers. The held
words cross as qualified data under a maximum delay of one core period.

Each domain has its own reset synchronizer. What each reset does alone is given in the interface document, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.35 ns, ``pclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - Both 40 ns from the tester
   * - ``capture``
     - 0
     - 1
     - Both 40 ns from the tester

Clock gates (``sg13g2_slgcp_1`` in ``cdp_clock_gate``) cut the clock of disabled lanes' data registers, the histogram
and the configuration banks. Their test enable is ``scan_en`` or ``test_mode``, so every gate is open in both test
modes. A disabled lane's event valid is masked outside the gated clock, and its delay line is cleared when the lane is
enabled again.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner (1.08 V, 125 C)
   * - Flip-flop to flip-flop
     - 7.35 ns less 0.22 ns setup uncertainty, 5% derate and the scan flip-flop's setup and clock-to-output leaves about
       6.3 ns of logic and wire
   * - Sampler input to first flip-flop
     - The word is timed from the clock edge at the ``clk`` pin, so 7.35 ns less 3.3 ns of input delay and 0.22 ns
       leaves 3.8 ns plus the pin register's clock insertion delay (about 1.5 ns). For hold the word may change at
       that edge, so the path from the pin to the pin register must be longer than the insertion delay and the
       register's hold time, at the slow and the fast corner
   * - Last flip-flop to record and trigger outputs
     - 7.35 ns less 3.7 ns and 0.22 ns leaves 3.4 ns, less the clock insertion delay
   * - SRAM read data to flip-flop
     - 7.35 ns less the macro's 5.4 ns, 0.22 ns, derate and setup leaves about 1.2 ns. The SRAM clock pins must not
       arrive later than the register tree's mean
   * - APB
     - 20 ns less 8 ns and 0.22 ns leaves 11.8 ns
   * - Held APB words into ``clk``
     - At most one ``clk`` period, so they settle before the synchronized request is seen

Hold is judged at the slow and fast corners with 40 ps of uncertainty. The pin registers and the SRAM inputs are the
hold-critical paths. Each sampler word bit gets a chain of delay cells beside its pin register, in the lane band, and
the SRAM inputs get theirs at the macros.

Floorplan
---------

The bounding box is a square of side ``S``. The sampler takes its south-west quadrant, the notch, and the block is the
remaining L. The notch carries a placement blockage, routing obstructions on every layer, and no rows or supply grid.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Region
     - Contents
   * - Notch east edge, south to north
     - ``smp_word`` lanes 0 to 5, each lane's 16 pins together in bit order
   * - Notch north edge, east to west
     - Lanes 6 to 11
   * - Inner corner (S/2, S/2)
     - ``clk`` pin, with the matrix and decision logic just north-east of it
   * - Band along each notch edge, about 150 um deep
     - The lane front ends, each beside its pins
   * - South-east arm, east side
     - Three 2P buffer macros for lanes 0 to 5, stacked
   * - North-west arm, west side
     - Three 2P buffer macros for lanes 6 to 11, stacked
   * - North-west arm, north-east corner
     - The two 256x16 histogram macros, stacked
   * - Bend, north-east corner, 60 um west of the east edge
     - The two 256x64 coincidence macros, stacked, both with their pins facing south
   * - North edge between those stacks
     - APB, register file, ``pclk`` root, reset and test pins
   * - East edge of the bend, below the coincidence stack's halo
     - Merger, coincidence output, trigger flip-flops, record pins

No macro sits in the bend near the inner corner, because the lane state from both arms crosses there on its way to
the matrix, and an SRAM would leave only Metal5 above it. The coincidence banks both face south, so the lower bank's
pins face its logic, and the channel in front of the upper bank opens into the corridor to the west and into a 60 um
mouth at the east edge. With the banks facing each other and the stack flush with the east edge, their nets ran round
the stack, up to 1.8 mm, and overflowed the corridor (run 05). Macros keep 40 um halos and R0 or MX orientation, with the
pin edge toward their logic. Signals route on Metal1 to Metal5.

The outline follows from the area at 53% starting utilization over the L, and it is locked at RTL freeze. The side
``S`` is derived in one place in the flow (``flow/size_outline.py``) from the synthesized netlist, as the largest of
three sides rounded up to a whole micrometre:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Rule, on the synthesis of the frozen RTL (commit 14b0dcb)
     - Input
     - Side
   * - Cells with scan and the ten macros at 53% of the L core
     - 781,204 um\ :sup:`2` of cells, 134,469 um\ :sup:`2` added by the scan twins, 820,215 um\ :sup:`2` of
       macros (6 x 96,267, 2 x 93,181 and 2 x 28,127)
     - 2,112 um
   * - North-west arm: lane band and a stack of three dual-port macros
     - 150 um band
     - 1,502 um
   * - Bend: corridor of two halos and 60 um of rows, coincidence stack, east mouth
     - 60 um mouth
     - 1,989 um

The L core of side ``S`` is the square less 10.08 um margins, less the notch of ``S/2 + 2`` um. The area rule binds, so
``S`` = 2,112 um, and the die takes 4,460,544 um\ :sup:`2` (``die_area_um2``), the outline that the specification's
limits lock. At that side the cells and macros of the frozen RTL fill 53.0% of the L core before the clock tree and
repair. The repaired RTL of run 19, with the deeper frame queue (design review R20), would call for 2,134 um at 53%,
and it fills 54.1% of the locked outline. The sampler's black-box view is generated for the same side.

Power grid
----------

Metal1 rails, Metal5 straps and TopMetal1 straps form the grid. TopMetal2 belongs to the chip. The vertical TopMetal1
straps collect the horizontal Metal1 rails through via stacks. Metal5 straps are kept sparse so that Metal5 stays mostly
free for signals, and they cross every macro to reach its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. The block's
supply pins are the TopMetal1 straps. The static drop limit of 3% of the supply applies to this level alone. At the
typical corner's 1.2 V that is 36 mV on each rail, and the chip's share above the block comes on top of it.

Clock tree and scan
-------------------

The ``clk`` tree starts at the inner corner, which is also the centre of the box. Leaves are clustered at 8 or fewer,
because the library's fanout limit is 8. The SRAM clock pins may arrive early but not late against the register tree's
mean. After the tree is built, a memory clock pin that arrives late at either corner is moved to the input net of a
plain buffer above it, the earliest that keeps the fanout limit, and the pass repeats until no pin moves (run 06). The ``pclk`` tree is local to the north edge.

Every flip-flop is scanned except synchronizer stages. There are eight chains, each within one clock domain: chains 0
to 6 hold the ``clk`` flip-flops and chain 7 the ``pclk`` flip-flops. Chains are stitched by location after global
placement and end on no synchronizer's first stage. ``test_mode`` opens the clock gates and hands ``rst_n`` and
``presetn`` straight to the flip-flops.

Size
----

The plan sized the block at about 31,000 logic cells with 16 lanes, and let the first synthesis set ``LANES`` to the even
value from 12 to 16 nearest that size. The first complete RTL gave 48,223 cells at 16 lanes, 41,187 at 14 and 34,257 at
12, of which about 2,800 are buffers. ``LANES`` is therefore 12: six single buffers, 66 pairs and ten SRAMs. The RTL stays
correct for every even ``LANES`` from 12 to 16, and ``LANES`` stops at 16, because the two histogram banks hold exactly
16 lanes of 32 bins.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 14b0dcb, with the outline derived from it in `Floorplan`_: ``S`` = 2,112 um and
``die_area_um2`` = 4,460,544. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing
test, and the commit that makes it names that reason.

The frozen RTL (commit 14b0dcb) synthesizes to 45,761 cells besides the ten SRAM macros, 43,436 without buffers and
ties, with 9,249 flip-flops, under the specification's ceiling of 62,000 cells. The frame queue that absorbs the
envelope's frame bursts (design review R14) takes about 13,000 of them. The repaired RTL of run 19 synthesizes to 47,676
cells besides the macros, 45,035 without buffers and ties, with 9,637 flip-flops. The two slots that design review R20
adds to the queue account for about 1,900 of the increase.

Testbench at 16 lanes
~~~~~~~~~~~~~~~~~~~~~

The sixteen-lane derivative ``sardoal_cdp16`` sets ``LANES`` to 16 in its own top, so the testbench never overrides a
parameter of the block. One testbench and one reference model serve both lane counts. When you build the bench with
the define ``SARDOAL_CDP16``, as the bench entry of ``design16.json`` does, the model, the sampler model and the bench
take 16 lanes and the bench instantiates ``sardoal_cdp16``. Without the define everything stays at 12 lanes.
``DESIGN_JSON=design16.json tb/run_bench.sh`` builds and runs the sixteen-lane bench.

At 16 lanes every lane can fire for 5 words inside the envelope, against 7 at 12 lanes, and the runs add eight cases.
``full_burst`` drives all lanes up to the envelope's limit with and without pairs. ``full_multiple`` requires the 120
pairs of a 16-fold multiple in flag mode to arrive complete, sends frames in full form whose pairs all lie on one
lowest lane, and fills the coincidence buffer while ``coinc_ready`` is low. ``upper_bank`` bins pairs of lanes 8 to 15
in the second histogram bank, and bins pairs of one address two words apart in either bank order and twice in each
bank. ``deepest`` plays a reject-mode burst at the envelope's limit that keeps 16 frames waiting, found by an earlier
beam search (``tests/pair_path/deepest_search.py --lanes 16``), and the queue keeps it without a drop.

The other four cases check rules that hold at either lane count. ``coinc_port`` requires the coincidence port to miss
no more cycles than there are frames of two pairs while a backlog drains. ``reset_pulse`` pulses ``rst_n`` low for 1 to
4 ns between two ``pclk`` edges while a write waits for the core, and requires ``pslverr`` and no effect of the write.
``counter_reach`` takes every lane's ``EXTRA`` counter past bit 14. ``hist_shared`` requires a reference pair to be
binned when it shares its cycle with a pair of other lanes, and reads bins while reference pairs come every word. You
can run every case except ``deepest`` at 12 lanes as well.

Two runs at both lane counts cover the repairs of design review R20 and R21. ``reject_burst`` plays the reject-mode
burst of R20, six-pair frames at 12 lanes and eight-pair frames at 16, each behind a one-pair frame, then one pair a
word, and requires every frame delivered with ``PAIR_DROPS`` at 0. ``hist_access`` sends reference pairs every fourth,
third and second word while APB reads and writes of other lanes' bins follow each other in both banks, with ``pclk``
drawn from 20 to 34 ns. It requires no miss at four and three words and at most one miss for each access at two.

Provisions for the late change
------------------------------

A later timing revision adds hold buffers and upsizes drivers on the routed design. The placement keeps local density
low enough that 1,500 cells find sites within 10 um, most of all at the pin registers and in front of the macros, and
keeps hold buffers well under 8% of cell area.
