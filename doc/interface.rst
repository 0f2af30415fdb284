Sardoal-CDP interface
=====================

This document gives what you can see at the ports and registers of ``sardoal_cdp``. It is complete enough to build a
testbench from. Where two requests can meet on one address or resource, it gives the outcome, or says that the order is
free. The pipeline behind these rules is described in the Sardoal-CDP specification.

Ports
-----

``LANES`` is 12 or 14 in ``sardoal_cdp`` and 16 in ``sardoal_cdp16``, and ``PAIRS = LANES(LANES - 1)/2`` is the
number of lane pairs. Port order in the module header is the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Word clock from the sampler, 136 MHz (7.35 ns), rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``smp_word``
     - in
     - 16 x LANES
     - ``clk``
     - Lane ``i`` occupies bits ``16i+15`` to ``16i``. Bit ``16i`` is the earliest of the 16 samples. A word may
       change at the rising edge of ``clk`` at the block's pin and is valid from 3.3 ns after it
   * - ``single_valid``
     - out
     - 1
     - ``clk``
     - Single record stream, valid
   * - ``single_data``
     - out
     - 32
     - ``clk``
     - Single record, see `Single record`_
   * - ``single_ready``
     - in
     - 1
     - ``clk``
     - Single record stream, ready
   * - ``coinc_valid``
     - out
     - 1
     - ``clk``
     - Coincidence record stream, valid
   * - ``coinc_data``
     - out
     - 64
     - ``clk``
     - Coincidence record, see `Coincidence record`_
   * - ``coinc_ready``
     - in
     - 1
     - ``clk``
     - Coincidence record stream, ready
   * - ``trig_vec``
     - out
     - LANES
     - ``clk``
     - Trigger vector, one bit a lane, see `Trigger`_
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, up to 50 MHz, asynchronous to ``clk``. It may stop while no access is open
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB address, byte address. Bits 1 and 0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB read data, valid with ``pready`` in a read access
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Hold at 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Hold at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - test clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - Scan chain outputs

Time base
---------

Events are timed in samples of 459.6 ps, 16 to a word. The core counts words from its reset. If ``rst_n`` rises
between two rising edges of ``clk``, the word that the pin registers capture at the third rising edge after the rise
is word 0, and each later edge captures the next word. A lane event found in word ``w`` of lane ``i`` has the aligned
word ``a = w + D(i)``, where ``D(i)`` is the lane's coarse delay, and the time ``t = 16a + f``, where ``f`` is its fine
time. Record fields carry ``a`` modulo 2\ :sup:`21` as the coarse time.

Lane events
-----------

Each enabled lane takes one word a cycle. The lane first delays its sample stream by ``T(i)`` samples, its fine trim
(0 to 15), across word boundaries. Sample ``k`` of the trimmed word ``w`` is sample ``k - T(i)`` of word ``w``, or
sample ``16 + k - T(i)`` of word ``w - 1`` where ``k < T(i)``. The lane then looks for a rising transition: sample
``k`` is 1 and the sample before it is 0. For ``k = 0`` the sample before is sample 15 of the trimmed word ``w - 1``.
The first such ``k`` in the word is the event's fine time ``f``. Every further rising transition in the same word is
counted in the lane's ``EXTRA`` counter and otherwise dropped. A lane gives at most one event a word.

Before word 0 the samples count as 0. For a lane that is enabled later, see `Register writes`_.

Coincidences
------------

Two events of different lanes ``i`` and ``j``, at times ``t`` and ``u``, are partners when ``|t - u| < W``, where
``W`` is ``CTRL.WINDOW`` (1 to 15 samples, 0 gives no partners), and bit ``p(i, j)`` of the field-of-view mask is 1.
Since ``W < 16``, partners lie in the same aligned word or in neighbouring ones. The pair index for ``i < j`` is
``p(i, j) = i LANES - i(i + 1)/2 + (j - i - 1)``. With 12 lanes there are 66 pairs, ``p(0, 1) = 0``, ``p(0, 11) = 10``,
``p(1, 2) = 11`` and ``p(10, 11) = 65``.

An event with no partner is unpaired. A pair of partners is multiple when either of its events has another partner,
and accepted otherwise. ``CTRL.MODE`` selects what happens to multiple pairs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Reject mode (``MODE`` = 0)
     - Flag mode (``MODE`` = 1)
   * - Accepted pair
     - Coincidence record, ``MULT`` = 0
     - Coincidence record, ``MULT`` = 0
   * - Multiple pair
     - No record
     - Coincidence record, ``MULT`` = 1
   * - ``trig_vec`` bit of an event
     - Set when the event is in an accepted pair
     - Set when the event has at least one partner

