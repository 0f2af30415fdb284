// Lane front end

module cdp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [15:0] smp_word,
  input  logic        lane_en,
  input  logic [3:0]  trim,
  input  logic [2:0]  delay,
  output logic        ev_valid,
  output logic [3:0]  ev_fine,
  output logic        cnt_event,
  output logic [2:0]  cnt_extra
);

  logic            lane_clk;
  logic            enable_seen;
  logic            enable_settled;
  logic            ready;
  logic            clear;
  logic            live;
  logic [15:0]     pin_q;
  logic [15:0]     prev_q;
  logic [31:0]     span;
  logic [16:0]     window;
  logic [15:0]     rise;
  logic [7:0]      rise_pair;
  logic            found;
  logic [3:0]      first;
  logic [2:0]      rise_count;
  logic [2:0]      extra;
  logic [8:0]      chain_valid;
  logic [8:0][3:0] chain_fine;
  logic [7:0]      stage_valid_d;
  logic [7:0][3:0] stage_fine_d;
  logic [7:0]      stage_valid_q;
  logic [7:0][3:0] stage_fine_q;
  logic [2:0]      extra_q;

  // Track the enable on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      enable_settled <= 1'b0;
    end else begin
      enable_seen <= lane_en;
      enable_settled <= enable_seen;
    end
  end

  // Hold the events off for the first two edges after an enable while the pin register and the
  // previous word refill. The first word captured then serves only as history, so neither a word
  // kept from before the enable nor a level that is already high can give an edge.
  assign ready = enable_seen & enable_settled;
  assign clear = ~ready;
  assign live = lane_en & ready;

  // Gate the data registers
  cdp_clock_gate u_cg_lane (
    .clk         (clk),
    .enable      (lane_en),
    .test_enable (cg_test),
    .gclk        (lane_clk)
  );

  // Pin register and previous word
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q <= '0;
      prev_q <= '0;
    end else begin
      pin_q <= smp_word;
      prev_q <= pin_q;
    end
  end

  // Trim across the word boundary
  // Bit 0 of the window is the sample before trimmed sample 0, bit k+1 is trimmed sample k.
  assign span = {pin_q, prev_q};
  assign window = 17'(span >> ~trim);

  // Find rising transitions
  assign rise = window[16:1] & ~window[15:0];

  // Merge neighbouring rises, which never occur together
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rise_pair[m] = rise[2 * m] | rise[2 * m + 1];
    end
  end

  assign found = |rise_pair;

  // Take the first rise as fine time
  always_comb begin
    first = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (rise[k]) begin
        first = 4'(k);
      end
    end
  end

  // Count the further rises
  // The count wraps at eight, so eight rises give seven extra.
  always_comb begin
    rise_count = 3'd0;
    for (int m = 0; m < 8; m++) begin
      rise_count = rise_count + 3'(rise_pair[m]);
    end
  end

  assign extra = found ? rise_count - 3'd1 : 3'd0;

  // Load the event at its delay and shift toward the output
  // Stage 0 drives the matrix, so an event loaded into stage d leaves d words later.
  assign chain_valid = {1'b0, stage_valid_q};
  assign chain_fine = {first, stage_fine_q};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (delay == 3'(s)) begin
        stage_valid_d[s] = found;
        stage_fine_d[s] = first;
      end else begin
        stage_valid_d[s] = chain_valid[s + 1];
        stage_fine_d[s] = chain_fine[s + 1];
      end
    end
  end

  // Event registers and delay line
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      extra_q <= '0;
    end else if (clear) begin
      stage_valid_q <= '0;
      extra_q <= '0;
    end else begin
      stage_valid_q <= stage_valid_d;
      extra_q <= extra;
    end
  end

  // Fine times need no clear, because they count only with their valid bit.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_fine_q <= '0;
    end else begin
      stage_fine_q <= stage_fine_d;
    end
  end

  // Mask outside the gated clock
  // A disabled lane keeps its frozen state, which the enable hides from the matrix and the counters.
  assign ev_valid = stage_valid_q[0] & live;
  assign ev_fine = stage_fine_q[0];
  assign cnt_event = ev_valid;
  assign cnt_extra = extra_q & {3{live}};

endmodule
