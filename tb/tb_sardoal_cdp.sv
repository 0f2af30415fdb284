// Sardoal-CDP top-level testbench

module tb_sardoal_cdp;

  import cdp_model_pkg::*;

  // block ports
  logic                clk;
  logic                rst_n;
  logic [16*LANES-1:0] smp_word;
  logic                single_valid;
  logic [31:0]         single_data;
  logic                single_ready;
  logic                coinc_valid;
  logic [63:0]         coinc_data;
  logic                coinc_ready;
  logic [LANES-1:0]    trig_vec;
  logic                pclk;
  logic                presetn;
  logic [11:0]         paddr;
  logic                psel;
  logic                penable;
  logic                pwrite;
  logic [31:0]         pwdata;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                scan_en;
  logic                test_mode;
  logic [7:0]          scan_in;
  logic [7:0]          scan_out;

  sige_sampler #(
    .LANES (LANES)
  ) u_sampler (
    .clk      (clk),
    .smp_word (smp_word)
  );

  // The sixteen-lane derivative is its own top, so the bench never sets the block's LANES itself.
`ifdef SARDOAL_CDP16
  sardoal_cdp16 dut (
`else
  sardoal_cdp dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_word     (smp_word),
    .single_valid (single_valid),
    .single_data  (single_data),
    .single_ready (single_ready),
    .coinc_valid  (coinc_valid),
    .coinc_data   (coinc_data),
    .coinc_ready  (coinc_ready),
    .trig_vec     (trig_vec),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  localparam real PCLK_HALF_NS = 10.0;
  localparam int  TOP_LANE = LANES - 1;
  localparam bit [11:0] TOP_CFG = REG_LANE_CFG + 12'(4 * TOP_LANE);
  localparam bit [LANES-1:0] ALL_LANES = '1;
  localparam bit [LANES-1:0] BELOW_TOP = ALL_LANES >> 1;
  localparam int  ERROR_LIMIT = 20;

  // Words in which every lane fires, inside the envelope: 7 at 12 lanes, 5 at 16
  localparam int  FULL_WORDS = ENVELOPE_B / (LANES + BUFFERS - 1);

  // Heavy words of the deep queue burst, all lanes in pairs, beside its 25 other counted events: 6 at 12 lanes, 4 at 16
  localparam int  DEEP_WORDS = (ENVELOPE_B - 25) / (LANES + BUFFERS - 1);

  // Traffic kinds of the background generator
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_STEADY = 1;
  localparam int TRAFFIC_MIXED = 2;

  cdp_model    model;
  string       test_name;
  longint      seed;
  bit [63:0]   rng_state;
  bit          core_in_reset;
  bit          judge;
  bit          apb_reset_held;
  int          single_ready_pct;
  int          coinc_ready_pct;
  bit          single_wait;
  logic [31:0] single_hold;
  bit          coinc_wait;
  logic [63:0] coinc_hold;
  longint      single_moves;
  longint      coinc_moves;
  longint      coinc_last_edge;
  longint      idle_cycles;
  int          latency_max;
  longint      latency_count;
  longint      latency_seen[9];
  longint      last_stop[LANES];
  longint      last_pulse_word;
  int          traffic_kind;
  int          recent_lane[2];
  int          traffic_percent;
  int          traffic_group_max;
  int          traffic_extra_percent;
  int          single_limit;
  int          pair_limit;
  int          apb_transfers;
  real         pclk_half_ns;
  longint      deadline_ns;
  bit          finished;
  realtime     clk_rise_ns;

  // Random numbers

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void shuffle_lanes(ref int lanes[$]);
    int pick;
    int held;
    for (int n = lanes.size() - 1; n > 0; n--) begin
      pick = random_range(0, n);
      held = lanes[n];
      lanes[n] = lanes[pick];
      lanes[pick] = held;
    end
  endfunction

  // Progress and verdict

  function automatic void phase(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // Clocks and watchdog

  task automatic run_pclk(real offset_ns);
    pclk = 1'b0;
    #(offset_ns);
    forever begin
      #(pclk_half_ns);
      pclk = ~pclk;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #10000;
      if ($time > deadline_ns) begin
        report_error($sformatf("watchdog: run still going at %0t", $time));
        finish_run();
      end
    end
  endtask

  // Word clock: count edges and feed the model the word each edge captures

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (core_live && edge_count == k0 - 1)
      core_in_reset = 1'b0;
    if (core_live && edge_count >= k0)
      model.step(edge_count - k0, smp_word);
  end

  always @(posedge clk)
    clk_rise_ns = $realtime;

  function automatic longint now_word();
    return edge_count - k0;
  endfunction

  // Output checks, half a cycle after each rising edge

  function automatic void check_trigger();
    bit [LANES-1:0] expected;
    longint         aligned;
    trigger_list    list;
    int             latency;
    aligned = edge_count - k0 - 5;
    expected = core_live ? model.trig_for(aligned) : '0;
    if (trig_vec !== expected)
      report_error($sformatf("trig_vec %04h, expected %04h (aligned word %0d)", trig_vec, expected, aligned));
    // Measure each trigger from the edge that captured the raw word holding its rise, less the coarse delay.
    for (int lane = 0; lane < LANES; lane++) begin
      if (trig_vec[lane] !== 1'b1 || !core_live)
        continue;
      list = model.trig_list[lane];
      while (list.aligned.size() > 0 && list.aligned[0] < aligned) begin
        void'(list.aligned.pop_front());
        void'(list.capture.pop_front());
      end
      if (list.aligned.size() > 0 && list.aligned[0] == aligned) begin
        latency = int'(edge_count - (k0 + list.capture[0]));
        latency_count++;
        latency_seen[latency < 8 ? latency : 8]++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > 6)
          report_error($sformatf("lane %0d trigger %0d cycles after its raw word, at most 6", lane, latency));
        void'(list.aligned.pop_front());
        void'(list.capture.pop_front());
      end
    end
  endfunction

  function automatic void check_streams();
    if ($isunknown({single_valid, coinc_valid, trig_vec}))
      report_error($sformatf("unknown control output: single_valid %b coinc_valid %b trig_vec %b", single_valid,
                             coinc_valid, trig_vec));
    if (core_in_reset && (single_valid !== 1'b0 || coinc_valid !== 1'b0))
      report_error("record valid high while the core is in reset");

    // ready for the coming edge
    single_ready = (single_ready_pct >= 100) || (single_ready_pct > 0 && chance(single_ready_pct));
    coinc_ready = (coinc_ready_pct >= 100) || (coinc_ready_pct > 0 && chance(coinc_ready_pct));

    // single record port
    if (single_wait && (single_valid !== 1'b1 || single_data !== single_hold))
      report_error($sformatf("single record %08h withdrawn or changed before it moved (valid %b data %08h)",
                             single_hold, single_valid, single_data));
    if (single_valid === 1'b1 && $isunknown(single_data))
      report_error($sformatf("single_data unknown while valid: %08h", single_data));
    if (single_valid === 1'b1 && single_ready) begin
      model.accept_single(single_data);
      single_moves++;
      single_wait = 1'b0;
    end
    else begin
      single_wait = (single_valid === 1'b1);
      single_hold = single_data;
    end

    // coincidence record port
    if (coinc_wait && (coinc_valid !== 1'b1 || coinc_data !== coinc_hold))
      report_error($sformatf("coincidence record %016h withdrawn or changed before it moved (valid %b data %016h)",
                             coinc_hold, coinc_valid, coinc_data));
    if (coinc_valid === 1'b1 && $isunknown(coinc_data))
      report_error($sformatf("coinc_data unknown while valid: %016h", coinc_data));
    if (coinc_valid === 1'b1 && coinc_ready) begin
      model.accept_coinc(coinc_data);
      coinc_moves++;
      coinc_last_edge = edge_count + 1;
      coinc_wait = 1'b0;
    end
    else begin
      coinc_wait = (coinc_valid === 1'b1);
      coinc_hold = coinc_data;
    end
    if (single_valid === 1'b1 || coinc_valid === 1'b1)
      idle_cycles = 0;
    else
      idle_cycles++;
  endfunction

  always @(negedge clk) begin
    if (judge) begin
      check_trigger();
      check_streams();
      if (traffic_kind != TRAFFIC_OFF && core_live && !core_in_reset)
        traffic_step();
    end
    if (error_count > ERROR_LIMIT)
      finish_run();
  end

  // APB monitor: responses stay low while the APB domain is in reset
  always @(negedge pclk) begin
    if (judge) begin
      if (apb_reset_held && (pready !== 1'b0 || pslverr !== 1'b0))
        report_error($sformatf("pready %b pslverr %b while the APB domain is in reset", pready, pslverr));
      if (!apb_reset_held && $isunknown({pready, pslverr}))
        report_error($sformatf("unknown APB response: pready %b pslverr %b", pready, pslverr));
    end
  end

  // Pulse scheduling

  // Schedule a pulse that rises at raw sample k of captured word w; false where it would merge with the last one.
  function automatic bit pulse_raw(int lane, longint w, int k, int width);
    longint start;
    start = 16 * (k0 - 1 + w) + k;
    if (start <= last_stop[lane] || start < 16 * (sampler_last_word + 2))
      return 1'b0;
    sampler_add(lane, start, width);
    last_stop[lane] = start + width;
    if (k0 - 1 + w + 1 > last_pulse_word)
      last_pulse_word = k0 - 1 + w + 1;
    return 1'b1;
  endfunction

  // Schedule an event at aligned time t under the lane's present trim and delay.
  function automatic bit event_at(int lane, longint t, int width = 2);
    longint aligned;
    int     fine;
    aligned = t >>> 4;
    fine = int'(t & 15);
    return pulse_raw(lane, aligned - model.delay[lane], fine - model.trim[lane], width);
  endfunction

  function automatic void must_event(int lane, longint t, int width = 2);
    if (!event_at(lane, t, width))
      report_error($sformatf("bench: could not schedule lane %0d at time %0d", lane, t));
  endfunction

  // Several rising transitions in one raw word: the first is the event, the rest are extras.
  function automatic bit burst_raw(int lane, longint w, int first, int count);
    bit ok;
    ok = pulse_raw(lane, w, first, 1);
    for (int n = 1; n < count && ok; n++)
      void'(pulse_raw(lane, w, first + 2 * n, 1));
    return ok;
  endfunction

  function automatic bit room_for(int lane);
    return model.outstanding_singles(lane / 2) < single_limit && model.outstanding_pairs() < pair_limit;
  endfunction

  // Background traffic, one step a word
  function automatic void traffic_step();
    int     lane;
    int     lanes[$];
    int     count;
    longint base;
    int     spread;
    if (model.lane_en == '0)
      return;
    if (traffic_kind == TRAFFIC_STEADY) begin
      // Place one event in each aligned word, so that lanes of different delays keep to the envelope. Skip the
      // lanes of the last two words, whose pulses could run into the new one.
      for (int attempt = 0; attempt < 16; attempt++) begin
        lane = random_range(0, LANES - 1);
        if (!model.lane_en[lane] || lane == recent_lane[0] || lane == recent_lane[1])
          continue;
        if (event_at(lane, 16 * (now_word() + 12) + random_range(0, 15), random_range(1, 3)))
          break;
      end
      recent_lane[1] = recent_lane[0];
      recent_lane[0] = lane;
      return;
    end
    if (!chance(traffic_percent))
      return;
    count = random_range(1, traffic_group_max);
    spread = (model.window > 1) ? model.window + 2 : 3;
    base = 16 * (now_word() + 12) + random_range(0, 15);
    for (int n = 0; n < count; n++) begin
      lane = random_range(0, LANES - 1);
      if (!model.lane_en[lane] || !room_for(lane))
        continue;
      if (chance(traffic_extra_percent))
        void'(burst_raw(lane, base / 16 - model.delay[lane], random_range(0, 9), random_range(2, 3)));
      else
        void'(event_at(lane, base + random_range(-spread, spread), random_range(1, 3)));
    end
  endfunction

  // APB master

  // One process drives every access; the tests post requests through apb_calls
  task automatic run_apb_master();
    forever begin
      wait (apb_requests != apb_done);
      @(posedge pclk);
      #1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_addr;
      pwdata = apb_request_write ? apb_request_data : random32();
      @(posedge pclk);
      #1;
      penable = 1'b1;
      apb_result_cycles = 2;
      forever begin
        @(negedge pclk);
        if (pready === 1'b1)
          break;
        apb_result_cycles++;
        if (apb_result_cycles > 200) begin
          report_error($sformatf("APB access to %03h never completed", apb_request_addr));
          break;
        end
      end
      apb_result_data = prdata;
      apb_result_err = pslverr;
      if ($isunknown(pslverr) || (!apb_request_write && !pslverr && $isunknown(prdata)))
        report_error($sformatf("APB access to %03h: unknown response pslverr %b prdata %08h", apb_request_addr,
                               pslverr, prdata));
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
      apb_transfers++;
      apb_done++;
    end
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit err, output int cycles);
    apb_calls::access(write, addr, wdata, rdata, err, cycles);
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    apb_calls::write(addr, data);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    apb_calls::read(addr, data);
  endtask

  task automatic apb_check(input bit [11:0] addr);
    apb_calls::check(addr);
  endtask

  // Resets

  function automatic void core_reset_asserted();
    model.core_reset();
    core_live = 1'b0;
    core_in_reset = 1'b1;
    single_wait = 1'b0;
    coinc_wait = 1'b0;
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    core_reset_asserted();
  endtask

  // Release between two rising edges, so word 0 is captured at the third edge after it.
  task automatic release_core_reset();
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    k0 = edge_count + 3;
    core_live = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    apb_reset_held = 1'b1;
  endtask

  task automatic release_apb_reset();
    @(negedge pclk);
    apb_reset_held = 1'b0;
    #1;
    presetn = 1'b1;
    apb_transfers = 0;
  endtask

  task automatic reset_both();
    traffic_kind = TRAFFIC_OFF;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_asserted();
    repeat (2) @(posedge pclk);
    #1;
    apb_reset_held = 1'b1;
    repeat (3) @(posedge pclk);
    judge = 1'b1;
    release_core_reset();
    release_apb_reset();
    repeat (8) @(posedge pclk);
  endtask

  // Configuration helpers, used while the lanes concerned are quiet

  task automatic wait_words(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_ctrl(bit mode, int window, bit hist_en = 1'b0, int ref_lane = 0);
    apb_write(REG_CTRL, {20'h0, 4'(ref_lane), 4'(window), 2'b00, hist_en, mode});
  endtask

  task automatic setup_lanes(bit [LANES-1:0] enable, int trims[LANES], int delays[LANES]);
    apb_write(REG_LANE_EN, 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      apb_write(REG_LANE_CFG + 12'(4 * lane), {25'h0, 3'(delays[lane]), 4'(trims[lane])});
    apb_write(REG_LANE_EN, 32'(enable));
    wait_words(20);
  endtask

  task automatic setup_random_lanes(bit [LANES-1:0] enable, int max_delay, int zero_delay_lanes = 0);
    int trims[LANES];
    int delays[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      trims[lane] = random_range(0, 15);
      delays[lane] = (lane < zero_delay_lanes) ? 0 : random_range(0, max_delay);
    end
    setup_lanes(enable, trims, delays);
  endtask

  task automatic setup_plain_lanes(bit [LANES-1:0] enable);
    int zeros[LANES];
    for (int lane = 0; lane < LANES; lane++)
      zeros[lane] = 0;
    setup_lanes(enable, zeros, zeros);
  endtask

  // Stop traffic and let both ports drain, then count whatever never came as lost.
  task automatic drain(int limit = 6000);
    int saved_single;
    int saved_coinc;
    traffic_kind = TRAFFIC_OFF;
    saved_single = single_ready_pct;
    saved_coinc = coinc_ready_pct;
    single_ready_pct = 100;
    coinc_ready_pct = 100;
    while (sampler_last_word < last_pulse_word + 12)
      @(negedge clk);
    for (int n = 0; n < limit; n++) begin
      @(negedge clk);
      if (model.exp_single.size() == 0 && model.exp_frame.size() == 0 && model.open_frame == null && idle_cycles > 20)
        break;
      // Give up on missing records only once the last decided word has had time to reach the ports.
      if (idle_cycles > 400 && now_word() > model.last_expected + 20)
        break;
    end
    wait_words(10);
    model.flush();
    single_ready_pct = saved_single;
    coinc_ready_pct = saved_coinc;
  endtask

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      apb_check(REG_EVENTS + 12'(16 * lane));
      apb_check(REG_EXTRA + 12'(16 * lane));
      apb_check(REG_LOST + 12'(16 * lane));
    end
    apb_check(REG_PAIR_DROPS);
    apb_check(REG_HIST_MISSED);
    apb_check(REG_STATUS);
    apb_check(REG_WORD_COUNT);
  endtask

  task automatic check_config();
    apb_check(REG_ID);
    apb_check(REG_CTRL);
    apb_check(REG_LANE_EN);
    for (int n = 0; n < FOV_WORDS; n++)
      apb_check(REG_FOV0 + 12'(4 * n));
    for (int lane = 0; lane < LANES; lane++)
      apb_check(REG_LANE_CFG + 12'(4 * lane));
  endtask

  task automatic clear_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(REG_EVENTS + 12'(16 * lane), 32'h0);
      apb_write(REG_EXTRA + 12'(16 * lane), 32'h0);
      apb_write(REG_LOST + 12'(16 * lane), 32'h0);
    end
    apb_write(REG_PAIR_DROPS, 32'h0);
    apb_write(REG_HIST_MISSED, 32'h0);
    apb_write(REG_STATUS, 32'h7);
  endtask

  task automatic clear_bins(int lane);
    for (int bin = 0; bin < BINS; bin++)
      apb_write(hist_address(lane, bin), 32'h0);
  endtask

  task automatic check_bins(int lane);
    for (int bin = 0; bin < BINS; bin++)
      apb_check(hist_address(lane, bin));
  endtask

  // Envelope bookkeeping for runs that must lose nothing

  task automatic settle_envelope();
    while (sampler_last_word < last_pulse_word + 12)
      @(negedge clk);
    while (model.envelope_backlog > 0)
      @(negedge clk);
    model.envelope_peak = 0;
  endtask

  // Balance the histogram once every bin and HIST_MISSED have been read.
  function automatic void balance_histogram();
    model.hist_resolve();
    phase($sformatf("histogram: %0d pairs offered, %0d of them binned or missed by timing", model.hist_offered,
                    model.hist_slack));
    model.hist_balance();
  endfunction

  function automatic void expect_envelope(string what);
    phase($sformatf("%s: envelope backlog peaked at %0d of %0d", what, model.envelope_peak, ENVELOPE_B));
    if (model.envelope_peak > ENVELOPE_B)
      report_error($sformatf("bench: %s left the envelope, backlog %0d", what, model.envelope_peak));
  endfunction

  // Workload: one event a word, then a coincidence backlog

  task automatic test_workload();
    longint moves;
    longint first_edge;
    real    single_rate;
    real    coinc_rate;
    int     lanes[$];
    int     lane;
    longint base;
    longint start_cycles;

    start_cycles = edge_count;
    phase("segment 1: reject mode, one event a word");
    setup_random_lanes('1, 7, 4);
    set_ctrl(1'b0, random_range(4, 15));
    wait_words(20);
    settle_envelope();
    traffic_kind = TRAFFIC_STEADY;
    wait_words(400);
    moves = single_moves;
    first_edge = edge_count;
    wait_words(10000);
    single_rate = real'(single_moves - moves) / real'(edge_count - first_edge);
    phase($sformatf("single records %0d in %0d cycles", single_moves - moves, edge_count - first_edge));
    traffic_kind = TRAFFIC_OFF;
    wait_words(60);

    phase("segment 2: flag mode, new trims, delays and window");
    setup_random_lanes('1, 7, 4);
    set_ctrl(1'b1, random_range(1, 15));
    wait_words(20);
    traffic_kind = TRAFFIC_STEADY;
    wait_words(5000);
    traffic_kind = TRAFFIC_OFF;
    wait_words(60);

    phase("segment 3: coincidence backlog with coinc_ready low");
    setup_plain_lanes('1);
    set_ctrl(1'b1, 15);
    wait_words(20);
    coinc_ready_pct = 0;
    for (int group = 0; group < 30; group++) begin
      base = 16 * (now_word() + 6) + random_range(0, 15);
      lanes.delete();
      while (lanes.size() < 6) begin
        lane = random_range(0, LANES - 1);
        if (!(lane inside {lanes}))
          lanes.push_back(lane);
      end
      foreach (lanes[n])
        must_event(lanes[n], base, 2);
      // Space the groups so that each frame of 15 pairs has left the frame queue before the next one comes.
      wait_words(16);
    end
    wait_words(40);
    phase($sformatf("backlog of %0d coincidence records, releasing coinc_ready", model.outstanding_pairs()));
    @(posedge clk);
    #1;
    coinc_ready_pct = 100;
    moves = coinc_moves;
    first_edge = edge_count + 1;
    while (model.outstanding_pairs() > 0 && edge_count - first_edge < 4000)
      @(negedge clk);
    coinc_rate = real'(coinc_moves - moves) / real'(coinc_last_edge - first_edge + 1);
    phase($sformatf("coincidence records %0d in %0d cycles", coinc_moves - moves, coinc_last_edge - first_edge + 1));

    drain();
    expect_envelope("workload");
    check_counters();
    check_config();
    if (single_rate < 0.99)
      report_error($sformatf("single record rate %0.4f with one event a word offered", single_rate));
    if (coinc_rate < 0.99)
      report_error($sformatf("coincidence record rate %0.4f with a backlog waiting", coinc_rate));
    if (latency_count == 0)
      report_error("no trigger was seen");
    $display("FIGURE single_rate %0.4f", single_rate);
    $display("FIGURE coinc_rate %0.4f", coinc_rate);
    $display("FIGURE dropped %0d", model.singles_dropped + model.pairs_dropped);
    $display("FIGURE trigger_latency %0d", latency_max);
    $display("FIGURE cycles %0d", edge_count - start_cycles);
  endtask

  // R1: the chain of three events with W = 12

  task automatic chain_case(bit mode, int delays[LANES], int trims[LANES], bit reversed);
    longint n;
    int     first;
    int     last;
    setup_lanes(LANES'(7), trims, delays);
    set_ctrl(mode, 12);
    wait_words(20);
    first = reversed ? 2 : 0;
    last = reversed ? 0 : 2;
    n = now_word() + 12;
    must_event(first, 16 * n + 14);
    must_event(1, 16 * n + 25);
    must_event(last, 16 * n + 36);
    wait_words(20);
    n = now_word() + 12;
    must_event(first, 16 * n + 14);
    must_event(1, 16 * n + 25);
    wait_words(20);
    n = now_word() + 12;
    must_event(1, 16 * n + 25);
    must_event(last, 16 * n + 36);
    wait_words(30);
  endtask

  task automatic test_chain();
    int delays[LANES];
    int trims[LANES];
    for (int mode = 0; mode < 2; mode++) begin
      for (int variant = 0; variant < 5; variant++) begin
        if (mode == 0)
          phase($sformatf("reject mode, chain variant %0d", variant));
        else
          phase($sformatf("flag mode, chain variant %0d", variant));
        for (int lane = 0; lane < LANES; lane++) begin
          delays[lane] = 0;
          trims[lane] = 0;
        end
        case (variant)
          1: begin
            delays[0] = 7;
            delays[1] = 3;
            trims[2] = 5;
          end
          2: begin
            delays[1] = 7;
            delays[2] = 2;
            trims[0] = 15;
            trims[1] = 9;
          end
          default:
            for (int lane = 0; lane < 3; lane++) begin
              delays[lane] = (variant == 0) ? 0 : random_range(0, 7);
              trims[lane] = (variant == 0) ? 0 : random_range(0, 15);
            end
        endcase
        chain_case(mode[0], delays, trims, variant == 4);
      end
    end
    phase("window 11: the same chain has no partners");
    set_ctrl(1'b0, 11);
    wait_words(20);
    begin
      longint n;
      n = now_word() + 12;
      must_event(0, 16 * n + 14);
      must_event(1, 16 * n + 25);
      must_event(2, 16 * n + 36);
    end
    drain();
    check_counters();
  endtask

  // R4: bursts inside the envelope

  task automatic test_burst();
    longint a;
    phase($sformatf("all lanes for %0d words, no partners", FULL_WORDS));
    setup_random_lanes('1, 0);
    set_ctrl(1'b0, 0);
    wait_words(20);
    settle_envelope();
    a = now_word() + 6;
    for (longint w = a; w < a + FULL_WORDS; w++)
      for (int lane = 0; lane < LANES; lane++)
        must_event(lane, 16 * w + random_range(1, 15), 1);
    drain();
    expect_envelope($sformatf("all lanes for %0d words", FULL_WORDS));
    settle_envelope();
    phase("lanes 0 and 1 for 64 words");
    a = now_word() + 6;
    for (longint w = a; w < a + 64; w++) begin
      must_event(0, 16 * w + random_range(1, 15), 1);
      must_event(1, 16 * w + random_range(1, 15), 1);
    end
    drain();
    expect_envelope("lanes 0 and 1 for 64 words");
    settle_envelope();
    phase("the top lane pair for 64 words with delay 5");
    begin
      int trims[LANES];
      int delays[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        trims[lane] = random_range(0, 15);
        delays[lane] = 5;
      end
      setup_lanes('1, trims, delays);
    end
    settle_envelope();
    a = now_word() + 12;
    for (longint w = a; w < a + 64; w++) begin
      must_event(TOP_LANE - 1, 16 * w + random_range(1, 15), 1);
      must_event(TOP_LANE, 16 * w + random_range(1, 15), 1);
    end
    drain();
    expect_envelope("the top lane pair for 64 words");
    phase($sformatf("all lanes for %0d words, lane pairs coincident, window 1", FULL_WORDS));
    set_ctrl(1'b0, 1);
    wait_words(20);
    settle_envelope();
    a = now_word() + 12;
    for (longint w = a; w < a + FULL_WORDS; w++)
      for (int lane = 0; lane < LANES; lane++)
        must_event(lane, 16 * w + 2 * (lane / 2), 1);
    drain();
    expect_envelope($sformatf("all lanes for %0d words with pairs", FULL_WORDS));
    check_counters();
    if (model.singles_dropped != 0)
      report_error("records lost inside the envelope");
  endtask

  // R5: beyond the envelope, LOST counts and tags

  task automatic test_overload();
    longint a;
    longint dropped_before;
    phase("lanes 0 and 1 every word for 400 words with single_ready low");
    setup_random_lanes('1, 0);
    set_ctrl(1'b0, 0);
    wait_words(20);
    model.allow_single_drop = 1'b1;
    single_ready_pct = 0;
    a = now_word() + 6;
    // alternate which lane comes first, so that drops land on both lanes of the pair
    for (longint w = a; w < a + 400; w++) begin
      must_event(0, 16 * w + ((w % 2 == 0) ? random_range(0, 7) : random_range(8, 14)), 1);
      must_event(1, 16 * w + ((w % 2 == 0) ? random_range(8, 15) : random_range(1, 7)), 1);
      if (w % 8 == 0)
        must_event(4, 16 * w + random_range(0, 15), 1);
    end
    while (now_word() < a + 420)
      @(negedge clk);
    phase("releasing single_ready");
    single_ready_pct = 100;
    drain();
    phase($sformatf("%0d single records dropped", model.singles_dropped));
    if (model.lost[0] + model.lost[1] == 0)
      report_error("800 records into one 256-record buffer with single_ready low lost none");
    if (model.lost[4] != 0)
      report_error("records of lane 4 were lost although its buffer stayed almost empty");
    check_counters();

    phase("STATUS.SLOST is write-one-to-clear");
    apb_write(REG_STATUS, 32'h5);
    apb_check(REG_STATUS);
    apb_write(REG_STATUS, 32'h2);
    apb_check(REG_STATUS);
    apb_write(REG_LOST, 32'hFFFF_FFFF);
    apb_check(REG_LOST);
    apb_check(REG_LOST + 12'h010);
    apb_write(REG_LOST + 12'h010, 32'h0);
    apb_check(REG_LOST + 12'h010);

    phase("all lanes every word for 48 words with single_ready random");
    dropped_before = model.singles_dropped;
    single_ready_pct = 30;
    a = now_word() + 6;
    for (longint w = a; w < a + 48; w++)
      for (int lane = 0; lane < LANES; lane++)
        must_event(lane, 16 * w + random_range(1, 15), 1);
    while (now_word() < a + 200)
      @(negedge clk);
    drain();
    phase($sformatf("%0d more single records dropped", model.singles_dropped - dropped_before));
    check_counters();

    phase("every lane every word for 320 words with single_ready low: each buffer drops on both lanes");
    single_ready_pct = 0;
    a = now_word() + 6;
    for (longint w = a; w < a + 320; w++)
      for (int lane = 0; lane < LANES; lane += 2) begin
        must_event(lane, 16 * w + ((w % 2 == 0) ? random_range(0, 7) : random_range(8, 14)), 1);
        must_event(lane + 1, 16 * w + ((w % 2 == 0) ? random_range(8, 15) : random_range(1, 7)), 1);
      end
    while (now_word() < a + 340)
      @(negedge clk);
    single_ready_pct = 100;
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (model.lost[lane] == 0)
        report_error($sformatf("bench: lane %0d lost nothing in the overflow of every buffer", lane));
    check_counters();
    phase("every LOST counter clears on a write");
    clear_counters();
    check_counters();

    phase("traffic inside the envelope again, no loss");
    model.allow_single_drop = 1'b0;
    single_ready_pct = 100;
    traffic_kind = TRAFFIC_STEADY;
    wait_words(1000);
    drain();
    check_counters();
  endtask

  // R6: a 16-fold multiple and back-to-back multiples

  task automatic all_lanes_at(longint t);
    for (int lane = 0; lane < LANES; lane++)
      must_event(lane, t, 1);
  endtask

  task automatic test_multiple();
    int     spread_lanes[4];
    longint a;
    longint first_word;
    int     kept_before;
    phase($sformatf("one %0d-fold multiple in flag mode", LANES));
    setup_random_lanes('1, 7);
    set_ctrl(1'b1, 15);
    wait_words(20);
    a = now_word() + 12;
    all_lanes_at(16 * a + random_range(0, 15));
    drain();

    phase($sformatf("one %0d-fold multiple in reject mode: no records, no trigger", LANES));
    set_ctrl(1'b0, 15);
    wait_words(20);
    a = now_word() + 12;
    all_lanes_at(16 * a + random_range(0, 15));
    drain();

    // Fire four lanes spread over the block, lanes 0, 5, 10 and 15 at 16 lanes.
    if (LANES == 16)
      spread_lanes = '{0, 5, 10, 15};
    else
      spread_lanes = '{0, 3, 7, 11};
    phase($sformatf("lanes %0d, %0d, %0d and %0d every fourth word, flag mode", spread_lanes[0], spread_lanes[1],
                    spread_lanes[2], spread_lanes[3]));
    set_ctrl(1'b1, 15);
    wait_words(20);
    for (int group = 0; group < 40; group++) begin
      a = now_word() + 12;
      foreach (spread_lanes[n])
        must_event(spread_lanes[n], 16 * a + random_range(4, 8), 1);
      wait_words(4);
    end
    drain();
    check_counters();

    phase("full multiples in 4 consecutive words");
    a = now_word() + 12;
    first_word = a;
    for (longint w = a; w < a + 4; w++)
      all_lanes_at(16 * w + random_range(1, 15));
    drain();
    if (!model.kept_word.exists(first_word))
      report_error("the first full multiple's frame, arriving at an empty queue, was dropped");
    phase($sformatf("%0d frames dropped so far", model.frames_dropped));
    check_counters();

    phase("three bursts of 10 full multiples with coinc_ready low");
    coinc_ready_pct = 0;
    for (int burst = 0; burst < 3; burst++) begin
      a = now_word() + 12;
      for (longint w = a; w < a + 10; w++)
        all_lanes_at(16 * w + random_range(1, 15));
      wait_words(200);
    end
    coinc_ready_pct = 100;
    drain();
    phase($sformatf("%0d frames dropped so far", model.frames_dropped));
    if (model.frames_dropped == 0)
      report_error($sformatf("%0d pairs with coinc_ready low and no frame dropped", 30 * PAIRS));
    check_counters();

    phase("STATUS.PLOST is write-one-to-clear, PAIR_DROPS clears on write");
    apb_write(REG_STATUS, 32'h3);
    apb_check(REG_STATUS);
    apb_write(REG_STATUS, 32'h4);
    apb_check(REG_STATUS);
    apb_write(REG_PAIR_DROPS, 32'h0);
    apb_check(REG_PAIR_DROPS);

    phase("multiples with coinc_ready random after the drops");
    coinc_ready_pct = 60;
    for (int group = 0; group < 10; group++) begin
      a = now_word() + 12;
      all_lanes_at(16 * a + random_range(0, 15));
      wait_words(300);
    end
    drain();
    check_counters();

    phase("flag mode, window 6: frames in full form with a partner in the next word, every lane in that word");
    coinc_ready_pct = 100;
    set_ctrl(1'b1, 6);
    wait_words(20);
    model.allow_frame_drop = 1'b0;
    for (int late = 0; late < LANES; late++)
      for (int lower = 0; lower < 2; lower++)
        for (int crowded = 0; crowded < 2; crowded++)
          if (lower ? late < TOP_LANE : late > 0)
            cross_multiple_case(late, lower[0], crowded[0]);
    drain();
    model.allow_frame_drop = 1'b1;
    check_counters();
  endtask

  // One frame in full form, since one lane of word a owns two pairs, plus a pair whose other event lies in word
  // a + 1. That pair is multiple only when a third lane crowds its event in word a + 1.
  task automatic cross_multiple_case(int late, bit late_is_lower, bit crowded);
    int     lanes[$];
    int     early;
    int     group[3];
    int     crowd;
    longint a;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != late && (late_is_lower ? lane > late : lane < late))
        lanes.push_back(lane);
    early = lanes[random_range(0, lanes.size() - 1)];
    lanes.delete();
    for (int lane = 0; lane < LANES; lane++)
      if (lane != late && lane != early)
        lanes.push_back(lane);
    shuffle_lanes(lanes);
    crowd = lanes[0];
    for (int n = 0; n < 3; n++)
      group[n] = lanes[n + 1];
    group.sort();

    // lowest lane of the group owns two pairs, each pair within the window, the rest at least 6 samples apart
    a = now_word() + 12;
    must_event(group[0], 16 * a + 3, 1);
    must_event(group[1], 16 * a + 4, 1);
    must_event(group[2], 16 * a + 5, 1);
    must_event(early, 16 * a + 14, 1);
    must_event(late, 16 * (a + 1) + 2, 1);
    if (crowded)
      must_event(crowd, 16 * (a + 1) + 4, 1);
    wait_words(10);
  endtask

  // R7: a lane disabled with events in its coarse delay

  task automatic disable_case(int lane, int group);
    longint start;
    longint done;
    int     trims[LANES];
    int     delays[LANES];
    for (int other = 0; other < LANES; other++) begin
      trims[other] = random_range(0, 15);
      delays[other] = random_range(0, 3);
    end
    delays[lane] = 7;
    setup_lanes('1, trims, delays);
    set_ctrl(1'b1, 15);
    wait_words(20);

    phase($sformatf("lane %0d with delay 7: normal traffic", lane));
    traffic_kind = TRAFFIC_STEADY;
    wait_words(300);
    traffic_kind = TRAFFIC_OFF;
    wait_words(30);

    phase($sformatf("lane %0d fires every word while it is disabled", lane));
    model.set_optional(lane, 1'b1, group);
    start = now_word() + 4;
    for (longint w = start; w < start + 40; w++)
      void'(pulse_raw(lane, w, 5, 1));
    wait_words(10);
    apb_write(REG_LANE_EN, 32'(ALL_LANES & ~(ALL_LANES'(1) << lane)));
    done = now_word();
    model.set_optional(lane, 1'b0, 0);
    if (done > start + 38)
      report_error("bench: the disable ended after the burst; lengthen it");

    phase("traffic on the other lanes near the stale events");
    wait_words(12);
    traffic_kind = TRAFFIC_STEADY;
    while (now_word() < start + 60)
      @(negedge clk);
    traffic_kind = TRAFFIC_OFF;
    // fire the other lanes at the burst's fine time, where a frozen event would pair
    for (int n = 0; n < 40; n++) begin
      longint a;
      int     other;
      a = now_word() + 8;
      other = random_range(0, LANES - 1);
      if (other != lane)
        void'(event_at(other, 16 * a + (5 + trims[lane]) % 16, 1));
      wait_words(3);
    end
    wait_words(30);

    phase($sformatf("lane %0d enabled again after a new trim and delay", lane));
    apb_write(REG_LANE_CFG + 12'(4 * lane), {25'h0, 3'(random_range(0, 7)), 4'(random_range(0, 15))});
    wait_words(20);
    apb_write(REG_LANE_EN, 32'(ALL_LANES));
    wait_words(30);
    traffic_kind = TRAFFIC_STEADY;
    wait_words(400);
    traffic_kind = TRAFFIC_OFF;
    wait_words(30);
  endtask

  task automatic test_disable();
    disable_case(5, 1);
    disable_case(9, 2);
    disable_case(0, 3);
    drain();
    check_counters();
  endtask

  // R10: same-word records of one lane pair in time order

  task automatic test_order();
    longint a;
    int     buffer;
    int     fine;
    for (int segment = 0; segment < 4; segment++) begin
      setup_random_lanes('1, 7);
      set_ctrl(random32() % 2, (segment == 0) ? 0 : random_range(1, 15));
      wait_words(20);
      settle_envelope();
      phase($sformatf("segment %0d: window %0d, both lanes of a buffer in one word", segment, model.window));
      for (int n = 0; n < 150; n++) begin
        a = now_word() + 12;
        buffer = random_range(0, BUFFERS - 1);
        fine = random_range(0, 15);
        void'(event_at(2 * buffer, 16 * a + fine, 1));
        void'(event_at(2 * buffer + 1, 16 * a + (chance(25) ? fine : random_range(0, 15)), 1));
        if (chance(30))
          void'(event_at(random_range(0, LANES - 1), 16 * a + random_range(0, 15), 1));
        wait_words(3);
      end
      expect_envelope("pairs every third word");
      settle_envelope();
      phase("the same in consecutive words");
      for (int n = 0; n < 60; n++) begin
        a = now_word() + 12;
        buffer = random_range(0, BUFFERS - 1);
        void'(event_at(2 * buffer, 16 * a + random_range(1, 15), 1));
        void'(event_at(2 * buffer + 1, 16 * a + random_range(1, 15), 1));
        wait_words(1);
      end
      wait_words(40);
      expect_envelope($sformatf("segment %0d", segment));
    end
    drain();
    check_counters();
  endtask

  // R2: each reset alone, in traffic and in the middle of transfers

  task automatic transfers_to_parity(int parity);
    if (apb_transfers % 2 != parity)
      apb_check(REG_ID);
  endtask

  task automatic resets_traffic_setup(bit [LANES-1:0] enable);
    traffic_kind = TRAFFIC_OFF;
    wait_words(30);
    setup_random_lanes(enable, 3);
    set_ctrl(1'b1, 8);
    wait_words(20);
    traffic_kind = TRAFFIC_STEADY;
    wait_words(200);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] old_value;
    bit        err;
    int        cycles;

    apb_write(hist_address(7, 9), 32'h0000_0BAD);
    for (int parity = 1; parity >= 0; parity--) begin
      if (parity == 1)
        phase("core reset alone in traffic after an odd transfer count");
      else
        phase("core reset alone in traffic after an even transfer count");
      resets_traffic_setup(BELOW_TOP);
      apb_write(REG_FOV0 + 12'hC, 32'h00FF_FFFF);
      transfers_to_parity(1 - parity);
      apb_write(TOP_CFG, 32'h0000_0035);
      if (apb_transfers % 2 != parity)
        report_error("bench: transfer parity");
      wait_words(30);
      assert_core_reset();
      wait_words(6);
      release_core_reset();
      wait_words(10);
      check_config();
      check_counters();
      wait_words(100);
      apb_check(REG_CTRL);
      apb_check(REG_LANE_EN);
    end

    phase("core reset while a write waits for the core");
    resets_traffic_setup(BELOW_TOP);
    fork
      begin
        apb_access(1'b1, TOP_CFG, 32'h0000_0051, data, err, cycles);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3;
        assert_core_reset();
      end
    join
    phase($sformatf("the write ended with pslverr %b after %0d cycles", err, cycles));
    phase("accesses while the core is in reset");
    apb_access(1'b1, REG_LANE_EN, 32'(ALL_LANES), data, err, cycles);
    if (err !== 1'b1 || cycles > 4)
      report_error($sformatf("write in core reset: pslverr %b after %0d cycles, expected 1 within 4", err, cycles));
    apb_access(1'b1, hist_address(7, 9), 32'h1234, data, err, cycles);
    if (err !== 1'b1 || cycles > 4)
      report_error($sformatf("bin write in core reset: pslverr %b after %0d cycles", err, cycles));
    apb_access(1'b0, REG_ID, 32'h0, data, err, cycles);
    if (err !== 1'b1 || cycles > 4)
      report_error($sformatf("read in core reset: pslverr %b after %0d cycles", err, cycles));
    wait_words(10);

    phase("a write in the first cycle after rst_n rises");
    fork
      release_core_reset();
      begin
        @(negedge clk);
        #2;
        apb_access(1'b1, REG_CTRL, 32'h0000_0E71, data, err, cycles);
      end
    join
    phase($sformatf("served with pslverr %b", err));
    if (err === 1'b0)
      void'(model.write(REG_CTRL, 32'h0000_0E71));
    wait_words(10);
    check_config();
    apb_check(hist_address(7, 9));

    phase("a read in the first cycle after rst_n rises");
    assert_core_reset();
    wait_words(6);
    fork
      release_core_reset();
      begin
        @(negedge clk);
        #2;
        apb_access(1'b0, REG_CTRL, 32'h0, data, err, cycles);
      end
    join
    if (err === 1'b0 && data !== 32'h0000_0040)
      report_error($sformatf("read in the first cycle after reset returned %08h without pslverr", data));
    wait_words(10);
    check_config();

    phase("APB reset alone in the middle of a write, traffic running");
    resets_traffic_setup(BELOW_TOP);
    apb_read(TOP_CFG, old_value);
    fork
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = TOP_CFG;
        pwdata = 32'h0000_0055;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        @(posedge pclk);
        #1;
        apb_reset_held = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
      end
    join
    repeat (4) @(posedge pclk);
    release_apb_reset();
    repeat (6) @(posedge pclk);
    apb_access(1'b0, TOP_CFG, 32'h0, data, err, cycles);
    phase($sformatf("LANE_CFG[%0d] reads %08h after the interrupted write", TOP_LANE, data));
    if (err !== 1'b0 || (data !== old_value && data !== 32'h0000_0055))
      report_error($sformatf("LANE_CFG[%0d] %08h pslverr %b after an interrupted write of 55 over %08h", TOP_LANE, data, err,
                             old_value));
    void'(model.write(TOP_CFG, data));
    apb_write(TOP_CFG, 32'h0000_0023);
    wait_words(50);
    apb_check(TOP_CFG);
    apb_check(REG_CTRL);
    apb_check(REG_LANE_EN);

    phase("an access in the first cycle after presetn rises");
    assert_apb_reset();
    repeat (3) @(posedge pclk);
    fork
      release_apb_reset();
      begin
        @(negedge pclk);
        #2;
        apb_access(1'b1, TOP_CFG, 32'h0000_0061, data, err, cycles);
      end
    join
    if (err !== 1'b0)
      report_error("an access in the first cycle after presetn rose ended with pslverr");
    void'(model.write(TOP_CFG, 32'h0000_0061));
    apb_check(TOP_CFG);
    wait_words(100);
    drain();
    check_config();
    check_counters();

    phase("both resets together");
    apb_write(REG_CTRL, 32'h0000_0A52);
    reset_both();
    check_config();
    check_counters();
    apb_check(hist_address(7, 9));
  endtask

  // Registers: reset values, fields, access rules, FOV masking, counters and the histogram memory

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] pattern;
    bit        err;
    int        cycles;
    bit [11:0] unmapped[$];
    longint    a;

    phase("reset values");
    check_config();
    check_counters();
    for (int n = 1; n < 4; n++)
      apb_check(REG_ID + 12'(n));

    phase("fields of the read-write registers");
    for (int n = 0; n < 6; n++) begin
      case (n)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hA5A5_A5A5;
        3: pattern = 32'h5A5A_5A5A;
        default: pattern = random32();
      endcase
      apb_write(REG_CTRL + 12'(n % 4), pattern);
      apb_check(REG_CTRL);
      apb_write(REG_LANE_EN, pattern);
      apb_check(REG_LANE_EN);
      apb_write(REG_LANE_EN, 32'h0);
      for (int f = 0; f < FOV_WORDS + 1; f++) begin
        apb_write(REG_FOV0 + 12'(4 * f), pattern ^ (32'h1 << (n + f)));
        apb_check(REG_FOV0 + 12'(4 * f));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        apb_write(REG_LANE_CFG + 12'(4 * lane), pattern ^ 32'(lane));
        apb_check(REG_LANE_CFG + 12'(4 * lane));
      end
    end
    for (int b = 0; b < 32; b++) begin
      apb_write(REG_FOV0 + 12'(4 * (b % FOV_WORDS)), 32'h1 << b);
      apb_check(REG_FOV0 + 12'(4 * (b % FOV_WORDS)));
    end

    phase("read-only registers ignore writes");
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID);
    apb_write(REG_WORD_COUNT, 32'hFFFF_FFFF);
    apb_check(REG_WORD_COUNT);

    phase("unmapped addresses");
    // At 16 lanes the mask, the lane settings, the counters and the histogram fill their ranges.
    if (LANES == 16)
      unmapped = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h080, 12'h084, 12'h0C0, 12'h0FC, 12'h10C, 12'h11C, 12'h1BC,
                   12'h1CC, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h5F0, 12'h7FC, 12'h02E, 12'h083};
    else
      unmapped = '{12'h01C, 12'h02C, 12'h030, 12'h038, 12'h03C, 12'h070, 12'h07C, 12'h080, 12'h0C0, 12'h0FC, 12'h10C,
                   12'h11C, 12'h1BC, 12'h1C0, 12'h1C4, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h5F0, 12'h7FC, 12'h02E,
                   12'hE00, 12'hE04, 12'hFFC};
    foreach (unmapped[n]) begin
      if (model.mapped(unmapped[n]))
        report_error($sformatf("bench: %03h is mapped", unmapped[n]));
      apb_write(unmapped[n], 32'hFFFF_FFFF);
      apb_check(unmapped[n]);
    end
    check_config();
    check_counters();

    phase("LANE_CFG is locked while its lane is enabled");
    setup_random_lanes(ALL_LANES >> (LANES / 2), 7);
    for (int lane = 0; lane < LANES; lane++)
      apb_write(REG_LANE_CFG + 12'(4 * lane), 32'h0000_0077);
    check_config();
    apb_write(REG_LANE_EN, 32'h0);
    apb_write(REG_LANE_CFG + 12'h8, 32'h0000_0035);
    check_config();

    phase("event and extra counters, write to clear");
    setup_random_lanes('1, 7);
    set_ctrl(1'b0, 0);
    wait_words(20);
    traffic_kind = TRAFFIC_MIXED;
    traffic_percent = 70;
    traffic_group_max = 2;
    traffic_extra_percent = 40;
    wait_words(600);
    drain();
    check_counters();
    for (int lane = 0; lane < LANES; lane += 3) begin
      apb_write(REG_EVENTS + 12'(16 * lane), 32'h1);
      apb_check(REG_EVENTS + 12'(16 * lane));
      apb_check(REG_EXTRA + 12'(16 * lane));
      apb_write(REG_EXTRA + 12'(16 * lane), 32'h0);
    end
    check_counters();

    phase("FOV masks single pairs out");
    for (int f = 0; f < FOV_WORDS; f++)
      apb_write(REG_FOV0 + 12'(4 * f), random32());
    set_ctrl(1'b1, 3);
    setup_random_lanes('1, 7);
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        a = now_word() + 12;
        must_event(i, 16 * a + 7, 1);
        must_event(j, 16 * a + 7 + random_range(-2, 2), 1);
        wait_words(3);
      end
    end
    drain();
    check_counters();

    phase("STATUS bits set by losses clear one at a time");
    model.allow_single_drop = 1'b1;
    set_ctrl(1'b1, 15);
    for (int f = 0; f < FOV_WORDS; f++)
      apb_write(REG_FOV0 + 12'(4 * f), 32'hFFFF_FFFF);
    single_ready_pct = 0;
    coinc_ready_pct = 0;
    a = now_word() + 12;
    for (longint w = a; w < a + 8; w++)
      all_lanes_at(16 * w + 3);
    for (longint w = a + 8; w < a + 300; w++) begin
      must_event(6, 16 * w + 1, 1);
      must_event(7, 16 * w + 9, 1);
    end
    while (now_word() < a + 320)
      @(negedge clk);
    drain();
    check_counters();
    apb_write(REG_STATUS, 32'h2);
    apb_check(REG_STATUS);
    apb_write(REG_STATUS, 32'h0);
    apb_check(REG_STATUS);
    apb_write(REG_STATUS, 32'h4);
    apb_check(REG_STATUS);
    model.allow_single_drop = 1'b0;
    single_ready_pct = 100;
    coinc_ready_pct = 100;
    clear_counters();
    check_counters();

    phase("histogram memory test through APB");
    apb_write(REG_CTRL, 32'h0000_0040);
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < BINS; bin++)
        apb_write(hist_address(lane, bin), 32'(((lane * 32 + bin) * 16'h9E37) ^ 16'h5A5A) | 32'hFFFF_0000);
    for (int lane = 0; lane < LANES; lane++)
      check_bins(lane);
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < BINS; bin++)
        apb_write(hist_address(lane, bin), 32'(~(((lane * 32 + bin) * 16'h9E37) ^ 16'h5A5A) & 16'hFFFF));
    for (int lane = 0; lane < LANES; lane++)
      check_bins(lane);
    check_config();
  endtask

  // Histogram: reference-lane pairs into bins, misses when pairs come back to back

  task automatic hist_pair(int ref_lane, int other, longint a, int ref_fine, int offset);
    must_event(ref_lane, 16 * a + ref_fine, 1);
    must_event(other, 16 * a + ref_fine + offset, 1);
  endtask

  function automatic int other_lane(int ref_lane);
    int lane;
    do
      lane = random_range(0, LANES - 1);
    while (lane == ref_lane);
    return lane;
  endfunction

  // Put two reference-lane pairs into one frame of an idle block and require exactly one miss. The reference lane's
  // event in word a pairs with other in word a, and its event in word a + 1 pairs with third, whose event lies near
  // the end of word a, so both pairs belong to frame a. The interface leaves the cycle in which each pair comes free.
  // The check therefore assumes that the frame queue, with nothing else queued, an empty coincidence buffer and
  // coinc_ready high, sends the two records of its head frame in one cycle or in two consecutive cycles.
  task automatic hist_miss_case(int ref_lane, int other, int third);
    bit [31:0] missed_before;
    bit [31:0] missed_after;
    bit [31:0] other_before;
    bit [31:0] other_after;
    bit [31:0] third_before;
    bit [31:0] third_after;
    bit [15:0] missed_step;
    bit [15:0] other_step;
    bit [15:0] third_step;
    int        ref_fine;
    int        other_fine;
    int        third_fine;
    int        next_fine;
    int        other_bin;
    int        third_bin;
    longint    a;

    // choose the times, every other gap at least the window of 4
    ref_fine = random_range(0, 5);
    other_fine = ref_fine + random_range((ref_fine < 3) ? -ref_fine : -3, 3);
    third_fine = random_range(13, 15);
    next_fine = random_range(0, third_fine - 13);
    other_bin = other_fine - ref_fine + 16;
    third_bin = third_fine - next_fine;

    // read the counts before the frame
    apb_read(REG_HIST_MISSED, missed_before);
    apb_read(hist_address(other, other_bin), other_before);
    apb_read(hist_address(third, third_bin), third_before);

    // send the frame and let it drain
    a = now_word() + 12;
    must_event(ref_lane, 16 * a + ref_fine, 1);
    must_event(other, 16 * a + other_fine, 1);
    must_event(third, 16 * a + third_fine, 1);
    must_event(ref_lane, 16 * (a + 1) + next_fine, 1);
    wait_words(40);

    // compare the counts after it
    apb_read(REG_HIST_MISSED, missed_after);
    apb_read(hist_address(other, other_bin), other_after);
    apb_read(hist_address(third, third_bin), third_after);
    missed_step = missed_after[15:0] - missed_before[15:0];
    other_step = other_after[15:0] - other_before[15:0];
    third_step = third_after[15:0] - third_before[15:0];
    phase($sformatf("frame %0d: lane %0d bin %0d +%0d, lane %0d bin %0d +%0d, HIST_MISSED +%0d", a, other, other_bin,
                    other_step, third, third_bin, third_step, missed_step));
    if (other_step > 1 || third_step > 1 || other_step + third_step != 1 || missed_step != 1)
      report_error($sformatf("histogram: two pairs of frame %0d gave bin steps %0d and %0d and HIST_MISSED +%0d, %s",
                             a, other_step, third_step, missed_step, "expected one pair binned and one missed"));
  endtask

  task automatic test_histogram();
    int     ref_lane;
    int     offset;
    int     fine;
    longint a;

    phase("clear the bins");
    for (int lane = 0; lane < LANES; lane++)
      clear_bins(lane);

    for (int round = 0; round < 2; round++) begin
      ref_lane = (round == 0) ? 3 : 10;
      setup_random_lanes('1, 7);
      set_ctrl(round[0], 15, 1'b1, ref_lane);
      wait_words(20);

      phase($sformatf("reference lane %0d: isolated pairs", ref_lane));
      for (int n = 0; n < 120; n++) begin
        a = now_word() + 12;
        offset = random_range(-14, 14);
        fine = random_range(0, 15);
        hist_pair(ref_lane, other_lane(ref_lane), a, fine, offset);
        wait_words(4);
      end
      wait_words(20);

      phase("pairs of one word back to back");
      set_ctrl(round[0], 4, 1'b1, ref_lane);
      wait_words(20);
      for (int run = 0; run < 12; run++) begin
        int length;
        int other;
        length = random_range(2, 7);
        other = other_lane(ref_lane);
        a = now_word() + 12;
        for (int n = 0; n < length; n++)
          hist_pair(ref_lane, other, a + n, random_range(6, 9), random_range(-3, 3));
        wait_words(length + 10);
      end

      phase("two pairs of one frame: one binned, one missed");
      set_ctrl(1'b0, 4, 1'b1, ref_lane);
      wait_words(20);
      for (int n = 0; n < 8; n++) begin
        int other;
        int third;
        other = other_lane(ref_lane);
        do
          third = other_lane(ref_lane);
        while (third == other);
        hist_miss_case(ref_lane, other, third);
      end

      phase("multiple pairs are not binned");
      set_ctrl(round[0], 10, 1'b1, ref_lane);
      wait_words(20);
      for (int n = 0; n < 20; n++) begin
        int other;
        int third;
        a = now_word() + 12;
        other = other_lane(ref_lane);
        do
          third = other_lane(ref_lane);
        while (third == other);
        hist_pair(ref_lane, other, a, 8, 3);
        must_event(third, 16 * a + 5, 1);
        wait_words(5);
      end

      phase("HIST_EN low: nothing is binned");
      set_ctrl(round[0], 10, 1'b0, ref_lane);
      wait_words(20);
      for (int n = 0; n < 20; n++) begin
        a = now_word() + 12;
        hist_pair(ref_lane, other_lane(ref_lane), a, 8, random_range(-9, 9));
        wait_words(4);
      end
      drain();
      check_counters();
      for (int lane = 0; lane < LANES; lane++)
        check_bins(lane);
      balance_histogram();
    end

    phase("a bin stops at 65535");
    apb_write(hist_address(5, 16 + 4), 32'h0000_FFFD);
    set_ctrl(1'b0, 15, 1'b1, 10);
    wait_words(20);
    for (int n = 0; n < 4; n++) begin
      a = now_word() + 12;
      hist_pair(10, 5, a, 2, 4);
      wait_words(5);
    end
    drain();
    apb_check(hist_address(5, 20));

    phase("random pairs, bins within bounds");
    traffic_kind = TRAFFIC_MIXED;
    traffic_percent = 60;
    traffic_group_max = 3;
    traffic_extra_percent = 0;
    single_limit = 200;
    pair_limit = 400;
    wait_words(1500);
    drain();
    check_counters();
    for (int lane = 0; lane < LANES; lane++)
      check_bins(lane);
    balance_histogram();
    apb_write(REG_HIST_MISSED, 32'h0);
    apb_check(REG_HIST_MISSED);

    phase("both resets keep the bins");
    apb_write(REG_CTRL, 32'h0000_0040);
    for (int bin = 0; bin < BINS; bin++)
      apb_write(hist_address(9, bin), 32'(bin * 16'h0801));
    reset_both();
    check_bins(9);
    check_bins(5);
  endtask

  // Backpressure on both record ports

  task automatic test_backpressure();
    single_limit = 160;
    pair_limit = 320;
    traffic_percent = 80;
    traffic_group_max = 3;
    traffic_extra_percent = 5;
    for (int segment = 0; segment < 3; segment++) begin
      setup_random_lanes('1, 7);
      set_ctrl(1'b1, random_range(4, 15));
      wait_words(20);
      phase($sformatf("segment %0d: ready random, window %0d", segment, model.window));
      single_ready_pct = 50;
      coinc_ready_pct = 35;
      traffic_kind = TRAFFIC_MIXED;
      wait_words(1500);
      phase("single_ready low for 400 cycles");
      single_ready_pct = 0;
      wait_words(400);
      single_ready_pct = 70;
      phase("coinc_ready low for 400 cycles");
      coinc_ready_pct = 0;
      wait_words(400);
      coinc_ready_pct = 10;
      wait_words(400);
      coinc_ready_pct = 90;
      single_ready_pct = 90;
      wait_words(500);
      traffic_kind = TRAFFIC_OFF;
      wait_words(40);
    end
    drain();
    check_counters();
  endtask

  // Mixed random configurations for reach

  task automatic test_random();
    int ref_lane;
    for (int lane = 0; lane < 2; lane++)
      clear_bins(lane);
    single_limit = 180;
    pair_limit = 350;
    for (int segment = 0; segment < 5; segment++) begin
      bit [LANES-1:0] enable;
      enable = LANES'(random32()) | LANES'(3);
      ref_lane = random_range(0, LANES - 1);
      setup_random_lanes(enable, 7);
      for (int f = 0; f < FOV_WORDS; f++)
        apb_write(REG_FOV0 + 12'(4 * f), chance(50) ? 32'hFFFF_FFFF : (random32() | random32()));
      set_ctrl(random32() % 2, random_range(0, 15), chance(70), ref_lane);
      wait_words(20);
      phase($sformatf("segment %0d: lanes %04h mode %0d window %0d reference %0d", segment, enable, model.mode,
                      model.window, ref_lane));
      traffic_kind = TRAFFIC_MIXED;
      traffic_percent = random_range(30, 90);
      traffic_group_max = random_range(1, 4);
      traffic_extra_percent = random_range(0, 30);
      single_ready_pct = chance(50) ? 100 : random_range(40, 100);
      coinc_ready_pct = chance(50) ? 100 : random_range(30, 100);
      wait_words(1200);
      traffic_kind = TRAFFIC_OFF;
      drain();
      check_counters();
    end
    check_bins(0);
    check_bins(1);
  endtask

  // Fine trim: edges early and late in their raw words, triggers cycle-exact, latency from the raw word

  task automatic trim_group(int lanes[$], longint w, int sample, int width);
    foreach (lanes[n])
      if (!pulse_raw(lanes[n], w, sample, width))
        report_error($sformatf("bench: could not schedule lane %0d at raw word %0d sample %0d", lanes[n], w, sample));
  endtask

  // Expect lane's trigger bit at exactly the edge given, and low at the edges either side.
  task automatic expect_trigger_edge(int lane, longint trigger_edge);
    while (edge_count < trigger_edge - 1)
      @(negedge clk);
    if (trig_vec[lane] !== 1'b0)
      report_error($sformatf("lane %0d trigger one cycle early", lane));
    @(negedge clk);
    if (trig_vec[lane] !== 1'b1)
      report_error($sformatf("lane %0d trigger missing at edge %0d after word 0", lane, trigger_edge - k0));
    @(negedge clk);
    if (trig_vec[lane] !== 1'b0)
      report_error($sformatf("lane %0d trigger longer than one cycle", lane));
  endtask

  task automatic test_trim();
    int     trim_table[16] = '{15, 15, 1, 8, 15, 0, 8, 1, 15, 12, 3, 15, 1, 8, 12, 0};
    int     trims[LANES];
    int     delays[LANES];
    int     late[6] = '{15, 14, 12, 9, 8, 5};
    int     early[4] = '{0, 1, 2, 6};
    int     lanes[$];
    int     sample;
    int     lane;
    longint w;

    for (int n = 0; n < LANES; n++) begin
      trims[n] = trim_table[n];
      delays[n] = 0;
    end
    setup_lanes('1, trims, delays);
    set_ctrl(1'b1, 15);
    wait_words(20);

    phase("lanes 0 and 1 at trim 15: a late edge leaves 6 cycles after its word, an early one 5");
    w = now_word() + 6;
    trim_group('{0, 1}, w, 9, 2);
    expect_trigger_edge(0, k0 + w + 6);
    w = now_word() + 6;
    trim_group('{0, 1}, w, 0, 2);
    expect_trigger_edge(1, k0 + w + 5);
    wait_words(8);

    phase("flag mode, window 15: coincident raw edges on lanes of trims 0, 1, 3, 8, 12 and 15");
    for (int round = 0; round < 3; round++) begin
      foreach (late[k]) begin
        lanes.delete();
        while (lanes.size() < 2 + round) begin
          lane = random_range(0, LANES - 1);
          if (!(lane inside {lanes}))
            lanes.push_back(lane);
        end
        trim_group(lanes, now_word() + 6, late[k], random_range(1, 3));
        wait_words(4);
      end
      foreach (early[k]) begin
        lanes.delete();
        while (lanes.size() < 2 + round) begin
          lane = random_range(0, LANES - 1);
          if (!(lane inside {lanes}))
            lanes.push_back(lane);
        end
        trim_group(lanes, now_word() + 6, early[k], random_range(1, 3));
        wait_words(4);
      end
    end

    phase("edges that the trim moves across the boundary, and two in one trimmed word");
    for (int n = 0; n < 8; n++) begin
      w = now_word() + 6;
      // lane 2 (trim 1) rises at raw sample 15 and lane 7 (trim 1) at 14: fine 0 and 15 of neighbouring words
      void'(pulse_raw(2, w, 15, 1));
      void'(pulse_raw(7, w, 14, 1));
      // lane 3 (trim 8): raw samples 12 and 15 both land in the next trimmed word, so one is an extra
      void'(pulse_raw(3, w, 12, 1));
      void'(pulse_raw(3, w, 15, 1));
      // lane 6 (trim 8): raw samples 2 and 12 land in two trimmed words
      void'(pulse_raw(6, w, 2, 1));
      void'(pulse_raw(6, w, 12, 1));
      // lane 9 (trim 12) three raw samples after lane 4 (trim 15): equal trimmed times
      sample = random_range(0, 12);
      void'(pulse_raw(9, w, sample + 3, 1));
      void'(pulse_raw(4, w, sample, 1));
      wait_words(5);
    end

    phase("reject mode, window 4: accepted pairs of equal trims at late and early samples");
    wait_words(10);
    set_ctrl(1'b0, 4);
    wait_words(20);
    for (int n = 0; n < 30; n++) begin
      sample = (n % 2 == 0) ? late[n % 6] : early[n % 4];
      w = now_word() + 6;
      case (n % 4)
        0: trim_group('{0, 1}, w, sample, 1);
        1: trim_group('{2, 7}, w, sample, 2);
        2: trim_group('{3, 6}, w, sample, 1);
        default: trim_group('{8, 11}, w, sample, 3);
      endcase
      wait_words(4);
    end
    drain();
    check_counters();

    phase($sformatf("%0d triggers: %0d at 5 cycles, %0d at 6, latest %0d", latency_count, latency_seen[5],
                    latency_seen[6], latency_max));
    if (latency_seen[6] == 0 || latency_seen[5] == 0)
      report_error("trim run saw no trigger at 6 cycles or none at 5");
    $display("FIGURE trigger_latency %0d", latency_max);
  endtask

  // One lane pair at the envelope's limit: 64 words of two events, 192 counted

  task automatic check_no_loss(string what);
    bit [31:0] data;
    apb_read(REG_PAIR_DROPS, data);
    if (data[15:0] != 0)
      report_error($sformatf("%s: PAIR_DROPS %0d", what, data[15:0]));
    apb_read(REG_STATUS, data);
    if (data[2:0] != 0)
      report_error($sformatf("%s: STATUS %0h", what, data[2:0]));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(REG_LOST + 12'(16 * lane), data);
      if (data[15:0] != 0)
        report_error($sformatf("%s: LOST[%0d] %0d", what, lane, data[15:0]));
    end
  endtask

  task automatic pair_burst_case(int low_lane, int window, bit mode);
    longint a;
    int     fine;
    int     other;
    settle_envelope();
    a = now_word() + 12;
    for (longint w = a; w < a + 64; w++) begin
      case (w % 4)
        0: begin
          fine = random_range(1, 15);
          other = fine;
        end
        1: begin
          fine = random_range(8, 15);
          other = random_range(1, fine - 1);
        end
        default: begin
          fine = random_range(1, 15);
          other = random_range(1, 15);
        end
      endcase
      if (window > 0) begin
        fine = random_range(3, 12);
        other = fine + random_range(-(window - 1), window - 1);
      end
      must_event(low_lane, 16 * w + fine, 1);
      must_event(low_lane + 1, 16 * w + other, 1);
    end
    drain();
    expect_envelope($sformatf("lanes %0d and %0d for 64 words", low_lane, low_lane + 1));
    if (model.envelope_peak != ENVELOPE_B)
      report_error($sformatf("bench: burst reached %0d, not the envelope's limit", model.envelope_peak));
  endtask

  // A buffer with a backlog drains at one record a cycle. A double word that finds room in the staging costs no
  // read, and the merger never waits on a buffer whose records on their way are newer than the head it holds.
  task automatic expect_busy_port(longint from_word, longint to_word, string what);
    int idle;
    while (now_word() < from_word)
      @(negedge clk);
    idle = 0;
    while (now_word() < to_word) begin
      @(negedge clk);
      if (single_valid !== 1'b1) begin
        idle++;
        if (idle <= 3)
          report_error($sformatf("%s: single port idle at word %0d with %0d records waiting", what, now_word(),
                                 model.exp_single.size()));
      end
    end
    if (idle > 0)
      phase($sformatf("%s: %0d idle cycles", what, idle));
  endtask

  task automatic busy_port_case(int buffer, int other);
    longint a;
    int     low;
    low = 2 * buffer;
    settle_envelope();
    a = now_word() + 14;
    phase($sformatf("backlog in buffer %0d from word %0d", buffer, a));
    // backlog of about 80 records, whose reads wait behind the port B writes until the burst ends
    for (longint w = a; w < a + 40; w++) begin
      must_event(low, 16 * w + random_range(1, 15), 1);
      must_event(low + 1, 16 * w + random_range(1, 15), 1);
    end
    // a double word, an empty word and a single event, one record a word
    for (longint w = a + 48; w < a + 84; w += 3) begin
      must_event(low, 16 * w + random_range(1, 15), 1);
      must_event(low + 1, 16 * w + random_range(1, 15), 1);
      must_event(low + int'((w / 3) % 2), 16 * (w + 2) + random_range(1, 15), 1);
    end
    // three double words on another buffer, newer than the backlog
    for (longint w = a + 88; w < a + 91; w++) begin
      must_event(2 * other, 16 * w + random_range(1, 15), 1);
      must_event(2 * other + 1, 16 * w + random_range(1, 15), 1);
    end
    expect_busy_port(a + 52, a + 100, $sformatf("backlog in buffer %0d, doubles in buffer %0d", buffer, other));
    drain();
    expect_envelope($sformatf("backlog in buffer %0d", buffer));
  endtask

  // Records of one time leave back to back once the first of them leaves, since every record still on its way is
  // newer. A buffer that wins the tie and then writes port B must not hold back the others.
  task automatic expect_back_to_back(longint t, int count, string what);
    int waited;
    waited = 0;
    while (!(single_valid === 1'b1 && single_data[24:0] == {21'(t >>> 4), 4'(t & 15)})) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        report_error($sformatf("%s: no record of time %0d on the single port", what, t));
        return;
      end
    end
    for (int n = 1; n < count; n++) begin
      @(negedge clk);
      if (single_valid !== 1'b1 || single_data[24:0] != {21'(t >>> 4), 4'(t & 15)})
        report_error($sformatf("%s: record %0d of %0d at time %0d not in the next cycle (valid %b data %08h)", what,
                               n + 1, count, t, single_valid, single_data));
    end
  endtask

  task automatic equal_time_case(int buffer);
    longint a;
    int     low;
    low = 2 * buffer;
    settle_envelope();
    a = now_word() + 14;
    phase($sformatf("lanes %0d to %0d at time %0d, then double words in buffer %0d", low, low + 2, 16 * a, buffer));
    // three records of one time, the third in the next buffer
    for (int lane = low; lane < low + 3; lane++)
      must_event(lane, 16 * a, 1);
    // double words that fill the staging and write port B
    for (longint w = a + 1; w < a + 13; w++) begin
      must_event(low, 16 * w + random_range(1, 15), 1);
      must_event(low + 1, 16 * w + random_range(1, 15), 1);
    end
    expect_back_to_back(16 * a, 3, $sformatf("time %0d in lanes %0d to %0d", 16 * a, low, low + 2));
    drain();
    expect_envelope($sformatf("double words in buffer %0d", buffer));
  endtask

  task automatic test_pair_burst();
    int trims[LANES];
    int delays[LANES];
    model.allow_frame_drop = 1'b0;
    phase("lanes 0 and 1 in 64 consecutive words, window 0");
    setup_plain_lanes('1);
    set_ctrl(1'b0, 0);
    wait_words(20);
    pair_burst_case(0, 0, 1'b0);
    check_counters();
    check_no_loss("lanes 0 and 1");

    phase($sformatf("lanes %0d and %0d with delay 3 and trims, accepted pairs every word, window 3", TOP_LANE - 1,
                    TOP_LANE));
    for (int lane = 0; lane < LANES; lane++) begin
      trims[lane] = random_range(0, 15);
      delays[lane] = 3;
    end
    setup_lanes('1, trims, delays);
    set_ctrl(1'b0, 3);
    wait_words(20);
    pair_burst_case(TOP_LANE - 1, 3, 1'b0);
    check_counters();
    check_no_loss($sformatf("lanes %0d and %0d", TOP_LANE - 1, TOP_LANE));

    phase("each buffer drains a backlog at one record a cycle, window 0");
    setup_random_lanes('1, 7);
    set_ctrl(1'b0, 0);
    wait_words(20);
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      busy_port_case(buffer, (buffer + 2) % BUFFERS);

    // Repeat above word 24576, where the merger compares words with bits 13 and 14 set.
    while (now_word() < 24576)
      @(negedge clk);
    phase("the same above word 24576");
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      busy_port_case((buffer + 1) % BUFFERS, buffer);
    for (int buffer = 0; buffer < BUFFERS - 1; buffer++)
      equal_time_case(buffer);
    check_counters();
    check_no_loss("backlogs");
  endtask

  // Frames inside the envelope: none may be dropped

  task automatic test_frame_burst();
    longint a;
    model.allow_frame_drop = 1'b0;
    setup_plain_lanes('1);
    for (int mode = 0; mode < 2; mode++) begin
      set_ctrl(mode[0], 2);
      wait_words(20);
      settle_envelope();

      phase($sformatf("%s mode: lanes 0 and 2 at fine 2, lanes 4 and 6 at fine 10, for 32 words",
                      mode ? "flag" : "reject"));
      a = now_word() + 8;
      for (longint w = a; w < a + 32; w++) begin
        must_event(0, 16 * w + 2, 1);
        must_event(2, 16 * w + 2, 1);
        must_event(4, 16 * w + 10, 1);
        must_event(6, 16 * w + 10, 1);
      end
      while (now_word() < a + 34)
        @(negedge clk);
      expect_envelope("two pairs a word");
      settle_envelope();

      phase("three accepted pairs a word on six buffers, for 25 words");
      a = now_word() + 8;
      for (longint w = a; w < a + 25; w++) begin
        must_event(0, 16 * w + 2, 1);
        must_event(2, 16 * w + 3, 1);
        must_event(4, 16 * w + 7, 1);
        must_event(6, 16 * w + 7, 1);
        must_event(8, 16 * w + 12, 1);
        must_event(10, 16 * w + 13, 1);
      end
      drain();
      expect_envelope("frame bursts");
      phase($sformatf("%0d frames dropped", model.frames_dropped));
      check_counters();
      check_no_loss("frame bursts");
    end

    set_ctrl(1'b0, 2);
    wait_words(20);
    for (int burst = 0; burst < 3; burst++)
      deep_queue_case(burst);
    check_counters();
    check_no_loss("deep queue");
  endtask

  // Pairs of one word at window 2: groups at least 2 samples apart, each pair 0 or 1 sample wide, ending by
  // sample 14 so that the next word may start at sample 0.
  task automatic heavy_word(longint w, int pairs);
    int lanes[$];
    int width[BUFFERS];
    int spare;
    int start;
    int first;
    int second;
    if (pairs == BUFFERS)
      for (int lane = 0; lane < LANES; lane++)
        lanes.push_back(lane);
    else
      for (int b = 0; b < BUFFERS; b++)
        lanes.push_back(2 * b + random_range(0, 1));
    shuffle_lanes(lanes);
    spare = 14 - 2 * (pairs - 1);
    for (int n = 0; n < pairs; n++) begin
      width[n] = (spare > 0 && chance(75)) ? 1 : 0;
      spare -= width[n];
    end
    start = random_range(0, spare);
    for (int n = 0; n < pairs; n++) begin
      first = lanes[2 * n];
      second = lanes[2 * n + 1];
      must_event(first, 16 * w + start, 1);
      must_event(second, 16 * w + start + width[n], 1);
      start += width[n] + 2;
    end
  endtask

  // A backlog of 39 pairs in 7 words, then 20 frames of one pair each that wait behind it, 127 counted events over
  // the words. The queue then holds 14 frames. Every lane owns pairs in the waiting frames, some with the partner
  // in the next word. At 16 lanes four heavy words of 8 pairs keep the burst inside the envelope, 117 counted events
  // over the words.
  task automatic deep_queue_case(int burst);
    longint a;
    longint w;
    int     order[$];
    int     owner;
    int     partner;
    int     owed;
    int     fine;
    int     choices[$];
    int     frames_before;
    int     pairs_before;
    int     planned_pairs;
    settle_envelope();
    frames_before = model.frames_expected;
    pairs_before = model.pairs_expected;
    a = now_word() + 12;
    phase($sformatf("deep queue %0d from word %0d: 3 pairs, %0d words of %0d pairs, 20 frames of one pair", burst, a,
                    DEEP_WORDS, BUFFERS));
    heavy_word(a, 3);
    for (w = a + 1; w < a + 1 + DEEP_WORDS; w++)
      heavy_word(w, BUFFERS);
    planned_pairs = 3 + DEEP_WORDS * BUFFERS + 20;

    // one pair a word; a pair to the next word has its owner at sample 15 and its partner at sample 0
    owed = -1;
    for (w = a + 1 + DEEP_WORDS; w < a + 21 + DEEP_WORDS; w++) begin
      owner = -1;
      while (owner < 0) begin
        foreach (order[n])
          if (owed < 0 || order[n] / 2 != owed / 2) begin
            owner = order[n];
            order.delete(n);
            break;
          end
        // refill with every lane once more when none is left outside the owed partner's buffer
        if (owner < 0) begin
          choices.delete();
          for (int lane = 0; lane < LANES; lane++)
            choices.push_back(lane);
          shuffle_lanes(choices);
          order = {order, choices};
        end
      end
      choices.delete();
      for (int lane = owner + 1; lane < LANES; lane++)
        if (lane / 2 != owner / 2 && (owed < 0 || lane / 2 != owed / 2))
          choices.push_back(lane);
      if (choices.size() > 0 && chance(70)) begin
        partner = choices[random_range(0, choices.size() - 1)];
        fine = random_range(2, 12);
        if (chance(50)) begin
          must_event(owner, 16 * w + fine, 1);
          must_event(partner, 16 * w + fine + random_range(0, 1), 1);
        end
        else begin
          must_event(partner, 16 * w + fine, 1);
          must_event(owner, 16 * w + fine + random_range(0, 1), 1);
        end
        owed = -1;
      end
      else begin
        do
          partner = random_range(0, LANES - 1);
        while (partner / 2 == owner / 2);
        must_event(owner, 16 * w + 15, 1);
        must_event(partner, 16 * (w + 1), 1);
        owed = partner;
      end
    end

    drain();
    expect_envelope($sformatf("deep queue %0d", burst));
    if (model.frames_expected - frames_before != 21 + DEEP_WORDS ||
        model.pairs_expected - pairs_before != planned_pairs)
      report_error($sformatf("bench: deep queue %0d gave %0d frames of %0d pairs, planned %0d of %0d", burst,
                             model.frames_expected - frames_before, model.pairs_expected - pairs_before,
                             21 + DEEP_WORDS, planned_pairs));
  endtask

  // Lane enable: a kept pin word and a level already high give no event

  task automatic test_reenable();
    int        trims[LANES];
    int        delays[LANES];
    bit [31:0] held[3];
    bit [31:0] now_value;
    longint    start;
    longint    done;
    longint    rise;
    longint    fall;

    for (int lane = 0; lane < LANES; lane++) begin
      trims[lane] = 0;
      delays[lane] = 0;
    end
    trims[5] = 7;
    delays[4] = 2;
    delays[5] = 2;
    setup_lanes(ALL_LANES & ~LANES'(1 << 5), trims, delays);
    set_ctrl(1'b1, 15);
    wait_words(20);

    phase("lane 3 rises at sample 5 of every word while its disable is written");
    model.set_optional(3, 1'b1, 4);
    start = now_word() + 4;
    for (longint w = start; w < start + 40; w++)
      void'(pulse_raw(3, w, 5, 11));
    wait_words(10);
    apb_write(REG_LANE_EN, 32'(ALL_LANES & ~LANES'(1 << 5) & ~LANES'(1 << 3)));
    done = now_word();
    model.set_optional(3, 1'b0, 0);
    if (done > start + 38)
      report_error("bench: the disable ended after the rising words; lengthen them");
    while (now_word() < start + 60)
      @(negedge clk);
    apb_read(REG_EVENTS + 12'h030, held[0]);
    apb_read(REG_EXTRA + 12'h030, held[1]);
    apb_read(REG_LOST + 12'h030, held[2]);

    phase("trim of lane 3 from 0 to 12, then enabled again with quiet input while lane 2 fires every word");
    apb_write(REG_LANE_CFG + 12'hC, 32'h0000_000C);
    wait_words(100);
    start = now_word() + 4;
    for (longint w = start; w < start + 50; w++)
      void'(pulse_raw(2, w, 1 + int'(w % 3), 1));
    while (now_word() < start + 8)
      @(negedge clk);
    apb_write(REG_LANE_EN, 32'(ALL_LANES & ~LANES'(1 << 5)));
    done = now_word();
    if (done > start + 30)
      report_error("bench: the enable ended too late for lane 2's words");
    while (now_word() < start + 60)
      @(negedge clk);
    apb_read(REG_EVENTS + 12'h030, now_value);
    if (now_value !== held[0])
      report_error($sformatf("EVENTS[3] went from %0d to %0d with quiet input", held[0], now_value));
    apb_read(REG_EXTRA + 12'h030, now_value);
    if (now_value !== held[1])
      report_error($sformatf("EXTRA[3] went from %0d to %0d with quiet input", held[1], now_value));
    apb_read(REG_LOST + 12'h030, now_value);
    if (now_value !== held[2])
      report_error($sformatf("LOST[3] went from %0d to %0d with quiet input", held[2], now_value));

    phase("lane 3 still pairs with lane 2 at its new trim");
    start = now_word() + 12;
    must_event(3, 16 * start + 9, 1);
    must_event(2, 16 * start + 11, 1);
    wait_words(20);

    phase("lane 5 held high across its enable while lane 4 fires every word");
    start = now_word() + 4;
    fall = start + 60;
    if (!pulse_raw(5, start, 3, int'(16 * (fall - start))))
      report_error("bench: could not hold lane 5 high");
    for (longint w = start + 6; w < start + 40; w++)
      void'(pulse_raw(4, w, int'(w % 3), 1));
    while (now_word() < start + 12)
      @(negedge clk);
    apb_write(REG_LANE_EN, 32'(ALL_LANES));
    done = now_word();
    if (fall - done < 16)
      report_error("bench: lane 5 falls less than 16 words after its enable");
    while (now_word() < fall + 4)
      @(negedge clk);

    phase("lane 5 falls and rises again: one event at its exact fine time, paired with lane 4");
    rise = now_word() + 12;
    must_event(5, 16 * rise + 6, 2);
    must_event(4, 16 * rise + 10, 1);
    wait_words(20);
    rise = now_word() + 12;
    must_event(5, 16 * rise + 15, 3);
    wait_words(20);
    drain();
    check_counters();
  endtask

  // R4 at every lane: all lanes up to the envelope's limit, with and without pairs

  // Add one word of events that brings the envelope's backlog to exactly its limit: one lane in each buffer first,
  // then the second lanes, each of which counts twice.
  task automatic top_up_word(longint w, int first, int step);
    int owed;
    owed = ENVELOPE_B - FULL_WORDS * (LANES + BUFFERS - 1) + 1;
    for (int lane = 0; lane < LANES && owed > 0; lane += 2) begin
      must_event(lane, 16 * w + first + step * (lane / 2), 1);
      owed--;
    end
    for (int lane = 1; lane < LANES && owed > 1; lane += 2) begin
      must_event(lane, 16 * w + first + step * (lane / 2), 1);
      owed -= 2;
    end
    if (owed != 0)
      report_error($sformatf("bench: the top-up word misses the envelope's limit by %0d", owed));
  endtask

  task automatic test_full_burst();
    longint a;
    int     frames_before;
    model.allow_frame_drop = 1'b0;

    phase($sformatf("all %0d lanes for %0d words and a top-up word, no partners", LANES, FULL_WORDS));
    setup_random_lanes('1, 0);
    set_ctrl(1'b0, 0);
    wait_words(20);
    settle_envelope();
    a = now_word() + 6;
    for (longint w = a; w < a + FULL_WORDS; w++)
      for (int lane = 0; lane < LANES; lane++)
        must_event(lane, 16 * w + random_range(1, 15), 1);
    top_up_word(a + FULL_WORDS, 1, 1);
    drain();
    expect_envelope("all lanes at the limit");
    if (model.envelope_peak != ENVELOPE_B)
      report_error($sformatf("bench: burst reached %0d, not the envelope's limit", model.envelope_peak));
    check_counters();
    check_no_loss("all lanes at the limit");

    for (int mode = 0; mode < 2; mode++) begin
      phase($sformatf("%s mode, window 1: both lanes of every buffer coincident, %0d words and a top-up word",
                      mode ? "flag" : "reject", FULL_WORDS));
      set_ctrl(mode[0], 1);
      wait_words(20);
      settle_envelope();
      frames_before = model.frames_expected;
      a = now_word() + 12;
      for (longint w = a; w < a + FULL_WORDS; w++)
        for (int lane = 0; lane < LANES; lane++)
          must_event(lane, 16 * w + 2 * (lane / 2), 1);
      top_up_word(a + FULL_WORDS, 0, 2);
      drain();
      expect_envelope("pairs at the limit");
      if (model.envelope_peak != ENVELOPE_B)
        report_error($sformatf("bench: burst reached %0d, not the envelope's limit", model.envelope_peak));
      if (model.frames_expected - frames_before != FULL_WORDS + 1)
        report_error($sformatf("bench: %0d frames, planned %0d", model.frames_expected - frames_before,
                               FULL_WORDS + 1));
      check_counters();
      check_no_loss("pairs at the limit");
    end
  endtask

  // R6 at every lane: a multiple of all lanes in flag mode arrives complete

  // Fire every lane in word a, at one time or spread over the word, hold coinc_ready at ready_pct for hold words,
  // then drain and count the frame's records.
  task automatic whole_multiple(longint a, bit spread, int ready_pct, int hold, string what);
    int pairs_before;
    int dropped_before;
    pairs_before = model.pairs_delivered;
    dropped_before = model.frames_dropped;
    if (spread)
      for (int lane = 0; lane < LANES; lane++)
        must_event(lane, 16 * a + random_range(1, 15), 1);
    else
      all_lanes_at(16 * a + random_range(0, 15));
    if (hold > 0) begin
      coinc_ready_pct = ready_pct;
      wait_words(hold);
      coinc_ready_pct = 100;
    end
    drain();
    phase($sformatf("%s: %0d records of word %0d", what, model.pairs_delivered - pairs_before, a));
    if (!model.kept_word.exists(a) || model.pairs_delivered - pairs_before != PAIRS ||
        model.frames_dropped != dropped_before)
      report_error($sformatf("%s: %0d of %0d records, %0d frames dropped", what, model.pairs_delivered - pairs_before,
                             PAIRS, model.frames_dropped - dropped_before));
  endtask

  // A frame in full form whose pairs all lie in the row of one lowest lane: two pairs in word a, then one pair to
  // word a + 1 (the lowest lane in word a) or from it (the lowest lane again in word a + 1) as the slot's last pick.
  // The field of view opens that row only, so the partners do not pair with each other.
  task automatic lowest_row_case(int low, bit from_next);
    int     partners[$];
    longint a;
    for (int lane = low + 1; lane < LANES; lane++)
      partners.push_back(lane);
    shuffle_lanes(partners);
    a = now_word() + 12;
    if (from_next) begin
      must_event(low, 16 * a + 4, 1);
      must_event(partners[0], 16 * a + 3, 1);
      must_event(partners[1], 16 * a + 5, 1);
      must_event(partners[2], 16 * a + 14, 1);
      must_event(low, 16 * (a + 1) + 1, 1);
    end
    else begin
      must_event(low, 16 * a + 14, 1);
      must_event(partners[0], 16 * a + 13, 1);
      must_event(partners[1], 16 * a + 15, 1);
      must_event(partners[2], 16 * (a + 1), 1);
    end
    wait_words(12);
  endtask

  task automatic test_full_multiple();
    bit [PAIRS-1:0] open_pairs;
    longint         a;
    for (int round = 0; round < 3; round++) begin
      setup_random_lanes('1, 7);
      set_ctrl(1'b1, 15);
      wait_words(20);
      whole_multiple(now_word() + 12, 1'b0, 100, 0, $sformatf("%0d-fold multiple at one time", LANES));
      whole_multiple(now_word() + 12, 1'b1, 100, 0, $sformatf("%0d-fold multiple over one word", LANES));
    end
    whole_multiple(now_word() + 12, 1'b1, 0, 300, "multiple with coinc_ready low for 300 cycles");
    whole_multiple(now_word() + 12, 1'b1, 40, 600, "multiple with coinc_ready random");
    check_counters();
    check_no_loss("whole multiples");

    phase("frames in full form on the row of one lowest lane, window 4");
    set_ctrl(1'b1, 4);
    model.allow_frame_drop = 1'b0;
    for (int low = 0; low + 3 < LANES; low++) begin
      open_pairs = '0;
      for (int lane = low + 1; lane < LANES; lane++)
        open_pairs[pair_index(low, lane)] = 1'b1;
      for (int f = 0; f < FOV_WORDS; f++)
        apb_write(REG_FOV0 + 12'(4 * f), 32'(open_pairs >> (32 * f)));
      wait_words(20);
      lowest_row_case(low, 1'b0);
      lowest_row_case(low, 1'b1);
    end
    drain();
    check_counters();
    check_no_loss("lowest rows");

    // More pairs than the coincidence buffer's 512 records, so the queue holds a record until the buffer has room.
    // The full-form slot sends one record a cycle, so each multiple comes once the previous one has left it.
    phase($sformatf("%0d multiples of all lanes with coinc_ready low: the coincidence buffer fills", 512 / PAIRS + 2));
    for (int f = 0; f < FOV_WORDS; f++)
      apb_write(REG_FOV0 + 12'(4 * f), 32'hFFFF_FFFF);
    set_ctrl(1'b1, 15);
    wait_words(20);
    model.allow_frame_drop = 1'b1;
    coinc_ready_pct = 0;
    for (int n = 0; n < 512 / PAIRS + 2; n++) begin
      a = now_word() + 12;
      all_lanes_at(16 * a + random_range(0, 15));
      wait_words(PAIRS + 20);
    end
    wait_words(100);
    phase($sformatf("%0d coincidence records waiting, releasing coinc_ready", model.outstanding_pairs()));
    coinc_ready_pct = 100;
    drain();
    phase($sformatf("%0d frames dropped", model.frames_dropped));
    check_counters();
  endtask

  // Histogram lanes 8 and up, in the second bank

  task automatic test_upper_bank();
    int     offsets[5] = '{-14, -7, 0, 7, 14};
    int     offset;
    longint a;

    phase("clear the bins");
    for (int lane = 0; lane < LANES; lane++)
      clear_bins(lane);
    setup_random_lanes('1, 7);

    phase("reference lane 1, isolated pairs with every lane from 8 up");
    set_ctrl(1'b0, 15, 1'b1, 1);
    wait_words(20);
    for (int lane = 8; lane < LANES; lane++)
      foreach (offsets[k]) begin
        a = now_word() + 12;
        hist_pair(1, lane, a, random_range(0, 15), offsets[k]);
        wait_words(4);
      end
    wait_words(20);

    phase($sformatf("reference lane %0d, each bin address in both banks in turn", TOP_LANE));
    set_ctrl(1'b1, 15, 1'b1, TOP_LANE);
    wait_words(20);
    for (int lane = 0; lane + 8 < TOP_LANE; lane++) begin
      offset = random_range(-14, 14);
      a = now_word() + 12;
      hist_pair(TOP_LANE, lane, a, random_range(0, 15), offset);
      wait_words(4);
      a = now_word() + 12;
      hist_pair(TOP_LANE, lane + 8, a, random_range(0, 15), offset);
      wait_words(4);
    end

    phase("the same two words apart");
    for (int lane = 0; lane + 8 < TOP_LANE; lane++) begin
      offset = random_range(-14, 14);
      a = now_word() + 12;
      hist_pair(TOP_LANE, lane, a, 8, offset / 2);
      hist_pair(TOP_LANE, lane + 8, a + 2, 8, offset / 2);
      wait_words(6);
    end

    // The second pair reads its bin while the first one's write is under way, so only a bypass of the same bank
    // may serve it.
    phase("the same with the second bank first, then twice in each bank");
    for (int lane = 0; lane + 8 < TOP_LANE; lane++) begin
      offset = random_range(-14, 14);
      a = now_word() + 12;
      hist_pair(TOP_LANE, lane + 8, a, 8, offset / 2);
      hist_pair(TOP_LANE, lane, a + 2, 8, offset / 2);
      wait_words(6);
      for (int bank = 0; bank < 2; bank++) begin
        a = now_word() + 12;
        hist_pair(TOP_LANE, lane + 8 * bank, a, 8, offset / 2);
        hist_pair(TOP_LANE, lane + 8 * bank, a + 2, 8, offset / 2);
        wait_words(6);
      end
    end
    drain();
    check_counters();
    for (int lane = 0; lane < LANES; lane++)
      check_bins(lane);
    balance_histogram();
  endtask

  // R14 at 16 lanes: a deep frame queue inside the envelope

  // Frames of the deepest reject-mode queue that the beam search (tests/pair_path/deepest_search.py) finds with
  // 16 events a word, a second event in a buffer counted beyond eight and a pair weight of 23/6: 26 frames, 16 of them
  // waiting at once, 128 counted events over the words. Every pair lies on one of eight lane pairs (2b, 2b + 9 mod 16),
  // the only pairs that the field of view leaves open, and the lanes of each word keep the counted events at that
  // limit. A pair of one word has both events at sample 7. A pair to the next word has its owner, given here, at
  // sample 15 and the owner's partner at sample 0 of the next word, so window 2 pairs them and nothing else.
  localparam int DEEPEST_WORDS = 26;
  localparam bit [15:0] DEEPEST_SAME [DEEPEST_WORDS] = '{
    16'h0201, 16'h0201, 16'h0201, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h8040, 16'h0000, 16'h0804, 16'h0000, 16'h0804,
    16'h0000, 16'h0804, 16'h0000, 16'h0000};
  localparam bit [15:0] DEEPEST_OWNERS [DEEPEST_WORDS] = '{
    16'h5454, 16'h0000, 16'h5456, 16'h0001, 16'h5555, 16'h0001, 16'h5555, 16'h0005, 16'h5455, 16'h0001, 16'h5455,
    16'h0001, 16'h0455, 16'h0001, 16'h0015, 16'h0001, 16'h0015, 16'h0000, 16'h0001, 16'h0000, 16'h0001, 16'h0000,
    16'h0001, 16'h0000, 16'h0001, 16'h0001};

  function automatic int deepest_mate(int lane);
    return (lane % 2 == 0) ? (lane + 9) % 16 : (lane + 7) % 16;
  endfunction

  task automatic test_deepest();
    bit [PAIRS-1:0] open_pairs;
    int             frames_before;
    int             pairs_before;
    int             dropped_before;
    int             planned;
    longint         a;
    if (LANES != 16) begin
      report_error($sformatf("bench: the deepest case is laid out for 16 lanes, not %0d", LANES));
      return;
    end

    phase("reject mode, window 2, the field of view open on eight lane pairs");
    setup_plain_lanes('1);
    open_pairs = '0;
    for (int lane = 0; lane < LANES; lane += 2)
      open_pairs[pair_index(lane, deepest_mate(lane))] = 1'b1;
    for (int f = 0; f < FOV_WORDS; f++)
      apb_write(REG_FOV0 + 12'(4 * f), 32'(open_pairs >> (32 * f)));
    set_ctrl(1'b0, 2);
    wait_words(20);
    settle_envelope();
    model.allow_frame_drop = 1'b0;

    phase($sformatf("%0d frames at the envelope's limit, 16 of them waiting at once", DEEPEST_WORDS));
    frames_before = model.frames_expected;
    pairs_before = model.pairs_expected;
    dropped_before = model.frames_dropped;
    planned = 0;
    a = now_word() + 12;
    for (int w = 0; w < DEEPEST_WORDS; w++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (DEEPEST_SAME[w][lane]) begin
          must_event(lane, 16 * (a + w) + 7, 1);
          if (lane < deepest_mate(lane))
            planned++;
        end
        if (DEEPEST_OWNERS[w][lane]) begin
          must_event(lane, 16 * (a + w) + 15, 1);
          must_event(deepest_mate(lane), 16 * (a + w + 1), 1);
          planned++;
        end
      end
    drain();
    expect_envelope("deepest queue");
    if (model.envelope_peak != ENVELOPE_B)
      report_error($sformatf("bench: the deepest case reached %0d, not the envelope's limit", model.envelope_peak));
    if (model.frames_expected - frames_before != DEEPEST_WORDS || model.pairs_expected - pairs_before != planned)
      report_error($sformatf("bench: the deepest case gave %0d frames of %0d pairs, planned %0d of %0d",
                             model.frames_expected - frames_before, model.pairs_expected - pairs_before,
                             DEEPEST_WORDS, planned));
    phase($sformatf("%0d frames of %0d pairs, %0d dropped", model.frames_expected - frames_before, planned,
                    model.frames_dropped - dropped_before));
    check_counters();
    check_no_loss("deepest queue");
  endtask

  // Core reset shorter than a pclk cycle while a write waits for the core

  // Start a write at a pclk edge that comes 2 to 5 ns before a clk edge, and pulse rst_n between the two. No pclk edge
  // sees the pulse, and the core is out of reset and sees the request low before the next pclk edge, so a request
  // raised again after the pulse would be served.
  task automatic reset_pulse_case(bit [11:0] addr, bit [31:0] value);
    real period_ns;
    real start_ns;
    real lead_ns;
    bit  err;
    int  cycles;

    // measure the word clock
    @(posedge clk);
    start_ns = $realtime;
    @(posedge clk);
    period_ns = $realtime - start_ns;

    // find a setup edge whose access edge leads a clk edge by 2 to 5 ns
    forever begin
      @(posedge pclk);
      start_ns = $realtime + 2.0 * PCLK_HALF_NS;
      lead_ns = clk_rise_ns + period_ns * $ceil((start_ns - clk_rise_ns) / period_ns) - start_ns;
      if (lead_ns >= 2.0 && lead_ns <= 5.0)
        break;
    end
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = value;

    // pulse the core reset just after the edge that takes the access
    @(posedge pclk);
    #0.3;
    rst_n = 1'b0;
    core_reset_asserted();
    #0.7;
    penable = 1'b1;
    #(lead_ns - 1.6);
    rst_n = 1'b1;
    k0 = edge_count + 3;
    core_live = 1'b1;

    // wait for the response
    cycles = 2;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      cycles++;
      if (cycles > 200) begin
        report_error($sformatf("APB write to %03h across a short core reset never completed", addr));
        break;
      end
    end
    err = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    phase($sformatf("write of %08h to %03h, rst_n low for %0.1f ns: pslverr %b after %0d cycles", value, addr,
                    lead_ns - 0.9, err, cycles));
    if (err !== 1'b1)
      report_error($sformatf("write to %03h waiting for the core across a short core reset: pslverr %b, expected 1",
                             addr, err));
    wait_words(20);
    check_config();
  endtask

  task automatic test_reset_pulse();
    phase("short core resets while a write waits for the core: the write ends with pslverr and has no effect");
    for (int n = 0; n < 3; n++) begin
      reset_pulse_case(REG_CTRL, 32'h0000_0E71 + 32'(n));
      reset_pulse_case(REG_LANE_EN, 32'(ALL_LANES));
      reset_pulse_case(TOP_CFG, 32'h0000_0057);
    end
    check_counters();
  endtask

  // EXTRA counters past bit 14 on every lane

  // Each lane rises at all eight even samples (even lanes) or odd samples (odd lanes) of every word, one event and
  // seven extra transitions. Sixteen events a word overflow the single buffers, so records are lost on purpose.
  localparam int REACH_WORDS = 2400;

  task automatic test_counter_reach();
    longint a;
    setup_plain_lanes('1);
    set_ctrl(1'b0, 0);
    wait_words(20);
    model.allow_single_drop = 1'b1;
    phase($sformatf("every lane, one event and seven extra transitions a word for %0d words", REACH_WORDS));
    a = now_word() + 8;
    for (longint w = a; w < a + REACH_WORDS; w++) begin
      while (now_word() + 6 < w)
        @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        if (!burst_raw(lane, w, lane % 2, 8))
          report_error($sformatf("bench: could not schedule lane %0d in word %0d", lane, w));
    end
    while (now_word() < a + REACH_WORDS + 12)
      @(negedge clk);
    drain();
    phase($sformatf("EXTRA of lane 0 at %0d, %0d single records dropped", model.extra[0], model.singles_dropped));
    check_counters();
    clear_counters();
    check_counters();
  endtask

  // Histogram slots shared with a second pair and with bin reads

  // A frame of two accepted pairs leaves in one cycle, the reference pair first, since its owner is the lower lane.
  // Only the reference pair qualifies, so it is binned and HIST_MISSED stays.
  task automatic shared_frame_case();
    int        lanes[$];
    int        ref_lane;
    int        other;
    int        third;
    int        fourth;
    int        ref_fine;
    int        other_fine;
    int        bin;
    bit [31:0] missed_before;
    bit [31:0] missed_after;
    bit [31:0] bin_before;
    bit [31:0] bin_after;
    longint    a;

    for (int lane = 0; lane < LANES; lane++)
      lanes.push_back(lane);
    shuffle_lanes(lanes);
    lanes = lanes[0:3];
    lanes.sort();
    other = lanes[random_range(1, 3)];
    ref_lane = lanes[0];
    if (chance(50)) begin
      ref_lane = other;
      other = lanes[0];
    end
    lanes = lanes.find(lane) with (lane != ref_lane && lane != other);
    third = lanes[0];
    fourth = lanes[1];
    ref_fine = random_range(2, 4);
    other_fine = ref_fine + random_range(-2, 2);
    bin = other_fine - ref_fine + 16;

    set_ctrl(1'b0, 4, 1'b1, ref_lane);
    wait_words(20);
    apb_read(REG_HIST_MISSED, missed_before);
    apb_read(hist_address(other, bin), bin_before);
    a = now_word() + 12;
    must_event(ref_lane, 16 * a + ref_fine, 1);
    must_event(other, 16 * a + other_fine, 1);
    must_event(third, 16 * a + 12, 1);
    must_event(fourth, 16 * a + 12 + random_range(-2, 2), 1);
    wait_words(30);
    apb_read(REG_HIST_MISSED, missed_after);
    apb_read(hist_address(other, bin), bin_after);
    phase($sformatf("reference lane %0d with lane %0d, lanes %0d and %0d in one frame: bin %0d +%0d, HIST_MISSED +%0d",
                    ref_lane, other, third, fourth, bin, 16'(bin_after - bin_before),
                    16'(missed_after - missed_before)));
    if (16'(bin_after - bin_before) != 1 || 16'(missed_after - missed_before) != 0)
      report_error($sformatf("histogram: a reference pair sharing its cycle with lanes %0d and %0d gave bin +%0d %s +%0d, %s",
                             third, fourth, 16'(bin_after - bin_before), "and HIST_MISSED",
                             16'(missed_after - missed_before), "expected +1 and +0"));
  endtask

  task automatic test_hist_shared();
    int     ref_lane;
    int     other;
    int     reader;
    longint a;

    setup_plain_lanes('1);
    for (int lane = 0; lane < LANES; lane++)
      clear_bins(lane);

    phase("a reference pair and another pair in one frame");
    for (int n = 0; n < 12; n++)
      shared_frame_case();

    phase("bin reads of a third lane while reference pairs come every word");
    for (int round = 0; round < 2; round++) begin
      ref_lane = (round == 0) ? 2 : TOP_LANE;
      other = (round == 0) ? TOP_LANE - 1 : 4;
      reader = (round == 0) ? 5 : TOP_LANE - 2;
      for (int bin = 0; bin < BINS; bin++)
        apb_write(hist_address(reader, bin), 32'h4000 + 32'(bin * 97));
      set_ctrl(1'b0, 4, 1'b1, ref_lane);
      wait_words(20);
      a = now_word() + 12;
      for (longint w = a; w < a + 150; w++)
        hist_pair(ref_lane, other, w, random_range(4, 11), random_range(-3, 3));
      while (now_word() < a + 160)
        apb_check(hist_address(reader, random_range(0, BINS - 1)));
      drain();
    end
    check_counters();
    for (int lane = 0; lane < LANES; lane++)
      check_bins(lane);
    balance_histogram();
  endtask

  // Coincidence port after double writes

  // Two accepted pairs in one word on four buffers, at samples 3 and 11 with window 2, so that the queue writes both
  // records of the frame into the coincidence buffer in one cycle.
  task automatic two_pair_word(longint w);
    int buffers[$];
    for (int b = 0; b < BUFFERS; b++)
      buffers.push_back(b);
    shuffle_lanes(buffers);
    must_event(2 * buffers[0] + random_range(0, 1), 16 * w + 3, 1);
    must_event(2 * buffers[1] + random_range(0, 1), 16 * w + 3 + random_range(0, 1), 1);
    must_event(2 * buffers[2] + random_range(0, 1), 16 * w + 11, 1);
    must_event(2 * buffers[3] + random_range(0, 1), 16 * w + 11 + random_range(0, 1), 1);
  endtask

  // With records waiting and coinc_ready high, the port may only miss cycles in which the queue writes two records,
  // one for each frame of two pairs.
  task automatic test_coinc_port();
    longint a;
    longint from_word;
    longint to_word;
    int     idle;
    int     frames;
    int     least;

    setup_plain_lanes('1);
    set_ctrl(1'b0, 2);
    wait_words(20);
    model.allow_frame_drop = 1'b0;
    for (int round = 0; round < 2; round++) begin
      phase("frames of two pairs every fourth word, coinc_ready low for the first 60");
      coinc_ready_pct = 0;
      a = now_word() + 12;
      for (longint w = a; w < a + 400; w += 4)
        two_pair_word(w);
      while (now_word() < a + 240)
        @(negedge clk);
      coinc_ready_pct = 100;

      // count the idle cycles while the backlog drains and frames keep coming
      from_word = a + 250;
      to_word = a + 390;
      while (now_word() < from_word)
        @(negedge clk);
      idle = 0;
      least = model.outstanding_pairs();
      while (now_word() < to_word) begin
        @(negedge clk);
        if (coinc_valid !== 1'b1)
          idle++;
        if (model.outstanding_pairs() < least)
          least = model.outstanding_pairs();
      end
      frames = 0;
      for (longint w = a; w < a + 400; w += 4)
        if (w >= from_word - 12 && w < to_word)
          frames++;
      phase($sformatf("coincidence port idle %0d of %0d cycles, %0d frames of two pairs, at least %0d records waiting",
                      idle, to_word - from_word, frames, least));
      if (least < 8)
        report_error($sformatf("bench: the coincidence backlog fell to %0d records", least));
      if (idle > frames)
        report_error($sformatf("coincidence port idle %0d cycles with records waiting, %s %0d", idle,
                               "beside double writes at most", frames));
      drain();
    end
    check_counters();
    check_no_loss("coincidence port");
  endtask

  // Histogram pairs beside APB bin accesses
  // Updates take at most three read slots from a bin access (interface, APB access). With the idle cycle that this
  // bench's master leaves between accesses, the access then ends within 11 pclk cycles at every pclk period from 20 ns
  // to the 34 ns that hist_access can draw.
  localparam int HIST_ACCESS_CYCLES = 11;

  // Reference pairs of lane ref_lane and lane other every step words, bin 19 of other, while APB reads and writes of
  // random bins of the other lanes follow each other in both banks. Return the HIST_MISSED step and the accesses.
  task automatic hist_access_case(int ref_lane, int other, int step, int words, output int missed, output int accesses);
    bit [31:0] missed_before;
    bit [31:0] missed_after;
    int        lanes[2][$];
    int        lane;
    int        bin;
    longint    a;

    // sort the other lanes by bank
    for (int n = 0; n < LANES; n++)
      if (n != ref_lane && n != other)
        lanes[n / 8].push_back(n);

    // schedule the pairs
    apb_read(REG_HIST_MISSED, missed_before);
    apb_check(hist_address(other, 19));
    a = now_word() + 12;
    for (longint w = a; w < a + words; w += step)
      hist_pair(ref_lane, other, w, 4, 3);

    // keep the bins busy from the first pair to the last
    accesses = 0;
    while (now_word() < a + 6)
      @(negedge clk);
    while (now_word() < a + words + 6) begin
      lane = lanes[accesses % 2][random_range(0, lanes[accesses % 2].size() - 1)];
      bin = random_range(0, BINS - 1);
      if (chance(50))
        apb_write(hist_address(lane, bin), 32'(random32() & 16'hFFFF));
      else
        apb_check(hist_address(lane, bin));
      if (apb_result_cycles > HIST_ACCESS_CYCLES)
        report_error($sformatf("histogram: bin access took %0d pclk cycles, at most %0d", apb_result_cycles,
                               HIST_ACCESS_CYCLES));
      accesses++;
    end
    wait_words(30);

    // count the misses
    apb_read(REG_HIST_MISSED, missed_after);
    apb_check(hist_address(other, 19));
    missed = int'(16'(missed_after[15:0] - missed_before[15:0]));
    phase($sformatf("a pair every %0d words, lanes %0d and %0d: %0d pairs, %0d bin accesses, HIST_MISSED +%0d", step,
                    ref_lane, other, (words + step - 1) / step, accesses, missed));
  endtask

  task automatic test_hist_access();
    int ref_lane;
    int other;
    int missed;
    int accesses;

    pclk_half_ns = real'(random_range(1000, 1700)) / 100.0 + real'(random_range(1, 9)) / 1000.0;
    phase($sformatf("pclk period %0.3f ns", 2.0 * pclk_half_ns));
    setup_random_lanes('1, 7);
    for (int round = 0; round < 2; round++) begin
      ref_lane = random_range(0, LANES - 1);
      other = other_lane(ref_lane);
      set_ctrl(1'b0, 8, 1'b1, ref_lane);
      apb_write(hist_address(other, 19), 32'(random_range(0, 40000)));
      apb_write(REG_HIST_MISSED, 32'h0);
      wait_words(20);

      phase("pairs every fourth and every third word: none missed");
      for (int step = 4; step >= 3; step--) begin
        hist_access_case(ref_lane, other, step, 600, missed, accesses);
        if (missed != 0)
          report_error($sformatf("histogram: %0d pairs missed beside %0d bin accesses, a pair every %0d words", missed,
                                 accesses, step));
      end

      phase("pairs every second word: at most one missed for each bin access");
      hist_access_case(ref_lane, other, 2, 600, missed, accesses);
      if (missed > accesses)
        report_error($sformatf("histogram: %0d pairs missed beside %0d bin accesses, a pair every 2 words", missed,
                               accesses));
    end
    drain();
    check_counters();
    balance_histogram();
    pclk_half_ns = PCLK_HALF_NS;
  endtask

  // Reject-mode burst of one-pair and full frames

  // Only the pairs (2c, 2c + 1) are open, at window 15. For r below REJECT_REPEATS, the even lanes rise at sample 15
  // of word 2r, the odd lanes at sample 0 of word 2r + 1, where lane 2c also rises at sample 15 and lane 2c + 1
  // follows at sample 0 of word 2r + 2, with c = r mod BUFFERS. A tail of one such pair a word follows. Every event
  // has exactly one partner, and the traffic keeps to the envelope.
  localparam int REJECT_REPEATS = (LANES > 12) ? 6 : 8;
  localparam int REJECT_TAIL = 16;

  task automatic test_reject_burst();
    bit [PAIRS-1:0] open_pairs;
    int             frames_before;
    int             pairs_before;
    int             dropped_before;
    int             planned;
    int             c;
    longint         a;

    phase("reject mode, window 15, the field of view open on the lane pairs of each buffer");
    setup_plain_lanes('1);
    open_pairs = '0;
    for (int lane = 0; lane < LANES; lane += 2)
      open_pairs[pair_index(lane, lane + 1)] = 1'b1;
    for (int f = 0; f < FOV_WORDS; f++)
      apb_write(REG_FOV0 + 12'(4 * f), 32'(open_pairs >> (32 * f)));
    set_ctrl(1'b0, 15);
    wait_words(20);
    settle_envelope();
    model.allow_frame_drop = 1'b0;

    phase($sformatf("%0d repetitions of a %0d-pair frame and a one-pair frame, then %0d one-pair frames",
                    REJECT_REPEATS, BUFFERS, REJECT_TAIL));
    frames_before = model.frames_expected;
    pairs_before = model.pairs_expected;
    dropped_before = model.frames_dropped;
    a = now_word() + 12;
    for (int r = 0; r < REJECT_REPEATS; r++) begin
      c = r % BUFFERS;
      for (int lane = 0; lane < LANES; lane += 2) begin
        must_event(lane, 16 * (a + 2 * r) + 15, 1);
        must_event(lane + 1, 16 * (a + 2 * r + 1), 1);
      end
      must_event(2 * c, 16 * (a + 2 * r + 1) + 15, 1);
      must_event(2 * c + 1, 16 * (a + 2 * r + 2), 1);
    end
    for (int k = 0; k < REJECT_TAIL; k++) begin
      c = (REJECT_REPEATS + k) % BUFFERS;
      must_event(2 * c, 16 * (a + 2 * REJECT_REPEATS + k) + 15, 1);
      must_event(2 * c + 1, 16 * (a + 2 * REJECT_REPEATS + k + 1), 1);
    end
    planned = REJECT_REPEATS * (BUFFERS + 1) + REJECT_TAIL;
    drain();
    expect_envelope("reject burst");
    if (model.frames_expected - frames_before != 2 * REJECT_REPEATS + REJECT_TAIL ||
        model.pairs_expected - pairs_before != planned)
      report_error($sformatf("bench: the reject burst gave %0d frames of %0d pairs, planned %0d of %0d",
                             model.frames_expected - frames_before, model.pairs_expected - pairs_before,
                             2 * REJECT_REPEATS + REJECT_TAIL, planned));
    phase($sformatf("%0d frames of %0d pairs, %0d dropped", model.frames_expected - frames_before, planned,
                    model.frames_dropped - dropped_before));
    check_counters();
    check_no_loss("reject burst");
  endtask

  // Run selection

  task automatic run_test(string name);
    string saved;
    saved = test_name;
    test_name = name;
    latency_max = 0;
    latency_count = 0;
    latency_seen = '{default: 0};
    phase("start");
    case (name)
      "workload":     test_workload();
      "chain":        test_chain();
      "trim":         test_trim();
      "burst":        test_burst();
      "pair_burst":   test_pair_burst();
      "overload":     test_overload();
      "multiple":     test_multiple();
      "frame_burst":  test_frame_burst();
      "disable":      test_disable();
      "reenable":     test_reenable();
      "order":        test_order();
      "resets":       test_resets();
      "registers":    test_registers();
      "histogram":    test_histogram();
      "backpressure": test_backpressure();
      "random":       test_random();
      "full_burst":    test_full_burst();
      "full_multiple": test_full_multiple();
      "upper_bank":    test_upper_bank();
      "deepest":       test_deepest();
      "reset_pulse":   test_reset_pulse();
      "counter_reach": test_counter_reach();
      "hist_shared":   test_hist_shared();
      "coinc_port":    test_coinc_port();
      "hist_access":   test_hist_access();
      "reject_burst":  test_reject_burst();
      default:        report_error($sformatf("unknown test %s", name));
    endcase
    test_name = saved;
  endtask

  function automatic void restore_defaults();
    traffic_kind = TRAFFIC_OFF;
    single_ready_pct = 100;
    coinc_ready_pct = 100;
    traffic_percent = 50;
    traffic_group_max = 2;
    traffic_extra_percent = 0;
    single_limit = 200;
    pair_limit = 400;
    model.allow_single_drop = 1'b0;
    model.allow_frame_drop = 1'b1;
    pclk_half_ns = PCLK_HALF_NS;
  endfunction

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    single_ready = 1'b1;
    coinc_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    edge_count = -1;
    k0 = 1000000;
    core_live = 1'b0;
    core_in_reset = 1'b1;
    judge = 1'b0;
    apb_reset_held = 1'b0;
    single_ready_pct = 100;
    coinc_ready_pct = 100;
    single_wait = 1'b0;
    coinc_wait = 1'b0;
    single_hold = '0;
    coinc_hold = '0;
    single_moves = 0;
    coinc_moves = 0;
    coinc_last_edge = 0;
    idle_cycles = 0;
    latency_max = 0;
    latency_count = 0;
    latency_seen = '{default: 0};
    last_pulse_word = 0;
    traffic_kind = TRAFFIC_OFF;
    recent_lane = '{-1, -1};
    traffic_percent = 50;
    traffic_group_max = 2;
    traffic_extra_percent = 0;
    single_limit = 200;
    pair_limit = 400;
    apb_transfers = 0;
    pclk_half_ns = PCLK_HALF_NS;
    finished = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      last_stop[lane] = 0;
    model = new();
    apb_calls::model = model;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int n = 0; n < test_name.len(); n++)
      rng_state = (rng_state ^ 64'(test_name[n])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 0)
      rng_state = 1;
    deadline_ns = 2_000_000;
    $timeformat(-9, 1, " ns", 0);
    $display("tb_sardoal_cdp: test %s, seed %0d", test_name, seed);

    fork
      run_pclk(1.0 + real'(random_range(0, 170)) / 10.0);
      run_watchdog();
      run_apb_master();
    join_none

    // both resets start every run
    // Pulse them before the first clock edge too, so that a four-state simulation meets no unknown register there.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #4;
    reset_both();
    phase("both resets released");

    // run each test of a list such as chain+trim in turn, with both resets between them
    begin
      string names[$];
      int    from;
      from = 0;
      for (int n = 0; n <= test_name.len(); n++)
        if (n == test_name.len() || test_name[n] == "+") begin
          names.push_back(test_name.substr(from, n - 1));
          from = n + 1;
        end
      foreach (names[k]) begin
        if (k > 0) begin
          drain();
          restore_defaults();
          reset_both();
          phase("both resets released");
        end
        run_test(names[k]);
      end
    end
    if (sampler_last_word < 0)
      report_error("the sampler never ran");
    phase($sformatf("%0d single and %0d coincidence records checked, %0d frames dropped, %0d cycles", single_moves,
                    coinc_moves, model.frames_dropped, edge_count));
    finish_run();
  end

endmodule