Every event of an enabled lane gives one single record, whatever its pairs. Its ``CLASS`` field says whether the event
was unpaired (0), in an accepted pair (1) or had two or more partners, or a partner with two or more (2).

Trigger
-------

``trig_vec[i]`` is high for exactly the one cycle that follows rising edge ``k + D(i) + 5`` when the word captured at
edge ``k`` completes a trimmed word of lane ``i`` that gives an event whose trigger bit is set. At all other times it is
low. Events of consecutive words give consecutive high cycles.

With a coarse delay of 0 the trigger leaves 5 cycles after the word that holds the edge enters, or 6 cycles when the
edge lies in the last ``T(i)`` samples of a word, which the trim moves into the next trimmed word. The latency is
therefore at most 6 cycles plus the coarse delay for every trim.

Single record
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``LANE``
     - Lane of the event
   * - 27
     - ``LOST``
     - One or more records of this lane pair's buffer were dropped since the previous record written to it
   * - 26:25
     - ``CLASS``
     - 0 unpaired, 1 accepted pair, 2 multiple. 3 does not occur
   * - 24:4
     - ``COARSE``
     - Aligned word ``a`` modulo 2\ :sup:`21`
   * - 3:0
     - ``FINE``
     - Fine time ``f``

Single records leave in order of time ``t``. The order of records with equal ``t`` is free. The order holds as long as
no record stays in the block for more than 2\ :sup:`21` words (15.4 ms), for example while ``single_ready`` is held
low. When the oldest held record reaches an age of 2\ :sup:`20` words, ``STATUS.AGE`` is set, and from then on the
order of records older than 2\ :sup:`21` words is not specified. The bit is set in the cycle in which that record
reaches the age, so a write of 1 clears it even while the record is still held, and another record that reaches the
age later can set it again.

Lanes ``2b`` and ``2b + 1`` share buffer ``b`` of 256 records. No record is dropped while the traffic keeps to the
envelope: in any ``n`` consecutive aligned words, the events of all lanes, plus one for every word in which both lanes
of one pair have an event (counted for each such pair), number at most ``n + B``, with ``B = 128``. A record that
finds its buffer full is dropped, counted in its lane's ``LOST`` counter, and sets ``STATUS.SLOST`` and the ``LOST``
bit of the next record written to that buffer.

With ``single_ready`` held high and one event a word offered, the port delivers one record a cycle once the pipeline
is full.

Coincidence record
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``LANE_A``
     - Lower lane of the pair
   * - 59:56
     - ``LANE_B``
     - Higher lane of the pair
   * - 55:35
     - ``COARSE_A``
     - Aligned word of lane A's event, modulo 2\ :sup:`21`
   * - 34:31
     - ``FINE_A``
     - Fine time of lane A's event
   * - 30:10
     - ``COARSE_B``
     - Aligned word of lane B's event, modulo 2\ :sup:`21`
   * - 9:6
     - ``FINE_B``
     - Fine time of lane B's event
   * - 5
     - ``MULT``
     - The pair is multiple (flag mode only)
   * - 4
     - ``LOST``
     - One or more frames were dropped just before this record's frame. Set on the first record of that frame only
   * - 3:0
     - ``FRAME``
     - Frame number modulo 16

Pairs are collected in frames. The frame of aligned word ``a`` holds every pair to be recorded whose earlier event lies
in word ``a``: pairs with both events in word ``a``, and pairs with one event in word ``a`` and the other in word
``a + 1``. An empty frame is not counted. Frames leave in order of ``a``, each complete and contiguous, and the order
of pairs inside a frame is free. ``FRAME`` counts the frames that were kept, from 0 after reset.

In reject mode no frame is dropped while the traffic keeps to the envelope of `Single record`_ and ``coinc_ready`` is
held high. In flag mode, where one event can be in several pairs, frames can be dropped inside the envelope. The frame queue holds at least
one frame of any size, up to ``3 PAIRS`` pairs. A frame that finds the queue full is dropped whole,
counted in ``PAIR_DROPS``, and sets ``STATUS.PLOST``. Behind the frame queue, the coincidence buffer holds 512
records. With ``coinc_ready`` held high and records waiting in that buffer, the port delivers one record a cycle,
except in cycles in which the queue writes two records into the buffer during a burst.

Stream handshake
----------------

Both record ports use a valid and ready handshake. A record moves at a rising edge of ``clk`` where valid and ready are
both high. Once valid is high, it stays high and the data stays unchanged until the record moves. Ready may be held low
for any time. While the core is in reset, both valid outputs and ``trig_vec`` are low.

Skew histogram
--------------

