// Merger unit bench with a short coarse time

module tb_merge;

  localparam int NBUF = 8;
  localparam int CB = 8;
  localparam longint WRAP = 64'd1 << CB;
  localparam longint HALF = WRAP / 2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #3.675 clk = ~clk;

  // Merger under test
  logic [20:0]        dec_word;
  logic [NBUF-1:0]    head_valid;
  logic [32*NBUF-1:0] head_rec;
  logic [NBUF-1:0]    head_pop;
  logic [NBUF-1:0]    pend_valid;
  logic [21*NBUF-1:0] pend_word;
  logic               single_valid;
  logic [31:0]        single_data;
  logic               single_ready;
  logic               age_strobe;

  cdp_merge #(
    .NBUF        (NBUF),
    .COARSE_BITS (CB)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec_word     (dec_word),
    .head_valid   (head_valid),
    .head_rec     (head_rec),
    .head_pop     (head_pop),
    .pend_valid   (pend_valid),
    .pend_word    (pend_word),
    .single_valid (single_valid),
    .single_data  (single_data),
    .single_ready (single_ready),
    .age_strobe   (age_strobe)
  );

  // Records of the bench
  // Each record carries a tag in the coarse bits above the short width, so the scoreboard knows it.
  typedef struct {
    longint word;
    int     fine;
    int     lane;
    int     kind;
    int     tag;
    longint visible;
  } record_t;

  record_t queue [NBUF][$];
  record_t sent [int];
  int      next_tag = 0;
  int      errors = 0;
  int      delivered = 0;
  int      offered = 0;
  longint  now = 0;
  longint  last_time = -1;
  longint  last_visible [NBUF];

  // Count and report mismatches
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR word %0d: %s", now, text);
    end
  endfunction

  function automatic logic [31:0] pack(record_t r);
    logic [20:0] coarse;
    coarse = 21'(r.word % WRAP);
    coarse[20:CB] = (21 - CB)'(r.tag);
    return {4'(r.lane), 1'b0, 2'(r.kind), coarse, 4'(r.fine)};
  endfunction

  // Queue a record in its buffer, after the buffer's earlier ones
  function automatic void offer(int buffer, int fine, int latency);
    record_t r;
    int      slot;
    r.word = now;
    r.fine = fine;
    r.lane = 2 * buffer + int'($urandom_range(0, 1));
    r.kind = int'($urandom_range(0, 2));
    r.tag = next_tag;
    next_tag = (next_tag + 1) % (1 << (21 - CB));
    if (sent.exists(r.tag)) begin
      fail("tag space exhausted");
    end
    r.visible = now + 1 + longint'(latency);
    if (r.visible < last_visible[buffer]) begin
      r.visible = last_visible[buffer];
    end
    last_visible[buffer] = r.visible;
    // keep one word's records in fine-time order
    slot = queue[buffer].size();
    while (slot > 0 && queue[buffer][slot - 1].word == r.word && queue[buffer][slot - 1].fine > r.fine) begin
      slot--;
    end
    queue[buffer].insert(slot, r);
    sent[r.tag] = r;
    offered++;
  endfunction

  // Port rule state, age strobes and rate window
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  longint      strobe_words [$];
  bit          counting = 1'b0;
  int          window_moves = 0;

  // Check the outputs of the cycle that ends at this edge, then step the buffer models
  // Both share one block so that every check sees the word of its own cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      check_output();
      if (held_valid && (!single_valid || single_data != held_data)) begin
        fail("output changed before its transfer");
      end
      if (age_strobe) begin
        strobe_words.push_back(now);
      end
      if (counting && single_valid && single_ready) begin
        window_moves++;
      end
    end
    held_valid <= rst_n & single_valid & ~single_ready;
    held_data <= single_data;
    step_models();
  end

  // Scoreboard: every record once, in time order, none older than the wrap
  task automatic check_output();
    int      tag;
    record_t r;
    longint  t;
    if (!(single_valid && single_ready)) begin
      return;
    end
    tag = int'(single_data[24:4 + CB]);
    if (!sent.exists(tag)) begin
      fail($sformatf("unknown or repeated record %08x", single_data));
      return;
    end
    r = sent[tag];
    sent.delete(tag);
    if (single_data != pack(r)) begin
      fail($sformatf("record %08x changed to %08x", pack(r), single_data));
    end
    if (now - r.word >= WRAP) begin
      fail($sformatf("bench held record %0d past the wrap", tag));
    end
    t = r.word * 16 + longint'(r.fine);
    if (t < last_time) begin
      fail($sformatf("time %0d.%0d after %0d.%0d", r.word, r.fine, last_time / 16, last_time % 16));
    end
    last_time = t;
    delivered++;
  endtask

  // Buffer models
  // The pending bound is registered from the state before the edge, as in the buffers.
  task automatic step_models();
    if (!rst_n) begin
      head_valid <= '0;
      pend_valid <= '0;
      dec_word <= '0;
      return;
    end
    for (int b = 0; b < NBUF; b++) begin
      logic at_head;
      int   behind;
      at_head = queue[b].size() > 0 && queue[b][0].visible <= now;
      behind = at_head ? 1 : 0;
      pend_valid[b] <= queue[b].size() > behind;
      if (queue[b].size() > behind) begin
        pend_word[21 * b +: 21] <= 21'(queue[b][behind].word % WRAP);
      end
      if (head_pop[b]) begin
        if (!at_head) begin
          fail($sformatf("buffer %0d popped without a head", b));
        end else begin
          void'(queue[b].pop_front());
        end
      end
    end
    now = now + 1;
    dec_word <= 21'(now % WRAP);
    for (int b = 0; b < NBUF; b++) begin
      head_valid[b] <= queue[b].size() > 0 && queue[b][0].visible <= now;
      if (queue[b].size() > 0) begin
        head_rec[32 * b +: 32] <= pack(queue[b][0]);
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string name);
    single_ready = 1'b1;
    cycles(4 * int'(WRAP) / 8);
    if (sent.size() != 0) begin
      fail($sformatf("%s: %0d records never delivered", name, sent.size()));
      sent.delete();
    end
    $display("%-34s offered %6d delivered %6d errors %0d", name, offered, delivered, errors);
  endtask

  function automatic int buffers_pending();
    int n = 0;
    for (int b = 0; b < NBUF; b++) begin
      n += queue[b].size();
    end
    return n;
  endfunction

  initial begin
    int     seed;
    longint start;
    longint expect_strobe;

    // Assert the reset as an event at time 0, so that it reaches the registers before the first edge
    rst_n = 1'b0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("merger bench: %0d buffers, coarse width %0d, seed %0d", NBUF, CB, seed);
    single_ready = 1'b1;
    for (int b = 0; b < NBUF; b++) begin
      last_visible[b] = 0;
    end
    cycles(3);
    rst_n = 1'b1;
    cycles(100);

    // Quiet buffer across the wrap with the port stalled
    start = now;
    single_ready = 1'b0;
    offer(3, 9, 5);
    for (int i = 1; i <= 200; i++) begin
      cycles(1);
      if (i % 5 == 0) begin
        offer((3 + 1 + i / 5) % NBUF == 3 ? 4 : (3 + 1 + i / 5) % NBUF, int'($urandom_range(0, 15)), 5);
      end
    end
    while (now < start + WRAP - 10) begin
      cycles(1);
    end
    expect_strobe = start + HALF + 1;
    if (strobe_words.size() == 0) begin
      fail("no age strobe while the oldest record passed half the wrap");
    end else if (strobe_words[0] != expect_strobe) begin
      fail($sformatf("first age strobe at word %0d, expected %0d", strobe_words[0], expect_strobe));
    end
    $display("stalled past the wrap: first age strobe at word %0d (oldest record at %0d), %0d strobes",
             strobe_words.size() > 0 ? strobe_words[0] : -1, start, strobe_words.size());
    drain("quiet buffer across the wrap");

    // Young head must wait for an older record still on its way
    offer(0, 7, 14);
    cycles(2);
    offer(1, 2, 5);
    offer(2, 0, 5);
    drain("older record behind the pending bound");

    // Same time in two buffers
    offer(4, 5, 6);
    offer(6, 5, 6);
    offer(6, 6, 6);
    offer(4, 4, 6);
    drain("equal and same-word records");

    // No strobe while ages stay short
    strobe_words.delete();

    // One hot buffer at one record a cycle
    counting = 1'b0;
    for (int i = 0; i < 3000; i++) begin
      offer(5, int'($urandom_range(0, 15)), 5);
      if (i == 100) begin
        counting = 1'b1;
        window_moves = 0;
      end
      cycles(1);
    end
    counting = 1'b0;
    $display("hot buffer rate %0.4f", real'(window_moves) / 2900.0);
    if (window_moves < 2871) begin
      fail($sformatf("hot buffer moved %0d records in 2900 cycles", window_moves));
    end
    drain("hot buffer");

    // One record a cycle over random buffers
    for (int i = 0; i < 6000; i++) begin
      offer(int'($urandom_range(0, NBUF - 1)), int'($urandom_range(0, 15)), 5);
      if (i == 100) begin
        counting = 1'b1;
        window_moves = 0;
      end
      cycles(1);
    end
    counting = 1'b0;
    $display("spread rate %0.4f", real'(window_moves) / 5900.0);
    if (window_moves < 5841) begin
      fail($sformatf("spread traffic moved %0d records in 5900 cycles", window_moves));
    end
    drain("one a cycle over all buffers");
    if (strobe_words.size() != 0) begin
      fail($sformatf("%0d age strobes with short ages", strobe_words.size()));
    end

    // Random traffic, latencies and stalls over many wraps
    for (int i = 0; i < 40000; i++) begin
      int roll;
      roll = int'($urandom_range(0, 99));
      if (roll < 55) begin
        offer(int'($urandom_range(0, NBUF - 1)), int'($urandom_range(0, 15)), int'($urandom_range(4, 20)));
      end else if (roll < 60) begin
        int b;
        b = int'($urandom_range(0, NBUF - 1));
        offer(b, int'($urandom_range(0, 15)), int'($urandom_range(4, 20)));
        offer(b, int'($urandom_range(0, 15)), int'($urandom_range(4, 20)));
      end else if (roll < 62) begin
        for (int b = 0; b < NBUF; b++) begin
          offer(b, int'($urandom_range(0, 15)), int'($urandom_range(4, 20)));
        end
      end
      if (single_ready) begin
        single_ready = $urandom_range(0, 99) > 3;
      end else begin
        single_ready = $urandom_range(0, 99) > 85;
      end
      if (buffers_pending() > 60) begin
        single_ready = 1'b1;
      end
      cycles(1);
      if (i % 10000 == 9999) begin
        $display("  random traffic: %0d words, %0d delivered, %0d errors", i + 1, delivered, errors);
      end
    end
    drain("random traffic and stalls");

    // Result
    if (errors == 0) begin
      $display("PASS merger bench: %0d records in time order, none lost", delivered);
      $finish;
    end else begin
      $display("FAIL merger bench: %0d errors", errors);
      $fatal(1, "merger bench failed");
    end
  end

endmodule
