// Coincidence frame queue

module cdp_pair_queue #(
  parameter int LANES = 16,
  parameter int PAIRS = LANES*(LANES-1)/2,
  parameter int WAIT_FRAMES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [20:0]        dec_word,
  input  logic               frame_valid,
  input  logic [PAIRS-1:0]   frame_cc,
  input  logic [PAIRS-1:0]   frame_x,
  input  logic [PAIRS-1:0]   frame_y,
  input  logic [4*LANES-1:0] frame_fine0,
  input  logic [4*LANES-1:0] frame_fine1,
  input  logic [LANES-1:0]   frame_many0,
  input  logic [LANES-1:0]   frame_many1,
  output logic               pair_valid,
  output logic [63:0]        pair_data,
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

  // Stored frame
  typedef struct packed {
    logic [PAIRS-1:0]   cc;
    logic [PAIRS-1:0]   x;
    logic [PAIRS-1:0]   y;
    logic [4*LANES-1:0] fine0;
    logic [4*LANES-1:0] fine1;
    logic [LANES-1:0]   many0;
    logic [LANES-1:0]   many1;
    logic [20:0]        word;
    logic               lost;
  } frame_t;

  // Waiting frames, oldest in slot 0
  frame_t                 wait_frame [WAIT_FRAMES];
  logic [WAIT_FRAMES-1:0] wait_valid;
  logic [WAIT_FRAMES-1:0] kept_valid;
  logic [WAIT_FRAMES-1:0] land;
  frame_t                 input_frame;

  // Frame being sent
  logic [PAIRS-1:0]   send_cc;
  logic [PAIRS-1:0]   send_x;
  logic [PAIRS-1:0]   send_y;
  logic [4*LANES-1:0] send_fine0;
  logic [4*LANES-1:0] send_fine1;
  logic [LANES-1:0]   send_many0;
  logic [LANES-1:0]   send_many1;
  logic [20:0]        send_word;
  logic               send_lost;
  logic [3:0]         send_frame;

  logic               lost_pending;

  // Pick logic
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
  logic [20:0]        word_next;
  logic               send_any;
  logic               send_multi;
  logic [PAIRS-1:0]   clear_cc;
  logic [PAIRS-1:0]   clear_x;
  logic [PAIRS-1:0]   clear_y;

  // Slot control
  logic               take;
  logic               send;
  logic               vacate;
  logic               load_wait;
  logic               input_to_wait;
  logic               room;
  logic               drop;

  // Check that the pick, built for up to 16 lanes, covers every lane
  initial assert (LANES <= 16);

  // Rows by lower lane and mask
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int t = 0; t < 3; t++) begin
        row_bits[i][t] = '0;
      end
      for (int j = i + 1; j < LANES; j++) begin
        row_bits[i][CC][j] = send_cc[pair_index(i, j)];
        row_bits[i][X][j] = send_x[pair_index(i, j)];
        row_bits[i][Y][j] = send_y[pair_index(i, j)];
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
  assign send_any = |row_any;
  assign send_multi = two_or_more(row_any, row_multi);

  // Record fields of the pick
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
      fine_a = fine_a | ({4{row_sel[i]}} & (row_type[i][Y] ? send_fine1[4*i +: 4] : send_fine0[4*i +: 4]));
      many_a = many_a | (row_sel[i] & (row_type[i][Y] ? send_many1[i] : send_many0[i]));
      for (int t = 0; t < 3; t++) begin
        pick_b = pick_b | ({LANES{row_sel[i] & row_type[i][t]}} & row_hot[i][t]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      lane_b = lane_b | ({4{pick_b[j]}} & 4'(j));
      fine_b0 = fine_b0 | ({4{pick_b[j]}} & send_fine0[4*j +: 4]);
      fine_b1 = fine_b1 | ({4{pick_b[j]}} & send_fine1[4*j +: 4]);
      many_b0 = many_b0 | (pick_b[j] & send_many0[j]);
      many_b1 = many_b1 | (pick_b[j] & send_many1[j]);
    end
  end

  assign word_next = send_word + 21'd1;

  // Bits to clear after the pick leaves
  always_comb begin
    clear_cc = '0;
    clear_x = '0;
    clear_y = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        clear_cc[pair_index(i, j)] = send & row_sel[i] & row_type[i][CC] & row_hot[i][CC][j];
        clear_x[pair_index(i, j)] = send & row_sel[i] & row_type[i][X] & row_hot[i][X][j];
        clear_y[pair_index(i, j)] = send & row_sel[i] & row_type[i][Y] & row_hot[i][Y][j];
      end
    end
  end

  // Slot decisions
  assign take = ~pair_valid | pair_ready;
  assign send = take & send_any;
  assign vacate = ~send_any | (send & ~send_multi);
  assign load_wait = vacate & wait_valid[0];
  assign room = ~wait_valid[WAIT_FRAMES-1] | load_wait;
  assign input_to_wait = frame_valid & room;
  assign drop = frame_valid & ~room;

  // Frame being sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_cc <= '0;
      send_x <= '0;
      send_y <= '0;
    end else if (load_wait) begin
      send_cc <= wait_frame[0].cc;
      send_x <= wait_frame[0].x;
      send_y <= wait_frame[0].y;
    end else begin
      send_cc <= send_cc & ~clear_cc;
      send_x <= send_x & ~clear_x;
      send_y <= send_y & ~clear_y;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      send_fine0 <= wait_frame[0].fine0;
      send_fine1 <= wait_frame[0].fine1;
      send_many0 <= wait_frame[0].many0;
      send_many1 <= wait_frame[0].many1;
      send_word <= wait_frame[0].word;
    end
  end

  // Lost tag and frame number
  // The frame number starts at all ones so that the first kept frame is numbered 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_lost <= 1'b0;
      send_frame <= '1;
    end else if (load_wait) begin
      send_lost <= wait_frame[0].lost;
      send_frame <= send_frame + 4'd1;
    end else if (send) begin
      send_lost <= 1'b0;
    end
  end

  // Waiting frames move down one slot as slot 0 leaves, and a new frame lands in the first free slot
  assign input_frame = '{cc: frame_cc, x: frame_x, y: frame_y, fine0: frame_fine0, fine1: frame_fine1, many0: frame_many0, many1: frame_many1, word: dec_word, lost: lost_pending};

  for (genvar k = 0; k < WAIT_FRAMES; k++) begin : g_wait
    if (k + 1 < WAIT_FRAMES) begin : g_shift
      assign kept_valid[k] = load_wait ? wait_valid[k+1] : wait_valid[k];

      always_ff @(posedge clk) begin
        if (land[k]) begin
          wait_frame[k] <= input_frame;
        end else if (load_wait) begin
          wait_frame[k] <= wait_frame[k+1];
        end
      end
    end else begin : g_last
      assign kept_valid[k] = wait_valid[k] & ~load_wait;

      always_ff @(posedge clk) begin
        if (land[k]) begin
          wait_frame[k] <= input_frame;
        end
      end
    end

    if (k == 0) begin : g_first
      assign land[k] = input_to_wait & ~kept_valid[k];
    end else begin : g_next
      assign land[k] = input_to_wait & ~kept_valid[k] & kept_valid[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= kept_valid | land;
    end
  end

  // Dropped frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      drop_strobe <= 1'b0;
    end else begin
      lost_pending <= drop | (lost_pending & ~frame_valid);
      drop_strobe <= drop;
    end
  end

  // Record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (take) begin
      pair_valid <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pair_data[63:60] <= lane_a;
      pair_data[59:56] <= lane_b;
      pair_data[55:35] <= pick_type[Y] ? word_next : send_word;
      pair_data[34:31] <= fine_a;
      pair_data[30:10] <= pick_type[X] ? word_next : send_word;
      pair_data[9:6] <= pick_type[X] ? fine_b1 : fine_b0;
      pair_data[5] <= many_a | (pick_type[X] ? many_b1 : many_b0);
      pair_data[4] <= send_lost;
      pair_data[3:0] <= send_frame;
    end
  end

endmodule