With ``CTRL.HIST_EN`` set, every accepted pair between the reference lane ``CTRL.REF_LANE`` and another lane ``j``
adds one to bin ``u - t + 16`` of lane ``j``, where ``t`` is the reference event's time and ``u`` lane ``j``'s. Bins hold
16 bits and stop at 65,535. The histogram takes at most one pair in any two consecutive cycles. A pair that comes while
the previous one is being added is not binned and is counted in ``HIST_MISSED``. Up to two pairs can come in one
cycle, and which of them is binned, as well as the cycle in which a pair comes, is free. The bins plus ``HIST_MISSED``
therefore add up to the pairs offered, as long as no bin is full. Pairs of a dropped frame are neither binned nor
counted in ``HIST_MISSED``. Reference pairs that each make up a frame of their own, at least two words apart, are all
binned when each of these frames finds the frame queue empty and no bin is accessed. Reset does not clear the bins.
Clear them by APB writes with ``HIST_EN`` at 0.

An APB write to a bin and an update of the same bin within four cycles of each other leave either the written value
or the written value plus one, and the order is free. APB reads of bins are always served, and return a value that
the bin held during the access. While pairs come every second cycle, an APB access to a bin can cost one pair, which
is counted in ``HIST_MISSED``.

Registers
---------

Addresses are byte offsets on ``paddr``. Every register is 32 bits wide. Bits not listed read as 0 and ignore writes.
Access to an address that is not listed ends with ``pslverr`` and has no effect, and a read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CDC010C at 12 lanes, 0x5CDC010E at 14, 0x5CDC0110 at 16
     - [31:16] 0x5CDC, [15:8] version 1, [7:0] ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000040
     - [0] ``MODE``, [1] ``HIST_EN``, [7:4] ``WINDOW``, [11:8] ``REF_LANE``
   * - 0x008
     - ``LANE_EN``
     - RW
     - 0
     - [LANES-1:0] lane enables
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - [0] ``AGE``, [1] ``SLOST``, [2] ``PLOST``. Writing 1 clears a bit. A bit that is set and cleared in one cycle stays set
   * - 0x010, 0x014
     - ``FOV0``, ``FOV1``
     - RW
     - 0xFFFFFFFF
     - [31:0] field-of-view mask. Bit ``b`` of ``FOVn`` is pair index ``32n + b``
   * - 0x018
     - ``FOV2``
     - RW
     - 0x00000003 at 12 lanes, 0x07FFFFFF at 14, 0xFFFFFFFF at 16
     - [1:0] at 12 lanes, [26:0] at 14, [31:0] at 16
   * - 0x01C
     - ``FOV3``
     - RW
     - 0x00FFFFFF
     - [23:0]. Listed at 16 lanes only
   * - 0x020
     - ``PAIR_DROPS``
     - RC
     - 0
     - [15:0] frames dropped, wraps
   * - 0x024
     - ``HIST_MISSED``
     - RC
     - 0
     - [15:0] pairs not binned, wraps
   * - 0x028
     - ``WORD_COUNT``
     - RO
     - 0
     - [20:0] aligned word count of the decision stage at the time the core serves the read
   * - 0x040 + 4i
     - ``LANE_CFG[i]``
     - RW
     - 0
     - [3:0] ``TRIM``, [6:4] ``DELAY``. A write while lane ``i`` is enabled ends with ``pslverr`` and has no effect
   * - 0x100 + 16i
     - ``EVENTS[i]``
     - RC
     - 0
     - [15:0] events of lane ``i``, wraps
   * - 0x104 + 16i
     - ``EXTRA[i]``
     - RC
     - 0
     - [15:0] rising transitions of lane ``i`` dropped after the first in a word, wraps
   * - 0x108 + 16i
     - ``LOST[i]``
     - RC
     - 0
     - [15:0] single records of lane ``i`` dropped, wraps
   * - 0x800 + 4(32j + b)
     - ``HIST[j][b]``
     - RW
     - not reset
     - [15:0] bin ``b`` of lane ``j``

RC counters are read-only and clear on any write. A write wins over an increment in the same cycle. A write to ``ID``
or ``WORD_COUNT`` has no effect and ends without ``pslverr``. ``EVENTS`` counts
the events that reach the coincidence matrix, so an event that is still in the coarse delay when its lane is disabled
is not counted. Counters and ``STATUS`` belong to the core domain and are reset by ``rst_n``.

Register writes
---------------

A write to ``CTRL``, ``LANE_EN``, ``FOV`` or ``LANE_CFG`` takes effect in one cycle of ``clk`` during the APB access,
before ``pready`` rises. An event whose processing spans that cycle may see either setting. Keep a lane free of rising
transitions for 16 words before and after a change that concerns it.

