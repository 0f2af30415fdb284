// Sardoal-CDP reference model and scoreboard

package cdp_model_pkg;

  // Lane count, 16 for the sixteen-lane derivative
`ifdef SARDOAL_CDP16
  localparam int LANES = 16;
`else
  localparam int LANES = 12;
`endif
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int BUFFERS = LANES / 2;
  localparam int FOV_WORDS = (PAIRS + 31) / 32;
  localparam int BINS = 32;
  localparam longint COARSE_MOD = 64'd1 << 21;
  localparam int RING = 32;
  localparam int ENVELOPE_B = 128;

  // error log shared by the bench, the sampler and the model
  int unsigned error_count = 0;
  string first_error = "";

  // Class methods stay out of line, where the simulator would copy a package function into every caller.
  class error_log;
    static function void add(string text);
      if (error_count == 0)
        first_error = text;
      error_count++;
      $display("ERROR %0t %s", $time, text);
    endfunction
  endclass

  function automatic void report_error(string text);
    error_log::add(text);
  endfunction

  function automatic int pair_index(int i, int j);
    int lo;
    int hi;
    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    return LANES * lo - lo * (lo + 1) / 2 + (hi - lo - 1);
  endfunction

  // Sampler schedule

  // Pulses of one lane in absolute sample indices of the sampler, start inclusive, stop exclusive. Each lane's
  // queues sit in an object of their own, because queues inside an unpacked array lose entries in the simulator.
  class pulse_list;
    longint start[$];
    longint stop[$];
  endclass

  pulse_list pulses[LANES];

  // Trigger bits owed to one lane: aligned word, and the word that held the edge plus the coarse delay
  class trigger_list;
    longint aligned[$];
    longint capture[$];
  endclass
  longint sampler_last_word = -1;

  function automatic pulse_list lane_pulses(int lane);
    if (pulses[lane] == null)
      pulses[lane] = new();
    return pulses[lane];
  endfunction
  real sampler_origin_ns = 0.0;
  real sampler_sample_ns = 7.35 / 16.0;

  class sampler_schedule;
  static function void add(int lane, longint start, int width);
    pulse_list list;
    int        pos;
    if (start < 16 * (sampler_last_word + 1))
      report_error($sformatf("sampler: pulse on lane %0d at sample %0d lies in a word already sent", lane, start));
    list = lane_pulses(lane);
    pos = list.start.size();
    while (pos > 0 && list.start[pos - 1] > start)
      pos--;
    list.start.insert(pos, start);
    list.stop.insert(pos, start + width);
  endfunction
  endclass

  function automatic void sampler_add(int lane, longint start, int width);
    sampler_schedule::add(lane, start, width);
  endfunction

  // Convert a rise time and width in ns to the first and last samples that see the pulse high.
  function automatic void sampler_add_ns(int lane, real rise_ns, real width_ns);
    longint first;
    longint stop;
    real position;
    position = (rise_ns - sampler_origin_ns) / sampler_sample_ns;
    first = longint'($ceil(position));
    stop = longint'($ceil((rise_ns + width_ns - sampler_origin_ns) / sampler_sample_ns));
    if (stop > first)
      sampler_add(lane, first, int'(stop - first));
  endfunction

  function automatic logic [15:0] sampler_word(int lane, longint word);
    pulse_list   list;
    logic [15:0] bits;
    longint      first;
    longint      sample;
    list = lane_pulses(lane);
    first = 16 * word;
    bits = '0;
    while (list.stop.size() > 0 && list.stop[0] <= first) begin
      void'(list.start.pop_front());
      void'(list.stop.pop_front());
    end
    for (int p = 0; p < list.start.size() && list.start[p] < first + 16; p++) begin
      for (int k = 0; k < 16; k++) begin
        sample = first + k;
        if (sample >= list.start[p] && sample < list.stop[p])
          bits[k] = 1'b1;
      end
    end
    return bits;
  endfunction

  // Records

  typedef struct {
    int     lane;
    int     cls;
    longint word;
    int     fine;
    bit     optional;
    int     group;
  } single_t;

  typedef struct {
    int     lane_a;
    int     lane_b;
    longint word_a;
    int     fine_a;
    longint word_b;
    int     fine_b;
    bit     mult;
  } pair_t;

  // A frame decided while every earlier frame had left the port or was known to be dropped finds the frame queue
  // empty, and the queue always has room for one full frame. Any other frame may find the queue full.
  class frame_c;
    longint word;
    bit     must_keep;
    pair_t  pairs[$];
  endclass

  typedef struct {
    longint frame;
    bit     same_word;
    bit     alone;
    int     lane;
    int     bin;
  } hist_offer_t;

  function automatic longint single_time(single_t s);
    return 16 * s.word + s.fine;
  endfunction

  function automatic string pair_text(pair_t p);
    return $sformatf("(%0d@%0d.%0d, %0d@%0d.%0d%s)", p.lane_a, p.word_a, p.fine_a, p.lane_b, p.word_b, p.fine_b,
                     p.mult ? " mult" : "");
  endfunction

  function automatic bit same_pair(pair_t p, pair_t q);
    return p.lane_a == q.lane_a && p.lane_b == q.lane_b && p.fine_a == q.fine_a && p.fine_b == q.fine_b &&
           (p.word_a & (COARSE_MOD - 1)) == (q.word_a & (COARSE_MOD - 1)) &&
           (p.word_b & (COARSE_MOD - 1)) == (q.word_b & (COARSE_MOD - 1));
  endfunction

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_LANE_EN = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_FOV0 = 12'h010;
  localparam bit [11:0] REG_PAIR_DROPS = 12'h020;
  localparam bit [11:0] REG_HIST_MISSED = 12'h024;
  localparam bit [11:0] REG_WORD_COUNT = 12'h028;
  localparam bit [11:0] REG_LANE_CFG = 12'h040;
  localparam bit [11:0] REG_EVENTS = 12'h100;
  localparam bit [11:0] REG_EXTRA = 12'h104;
  localparam bit [11:0] REG_LOST = 12'h108;
  localparam bit [11:0] REG_HIST = 12'h800;
  localparam bit [31:0] ID_VALUE = {16'h5CDC, 8'h01, 8'(LANES)};

  function automatic bit [11:0] hist_address(int lane, int bin);
    return REG_HIST + 12'(4 * (32 * lane + bin));
  endfunction

  // Word clock state of the bench: rising edges so far, the edge that captures word 0, and whether words count
  longint edge_count = -1;
  longint k0 = 1000000;
  bit     core_live = 1'b0;

  // Read outcome kinds
  typedef enum int {READ_EXACT, READ_RANGE, READ_ANY, READ_WORD_COUNT} read_kind_t;

  class cdp_model;

    // configuration
    bit             mode;
    bit             hist_en;
    int             window;
    int             ref_lane;
    bit [LANES-1:0] lane_en;
    int             trim[LANES];
    int             delay[LANES];
    bit [PAIRS-1:0] fov;
    bit [2:0]       status;

    // counters, kept unmasked and compared modulo 2^16
    int events[LANES];
    int extra[LANES];
    int lost[LANES];
    int pair_drops;

    // histogram, as a range of allowed values where the offer cycle of a pair is free
    int          hist_lo[LANES][BINS];
    int          hist_hi[LANES][BINS];
    bit          hist_known[LANES][BINS];
    int          missed_lo;
    int          missed_hi;
    hist_offer_t hist_pending[$];
    int          hist_offered;
    int          hist_slack;
    int          hist_slack_found;
    bit          hist_ledger_valid;
    int          queue_load;
    int          queue_load_prev;

    // lane front ends
    bit [15:0] prev_raw[LANES];
    bit        prev_last[LANES];
    bit [15:0] pin_word[LANES];
    bit        optional_lane[LANES];
    int        optional_group[LANES];

    // aligned event store and trigger bits
    longint         ring_tag[RING];
    bit [LANES-1:0] ring_valid[RING];
    int             ring_fine[RING][LANES];
    bit             ring_opt[RING][LANES];
    bit             ring_late[RING][LANES];
    int             ring_group[RING][LANES];
    longint         trig_tag[RING];
    bit [LANES-1:0] trig_bits[RING];
    longint         last_word;
    longint         last_expected;
    trigger_list    trig_list[LANES];

    // expected streams
    single_t exp_single[$];
    frame_c  exp_frame[$];

    // event envelope: backlog of counted events over one a word, and its peak
    int     envelope_backlog;
    int     envelope_peak;

    // scoreboard state
    bit     allow_single_drop;
    bit     allow_frame_drop;
    bit     buffer_pending_lost[BUFFERS];
    bit     group_skipped[int];
    frame_c open_frame;
    int     open_number;
    int     frame_count;
    int     frames_dropped_pending;
    bit     kept_word[longint];
    int     singles_expected;
    int     singles_delivered;
    int     singles_dropped;
    int     pairs_expected;
    int     pairs_delivered;
    int     pairs_dropped;
    int     frames_expected;
    int     frames_dropped;
    int     trig_expected_count;

    function new();
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < LANES; j++)
          pair_lut[i][j] = (i == j) ? 0 : pair_index(i, j);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          hist_known[lane][bin] = 1'b0;
          hist_lo[lane][bin] = 0;
          hist_hi[lane][bin] = 0;
        end
      end
      missed_lo = 0;
      missed_hi = 0;
      hist_offered = 0;
      hist_slack = 0;
      hist_slack_found = 0;
      hist_ledger_valid = 1'b1;
      allow_single_drop = 1'b0;
      allow_frame_drop = 1'b1;
      singles_expected = 0;
      singles_delivered = 0;
      singles_dropped = 0;
      pairs_expected = 0;
      pairs_delivered = 0;
      pairs_dropped = 0;
      frames_expected = 0;
      frames_dropped = 0;
      trig_expected_count = 0;
      core_reset();
    endfunction

    // Reset of the core domain: everything but the histogram bins.
    function void core_reset();
      hist_resolve();
      if (missed_lo != missed_hi)
        hist_ledger_valid = 1'b0;
      mode = 1'b0;
      hist_en = 1'b0;
      window = 4;
      ref_lane = 0;
      lane_en = '0;
      fov = '1;
      status = '0;
      pair_drops = 0;
      missed_lo = 0;
      missed_hi = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        trim[lane] = 0;
        delay[lane] = 0;
        events[lane] = 0;
        extra[lane] = 0;
        lost[lane] = 0;
        prev_raw[lane] = '0;
        prev_last[lane] = 1'b0;
        pin_word[lane] = '0;
        optional_lane[lane] = 1'b0;
        optional_group[lane] = 0;
        trig_list[lane] = new();
      end
      for (int s = 0; s < RING; s++) begin
        ring_tag[s] = -1000;
        trig_tag[s] = -1000;
        trig_bits[s] = '0;
        ring_valid[s] = '0;
      end
      last_word = -1;
      last_expected = -1000;
      queue_load = 0;
      queue_load_prev = 0;
      envelope_backlog = 0;
      envelope_peak = 0;
      exp_single.delete();
      exp_frame.delete();
      for (int b = 0; b < BUFFERS; b++)
        buffer_pending_lost[b] = 1'b0;
      open_frame = null;
      open_number = 0;
      frame_count = 0;
      frames_dropped_pending = 0;
    endfunction

    // Aligned event store

    function int slot(longint word);
      return int'(word) & (RING - 1);
    endfunction

    function void claim(longint word);
      int s;
      s = slot(word);
      if (ring_tag[s] != word) begin
        ring_tag[s] = word;
        ring_valid[s] = '0;
      end
    endfunction

    // Events of words a - 2 to a + 2, gathered once a decision
    bit  near_valid[5][LANES];
    int  near_fine[5][LANES];
    int  near_count[5][LANES];
    int  pair_lut[LANES][LANES];

    function bit near_partner(int x, int i, int y, int j);
      int gap;
      if (i == j || window == 0 || !near_valid[x][i] || !near_valid[y][j])
        return 1'b0;
      gap = (16 * x + near_fine[x][i]) - (16 * y + near_fine[y][j]);
      if (gap < 0)
        gap = -gap;
      return gap < window && fov[pair_lut[i][j]];
    endfunction

    function void gather(longint a);
      int s;
      bit present;
      for (int x = 0; x < 5; x++) begin
        s = slot(a - 2 + x);
        present = ring_tag[s] == a - 2 + x;
        for (int lane = 0; lane < LANES; lane++) begin
          near_valid[x][lane] = present && ring_valid[s][lane];
          near_fine[x][lane] = ring_fine[s][lane];
          near_count[x][lane] = 0;
        end
      end
      for (int x = 1; x < 4; x++)
        for (int i = 0; i < LANES; i++)
          if (near_valid[x][i])
            for (int y = x - 1; y <= x + 1; y++)
              for (int j = 0; j < LANES; j++)
                if (near_partner(x, i, y, j))
                  near_count[x][i]++;
    endfunction

    // Lane front ends: trim, edge detection and coarse delay for the word captured as word w.
    function void step(longint w, logic [16*LANES-1:0] word);
      bit [15:0] raw;
      bit [31:0] both;
      bit        earlier;
      bit        sample;
      int        first;
      int        count;
      longint    aligned;
      int        s;
      last_word = w;
      for (int lane = 0; lane < LANES; lane++) begin
        pin_word[lane] = 16'(word[16*lane +: 16]);
        raw = lane_en[lane] ? pin_word[lane] : 16'h0;
        if ($isunknown(word[16*lane +: 16]) && lane_en[lane])
          report_error($sformatf("model: unknown sample word on lane %0d", lane));
        both = {raw, prev_raw[lane]};
        earlier = prev_last[lane];
        first = -1;
        count = 0;
        for (int k = 0; k < 16; k++) begin
          sample = both[16 + k - trim[lane]];
          if (sample && !earlier) begin
            if (first < 0)
              first = k;
            count++;
          end
          earlier = sample;
        end
        prev_last[lane] = both[31 - trim[lane]];
        prev_raw[lane] = raw;
        if (first >= 0 && lane_en[lane]) begin
          extra[lane] += count - 1;
          aligned = w + delay[lane];
          claim(aligned);
          s = slot(aligned);
          ring_valid[s][lane] = 1'b1;
          ring_fine[s][lane] = first;
          ring_opt[s][lane] = optional_lane[lane];
          ring_late[s][lane] = first < trim[lane];
          ring_group[s][lane] = optional_group[lane];
        end
      end
      decide(w - 2);
    endfunction

    // Decision for aligned word a, once words up to a + 2 are known.
    function void decide(longint a);
      int      s;
      int      n;
      int      cls;
      int      partner_n;
      bit [LANES-1:0] bits;
      single_t word_singles[$];
      single_t rec;
      frame_c  frame;
      pair_t   pair;
      bit      mult;
      int      pos;
      int      low;
      int      high;
      int      ref_fine;
      longint  ref_time;
      longint  other_time;
      hist_offer_t offer;
      bit          quiet;
      int          offers;

      bits = '0;
      s = slot(a);
      trig_tag[s] = a;
      trig_bits[s] = '0;
      envelope_step(a);
      quiet = queue_load == 0 && queue_load_prev == 0;
      offers = 0;
      if (ring_tag[s] != a || ring_valid[s] == '0) begin
        queue_step(0);
        return;
      end
      gather(a);
      frame = new();
      frame.word = a;
      for (int i = 0; i < LANES; i++) begin
        if (!near_valid[2][i])
          continue;
        n = near_count[2][i];
        if (n == 0)
          cls = 0;
        else if (n >= 2)
          cls = 2;
        else begin
          cls = 1;
          for (int y = 1; y <= 3; y++)
            for (int j = 0; j < LANES; j++)
              if (near_partner(2, i, y, j) && near_count[y][j] >= 2)
                cls = 2;
        end
        if (mode ? (n >= 1) : (cls == 1)) begin
          bits[i] = 1'b1;
          trig_list[i].aligned.push_back(a);
          trig_list[i].capture.push_back(a - longint'(ring_late[s][i]));
        end
        if (ring_opt[s][i] && n > 0)
          report_error($sformatf("model: optional event of lane %0d in word %0d has partners", i, a));
        if (!ring_opt[s][i])
          events[i]++;
        rec.lane = i;
        rec.cls = cls;
        rec.word = a;
        rec.fine = near_fine[2][i];
        rec.optional = ring_opt[s][i];
        rec.group = ring_group[s][i];
        pos = word_singles.size();
        while (pos > 0 && word_singles[pos - 1].fine > rec.fine)
          pos--;
        word_singles.insert(pos, rec);

        // pairs whose earlier event lies in word a
        for (int y = 2; y <= 3; y++) begin
          for (int j = 0; j < LANES; j++) begin
            if (y == 2 && j <= i)
              continue;
            if (!near_partner(2, i, y, j))
              continue;
            mult = (n >= 2) || (near_count[y][j] >= 2);
            if (mult && !mode)
              continue;
            low = (i < j) ? i : j;
            high = (i < j) ? j : i;
            pair.lane_a = low;
            pair.lane_b = high;
            pair.word_a = (i < j) ? a : a - 2 + y;
            pair.fine_a = (i < j) ? near_fine[2][i] : near_fine[y][j];
            pair.word_b = (i < j) ? a - 2 + y : a;
            pair.fine_b = (i < j) ? near_fine[y][j] : near_fine[2][i];
            pair.mult = mult;
            frame.pairs.push_back(pair);
            if (hist_en && !mult && (i == ref_lane || j == ref_lane)) begin
              if (i == ref_lane) begin
                ref_time = 16 * 2 + near_fine[2][i];
                other_time = 16 * y + near_fine[y][j];
                offer.lane = j;
              end
              else begin
                ref_time = 16 * y + near_fine[y][j];
                other_time = 16 * 2 + near_fine[2][i];
                offer.lane = i;
              end
              offer.frame = a;
              offer.same_word = (y == 2);
              offer.alone = quiet;
              offer.bin = int'(other_time - ref_time) + 16;
              hist_offer(offer);
              offers++;
            end
          end
        end
      end
      foreach (word_singles[k]) begin
        exp_single.push_back(word_singles[k]);
        singles_expected++;
      end
      if (word_singles.size() > 0)
        last_expected = a;
      // a pair shares its frame with others, so its place and cycle in the stream are free
      if (frame.pairs.size() > 1)
        for (int k = hist_pending.size() - offers; k < hist_pending.size(); k++)
          hist_pending[k].alone = 1'b0;
      queue_step(frame.pairs.size());
      if (frame.pairs.size() > 0) begin
        frame.must_keep = exp_frame.size() == 0 && open_frame == null;
        exp_frame.push_back(frame);
        frames_expected++;
        pairs_expected += frame.pairs.size();
      end
      trig_bits[s] = bits;
      if (a >= 0)
        trig_expected_count += $countones(bits);
    endfunction

    // Track the pairs that the frame queue could still hold, with one sent a cycle at the least.
    function void queue_step(int pairs);
      queue_load_prev = queue_load;
      queue_load += pairs - 1;
      if (queue_load < 0)
        queue_load = 0;
    endfunction

    // Count the events of word a, one more for each buffer whose two lanes both fire, against one a word.
    function void envelope_step(longint a);
      int             s;
      int             counted;
      bit [LANES-1:0] valid;
      s = slot(a);
      valid = (ring_tag[s] == a) ? ring_valid[s] : '0;
      counted = $countones(valid);
      for (int b = 0; b < BUFFERS; b++)
        if (valid[2 * b] && valid[2 * b + 1])
          counted++;
      envelope_backlog += counted - 1;
      if (envelope_backlog < 0)
        envelope_backlog = 0;
      if (envelope_backlog > envelope_peak)
        envelope_peak = envelope_backlog;
    endfunction

    function bit [LANES-1:0] trig_for(longint a);
      int s;
      s = slot(a);
      if (a < 0 || trig_tag[s] != a)
        return '0;
      return trig_bits[s];
    endfunction

    // Configuration changes, applied at quiet times

    function void set_lane_en(bit [LANES-1:0] value);
      int s;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_en[lane] && !value[lane]) begin
          // discard undecided events still in the coarse delay
          for (longint a = last_word - 1; a <= last_word + 8; a++) begin
            s = slot(a);
            if (ring_tag[s] == a && !ring_opt[s][lane])
              ring_valid[s][lane] = 1'b0;
          end
          prev_raw[lane] = '0;
          prev_last[lane] = 1'b0;
        end
        // take the word on the pins as history, so a level already high gives no edge
        if (!lane_en[lane] && value[lane]) begin
          prev_raw[lane] = pin_word[lane];
          prev_last[lane] = pin_word[lane][15 - trim[lane]];
        end
      end
      lane_en = value;
    endfunction

    function void set_optional(int lane, bit on, int group);
      optional_lane[lane] = on;
      optional_group[lane] = group;
    endfunction

    // Histogram

    function void hist_add(int lane, int bin, int lo_step, int hi_step);
      if (!hist_known[lane][bin]) begin
        if (hi_step != lo_step)
          hist_ledger_valid = 1'b0;
        return;
      end
      hist_lo[lane][bin] += lo_step;
      hist_hi[lane][bin] += hi_step;
      if (hist_lo[lane][bin] > 65535)
        hist_lo[lane][bin] = 65535;
      if (hist_hi[lane][bin] > 65535) begin
        hist_hi[lane][bin] = 65535;
        if (hi_step != lo_step)
          hist_ledger_valid = 1'b0;
      end
    endfunction

    function void hist_offer(hist_offer_t offer);
      if (hist_pending.size() > 0 && offer.frame > hist_pending[hist_pending.size() - 1].frame + 2)
        hist_resolve();
      hist_pending.push_back(offer);
      hist_offered++;
    endfunction

    // Offers closer than three frames form a cluster. Only the first offer of a cluster is known to be binned, and
    // only when it is alone in its frame and the frame queue was empty, because the cycle in which each pair reaches
    // the histogram, and which of two pairs of one cycle comes first, are free. Every other offer is binned or
    // missed, and the ledger checks that bins and HIST_MISSED add up to the offers.
    function void hist_resolve();
      bit sure;
      foreach (hist_pending[k]) begin
        sure = k == 0 && hist_pending[k].alone && (hist_pending.size() == 1 || hist_pending[k].same_word);
        if (sure)
          hist_add(hist_pending[k].lane, hist_pending[k].bin, 1, 1);
        else begin
          hist_add(hist_pending[k].lane, hist_pending[k].bin, 0, 1);
          missed_hi++;
          hist_slack++;
        end
      end
      hist_pending.delete();
    endfunction

    // Once every bin and HIST_MISSED have been read, the counts found above the lower bounds must equal the
    // offers whose outcome was free.
    function void hist_balance();
      hist_resolve();
      for (int lane = 0; lane < LANES; lane++)
        for (int bin = 0; bin < BINS; bin++)
          if (hist_known[lane][bin] && hist_lo[lane][bin] != hist_hi[lane][bin])
            report_error($sformatf("bench: histogram balance with bin %0d of lane %0d unread", bin, lane));
      if (missed_lo != missed_hi)
        report_error("bench: histogram balance with HIST_MISSED unread");
      if (hist_ledger_valid && hist_slack_found != hist_slack)
        report_error($sformatf("histogram: %0d pairs found in the bins and HIST_MISSED, %0d offered", hist_slack_found,
                               hist_slack));
      hist_slack = 0;
      hist_slack_found = 0;
      hist_ledger_valid = 1'b1;
    endfunction

    // Registers

    function bit lane_cfg_address(bit [11:0] addr);
      return addr >= REG_LANE_CFG && addr < REG_LANE_CFG + 12'(4 * LANES);
    endfunction

    function bit fov_address(bit [11:0] addr);
      return addr >= REG_FOV0 && addr < REG_FOV0 + 12'(4 * FOV_WORDS);
    endfunction

    function bit mapped(bit [11:0] address);
      bit [11:0] addr;
      addr = {address[11:2], 2'b00};
      if (addr < REG_FOV0 || fov_address(addr) || (addr >= REG_PAIR_DROPS && addr <= REG_WORD_COUNT))
        return 1'b1;
      if (lane_cfg_address(addr))
        return 1'b1;
      if (addr >= REG_EVENTS && addr < REG_EVENTS + 12'(16 * LANES))
        return addr[3:2] != 2'b11;
      return addr >= REG_HIST && int'(addr) < int'(REG_HIST) + 4 * BINS * LANES;
    endfunction

    function bit [31:0] fov_word(int n);
      bit [31:0] value;
      value = '0;
      for (int b = 0; b < 32; b++)
        if (32 * n + b < PAIRS)
          value[b] = fov[32 * n + b];
      return value;
    endfunction

    // Write as served by the core; returns the expected pslverr.
    function bit write(bit [11:0] address, bit [31:0] data);
      bit [11:0] addr;
      int        lane;
      int        index;
      addr = {address[11:2], 2'b00};
      if (!mapped(addr))
        return 1'b1;
      if (addr == REG_CTRL) begin
        mode = data[0];
        hist_en = data[1];
        window = int'(data[7:4]);
        ref_lane = int'(data[11:8]);
      end
      else if (addr == REG_LANE_EN)
        set_lane_en(data[LANES-1:0]);
      else if (addr == REG_STATUS)
        status &= ~data[2:0];
      else if (fov_address(addr)) begin
        index = (addr - REG_FOV0) / 4;
        for (int b = 0; b < 32; b++)
          if (32 * index + b < PAIRS)
            fov[32 * index + b] = data[b];
      end
      else if (addr == REG_PAIR_DROPS)
        pair_drops = 0;
      else if (addr == REG_HIST_MISSED) begin
        hist_resolve();
        if (missed_lo != missed_hi)
          hist_ledger_valid = 1'b0;
        missed_lo = 0;
        missed_hi = 0;
      end
      else if (lane_cfg_address(addr)) begin
        lane = (addr - REG_LANE_CFG) / 4;
        if (lane_en[lane])
          return 1'b1;
        trim[lane] = int'(data[3:0]);
        delay[lane] = int'(data[6:4]);
      end
      else if (addr >= 12'h100 && addr < REG_HIST) begin
        lane = (addr - 12'h100) / 16;
        case (addr[3:2])
          2'b00: events[lane] = 0;
          2'b01: extra[lane] = 0;
          default: lost[lane] = 0;
        endcase
      end
      else if (addr >= REG_HIST) begin
        index = (addr - REG_HIST) / 4;
        hist_resolve();
        if (hist_lo[index / 32][index % 32] != hist_hi[index / 32][index % 32])
          hist_ledger_valid = 1'b0;
        hist_known[index / 32][index % 32] = 1'b1;
        hist_lo[index / 32][index % 32] = int'(data[15:0]);
        hist_hi[index / 32][index % 32] = int'(data[15:0]);
      end
      return 1'b0;
    endfunction

    // Expected read: value, or a range for histogram contents and HIST_MISSED.
    function read_kind_t read(bit [11:0] address, output bit [31:0] value, output bit [31:0] high, output bit error);
      bit [11:0] addr;
      int        lane;
      int        index;
      addr = {address[11:2], 2'b00};
      value = '0;
      high = '0;
      error = !mapped(addr);
      if (error)
        return READ_EXACT;
      if (addr == REG_ID)
        value = ID_VALUE;
      else if (addr == REG_CTRL)
        value = {20'h0, 4'(ref_lane), 4'(window), 2'b00, hist_en, mode};
      else if (addr == REG_LANE_EN)
        value = 32'(lane_en);
      else if (addr == REG_STATUS)
        value = 32'(status);
      else if (fov_address(addr))
        value = fov_word((addr - REG_FOV0) / 4);
      else if (addr == REG_PAIR_DROPS)
        value = 32'(pair_drops & 16'hFFFF);
      else if (addr == REG_HIST_MISSED) begin
        hist_resolve();
        value = 32'(missed_lo & 16'hFFFF);
        high = 32'(missed_hi & 16'hFFFF);
        return (missed_lo == missed_hi) ? READ_EXACT : READ_RANGE;
      end
      else if (addr == REG_WORD_COUNT)
        return READ_WORD_COUNT;
      else if (lane_cfg_address(addr)) begin
        lane = (addr - REG_LANE_CFG) / 4;
        value = {25'h0, 3'(delay[lane]), 4'(trim[lane])};
      end
      else if (addr >= 12'h100 && addr < REG_HIST) begin
        lane = (addr - 12'h100) / 16;
        case (addr[3:2])
          2'b00: value = 32'(events[lane] & 16'hFFFF);
          2'b01: value = 32'(extra[lane] & 16'hFFFF);
          default: value = 32'(lost[lane] & 16'hFFFF);
        endcase
      end
      else begin
        index = (addr - REG_HIST) / 4;
        hist_resolve();
        if (!hist_known[index / 32][index % 32])
          return READ_ANY;
        value = 32'(hist_lo[index / 32][index % 32]);
        high = 32'(hist_hi[index / 32][index % 32]);
        return (value == high) ? READ_EXACT : READ_RANGE;
      end
      return READ_EXACT;
    endfunction

    // Narrow a range once the block's value has been read and accepted.
    function void settle(bit [11:0] address, bit [31:0] data);
      bit [11:0] addr;
      int        index;
      addr = {address[11:2], 2'b00};
      if (addr == REG_HIST_MISSED) begin
        hist_slack_found += int'(data[15:0]) - missed_lo;
        missed_lo = int'(data[15:0]);
        missed_hi = int'(data[15:0]);
      end
      else if (addr >= REG_HIST) begin
        index = (addr - REG_HIST) / 4;
        hist_slack_found += int'(data[15:0]) - hist_lo[index / 32][index % 32];
        hist_known[index / 32][index % 32] = 1'b1;
        hist_lo[index / 32][index % 32] = int'(data[15:0]);
        hist_hi[index / 32][index % 32] = int'(data[15:0]);
      end
    endfunction

    // Record a histogram bin whose contents were unknown, once read.
    function void learn_bin(bit [11:0] address, bit [15:0] data);
      int index;
      index = (address - REG_HIST) / 4;
      if (!hist_known[index / 32][index % 32]) begin
        hist_known[index / 32][index % 32] = 1'b1;
        hist_lo[index / 32][index % 32] = int'(data);
        hist_hi[index / 32][index % 32] = int'(data);
      end
    endfunction

    // Compare a read with the model; WORD_COUNT must lie within the access, counted from word 0 at edge k0.
    function void check_read(bit [11:0] addr, bit [31:0] data, bit err, longint first_edge, longint last_edge);
      bit         expected_err;
      bit [31:0]  expected;
      bit [31:0]  high;
      longint     low_count;
      longint     high_count;
      longint     value;
      longint     offset;
      read_kind_t kind;
      kind = read(addr, expected, high, expected_err);
      if (err !== expected_err) begin
        report_error($sformatf("APB read %03h: pslverr %b, expected %b", addr, err, expected_err));
        return;
      end
      if (expected_err) begin
        if (data !== 32'h0)
          report_error($sformatf("APB read of unmapped %03h returned %08h", addr, data));
        return;
      end
      case (kind)
        READ_EXACT:
          if (data !== expected)
            report_error($sformatf("APB read %03h: %08h, expected %08h", addr, data, expected));
        READ_RANGE: begin
          if (data < expected || data > high)
            report_error($sformatf("APB read %03h: %08h, expected %08h to %08h", addr, data, expected, high));
          settle(addr, data);
        end
        READ_ANY:
          learn_bin(addr, data[15:0]);
        default: begin
          // the count of the decision stage is edge - k0 - 5 at some edge of the access
          if (data[31:21] != 0)
            report_error($sformatf("WORD_COUNT %08h has bits above 20", data));
          if (core_live && first_edge - k0 > 16) begin
            low_count = first_edge - k0 - 8;
            high_count = last_edge - k0 - 2;
            value = longint'(data[20:0]);
            // Keep the offset in a variable, because the simulator folds '(x & mask) > y' into 'x & (mask > y)'.
            offset = (value - low_count) & (COARSE_MOD - 1);
            if (offset > high_count - low_count)
              report_error($sformatf("WORD_COUNT %0d outside %0d to %0d", value, low_count & (COARSE_MOD - 1),
                                     high_count & (COARSE_MOD - 1)));
          end
        end
      endcase
    endfunction

    // Single record scoreboard

    function void drop_single(single_t s);
      if (s.optional) begin
        group_skipped[s.group] = 1'b1;
        return;
      end
      if (!allow_single_drop)
        report_error($sformatf("single record lane %0d time %0d (word %0d fine %0d) missing or out of order",
                               s.lane, single_time(s), s.word, s.fine));
      lost[s.lane]++;
      status[1] = 1'b1;
      buffer_pending_lost[s.lane / 2] = 1'b1;
      singles_dropped++;
    endfunction

    function void accept_single(bit [31:0] data);
      int      lane;
      bit      lost_bit;
      int      cls;
      longint  coarse;
      int      fine;
      int      match;
      longint  t;
      single_t found;
      single_t kept[$];
      single_t item;
      bit      equal_same_buffer;

      lane = int'(data[31:28]);
      lost_bit = data[27];
      cls = int'(data[26:25]);
      coarse = longint'(data[24:4]);
      fine = int'(data[3:0]);
      match = -1;
      foreach (exp_single[k]) begin
        if (exp_single[k].lane == lane && (exp_single[k].word & (COARSE_MOD - 1)) == coarse &&
            exp_single[k].fine == fine) begin
          match = k;
          break;
        end
      end
      if (match < 0) begin
        report_error($sformatf("unexpected single record %08h: lane %0d coarse %0d fine %0d class %0d", data, lane,
                               coarse, fine, cls));
        return;
      end
      found = exp_single[match];
      t = single_time(found);

      // records before it in time are lost, those at the same time may still come
      for (int k = 0; k <= match; k++) begin
        item = exp_single.pop_front();
        if (k == match)
          continue;
        if (single_time(item) < t)
          drop_single(item);
        else
          kept.push_back(item);
      end
      for (int k = kept.size() - 1; k >= 0; k--)
        exp_single.push_front(kept[k]);

      if (found.optional && group_skipped.exists(found.group))
        report_error($sformatf("single record of lane %0d word %0d after an earlier one of its group was left out",
                               lane, found.word));
      if (cls != found.cls)
        report_error($sformatf("single record lane %0d word %0d fine %0d: class %0d, expected %0d", lane, found.word,
                               fine, cls, found.cls));
      if (lost_bit != buffer_pending_lost[lane / 2]) begin
        equal_same_buffer = 1'b0;
        foreach (exp_single[k])
          if (exp_single[k].lane / 2 == lane / 2 && single_time(exp_single[k]) == t)
            equal_same_buffer = 1'b1;
        if (!(lost_bit && allow_single_drop && equal_same_buffer))
          report_error($sformatf("single record lane %0d word %0d fine %0d: LOST %0d, expected %0d", lane,
                                 found.word, fine, lost_bit, buffer_pending_lost[lane / 2]));
      end
      buffer_pending_lost[lane / 2] = 1'b0;
      if (found.optional)
        events[lane]++;
      singles_delivered++;
    endfunction

    // Coincidence record scoreboard

    function void drop_frame(frame_c frame);
      if (!allow_frame_drop)
        report_error($sformatf("frame of word %0d (%0d pairs) dropped or out of order inside the envelope",
                               frame.word, frame.pairs.size()));
      else if (frame.must_keep)
        report_error($sformatf("frame of word %0d (%0d pairs), decided at an empty queue, missing or out of order",
                               frame.word, frame.pairs.size()));
      pair_drops++;
      status[2] = 1'b1;
      frames_dropped_pending++;
      frames_dropped++;
      pairs_dropped += frame.pairs.size();
    endfunction

    function void check_write(bit [11:0] addr, bit [31:0] data, bit err);
      bit expected;
      expected = write(addr, data);
      if (err !== expected)
        report_error($sformatf("APB write %03h = %08h: pslverr %b, expected %b", addr, data, err, expected));
    endfunction

    function void accept_coinc(bit [63:0] data);
      pair_t  pair;
      bit     lost_bit;
      int     number;
      int     frame_index;
      int     pair_index_found;
      frame_c frame;

      pair.lane_a = int'(data[63:60]);
      pair.lane_b = int'(data[59:56]);
      pair.word_a = longint'(data[55:35]);
      pair.fine_a = int'(data[34:31]);
      pair.word_b = longint'(data[30:10]);
      pair.fine_b = int'(data[9:6]);
      pair.mult = data[5];
      lost_bit = data[4];
      number = int'(data[3:0]);
      pairs_delivered++;

      if (open_frame != null) begin
        pair_index_found = -1;
        foreach (open_frame.pairs[k])
          if (same_pair(open_frame.pairs[k], pair)) begin
            pair_index_found = k;
            break;
          end
        if (pair_index_found < 0) begin
          report_error($sformatf("coincidence record %016h %s is not in the open frame of word %0d (%0d pairs left)",
                                 data, pair_text(pair), open_frame.word, open_frame.pairs.size()));
          return;
        end
        if (number != open_number || lost_bit)
          report_error($sformatf("coincidence record %s: FRAME %0d LOST %0d, expected FRAME %0d LOST 0",
                                 pair_text(pair), number, lost_bit, open_number));
        if (open_frame.pairs[pair_index_found].mult != pair.mult)
          report_error($sformatf("coincidence record %s: MULT %0d, expected %0d", pair_text(pair), pair.mult,
                                 open_frame.pairs[pair_index_found].mult));
        open_frame.pairs.delete(pair_index_found);
        if (open_frame.pairs.size() == 0)
          open_frame = null;
        return;
      end

      // first record of a frame
      frame_index = -1;
      pair_index_found = -1;
      foreach (exp_frame[f]) begin
        foreach (exp_frame[f].pairs[k])
          if (same_pair(exp_frame[f].pairs[k], pair)) begin
            frame_index = f;
            pair_index_found = k;
            break;
          end
        if (frame_index >= 0)
          break;
      end
      if (frame_index < 0) begin
        report_error($sformatf("unexpected coincidence record %016h %s", data, pair_text(pair)));
        return;
      end
      for (int f = 0; f < frame_index; f++)
        drop_frame(exp_frame.pop_front());
      frame = exp_frame.pop_front();
      if (number != frame_count % 16)
        report_error($sformatf("frame of word %0d: FRAME %0d, expected %0d", frame.word, number, frame_count % 16));
      if (lost_bit != (frames_dropped_pending > 0))
        report_error($sformatf("frame of word %0d: LOST %0d, expected %0d", frame.word, lost_bit,
                               frames_dropped_pending > 0));
      if (frame.pairs[pair_index_found].mult != pair.mult)
        report_error($sformatf("coincidence record %s: MULT %0d, expected %0d", pair_text(pair), pair.mult,
                               frame.pairs[pair_index_found].mult));
      open_number = frame_count % 16;
      frame_count++;
      frames_dropped_pending = 0;
      kept_word[frame.word] = 1'b1;
      frame.pairs.delete(pair_index_found);
      if (frame.pairs.size() > 0)
        open_frame = frame;
    endfunction

    // Everything still expected after the ports have drained is lost.
    function void flush();
      while (exp_single.size() > 0)
        drop_single(exp_single.pop_front());
      if (open_frame != null) begin
        report_error($sformatf("frame of word %0d left incomplete, %0d pairs missing", open_frame.word,
                               open_frame.pairs.size()));
        open_frame = null;
      end
      while (exp_frame.size() > 0)
        drop_frame(exp_frame.pop_front());
    endfunction

    function int outstanding_singles(int buffer);
      int n;
      n = 0;
      foreach (exp_single[k])
        if (exp_single[k].lane / 2 == buffer)
          n++;
      return n;
    endfunction

    function int outstanding_pairs();
      int n;
      n = (open_frame != null) ? open_frame.pairs.size() : 0;
      foreach (exp_frame[f])
        n += exp_frame[f].pairs.size();
      return n;
    endfunction

  endclass

  // APB requests from the tests to the bench's master process. The calls live in a class so that each test
  // calls them instead of holding a copy.
  int        apb_requests = 0;
  int        apb_done = 0;
  bit        apb_request_write;
  bit [11:0] apb_request_addr;
  bit [31:0] apb_request_data;
  bit [31:0] apb_result_data;
  bit        apb_result_err;
  int        apb_result_cycles;

  class apb_calls;
    static cdp_model model;

    static task access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                       output bit err, output int cycles);
      apb_request_write = write;
      apb_request_addr = addr;
      apb_request_data = wdata;
      apb_requests++;
      wait (apb_done == apb_requests);
      rdata = apb_result_data;
      err = apb_result_err;
      cycles = apb_result_cycles;
    endtask

    static task write(input bit [11:0] addr, input bit [31:0] data);
      bit [31:0] unused;
      bit        err;
      int        cycles;
      access(1'b1, addr, data, unused, err, cycles);
      model.check_write(addr, data, err);
    endtask

    static task read(input bit [11:0] addr, output bit [31:0] data);
      bit     err;
      int     cycles;
      longint first_edge;
      first_edge = edge_count;
      access(1'b0, addr, 32'h0, data, err, cycles);
      model.check_read(addr, data, err, first_edge, edge_count);
    endtask

    static task check(input bit [11:0] addr);
      bit [31:0] data;
      read(addr, data);
    endtask
  endclass

endpackage
