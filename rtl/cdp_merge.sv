// Time-ordered merge of the single buffers

module cdp_merge #(
  parameter int NBUF = 8,
  parameter int COARSE_BITS = 21
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [20:0]           dec_word,
  input  logic [NBUF-1:0]       head_valid,
  input  logic [32*NBUF-1:0]    head_rec,
  output logic [NBUF-1:0]       head_pop,
  input  logic [NBUF-1:0]       pend_valid,
  input  logic [21*NBUF-1:0]    pend_word,
  output logic                  single_valid,
  output logic [31:0]           single_data,
  input  logic                  single_ready,
  output logic                  age_strobe
);

  localparam int CB = COARSE_BITS;
  localparam int KEY = CB + 6;

  // Current word
  logic [CB-1:0] word;
  logic          word_last;

  assign word = dec_word[CB-1:0];
  assign word_last = &word;

  // Prefetch of up to two records a buffer
  // The front slot also holds the pending bound of an empty buffer, with fine time 0.
  logic [31:0]     front_q [NBUF];
  logic [31:0]     spare_q [NBUF];
  logic [1:0]      fill_q [NBUF];
  logic [NBUF-1:0] key_valid_q;
  logic [NBUF-1:0] key_bound_q;
  logic [NBUF-1:0] key_lap_q;
  logic [NBUF-1:0] room;
  logic [NBUF-1:0] take;

  // Take a head whenever a slot is free
  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      room[b] = fill_q[b] != 2'd2;
      take[b] = head_valid[b] & room[b];
    end
  end

  assign head_pop = take;

  // Order keys, smaller is older
  // The lap bit is 0 for a word above the current one, which was written before the count wrapped,
  // so ages stay exact up to the full wrap. A record beats a bound of equal time.
  logic [KEY-1:0] key [NBUF];

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      key[b] = {key_lap_q[b], front_q[b][4 +: CB], front_q[b][3:0], key_bound_q[b]};
    end
  end

  // Compare every pair of keys
  logic [NBUF-1:0] not_later [NBUF];

  always_comb begin
    for (int i = 0; i < NBUF; i++) begin
      for (int j = 0; j < NBUF; j++) begin
        not_later[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < NBUF; i++) begin
      for (int j = i + 1; j < NBUF; j++) begin
        not_later[i][j] = ~key_valid_q[j] | (key[i] <= key[j]);
        not_later[j][i] = ~key_valid_q[i] | (key[i] > key[j]);
      end
    end
  end

  // Pop the oldest key if it is a record and the output can take it
  logic            out_room;
  logic [NBUF-1:0] oldest;
  logic [NBUF-1:0] pop;

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      oldest[b] = key_valid_q[b] & (&not_later[b]);
      pop[b] = oldest[b] & ~key_bound_q[b] & out_room;
    end
  end

  // Distance of each front word from the current word
  logic [CB-1:0]   front_diff [NBUF];
  logic [NBUF-1:0] low_equal;
  logic [NBUF-1:0] at_word;
  logic [NBUF-1:0] at_half;

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      front_diff[b] = front_q[b][4 +: CB] ^ word;
      low_equal[b] = ~|front_diff[b][CB-2:0];
      at_word[b] = low_equal[b] & ~front_diff[b][CB-1];
      at_half[b] = low_equal[b] & front_diff[b][CB-1];
    end
  end

  // Lap bit of a slot about to be loaded
  logic [CB-1:0]   load_word [NBUF];
  logic [NBUF-1:0] load_lap;
  logic [NBUF-1:0] keep_lap;

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      if (fill_q[b] == 2'd2) begin
        load_word[b] = spare_q[b][4 +: CB];
      end else if (head_valid[b]) begin
        load_word[b] = head_rec[32 * b + 4 +: CB];
      end else begin
        load_word[b] = pend_word[21 * b +: CB];
      end
      load_lap[b] = (load_word[b] <= word) & ~word_last;
      keep_lap[b] = (key_lap_q[b] | at_word[b]) & ~word_last;
    end
  end

  // Update the prefetch slots
  logic [1:0] fill_next [NBUF];

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      fill_next[b] = fill_q[b] + {1'b0, take[b]} - {1'b0, pop[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NBUF; b++) begin
        fill_q[b] <= '0;
      end
      key_valid_q <= '0;
      key_bound_q <= '0;
      key_lap_q <= '0;
    end else begin
      for (int b = 0; b < NBUF; b++) begin
        fill_q[b] <= fill_next[b];
        key_valid_q[b] <= (fill_next[b] != 2'd0) | pend_valid[b];
        key_bound_q[b] <= fill_next[b] == 2'd0;
        if ((fill_next[b] == 2'd0) | pop[b] | (take[b] & (fill_q[b] == 2'd0))) begin
          key_lap_q[b] <= load_lap[b];
        end else begin
          key_lap_q[b] <= keep_lap[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBUF; b++) begin
      if (pop[b] & (fill_q[b] == 2'd2)) begin
        front_q[b] <= spare_q[b];
      end else if (take[b] & ((fill_q[b] == 2'd0) | pop[b])) begin
        front_q[b] <= head_rec[32 * b +: 32];
      end else if (fill_next[b] == 2'd0) begin
        front_q[b] <= {7'd0, pend_word[21 * b +: 21], 4'd0};
      end
      if (take[b] & (fill_q[b] == 2'd1) & ~pop[b]) begin
        spare_q[b] <= head_rec[32 * b +: 32];
      end
    end
  end

  // Selected record
  logic [31:0] pick;
  logic        picked;

  always_comb begin
    pick = '0;
    for (int b = 0; b < NBUF; b++) begin
      pick = pick | ({32{pop[b]}} & front_q[b]);
    end
  end

  assign picked = |pop;

  // Output queue of two records, the port reads the first
  logic        out_valid0_q;
  logic        out_valid1_q;
  logic [31:0] out0_q;
  logic [31:0] out1_q;
  logic        fire;

  assign out_room = ~out_valid1_q;
  assign fire = out_valid0_q & single_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid0_q <= 1'b0;
      out_valid1_q <= 1'b0;
    end else begin
      out_valid0_q <= out_valid1_q | picked | (out_valid0_q & ~fire);
      out_valid1_q <= (out_valid1_q & ~fire) | (picked & out_valid0_q & ~fire);
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid1_q) begin
      if (fire) begin
        out0_q <= out1_q;
      end
    end else if (~out_valid0_q | fire) begin
      if (picked) begin
        out0_q <= pick;
      end
    end else if (picked) begin
      out1_q <= pick;
    end
  end

  assign single_valid = out_valid0_q;
  assign single_data = out0_q;

  // Flag the oldest held record reaching half the wrap
  // The port register holds the oldest record when it is valid, the fronts otherwise.
  logic [NBUF-1:0] half_age;
  logic [CB-1:0]   out_diff;
  logic            half_age_out;

  always_comb begin
    for (int b = 0; b < NBUF; b++) begin
      half_age[b] = key_valid_q[b] & ~key_bound_q[b] & at_half[b];
    end
  end

  assign out_diff = out0_q[4 +: CB] ^ word;
  assign half_age_out = out_valid0_q & out_diff[CB-1] & ~|out_diff[CB-2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_strobe <= 1'b0;
    end else begin
      age_strobe <= half_age_out | (|half_age);
    end
  end

endmodule