A disabled lane gives no events and no records, and its counters stop. An event that is still in the coarse delay when
its lane is disabled is discarded. When the lane is enabled again, the first word that it captures serves only as
sample history. Its first trimmed word that can give an event is the one that the second captured word completes, and
the sample before that word's sample 0 is a real sample. A level that is already high when the lane is enabled
therefore gives no event until it falls and rises again, and no word captured before the enable ever gives an event.
Change ``TRIM`` and ``DELAY`` only while the lane is disabled, so that no word is replayed or lost.

APB access
----------

``sardoal_cdp`` is an APB slave with wait states. An access starts when ``psel`` is high. The slave captures
``paddr``, ``pwrite`` and ``pwdata`` at that edge and holds them, then raises ``pready`` with ``penable`` high once the
core has served the access. With ``pclk`` at 50 MHz and ``clk`` at 136 MHz, counted from the setup phase to the cycle
with ``pready``, a register access takes at most 8 ``pclk`` cycles and a bin access at most 10, or 12 while the
histogram bins reference pairs. These bounds follow from the stages of the crossing and hold for every phase of ``pclk``
against ``clk``, also where a synchronizer's first stage takes a change one edge late:

- The request to the core rises at the edge that ends the setup phase, or later, once the acknowledge of the previous
  access reads low. It passes two ``clk`` synchronizer stages, and the core acknowledges a register access at the next
  ``clk`` edge, at most 3 ``clk`` cycles after the request rose. The acknowledge passes two ``pclk`` synchronizer
  stages, and ``pready`` rises at the next ``pclk`` edge.
- A bin access then spends at most 6 ``clk`` cycles more in the core, for the handoff to the histogram, its read slot,
  the read and the answer, and 2 more for each read slot that a histogram update takes first. Updates take at most three
  slots from one access while accepted reference pairs come every word or every second word, two while they come every
  third word, and one while they come less often.
- The request drops as ``pready`` rises, and the core drops the acknowledge at most 3 ``clk`` cycles later. The APB side
  reads it low two ``pclk`` edges after that and can raise the next request at the third. An access whose setup phase is
  the cycle right after the previous access's ``pready`` cycle therefore waits up to 2 cycles more, up to 1 after one
  idle cycle, and none after two.
- An access that is open while the APB domain is in reset is served only after the reset ends (`Resets`_), and the first
  request after that waits up to 2 cycles more, since no access is taken in the first cycle after the reset and the
  acknowledge's synchronizer leaves reset high.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Access, ``pclk`` 20 ns, ``clk`` 7.35 ns
     - Request rises at the end of the setup phase
     - Setup phase right after the previous ``pready`` cycle
   * - Register, or an address outside the map
     - 6
     - 8
   * - Bin, no read slot taken by updates
     - 8
     - 10
   * - Bin, one or two read slots taken by updates
     - 9
     - 11
   * - Bin, three read slots taken by updates
     - 10
     - 12

The address and data must stay stable from the setup phase to the end of the access, as APB requires.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - ``rst_n`` and ``presetn`` together
     - Everything returns to its reset value. The histogram bins keep their contents
   * - ``rst_n`` alone
     - The core domain resets: configuration, counters, buffers, queued records and the trigger. Records held in the
       block are lost. Valid outputs and ``trig_vec`` are low from the assertion on. The APB side keeps running. An
       access that is still open when the reset asserts ends normally, with the data from before the reset, if
       ``pready`` rises at the first rising edge of ``pclk`` after the assertion, and otherwise ends with ``pslverr``. A
       write in an access that ends with ``pslverr`` may or may not have taken effect before the reset cleared it. An
       access while the core is in reset ends with ``pslverr`` after at most four ``pclk`` cycles and has no effect
   * - ``presetn`` alone
     - The APB domain resets: ``pready`` and ``pslverr`` are low while it is in reset. The core keeps running with its
       configuration. A write that had reached the core before the reset takes effect, without a response. No access
       is accepted while the APB domain is in reset

The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and acts on APB requests only after
it has seen the request low once. The APB side learns of it up to four ``pclk`` cycles later. An access that starts at
one of the first three rising edges of ``pclk`` after ``rst_n`` rises ends with ``pslverr`` and has no effect if the APB
domain has been out of reset since before ``rst_n`` rose, and can otherwise. One that starts at the fourth can. A later
access is served normally.
The APB domain leaves reset at the second rising edge of ``pclk`` after ``presetn`` rises. An access that is in its
setup or access phase then is served normally, and ``pready`` stays low until it is.

Test mode
---------

With ``test_mode`` high, the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly, and every
clock gate is open. ``scan_en`` high selects shift. Chains 0 to 6 hold the ``clk`` domain's flip-flops and chain 7 those
of ``pclk``. Synchronizer stages are not scanned. In the ``shift`` and ``capture`` modes both clocks run at 40 ns.
``scan_in`` and ``scan_out`` have 10 ns of input and output delay against their chain's clock.
