// Coincidence validation and trigger

module cdp_validate #(
  parameter int LANES = 16,
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mode,
  input  logic [PAIRS-1:0]   hit_cc,
  input  logic [PAIRS-1:0]   hit_cp,
  input  logic [PAIRS-1:0]   hit_pc,
  input  logic [LANES-1:0]   cur_valid,
  input  logic [4*LANES-1:0] cur_fine,
  output logic [LANES-1:0]   trig_vec,
  output logic [20:0]        dec_word,
  output logic [LANES-1:0]   sgl_valid,
  output logic [4*LANES-1:0] sgl_fine,
  output logic [2*LANES-1:0] sgl_class,
  output logic               frame_valid,
  output logic [PAIRS-1:0]   frame_cc,
  output logic [PAIRS-1:0]   frame_x,
  output logic [PAIRS-1:0]   frame_y,
  output logic [4*LANES-1:0] frame_fine0,
  output logic [4*LANES-1:0] frame_fine1,
  output logic [LANES-1:0]   frame_many0,
  output logic [LANES-1:0]   frame_many1
);

  // The first update edge after reset counts as word -5, so that word 0 is decided at dec_word 0.
  localparam logic [20:0] WORD_START = 21'h1FFFFA;

  // Partner bits of lane i against lane j, bit i always 0
  logic [LANES-1:0][LANES-1:0] new_same;
  logic [LANES-1:0][LANES-1:0] new_back;
  logic [LANES-1:0][LANES-1:0] new_ahead;
  logic [LANES-1:0][LANES-1:0] look1_back;
  logic [LANES-1:0][LANES-1:0] look1_ahead;
  logic [LANES-1:0][LANES-1:0] look2_same;

  logic [LANES-1:0]   early_any;
  logic [LANES-1:0]   early_many;
  logic [LANES-1:0]   late_any;
  logic [LANES-1:0]   late_many;
  logic [LANES-1:0]   total_one;
  logic [LANES-1:0]   total_many;
  logic [LANES-1:0]   prev_ok;
  logic [LANES-1:0]   next_one;
  logic [LANES-1:0]   cur_ok;
  logic [LANES-1:0]   next_ok;
  logic [LANES-1:0]   accept;
  logic [2*LANES-1:0] class_d;
  logic [PAIRS-1:0]   frame_cc_d;
  logic [PAIRS-1:0]   frame_x_d;
  logic [PAIRS-1:0]   frame_y_d;
  logic [LANES-1:0]   trig_d;

  // Look-ahead 1 registers
  logic [PAIRS-1:0]   look1_cc_q;
  logic [PAIRS-1:0]   look1_cp_q;
  logic [PAIRS-1:0]   look1_pc_q;
  logic [LANES-1:0]   look1_valid_q;
  logic [4*LANES-1:0] look1_fine_q;
  logic [LANES-1:0]   look1_any_q;
  logic [LANES-1:0]   look1_many_q;

  // Look-ahead 2 registers
  logic [PAIRS-1:0]   look2_cc_q;
  logic [LANES-1:0]   look2_valid_q;
  logic [LANES-1:0]   look2_one_q;
  logic [LANES-1:0]   look2_many_q;
  logic [LANES-1:0]   look2_prev_ok_q;

  function automatic int pair_index(int lower, int higher);
    return lower * LANES - lower * (lower + 1) / 2 + (higher - lower - 1);
  endfunction

  // Count set bits up to two, as {many, any}
  function automatic logic [1:0] count_two(logic [31:0] bits);
    logic [31:0] any_bits;
    logic [31:0] many_bits;
    any_bits = bits;
    many_bits = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        many_bits[k] = many_bits[2 * k] | many_bits[2 * k + 1] | (any_bits[2 * k] & any_bits[2 * k + 1]);
        any_bits[k] = any_bits[2 * k] | any_bits[2 * k + 1];
      end
    end
    return {many_bits[0], any_bits[0]};
  endfunction

  // Spread the pair hits over the lanes
  // Back bits pair an event with the previous word, ahead bits an event of the previous word with
  // the current one, both taken from the hits of the current word.
  always_comb begin
    new_same = '0;
    new_back = '0;
    new_ahead = '0;
    look1_back = '0;
    look1_ahead = '0;
    look2_same = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        new_same[i][j] = hit_cc[pair_index(i, j)];
        new_same[j][i] = hit_cc[pair_index(i, j)];
        new_back[i][j] = hit_cp[pair_index(i, j)];
        new_back[j][i] = hit_pc[pair_index(i, j)];
        new_ahead[i][j] = hit_pc[pair_index(i, j)];
        new_ahead[j][i] = hit_cp[pair_index(i, j)];
        look1_back[i][j] = look1_cp_q[pair_index(i, j)];
        look1_back[j][i] = look1_pc_q[pair_index(i, j)];
        look1_ahead[i][j] = look1_pc_q[pair_index(i, j)];
        look1_ahead[j][i] = look1_cp_q[pair_index(i, j)];
        look2_same[i][j] = look2_cc_q[pair_index(i, j)];
        look2_same[j][i] = look2_cc_q[pair_index(i, j)];
      end
    end
  end

  // Count partners in two parts
  // The early part of a word comes from its own hits, the late part from the hits of the next word.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      {early_many[i], early_any[i]} = count_two(32'({new_back[i], new_same[i]}));
      {late_many[i], late_any[i]} = count_two(32'(new_ahead[i]));
    end
  end

  // Join the parts of the previous word
  assign total_many = look1_many_q | late_many | (look1_any_q & late_any);
  assign total_one = (look1_any_q | late_any) & ~total_many;

  // Check the partners in the previous word
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      prev_ok[i] = |(look1_back[i] & look2_one_q);
    end
  end

  // Look-ahead 1 and 2 registers
  // At the decision of word a the compare register holds word a + 2, look-ahead 1 word a + 1 and
  // look-ahead 2 word a, with the partner counts of word a complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look1_cc_q <= '0;
      look1_cp_q <= '0;
      look1_pc_q <= '0;
      look1_valid_q <= '0;
      look1_fine_q <= '0;
      look1_any_q <= '0;
      look1_many_q <= '0;
      look2_cc_q <= '0;
      look2_valid_q <= '0;
      look2_one_q <= '0;
      look2_many_q <= '0;
      look2_prev_ok_q <= '0;
    end else begin
      look1_cc_q <= hit_cc;
      look1_cp_q <= hit_cp;
      look1_pc_q <= hit_pc;
      look1_valid_q <= cur_valid;
      look1_fine_q <= cur_fine;
      look1_any_q <= early_any;
      look1_many_q <= early_many;
      look2_cc_q <= look1_cc_q;
      look2_valid_q <= look1_valid_q;
      look2_one_q <= total_one;
      look2_many_q <= total_many;
      look2_prev_ok_q <= prev_ok;
    end
  end

  // Single partner of the next word
  // An event of the next word that is partnered with this word has an early count of at least one,
  // so it has exactly one partner when the early count is one and the late part is empty.
  assign next_one = look1_any_q & ~look1_many_q & ~late_any;

  // Accept events with one partner that has one partner
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      cur_ok[i] = |(look2_same[i] & look2_one_q);
      next_ok[i] = |(look1_ahead[i] & next_one);
      accept[i] = look2_one_q[i] & (look2_prev_ok_q[i] | cur_ok[i] | next_ok[i]);
      class_d[2 * i] = accept[i];
      class_d[2 * i + 1] = look2_many_q[i] | (look2_one_q[i] & ~accept[i]);
    end
  end

  // Select the pairs of the frame
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        frame_cc_d[pair_index(i, j)] = look2_cc_q[pair_index(i, j)] & (mode | (look2_one_q[i] & look2_one_q[j]));
        frame_x_d[pair_index(i, j)] = look1_pc_q[pair_index(i, j)] & (mode | (look2_one_q[i] & next_one[j]));
        frame_y_d[pair_index(i, j)] = look1_cp_q[pair_index(i, j)] & (mode | (next_one[i] & look2_one_q[j]));
      end
    end
  end

  // Decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sgl_valid <= '0;
      sgl_fine <= '0;
      sgl_class <= '0;
      frame_valid <= 1'b0;
      frame_cc <= '0;
      frame_x <= '0;
      frame_y <= '0;
      frame_fine1 <= '0;
      frame_many0 <= '0;
    end else begin
      sgl_valid <= look2_valid_q;
      sgl_fine <= frame_fine1;
      sgl_class <= class_d;
      frame_valid <= |{frame_cc_d, frame_x_d, frame_y_d};
      frame_cc <= frame_cc_d;
      frame_x <= frame_x_d;
      frame_y <= frame_y_d;
      frame_fine1 <= look1_fine_q;
      frame_many0 <= look2_many_q;
    end
  end

  // Share registers with the next word
  // The fine times of word a were those of word a + 1 one cycle earlier, and the look-ahead 2
  // register already holds the multiple flags of word a + 1 at the decision edge of word a.
  assign frame_fine0 = sgl_fine;
  assign frame_many1 = look2_many_q;

  // Trigger bits
  // The trigger flops take the decision directly, so that an edge that the trim moves into the next
  // word still leaves within six cycles of its own word.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      trig_d[i] = mode ? (class_d[2 * i] | class_d[2 * i + 1]) : class_d[2 * i];
    end
  end

  // Trigger flops and word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_vec <= '0;
      dec_word <= WORD_START;
    end else begin
      trig_vec <= trig_d;
      dec_word <= dec_word + 21'd1;
    end
  end

endmodule
