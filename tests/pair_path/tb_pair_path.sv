// Pair path unit bench

module tb_pair_path;

  localparam int LANES = 12;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int ALLOWANCE = 128;
  localparam int WORD_BASE = 21'h1FFF00;
  localparam int CC = 0;
  localparam int X = 1;
  localparam int Y = 2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #3.675 clk = ~clk;

  // Units under test
  logic               cg_test = 1'b0;
  logic [20:0]        dec_word = '0;
  logic               frame_valid = 1'b0;
  logic [PAIRS-1:0]   frame_cc = '0;
  logic [PAIRS-1:0]   frame_x = '0;
  logic [PAIRS-1:0]   frame_y = '0;
  logic [4*LANES-1:0] frame_fine0 = '0;
  logic [4*LANES-1:0] frame_fine1 = '0;
  logic [LANES-1:0]   frame_many0 = '0;
  logic [LANES-1:0]   frame_many1 = '0;
  logic [1:0]         pair_valid;
  logic [127:0]       pair_data;
  logic               pair_ready;
  logic [1:0]         pair_fire;
  logic               drop_strobe;
  logic               coinc_valid;
  logic [63:0]        coinc_data;
  logic               coinc_ready = 1'b1;
  logic               hist_en = 1'b0;
  logic [3:0]         ref_lane = 4'd4;
  logic               mem_req = 1'b0;
  logic               mem_write = 1'b0;
  logic [8:0]         mem_addr = '0;
  logic [15:0]        mem_wdata = '0;
  logic               mem_ack;
  logic [15:0]        mem_rdata;
  logic [1:0]         miss_strobe;

  cdp_pair_queue #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .dec_word    (dec_word),
    .frame_valid (frame_valid),
    .frame_cc    (frame_cc),
    .frame_x     (frame_x),
    .frame_y     (frame_y),
    .frame_fine0 (frame_fine0),
    .frame_fine1 (frame_fine1),
    .frame_many0 (frame_many0),
    .frame_many1 (frame_many1),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .drop_strobe (drop_strobe)
  );

  assign pair_fire = pair_valid & {2{pair_ready}};

  cdp_pair_buf u_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .coinc_valid (coinc_valid),
    .coinc_data  (coinc_data),
    .coinc_ready (coinc_ready)
  );

  cdp_hist #(
    .LANES (LANES)
  ) u_hist (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .hist_en     (hist_en),
    .ref_lane    (ref_lane),
    .pair_fire   (pair_fire),
    .pair_data   (pair_data),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata),
    .miss_strobe (miss_strobe)
  );

  // Scenario: events and pairs by word
  // A fine time of -1 is no event. Pair kinds follow the frame masks: cc both in word a, x the lower
  // lane in word a and the higher in a + 1, y the lower lane in word a + 1 and the higher in word a.
  typedef struct {
    int word;
    int lower;
    int higher;
    int kind;
  } pair_t;

  int     words = 0;
  int     fine_of [];
  int     partners_of [];
  pair_t  pair_list [$];
  bit     flag_mode = 1'b0;
  string  test_name = "";

  // Expected frames, records keyed by their bits above LOST
  typedef struct {
    int records;
    int seen;
  } frame_t;

  frame_t expected [$];
  int     want [logic [58:0]];
  int     current = -1;
  int     next_frame = 0;
  bit     lost_owed = 1'b0;
  int     kept = 0;
  int     given = 0;
  int     drops = 0;
  int     delivered = 0;
  int     errors = 0;
  longint global_word = 0;

  // Histogram bookkeeping
  int     offered = 0;
  int     missed = 0;
  int     bin_offers [LANES][32];

  // Count and report mismatches
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s, cycle %0d: %s", test_name, global_word, text);
    end
  endfunction

  function automatic int pair_index(int i, int j);
    return i * LANES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // Start an empty scenario of n words, with one spare word for partners of the last frame
  function automatic void begin_scenario(string name, int n, bit flag);
    test_name = name;
    words = n;
    flag_mode = flag;
    fine_of = new[(n + 2) * LANES];
    partners_of = new[(n + 2) * LANES];
    foreach (fine_of[k]) begin
      fine_of[k] = -1;
      partners_of[k] = 0;
    end
    pair_list.delete();
  endfunction

  function automatic bit has_event(int word, int lane);
    return fine_of[word * LANES + lane] >= 0;
  endfunction

  // Place an event, keeping an event that is already there
  function automatic void put_event(int word, int lane, int fine);
    if (fine_of[word * LANES + lane] < 0) begin
      fine_of[word * LANES + lane] = fine;
    end
  endfunction

  // Add a pair between an event of lane i in word wi and one of lane j in word wj, with i < j
  function automatic void add_pair(int i, int wi, int j, int wj);
    pair_t p;
    if (i >= j || wi < 0 || wj < 0 || wi - wj > 1 || wj - wi > 1) begin
      fail($sformatf("bench built a bad pair %0d@%0d %0d@%0d", i, wi, j, wj));
      return;
    end
    put_event(wi, i, int'($urandom_range(0, 15)));
    put_event(wj, j, int'($urandom_range(0, 15)));
    p.lower = i;
    p.higher = j;
    if (wi == wj) begin
      p.word = wi;
      p.kind = CC;
    end else if (wi < wj) begin
      p.word = wi;
      p.kind = X;
    end else begin
      p.word = wj;
      p.kind = Y;
    end
    partners_of[wi * LANES + i]++;
    partners_of[wj * LANES + j]++;
    pair_list.push_back(p);
  endfunction

  // Pair an owner lane in word a with a partner lane in the same word or the next
  function automatic void add_owned(int a, int owner, int partner, bit partner_next);
    if (!partner_next) begin
      add_pair(owner < partner ? owner : partner, a, owner < partner ? partner : owner, a);
    end else if (owner < partner) begin
      add_pair(owner, a, partner, a + 1);
    end else begin
      add_pair(partner, a + 1, owner, a);
    end
  endfunction

  // Counted events of one word: every event, plus one for each buffer with both lanes
  function automatic int counted(int word);
    int c;
    c = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (has_event(word, lane)) begin
        c++;
      end
    end
    for (int lane = 0; lane < LANES; lane += 2) begin
      if (has_event(word, lane) && has_event(word, lane + 1)) begin
        c++;
      end
    end
    return c;
  endfunction

  // Largest excess over any window of the scenario, against the allowance
  function automatic int excess();
    int run;
    int worst;
    run = 0;
    worst = 0;
    for (int w = 0; w <= words; w++) begin
      run = (run > 0 ? run : 0) + counted(w) - 1;
      if (run > worst) begin
        worst = run;
      end
    end
    return worst;
  endfunction

  // Record of a pair as the port carries it, without LOST and FRAME
  function automatic logic [58:0] record_key(pair_t p, longint base);
    int          word_lower;
    int          word_higher;
    logic [20:0] coarse_a;
    logic [20:0] coarse_b;
    bit          mult;
    word_lower = p.kind == Y ? p.word + 1 : p.word;
    word_higher = p.kind == X ? p.word + 1 : p.word;
    coarse_a = 21'((base + longint'(word_lower)) % (64'd1 << 21));
    coarse_b = 21'((base + longint'(word_higher)) % (64'd1 << 21));
    mult = flag_mode && (partners_of[word_lower * LANES + p.lower] > 1 || partners_of[word_higher * LANES + p.higher] > 1);
    return {4'(p.lower), 4'(p.higher), coarse_a, 4'(fine_of[word_lower * LANES + p.lower]), coarse_b,
            4'(fine_of[word_higher * LANES + p.higher]), mult};
  endfunction

  // Frame inputs of every word
  logic [PAIRS-1:0] drive_cc [];
  logic [PAIRS-1:0] drive_x [];
  logic [PAIRS-1:0] drive_y [];
  int               drive_frame [];

  // Turn the scenario into frame inputs and expected records
  function automatic void finish_scenario(longint base);
    frame_t f;
    drive_cc = new[words];
    drive_x = new[words];
    drive_y = new[words];
    drive_frame = new[words];
    for (int w = 0; w < words; w++) begin
      drive_cc[w] = '0;
      drive_x[w] = '0;
      drive_y[w] = '0;
      drive_frame[w] = -1;
    end
    foreach (pair_list[k]) begin
      pair_t            p;
      int               index;
      logic [PAIRS-1:0] mask;
      p = pair_list[k];
      index = pair_index(p.lower, p.higher);
      // Set mask bits through a copy, which the simulator needs for a bit of an array element
      if (p.kind == CC) begin
        mask = drive_cc[p.word];
        mask[index] = 1'b1;
        drive_cc[p.word] = mask;
      end else if (p.kind == X) begin
        mask = drive_x[p.word];
        mask[index] = 1'b1;
        drive_x[p.word] = mask;
      end else begin
        mask = drive_y[p.word];
        mask[index] = 1'b1;
        drive_y[p.word] = mask;
      end
    end
    for (int w = 0; w < words; w++) begin
      if (|{drive_cc[w], drive_x[w], drive_y[w]}) begin
        f.records = 0;
        f.seen = 0;
        drive_frame[w] = expected.size();
        expected.push_back(f);
      end
    end
    foreach (pair_list[k]) begin
      logic [58:0] key;
      key = record_key(pair_list[k], base);
      if (want.exists(key)) begin
        fail("bench built a repeated pair");
      end
      want[key] = drive_frame[pair_list[k].word];
      expected[drive_frame[pair_list[k].word]].records++;
    end
  endfunction

  // Drive the frames of the scenario, one word a cycle, then idle words until the path is empty
  // Inputs change on the falling edge, away from the gated clocks of the units.
  task automatic run_scenario(longint base, int ready_percent, int hold_low_from, int hold_low_for);
    for (int w = 0; w < words + 2; w++) begin
      @(negedge clk);
      if (w >= hold_low_from && w < hold_low_from + hold_low_for) begin
        coinc_ready <= 1'b0;
      end else begin
        coinc_ready <= int'($urandom_range(1, 100)) <= ready_percent;
      end
      if (w < words) begin
        dec_word <= 21'((base + longint'(w)) % (64'd1 << 21));
        frame_valid <= drive_frame[w] >= 0;
        frame_cc <= drive_cc[w];
        frame_x <= drive_x[w];
        frame_y <= drive_y[w];
        for (int lane = 0; lane < LANES; lane++) begin
          frame_fine0[4 * lane +: 4] <= 4'(fine_of[w * LANES + lane] < 0 ? int'($urandom_range(0, 15)) : fine_of[w * LANES + lane]);
          frame_fine1[4 * lane +: 4] <= 4'(fine_of[(w + 1) * LANES + lane] < 0 ? int'($urandom_range(0, 15)) : fine_of[(w + 1) * LANES + lane]);
          frame_many0[lane] <= flag_mode && partners_of[w * LANES + lane] > 1;
          frame_many1[lane] <= flag_mode && partners_of[(w + 1) * LANES + lane] > 1;
        end
        if (drive_frame[w] >= 0) begin
          given++;
        end
      end else begin
        frame_valid <= 1'b0;
      end
    end
    @(negedge clk);
    coinc_ready <= 1'b1;
    drain();
  endtask

  // Wait until no record is left anywhere on the path
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      coinc_ready <= 1'b1;
      if (pair_valid != 0 || coinc_valid || u_buf.fill != 0 || u_buf.slot_busy != 0 || u_queue.slot_valid != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Port rule state and queue fill
  int          peak = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  int          strobes = 0;

  // Check the port and the taps at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!coinc_valid || coinc_data != held_data)) begin
        fail("record changed or withdrawn before its transfer");
      end
      if (pair_valid[1] && !pair_valid[0]) begin
        fail("second record offered without a first");
      end
      if (drop_strobe) begin
        strobes++;
      end
      if ($countones(u_queue.slot_valid) > peak) begin
        peak = $countones(u_queue.slot_valid);
      end
      missed += int'(miss_strobe);
      if (coinc_valid && coinc_ready) begin
        check_record(coinc_data);
      end
    end
    held_valid <= rst_n & coinc_valid & ~coinc_ready;
    held_data <= coinc_data;
    global_word++;
  end

  // Send rule: records still held in the queue, by frame, head first
  // In every cycle that the port takes, the queue sends two records when the head frame holds two, or when the
  // head frame holds its last and the next frame holds two or more, the last pair with the next frame's first.
  // A one-pair next frame is not borrowed from, so the queue then sends one. Frames in full form are not modelled,
  // and the check runs only in reject mode.
  int pace_frames [$];
  bit pace_on = 1'b0;
  bit pace_lost = 1'b0;
  int pace_due = -1;
  int pace_arrived = 0;
  int pace_takes = 0;
  int pace_borrows = 0;

  always @(posedge clk) begin
    if (rst_n && pace_on) begin
      int head;

      // Compare the records sent at the last edge that took
      if (pace_due >= 0 && $countones(pair_valid) != pace_due) begin
        fail($sformatf("the queue sent %0d where the send rule asks for %0d records", $countones(pair_valid), pace_due));
        pace_on = 1'b0;
        pace_lost = 1'b1;
      end
      pace_due = -1;

      // Add the frame of the last edge unless it was dropped
      if (pace_arrived > 0 && !drop_strobe) begin
        pace_frames.push_back(pace_arrived);
      end
      pace_arrived = frame_valid ? $countones(frame_cc) + $countones(frame_x) + $countones(frame_y) : 0;

      // Work out what this edge sends
      if (!pair_valid[0] || pair_ready) begin
        pace_takes++;
        pace_due = 0;
        if (pace_frames.size() > 0) begin
          head = pace_frames[0];
          if (head >= 2) begin
            pace_due = 2;
            pace_frames[0] = head - 2;
          end else if (pace_frames.size() > 1 && pace_frames[1] >= 2) begin
            pace_due = 2;
            pace_frames[0] = 0;
            pace_frames[1] = pace_frames[1] - 1;
            pace_borrows++;
          end else begin
            pace_due = 1;
            pace_frames[0] = 0;
          end
          if (pace_frames[0] == 0) begin
            void'(pace_frames.pop_front());
          end
        end
      end
    end
  end

  // Scoreboard: every pair of a kept frame once, frames whole, in order and numbered
  function automatic void check_record(logic [63:0] data);
    logic [58:0] key;
    int          frame;
    int          skipped;
    key = data[63:5];
    delivered++;
    if (!want.exists(key)) begin
      fail($sformatf("unexpected or repeated record %016x", data));
      return;
    end
    frame = want[key];
    want.delete(key);
    if (frame != current) begin
      if (current >= 0 && expected[current].seen != expected[current].records) begin
        fail($sformatf("frame %0d left after %0d of %0d records", current, expected[current].seen, expected[current].records));
      end
      if (frame < next_frame) begin
        fail($sformatf("frame %0d came back after frame %0d", frame, current));
        return;
      end
      skipped = frame - next_frame;
      for (int f = next_frame; f < frame; f++) begin
        forget_frame(f);
      end
      if (data[4] != lost_owed) begin
        fail($sformatf("LOST %0d on the first record of frame %0d after %0d dropped frames", data[4], frame, skipped));
      end
      lost_owed = 1'b0;
      next_frame = frame + 1;
      if (data[3:0] != 4'(kept)) begin
        fail($sformatf("FRAME %0d where %0d was due", data[3:0], kept % 16));
      end
      kept++;
      current = frame;
    end else begin
      if (data[4]) begin
        fail("LOST on a record that is not the first of its frame");
      end
      if (data[3:0] != 4'(kept - 1)) begin
        fail($sformatf("FRAME %0d inside frame numbered %0d", data[3:0], (kept - 1) % 16));
      end
    end
    expected[frame].seen++;
    count_offer(data);
  endfunction

  // Drop the expected records of a frame that never came
  function automatic void forget_frame(int frame);
    logic [58:0] keys [$];
    foreach (want[key]) begin
      if (want[key] == frame) begin
        keys.push_back(key);
      end
    end
    foreach (keys[k]) begin
      want.delete(keys[k]);
    end
    drops++;
    lost_owed = 1'b1;
  endfunction

  // Pairs that the histogram is offered: no MULT, one lane the reference
  function automatic void count_offer(logic [63:0] data);
    int lane_a;
    int lane_b;
    int step;
    int bin;
    lane_a = int'(data[63:60]);
    lane_b = int'(data[59:56]);
    if (data[5] || (lane_a != int'(ref_lane) && lane_b != int'(ref_lane))) begin
      return;
    end
    // The bench's fine times ignore the window, so bins are taken modulo 32 as the histogram takes them
    step = data[55:35] == data[30:10] ? 0 : (data[55:35] + 21'd1 == data[30:10] ? 16 : -16);
    if (lane_a == int'(ref_lane)) begin
      bin = (step + int'(data[9:6]) - int'(data[34:31]) + 48) % 32;
      bin_offers[lane_b][bin]++;
    end else begin
      bin = (int'(data[34:31]) - int'(data[9:6]) - step + 48) % 32;
      bin_offers[lane_a][bin]++;
    end
    offered++;
  endfunction

  // Histogram memory access
  task automatic access(bit write, int lane, int bin, int value, output int result);
    @(negedge clk);
    mem_req <= 1'b1;
    mem_write <= write;
    mem_addr <= 9'({lane[3], 3'(lane), 5'(bin)});
    mem_wdata <= 16'(value);
    @(negedge clk);
    mem_req <= 1'b0;
    while (!mem_ack) begin
      @(negedge clk);
    end
    result = int'(mem_rdata);
  endtask

  // Scenario builders
  // Lanes are taken one a buffer first, so that words count as few events as they can.
  int lane_order [LANES] = '{0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11};

  function automatic int free_lane(int word, int exclude);
    for (int k = 0; k < LANES; k++) begin
      if (!has_event(word, lane_order[k]) && lane_order[k] != exclude) begin
        return lane_order[k];
      end
    end
    return -1;
  endfunction

  // A word with cc pairs and pairs to the next word, on free lanes, in reject mode
  function automatic bit add_frame(int a, int cc_pairs, int cross_pairs);
    for (int k = 0; k < cc_pairs; k++) begin
      int i;
      int j;
      i = free_lane(a, -1);
      j = free_lane(a, i);
      if (i < 0 || j < 0) begin
        return 1'b0;
      end
      add_owned(a, i, j, 1'b0);
    end
    // Owners and partners both take the first free lanes, matched so that no lane meets itself
    if (cross_pairs > 0) begin
      int owners [$];
      int partners [$];
      int shift;
      for (int k = 0; k < LANES && owners.size() < cross_pairs; k++) begin
        if (!has_event(a, lane_order[k])) begin
          owners.push_back(lane_order[k]);
        end
      end
      for (int k = 0; k < LANES && partners.size() < cross_pairs; k++) begin
        if (!has_event(a + 1, lane_order[k])) begin
          partners.push_back(lane_order[k]);
        end
      end
      if (owners.size() < cross_pairs || partners.size() < cross_pairs) begin
        return 1'b0;
      end
      shift = -1;
      for (int s = 0; s < cross_pairs && shift < 0; s++) begin
        bit clash;
        clash = 1'b0;
        for (int k = 0; k < cross_pairs; k++) begin
          clash |= owners[k] == partners[(k + s) % cross_pairs];
        end
        if (!clash) begin
          shift = s;
        end
      end
      if (shift < 0) begin
        partners[0] = free_lane(a + 1, owners[0]);
        shift = 0;
        if (partners[0] < 0) begin
          return 1'b0;
        end
      end
      for (int k = 0; k < cross_pairs; k++) begin
        add_owned(a, owners[k], partners[(k + shift) % cross_pairs], 1'b1);
      end
    end
    return 1'b1;
  endfunction

  // Counted events that a frame would add to word a, with the partners already placed there
  function automatic int frame_cost(int a, int cc_pairs, int cross_pairs);
    int e;
    e = 2 * cc_pairs + cross_pairs;
    for (int lane = 0; lane < LANES; lane++) begin
      if (has_event(a, lane)) begin
        e++;
      end
    end
    return e > 6 ? 2 * e - 6 : e;
  endfunction

  // Run a built scenario and report it
  task automatic play(string name, int ready_percent, int hold_low_from, int hold_low_for, bit expect_no_drop);
    int  before_drops;
    int  before_strobes;
    int  before_given;
    int  before_kept;
    int  worst;
    string note;
    longint base;
    base = longint'(WORD_BASE) + global_word;
    worst = excess();
    finish_scenario(base);
    before_drops = drops;
    before_strobes = strobes;
    before_given = given;
    before_kept = kept;
    peak = 0;
    pace_frames.delete();
    pace_due = -1;
    pace_arrived = 0;
    pace_takes = 0;
    pace_borrows = 0;
    pace_lost = 1'b0;
    pace_on = !flag_mode;
    run_scenario(base, ready_percent, hold_low_from, hold_low_for);
    pace_on = 1'b0;
    if (!pace_lost && pace_frames.size() != 0) begin
      fail($sformatf("send rule model still holds %0d frames after the drain", pace_frames.size()));
    end
    // Frames not seen after the drain were dropped at the end of the scenario
    for (int f = next_frame; f < expected.size(); f++) begin
      forget_frame(f);
    end
    next_frame = expected.size();
    if (expected.size() > 0 && current == expected.size() - 1 && expected[current].seen != expected[current].records) begin
      fail($sformatf("last frame %0d has %0d of %0d records", current, expected[current].seen, expected[current].records));
    end
    if (strobes - before_strobes != drops - before_drops) begin
      fail($sformatf("%0d drop strobes for %0d dropped frames", strobes - before_strobes, drops - before_drops));
    end
    if (expect_no_drop && drops != before_drops) begin
      fail($sformatf("%0d frames dropped inside the envelope", drops - before_drops));
    end
    note = expect_no_drop ? "" : ", drops allowed";
    $display("%s: %0d words, %0d frames, %0d kept, %0d dropped, excess %0d of %0d, queue peak %0d of %0d%s", name, words,
             given - before_given, kept - before_kept, drops - before_drops, worst, ALLOWANCE, peak, $bits(u_queue.slot_valid),
             note);
    if (!flag_mode) begin
      $display("%s: send rule checked on %0d cycles, %0d borrows", name, pace_takes, pace_borrows);
    end
    if (expect_no_drop && worst > ALLOWANCE) begin
      fail($sformatf("bench scenario exceeds the envelope, excess %0d", worst));
    end
  endtask

  // Random frames in reject mode that keep within the envelope
  // Phases of heavy words, one-pair words and quiet words are drawn at random.
  task automatic random_reject(string name, int n, bit keep_inside, int ready_percent);
    int run;
    int phase;
    int phase_left;
    begin_scenario(name, n, 1'b0);
    run = 0;
    phase = 0;
    phase_left = 0;
    for (int a = 0; a < n; a++) begin
      int cc_pairs;
      int cross_pairs;
      int cost;
      if (phase_left == 0) begin
        phase = int'($urandom_range(0, 4));
        phase_left = int'($urandom_range(1, 24));
      end
      phase_left--;
      case (phase)
        0: begin
          cc_pairs = 0;
          cross_pairs = 0;
        end
        1: begin
          cc_pairs = int'($urandom_range(0, 1));
          cross_pairs = 1 - cc_pairs;
        end
        2: begin
          cc_pairs = int'($urandom_range(3, 6));
          cross_pairs = 0;
        end
        3: begin
          cc_pairs = int'($urandom_range(0, 3));
          cross_pairs = int'($urandom_range(1, 6));
        end
        default: begin
          cc_pairs = int'($urandom_range(0, 2));
          cross_pairs = int'($urandom_range(0, 2));
        end
      endcase
      // Shrink the frame until the word fits the envelope and the lanes
      forever begin
        int free;
        free = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!has_event(a, lane)) begin
            free++;
          end
        end
        cost = frame_cost(a, cc_pairs, cross_pairs);
        if ((2 * cc_pairs + cross_pairs <= free) &&
            (!keep_inside || (run > 0 ? run : 0) + cost - 1 + (cross_pairs > 0 ? cross_pairs - 1 : 0) <= ALLOWANCE)) begin
          break;
        end
        if (cross_pairs > 0) begin
          cross_pairs--;
        end else if (cc_pairs > 0) begin
          cc_pairs--;
        end else begin
          break;
        end
      end
      if (!add_frame(a, cc_pairs, cross_pairs)) begin
        fail("bench could not place a frame");
      end
      run = (run > 0 ? run : 0) + counted(a) - 1;
    end
    play(name, ready_percent, 0, 0, keep_inside);
  endtask

  // Flag-mode frames: chains, stars and clusters, with one-pair frames between them
  task automatic random_flag(string name, int n, int ready_percent);
    begin_scenario(name, n, 1'b1);
    for (int a = 0; a < n; a++) begin
      int shape;
      shape = int'($urandom_range(0, 9));
      if (shape <= 1) begin
        // Star: one lane pairs with several in its own word and the next
        int hub;
        int spokes;
        hub = int'($urandom_range(0, LANES - 1));
        spokes = int'($urandom_range(2, 6));
        for (int k = 0; k < spokes; k++) begin
          int other;
          other = int'($urandom_range(0, LANES - 1));
          if (other != hub && !pair_exists(a, hub, other)) begin
            add_owned(a, hub, other, $urandom_range(0, 1) == 1);
          end
        end
      end else if (shape == 2) begin
        // Chain over the lanes in order, each lane owning one pair
        for (int k = 0; k + 1 < LANES; k++) begin
          add_owned(a, k, k + 1, 1'b0);
        end
      end else if (shape == 3 && a % 16 == 5) begin
        // Full cluster of every lane in one word
        for (int i = 0; i < LANES; i++) begin
          for (int j = i + 1; j < LANES; j++) begin
            add_owned(a, i, j, 1'b0);
          end
        end
      end else if (shape <= 6) begin
        int i;
        int j;
        i = int'($urandom_range(0, LANES - 1));
        j = int'($urandom_range(0, LANES - 1));
        if (i != j && !pair_exists(a, i, j)) begin
          add_owned(a, i, j, $urandom_range(0, 1) == 1);
        end
      end
    end
    play(name, ready_percent, 0, 0, 1'b0);
  endtask

  // A pair between two lanes already recorded in this frame
  function automatic bit pair_exists(int a, int i, int j);
    foreach (pair_list[k]) begin
      if (pair_list[k].word == a && ((pair_list[k].lower == i && pair_list[k].higher == j) ||
                                     (pair_list[k].lower == j && pair_list[k].higher == i))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Frames of the search for the deepest queue: pairs in the word and pairs to the next word
  // Generated by deepest_search.py with its defaults, the first run that reached 14 waiting frames.
  localparam int DEEPEST = 25;
  int worst_cc [DEEPEST] = '{0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1, 1};
  int worst_cross [DEEPEST] = '{0, 4, 0, 5, 1, 7, 4, 8, 2, 5, 2, 4, 0, 4, 0, 3, 0, 3, 0, 0, 1, 1, 1, 0, 0};

  int seed;
  int dummy;
  int bins_total;

  initial begin
    // Assert the reset as an event at time 0, so that it reaches the registers before the first edge
    rst_n = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("pair path bench, seed %0d", seed);

    // Reset
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Clear the bins
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 32; bin++) begin
        access(1'b1, lane, bin, 0, dummy);
        bin_offers[lane][bin] = 0;
      end
    end
    hist_en <= 1'b1;
    $display("bins cleared");

    // The reported case: lanes 0 and 2 at fine 2, lanes 4 and 6 at fine 10, for 32 words
    begin_scenario("case", 32, 1'b0);
    for (int a = 0; a < 32; a++) begin
      put_event(a, 0, 2);
      put_event(a, 2, 2);
      put_event(a, 4, 10);
      put_event(a, 6, 10);
      add_pair(0, a, 2, a);
      add_pair(4, a, 6, a);
    end
    play("case", 100, 0, 0, 1'b1);

    // Three pairs a word in six buffers, for 25 words
    begin_scenario("three", 25, 1'b0);
    for (int a = 0; a < 25; a++) begin
      void'(add_frame(a, 3, 0));
    end
    play("three", 100, 0, 0, 1'b1);

    // Four, five and six pairs a word while the allowance lasts
    for (int size = 4; size <= 6; size++) begin
      int n;
      n = ALLOWANCE / (4 * size - 7);
      begin_scenario($sformatf("pairs%0d", size), n, 1'b0);
      for (int a = 0; a < n; a++) begin
        void'(add_frame(a, size, 0));
      end
      play($sformatf("pairs%0d", size), 100, 0, 0, 1'b1);
    end

    // Twelve pairs from word a to word a + 1 in every other word
    begin_scenario("cross12", 8, 1'b0);
    for (int a = 0; a < 8; a += 2) begin
      if (a / 2 < 3) begin
        for (int k = 0; k < LANES; k += 2) begin
          add_owned(a, k, k + 1, 1'b1);
          add_owned(a, k + 1, k, 1'b1);
        end
      end
    end
    play("cross12", 100, 0, 0, 1'b1);

    // The deepest queue that the search found
    begin_scenario("deepest", DEEPEST, 1'b0);
    for (int a = 0; a < DEEPEST; a++) begin
      if (!add_frame(a, worst_cc[a], worst_cross[a])) begin
        fail("bench could not place a frame of the deepest case");
      end
    end
    play("deepest", 100, 0, 0, 1'b1);

    // A three-pair frame, then a two-pair frame with one pair owned by each lane in turn
    // The head frame's last pair must leave with the next frame's first, whichever lane owns it.
    begin_scenario("borrow", 6 * LANES, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      int a;
      int low;
      int high;
      a = 6 * lane;
      low = (lane + 3) % LANES;
      high = (lane + 7) % LANES;
      add_owned(a, 0, 1, 1'b0);
      add_owned(a, 2, 3, 1'b0);
      add_owned(a, 4, 5, 1'b0);
      add_owned(a + 1, lane, (lane + 5) % LANES, 1'b1);
      add_owned(a + 1, low < high ? low : high, low < high ? high : low, 1'b0);
    end
    play("borrow", 100, 0, 0, 1'b1);
    if (pace_borrows != LANES) begin
      fail($sformatf("borrow: the send rule saw %0d borrows for %0d lanes", pace_borrows, LANES));
    end

    // Random traffic inside the envelope
    for (int k = 0; k < 6; k++) begin
      random_reject($sformatf("inside%0d", k), 400, 1'b1, 100);
    end

    // Beyond the envelope: frames must drop whole, counted and marked
    begin_scenario("overload", 40, 1'b0);
    for (int a = 0; a < 40; a++) begin
      void'(add_frame(a, 6, 0));
    end
    play("overload", 100, 0, 0, 1'b0);
    random_reject("beyond", 600, 1'b0, 100);

    // The port held low fills the buffer and then the queue
    random_reject("long", 1500, 1'b1, 100);
    begin_scenario("stalled", 900, 1'b0);
    for (int a = 0; a < 900; a++) begin
      void'(add_frame(a, int'($urandom_range(0, 2)), 0));
    end
    play("stalled", 100, 10, 700, 1'b0);
    random_reject("jitter", 800, 1'b0, 60);

    // Flag mode with multiples through the full-form slot
    random_flag("flag", 300, 100);
    random_flag("flagjitter", 300, 70);

    // Histogram: bins plus misses against the pairs offered
    @(negedge clk);
    hist_en <= 1'b0;
    repeat (8) @(negedge clk);
    bins_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 32; bin++) begin
        int value;
        access(1'b0, lane, bin, 0, value);
        bins_total += value;
        if (value > bin_offers[lane][bin]) begin
          fail($sformatf("bin %0d of lane %0d holds %0d of %0d offered", bin, lane, value, bin_offers[lane][bin]));
        end
      end
    end
    if (bins_total + missed != offered) begin
      fail($sformatf("bins %0d plus misses %0d for %0d pairs offered", bins_total, missed, offered));
    end
    $display("histogram: %0d binned, %0d missed, %0d offered", bins_total, missed, offered);

    if (want.size() != 0) begin
      fail($sformatf("%0d expected records never came", want.size()));
    end
    if (errors == 0) begin
      $display("PASS: %0d frames, %0d kept, %0d dropped, %0d records", given, kept, drops, delivered);
    end else begin
      $display("FAIL: %0d errors, %0d frames, %0d kept, %0d dropped, %0d records", errors, given, kept, drops, delivered);
    end
    $finish;
  end

endmodule
