// Coincidence frame queue

module cdp_pair_queue #(
  parameter int LANES = 16,
  parameter int PAIRS = LANES*(LANES-1)/2,
  parameter int DEPTH = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic [20:0]        dec_word,
  input  logic               frame_valid,
  input  logic [PAIRS-1:0]   frame_cc,
  input  logic [PAIRS-1:0]   frame_x,
  input  logic [PAIRS-1:0]   frame_y,
  input  logic [4*LANES-1:0] frame_fine0,
  input  logic [4*LANES-1:0] frame_fine1,
  input  logic [LANES-1:0]   frame_many0,
  input  logic [LANES-1:0]   frame_many1,
  output logic [1:0]         pair_valid,
  output logic [127:0]       pair_data,
  input  logic               pair_ready,
  output logic               drop_strobe
);

  localparam int CC = 0;
  localparam int X = 1;
  localparam int Y = 2;

  // Pair index of lanes i < j
  function automatic int pair_index(input int i, input int j);
    return i*LANES - i*(i+1)/2 + (j-i-1);
  endfunction

  // Keep the lowest set bit, in groups of four to keep the path short
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    logic             earlier_groups;
    logic             earlier_in_group;
    earlier_groups = 1'b0;
    for (int g = 0; g < LANES; g = g + 4) begin
      earlier_in_group = 1'b0;
      for (int k = g; k < g + 4 && k < LANES; k++) begin
        below[k] = earlier_groups | earlier_in_group;
        earlier_in_group = earlier_in_group | bits[k];
      end
      earlier_groups = earlier_groups | earlier_in_group;
    end
    return bits & ~below;
  endfunction

  // Two or more rows hold a pair, or one row holds two, in a tree of four levels
  function automatic logic two_or_more(input logic [LANES-1:0] any, input logic [LANES-1:0] two);
    logic [15:0] any_level;
    logic [15:0] two_level;
    any_level = 16'(any);
    two_level = 16'(two);
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        two_level[k] = two_level[2*k] | two_level[2*k+1] | (any_level[2*k] & any_level[2*k+1]);
        any_level[k] = any_level[2*k] | any_level[2*k+1];
      end
    end
    return two_level[0];
  endfunction

  // Compact frame, one owned pair a lane
  // A lane owns no pair when its partner field holds its own number.
  typedef struct packed {
    logic [LANES-1:0]      next;
    logic [LANES-1:0][3:0] partner;
    logic [LANES-1:0][3:0] fine;
    logic [LANES-1:0][3:0] partner_fine;
    logic [LANES-1:0]      mult;
  } owners_t;

  typedef struct packed {
    owners_t               owners;
    logic [20:0]           word;
    logic                  lost;
    logic                  marker;
  } entry_t;

  // One owned pair as a record
  typedef struct packed {
    logic [3:0]  lane;
    logic        next;
    logic [3:0]  partner;
    logic [3:0]  fine;
    logic [3:0]  partner_fine;
    logic        mult;
    logic        swap;
  } owned_t;

  // Input frame by owner lane
  logic [LANES-1:0] own_same [LANES];
  logic [LANES-1:0] own_next [LANES];
  logic [LANES-1:0] owns_two;
  logic             input_full;
  entry_t           input_entry;

  // Compact queue, head in slot 0
  entry_t           slot [DEPTH];
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] land;
  logic [3:0]       head_frame;

  // Head picks
  logic             head_compact;
  logic             next_compact;
  logic [LANES-1:0] head_pending;
  logic [LANES-1:0] next_pending;
  logic [LANES-1:0] pick_first;
  logic [LANES-1:0] pick_second;
  logic [LANES-1:0] pick_next;
  logic [LANES-1:0] head_rest;
  logic             head_two;
  logic             head_more;
  logic             next_two;
  logic             borrow;
  logic [LANES-1:0] head_clear;
  logic [LANES-1:0] next_clear;
  entry_t           head_after;
  entry_t           next_after;
  owned_t           first_pair;
  owned_t           second_pair;
  owned_t           next_pair;
  logic [20:0]      head_word_next;
  logic [20:0]      next_word_next;
  logic [63:0]      first_record;
  logic [63:0]      second_record;

  // Full-form slot
  logic [PAIRS-1:0]   full_cc;
  logic [PAIRS-1:0]   full_x;
  logic [PAIRS-1:0]   full_y;
  logic [4*LANES-1:0] full_fine0;
  logic [4*LANES-1:0] full_fine1;
  logic [LANES-1:0]   full_many0;
  logic [LANES-1:0]   full_many1;
  logic [20:0]        full_word;
  logic               full_lost;
  logic               full_valid;

  // Full-form pick
  logic [LANES-1:0]   row_bits [LANES][3];
  logic [LANES-1:0]   row_hot [LANES][3];
  logic [2:0]         row_any_type [LANES];
  logic [2:0]         row_type [LANES];
  logic [LANES-1:0]   row_any;
  logic [LANES-1:0]   row_multi;
  logic [LANES-1:0]   row_sel;
  logic [2:0]         pick_type;
  logic [LANES-1:0]   pick_b;
  logic [3:0]         lane_a;
  logic [3:0]         lane_b;
  logic [3:0]         fine_a;
  logic [3:0]         fine_b0;
  logic [3:0]         fine_b1;
  logic               many_a;
  logic               many_b0;
  logic               many_b1;
  logic [20:0]        full_word_next;
  logic               full_multi;
  logic [PAIRS-1:0]   clear_cc;
  logic [PAIRS-1:0]   clear_x;
  logic [PAIRS-1:0]   clear_y;
  logic [63:0]        full_record;

  // Queue control
  logic               take;
  logic               send_head;
  logic               send_full;
  logic               full_done;
  logic               shift;
  logic               room;
  logic               push;
  logic               drop;
  logic               lost_pending;

  // Check that the pick and the four-bit lane fields cover every lane
  initial assert (LANES <= 16);

  // Pairs of each owner lane
  // The owner is the lane whose event lies in word a, the lower lane when both do.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      own_same[k] = '0;
      own_next[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j > k) begin
          own_same[k][j] = frame_cc[pair_index(k, j)];
          own_next[k][j] = frame_x[pair_index(k, j)];
        end else if (j < k) begin
          own_next[k][j] = frame_y[pair_index(j, k)];
        end
      end
    end
  end

  // Owners of two or more pairs send the frame to the full-form slot
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      owns_two[k] = two_or_more(own_same[k] | own_next[k], own_same[k] & own_next[k]);
    end
  end

  assign input_full = |owns_two;

  // Compact form of the input frame
  always_comb begin
    input_entry = '0;
    for (int k = 0; k < LANES; k++) begin
      input_entry.owners.next[k] = |own_next[k];
      input_entry.owners.partner[k] = (|{own_same[k], own_next[k]}) ? 4'd0 : 4'(k);
      input_entry.owners.fine[k] = frame_fine0[4*k +: 4];
      input_entry.owners.mult[k] = frame_many0[k];
      for (int j = 0; j < LANES; j++) begin
        input_entry.owners.partner[k] = input_entry.owners.partner[k] | ({4{own_same[k][j] | own_next[k][j]}} & 4'(j));
        input_entry.owners.partner_fine[k] = input_entry.owners.partner_fine[k] | ({4{own_same[k][j]}} & frame_fine0[4*j +: 4])
                                    | ({4{own_next[k][j]}} & frame_fine1[4*j +: 4]);
        input_entry.owners.mult[k] = input_entry.owners.mult[k] | (own_same[k][j] & frame_many0[j]) | (own_next[k][j] & frame_many1[j]);
      end
    end
    input_entry.word = dec_word;
    input_entry.lost = lost_pending;
    input_entry.marker = input_full;
  end

  // Lanes that still own a pair in the head and the next frame
  assign head_compact = slot_valid[0] & ~slot[0].marker;
  assign next_compact = slot_valid[1] & ~slot[1].marker;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_pending[k] = head_compact & (slot[0].owners.partner[k] != 4'(k));
      next_pending[k] = next_compact & (slot[1].owners.partner[k] != 4'(k));
    end
  end

  // Two pairs of the head, or its last pair and one of a next frame that keeps at least one
  assign pick_first = lowest(head_pending);
  assign head_rest = head_pending & ~pick_first;
  assign pick_second = lowest(head_rest);
  assign head_two = |head_rest;
  assign head_more = |(head_rest & ~pick_second);
  assign pick_next = lowest(next_pending);
  assign next_two = |(next_pending & ~pick_next);
  assign borrow = ~head_two & next_two;

  // Select an owned pair
  function automatic owned_t select(input owners_t source, input logic [LANES-1:0] hot);
    owned_t pair;
    pair = '0;
    for (int k = 0; k < LANES; k++) begin
      pair.lane = pair.lane | ({4{hot[k]}} & 4'(k));
      pair.next = pair.next | (hot[k] & source.next[k]);
      pair.partner = pair.partner | ({4{hot[k]}} & source.partner[k]);
      pair.fine = pair.fine | ({4{hot[k]}} & source.fine[k]);
      pair.partner_fine = pair.partner_fine | ({4{hot[k]}} & source.partner_fine[k]);
      pair.mult = pair.mult | (hot[k] & source.mult[k]);
      pair.swap = pair.swap | (hot[k] & source.next[k] & (source.partner[k] < 4'(k)));
    end
    return pair;
  endfunction

  // Record of an owned pair
  // A partner in word a + 1 on a lower lane makes the owner lane B.
  function automatic logic [63:0] record(input owned_t pair, input logic [20:0] word, input logic [20:0] word_next,
                                         input logic lost, input logic [3:0] frame);
    logic [63:0] data;
    data[63:60] = pair.swap ? pair.partner : pair.lane;
    data[59:56] = pair.swap ? pair.lane : pair.partner;
    data[55:35] = pair.swap ? word_next : word;
    data[34:31] = pair.swap ? pair.partner_fine : pair.fine;
    data[30:10] = (pair.next & ~pair.swap) ? word_next : word;
    data[9:6] = pair.swap ? pair.fine : pair.partner_fine;
    data[5] = pair.mult;
    data[4] = lost;
    data[3:0] = frame;
    return data;
  endfunction

  assign first_pair = select(slot[0].owners, pick_first);
  assign second_pair = select(slot[0].owners, pick_second);
  assign next_pair = select(slot[1].owners, pick_next);
  assign head_word_next = slot[0].word + 21'd1;
  assign next_word_next = slot[1].word + 21'd1;
  assign first_record = record(first_pair, slot[0].word, head_word_next, slot[0].lost, head_frame);
  assign second_record = head_two ? record(second_pair, slot[0].word, head_word_next, 1'b0, head_frame)
                                  : record(next_pair, slot[1].word, next_word_next, slot[1].lost, head_frame + 4'd1);

  // Rows of the full-form slot by lower lane and mask
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int t = 0; t < 3; t++) begin
        row_bits[i][t] = '0;
      end
      for (int j = i + 1; j < LANES; j++) begin
        row_bits[i][CC][j] = full_cc[pair_index(i, j)];
        row_bits[i][X][j] = full_x[pair_index(i, j)];
        row_bits[i][Y][j] = full_y[pair_index(i, j)];
      end
    end
  end

  // Lowest pair of each row, masks in order cc, x, y
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int t = 0; t < 3; t++) begin
        row_hot[i][t] = lowest(row_bits[i][t]);
        row_any_type[i][t] = |row_bits[i][t];
      end
      row_type[i][CC] = row_any_type[i][CC];
      row_type[i][X] = row_any_type[i][X] & ~row_any_type[i][CC];
      row_type[i][Y] = row_any_type[i][Y] & ~row_any_type[i][CC] & ~row_any_type[i][X];
      row_any[i] = |row_any_type[i];
      row_multi[i] = (row_any_type[i][CC] & row_any_type[i][X]) | (row_any_type[i][CC] & row_any_type[i][Y]) | (row_any_type[i][X] & row_any_type[i][Y]);
      for (int t = 0; t < 3; t++) begin
        row_multi[i] = row_multi[i] | (row_type[i][t] & |(row_bits[i][t] & ~row_hot[i][t]));
      end
    end
  end

  // Lowest row wins
  assign row_sel = lowest(row_any);
  assign full_multi = two_or_more(row_any, row_multi);

  // Record fields of the full-form pick
  always_comb begin
    pick_type = '0;
    pick_b = '0;
    lane_a = '0;
    lane_b = '0;
    fine_a = '0;
    fine_b0 = '0;
    fine_b1 = '0;
    many_a = 1'b0;
    many_b0 = 1'b0;
    many_b1 = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      pick_type = pick_type | ({3{row_sel[i]}} & row_type[i]);
      lane_a = lane_a | ({4{row_sel[i]}} & 4'(i));
      fine_a = fine_a | ({4{row_sel[i]}} & (row_type[i][Y] ? full_fine1[4*i +: 4] : full_fine0[4*i +: 4]));
      many_a = many_a | (row_sel[i] & (row_type[i][Y] ? full_many1[i] : full_many0[i]));
      for (int t = 0; t < 3; t++) begin
        pick_b = pick_b | ({LANES{row_sel[i] & row_type[i][t]}} & row_hot[i][t]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      lane_b = lane_b | ({4{pick_b[j]}} & 4'(j));
      fine_b0 = fine_b0 | ({4{pick_b[j]}} & full_fine0[4*j +: 4]);
      fine_b1 = fine_b1 | ({4{pick_b[j]}} & full_fine1[4*j +: 4]);
      many_b0 = many_b0 | (pick_b[j] & full_many0[j]);
      many_b1 = many_b1 | (pick_b[j] & full_many1[j]);
    end
  end

  assign full_word_next = full_word + 21'd1;

  always_comb begin
    full_record[63:60] = lane_a;
    full_record[59:56] = lane_b;
    full_record[55:35] = pick_type[Y] ? full_word_next : full_word;
    full_record[34:31] = fine_a;
    full_record[30:10] = pick_type[X] ? full_word_next : full_word;
    full_record[9:6] = pick_type[X] ? fine_b1 : fine_b0;
    full_record[5] = many_a | (pick_type[X] ? many_b1 : many_b0);
    full_record[4] = full_lost;
    full_record[3:0] = head_frame;
  end

  // Bits to clear after the full-form pick leaves
  always_comb begin
    clear_cc = '0;
    clear_x = '0;
    clear_y = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        clear_cc[pair_index(i, j)] = send_full & row_sel[i] & row_type[i][CC] & row_hot[i][CC][j];
        clear_x[pair_index(i, j)] = send_full & row_sel[i] & row_type[i][X] & row_hot[i][X][j];
        clear_y[pair_index(i, j)] = send_full & row_sel[i] & row_type[i][Y] & row_hot[i][Y][j];
      end
    end
  end

  // Queue decisions
  // A marker at the head holds the queue until the full-form slot has sent its last pair.
  assign take = ~pair_valid[0] | pair_ready;
  assign send_head = take & head_compact;
  assign send_full = take & slot_valid[0] & slot[0].marker;
  assign full_done = send_full & ~full_multi;
  assign shift = (send_head & ~head_more) | full_done;
  assign room = (~slot_valid[DEPTH-1] | shift) & (~input_full | ~full_valid | full_done);
  assign push = frame_valid & room;
  assign drop = frame_valid & ~room;

  // Taken lanes return to no pair
  assign head_clear = send_head ? (pick_first | pick_second) : '0;
  assign next_clear = (send_head & borrow) ? pick_next : '0;

  always_comb begin
    head_after = slot[0];
    next_after = slot[1];
    for (int k = 0; k < LANES; k++) begin
      if (head_clear[k]) begin
        head_after.owners.partner[k] = 4'(k);
      end
      if (next_clear[k]) begin
        next_after.owners.partner[k] = 4'(k);
      end
    end
    head_after.lost = slot[0].lost & ~send_head;
    next_after.lost = slot[1].lost & ~(send_head & borrow);
  end

  // Slots move down one as the head leaves, and a new frame lands in the first free slot
  // Slots behind the head are clocked only when they load, so each bit needs a single select.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    if (k + 1 < DEPTH) begin : g_shift
      assign kept_valid[k] = shift ? slot_valid[k+1] : slot_valid[k];
    end else begin : g_last
      assign kept_valid[k] = slot_valid[k] & ~shift;
    end

    if (k == 0) begin : g_first
      entry_t stored;

      assign land[k] = push & ~kept_valid[k];
      assign slot[k] = stored;

      always_ff @(posedge clk) begin
        if (land[k]) begin
          stored <= input_entry;
        end else if (shift) begin
          stored <= next_after;
        end else begin
          stored <= head_after;
        end
      end
    end else begin : g_next
      entry_t stored;
      logic   gclk;

      assign land[k] = push & ~kept_valid[k] & kept_valid[k-1];
      assign slot[k] = stored;

      cdp_clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (land[k] | shift),
        .test_enable (cg_test),
        .gclk        (gclk)
      );

      if (k + 1 < DEPTH) begin : g_middle
        always_ff @(posedge gclk) begin
          stored <= land[k] ? input_entry : slot[k+1];
        end
      end else begin : g_end
        always_ff @(posedge gclk) begin
          stored <= input_entry;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head_frame <= '0;
    end else begin
      slot_valid <= kept_valid | land;
      if (shift) begin
        head_frame <= head_frame + 4'd1;
      end
    end
  end

  // Full-form slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
      full_cc <= '0;
      full_x <= '0;
      full_y <= '0;
    end else if (push && input_full) begin
      full_valid <= 1'b1;
      full_cc <= frame_cc;
      full_x <= frame_x;
      full_y <= frame_y;
    end else begin
      full_valid <= full_valid & ~full_done;
      full_cc <= full_cc & ~clear_cc;
      full_x <= full_x & ~clear_x;
      full_y <= full_y & ~clear_y;
    end
  end

  always_ff @(posedge clk) begin
    if (push && input_full) begin
      full_fine0 <= frame_fine0;
      full_fine1 <= frame_fine1;
      full_many0 <= frame_many0;
      full_many1 <= frame_many1;
      full_word <= dec_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_lost <= 1'b0;
    end else if (push && input_full) begin
      full_lost <= lost_pending;
    end else if (send_full) begin
      full_lost <= 1'b0;
    end
  end

  // Dropped frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      drop_strobe <= 1'b0;
    end else begin
      lost_pending <= drop | (lost_pending & ~push);
      drop_strobe <= drop;
    end
  end

  // Record registers, the first record older in the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else if (take) begin
      pair_valid[0] <= send_head | send_full;
      pair_valid[1] <= send_head & (head_two | borrow);
    end
  end

  always_ff @(posedge clk) begin
    if (send_head) begin
      pair_data[63:0] <= first_record;
      pair_data[127:64] <= second_record;
    end else if (send_full) begin
      pair_data[63:0] <= full_record;
    end
  end

endmodule
