// Single record buffer of one lane pair

module cdp_single_buf #(
  parameter int BUF = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [1:0]  in_valid,
  input  logic [7:0]  in_fine,
  input  logic [3:0]  in_class,
  input  logic [20:0] in_word,
  output logic        head_valid,
  output logic [31:0] head_rec,
  input  logic        head_pop,
  output logic        pend_valid,
  output logic [20:0] pend_word,
  output logic [1:0]  lost_strobe
);

  localparam logic [3:0] LANE_EVEN = 4'(2 * BUF);
  localparam logic [3:0] LANE_ODD = 4'(2 * BUF + 1);
  localparam logic [8:0] DEPTH = 9'd256;
  localparam int SHADOW_BITS = 1;
  localparam int SHADOW = 1 << SHADOW_BITS;

  // Input register
  logic [1:0]  in_valid_q;
  logic [7:0]  in_fine_q;
  logic [3:0]  in_class_q;
  logic [20:0] in_word_q;
  logic        input_clk;

  cdp_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (cg_test),
    .gclk        (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_fine_q <= in_fine;
    in_class_q <= in_class;
    in_word_q <= in_word;
  end

  // Order the two records of the word by fine time
  logic        swap;
  logic [1:0]  arrive_count;
  logic [3:0]  first_lane;
  logic [3:0]  second_lane;
  logic [1:0]  first_class;
  logic [1:0]  second_class;
  logic [3:0]  first_fine;
  logic [3:0]  second_fine;
  logic        lost_q;
  logic [31:0] first_rec;
  logic [31:0] second_rec;

  assign swap = in_valid_q[1] & (~in_valid_q[0] | (in_fine_q[7:4] < in_fine_q[3:0]));
  assign arrive_count = {1'b0, in_valid_q[0]} + {1'b0, in_valid_q[1]};
  assign first_lane = swap ? LANE_ODD : LANE_EVEN;
  assign second_lane = swap ? LANE_EVEN : LANE_ODD;
  assign first_class = swap ? in_class_q[3:2] : in_class_q[1:0];
  assign second_class = swap ? in_class_q[1:0] : in_class_q[3:2];
  assign first_fine = swap ? in_fine_q[7:4] : in_fine_q[3:0];
  assign second_fine = swap ? in_fine_q[3:0] : in_fine_q[7:4];

  // Pack records, the lost tag goes on the first one kept
  assign first_rec = {first_lane, lost_q, first_class, in_word_q, first_fine};
  assign second_rec = {second_lane, 1'b0, second_class, in_word_q, second_fine};

  // Staging and SRAM write decisions
  logic [2:0]  stage_count_q;
  logic [31:0] stage_q [4];
  logic        sram_full_q;
  logic        sram_room_q;
  logic        sram_empty_q;
  logic        write_a;
  logic        write_b;
  logic [2:0]  written_count;
  logic [2:0]  remain_count;
  logic        take_first;
  logic        take_second;
  logic        drop_first;
  logic        drop_second;

  // Port B writes only when the staging would overflow or there is nothing to read.
  // A write on port B costs the merger a read, so a burst is kept in staging as long as it fits.
  assign write_a = (stage_count_q != 3'd0) & ~sram_full_q;
  assign write_b = (stage_count_q >= 3'd2) & sram_room_q & (((stage_count_q == 3'd4) & (arrive_count == 2'd2)) | sram_empty_q);
  assign written_count = {2'd0, write_a} + {2'd0, write_b};
  assign remain_count = stage_count_q - written_count;
  assign take_first = (arrive_count != 2'd0) & (remain_count < 3'd4);
  assign take_second = (arrive_count == 2'd2) & (remain_count < 3'd3);
  assign drop_first = (arrive_count != 2'd0) & ~take_first;
  assign drop_second = (arrive_count == 2'd2) & ~take_second;

  // Count staged records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count_q <= '0;
      lost_q <= 1'b0;
    end else begin
      stage_count_q <= remain_count + {2'd0, take_first} + {2'd0, take_second};
      if (drop_first | drop_second) begin
        lost_q <= 1'b1;
      end else if (take_first) begin
        lost_q <= 1'b0;
      end
    end
  end

  // Shift staged records down and append new ones
  logic stage_clk;

  cdp_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (take_first | write_a),
    .test_enable (cg_test),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < remain_count) begin
        if (written_count == 3'd2) begin
          stage_q[i] <= stage_q[(i + 2) % 4];
        end else if (written_count == 3'd1) begin
          stage_q[i] <= stage_q[(i + 1) % 4];
        end
      end else if (3'(i) == remain_count) begin
        stage_q[i] <= first_rec;
      end else begin
        stage_q[i] <= second_rec;
      end
    end
  end

  // Report drops by lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_strobe <= '0;
    end else begin
      lost_strobe[0] <= (drop_first & ~swap) | (drop_second & swap);
      lost_strobe[1] <= (drop_first & swap) | (drop_second & ~swap);
    end
  end

  // Read pipeline control
  logic [8:0] write_ptr_q;
  logic [7:0] write_next_ptr_q;
  logic [8:0] read_ptr_q;
  logic [8:0] load_ptr_q;
  logic [8:0] sram_count_q;
  logic [8:0] count_plus;
  logic [8:0] count_minus;
  logic       dout_pend_q;
  logic       head_valid_q;
  logic       load_read;
  logic       read_issue;

  // The read register loads only when the SRAM output holds an unloaded record and the head is free.
  assign load_read = dout_pend_q & (~head_valid_q | head_pop);
  assign read_issue = ~sram_empty_q & ~write_b & (~dout_pend_q | load_read);

  // Count both ways ahead of the late read decision
  assign count_plus = sram_count_q + {8'd0, write_a} + {8'd0, write_b};
  assign count_minus = count_plus - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      write_next_ptr_q <= 8'd1;
      read_ptr_q <= '0;
      load_ptr_q <= '0;
      sram_count_q <= '0;
      sram_full_q <= 1'b0;
      sram_room_q <= 1'b1;
      sram_empty_q <= 1'b1;
      dout_pend_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {8'd0, write_a} + {8'd0, write_b};
      write_next_ptr_q <= write_next_ptr_q + {7'd0, write_a} + {7'd0, write_b};
      read_ptr_q <= read_issue ? read_ptr_q + 9'd1 : read_ptr_q;
      load_ptr_q <= load_read ? load_ptr_q + 9'd1 : load_ptr_q;
      sram_count_q <= read_issue ? count_minus : count_plus;
      sram_full_q <= read_issue ? (count_minus == DEPTH) : (count_plus == DEPTH);
      sram_room_q <= read_issue ? (count_minus < DEPTH - 9'd1) : (count_plus < DEPTH - 9'd1);
      sram_empty_q <= read_issue ? (count_minus == 9'd0) : (count_plus == 9'd0);
      dout_pend_q <= read_issue | (dout_pend_q & ~load_read);
      head_valid_q <= load_read | (head_valid_q & ~head_pop);
    end
  end

  // Record SRAM
  logic [31:0] port_a_unused;
  logic [31:0] b_rdata;

  cdp_sram_2p256x32 u_sram (
    .clk     (clk),
    .a_en    (write_a),
    .a_we    (write_a),
    .a_addr  (write_ptr_q[7:0]),
    .a_wdata (stage_q[0]),
    .a_rdata (port_a_unused),
    .b_en    (write_b | read_issue),
    .b_we    (write_b),
    .b_addr  (write_b ? write_next_ptr_q : read_ptr_q[7:0]),
    .b_wdata (stage_q[1]),
    .b_rdata (b_rdata)
  );

  // Read register straight from the SRAM output
  logic        read_clk;
  logic [31:0] read_q;

  cdp_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (load_read),
    .test_enable (cg_test),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= b_rdata;
  end

  assign head_valid = head_valid_q;
  assign head_rec = read_q;

  // Keep the words of the last records written
  logic [20:0]            word_shadow_q [SHADOW];
  logic [SHADOW_BITS-1:0] shadow_index_a;
  logic [SHADOW_BITS-1:0] shadow_index_b;

  assign shadow_index_a = write_ptr_q[SHADOW_BITS-1:0];
  assign shadow_index_b = shadow_index_a + 1'b1;

  always_ff @(posedge stage_clk) begin
    if (write_a) begin
      word_shadow_q[shadow_index_a] <= stage_q[0][24:4];
    end
    if (write_b) begin
      word_shadow_q[shadow_index_b] <= stage_q[1][24:4];
    end
  end

  // Bound the words of the records behind the head
  // The shadow is exact while no more records than it holds sit between the SRAM write and the head.
  // Beyond that the last exact word is held, which stays a lower bound because records leave in order.
  logic [8:0]  path_count;
  logic        shadow_exact;
  logic [20:0] shadow_word;
  logic [20:0] bound_q;
  logic        pend_valid_q;
  logic [20:0] pend_word_q;

  assign path_count = write_ptr_q - load_ptr_q;
  assign shadow_exact = (path_count != 9'd0) & (path_count <= 9'(SHADOW));
  assign shadow_word = word_shadow_q[load_ptr_q[SHADOW_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (shadow_exact) begin
      bound_q <= shadow_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
    end else begin
      pend_valid_q <= (path_count != 9'd0) | (stage_count_q != 3'd0) | (|in_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (path_count != 9'd0) begin
      pend_word_q <= shadow_exact ? shadow_word : bound_q;
    end else if (stage_count_q != 3'd0) begin
      pend_word_q <= stage_q[0][24:4];
    end else begin
      pend_word_q <= in_word_q;
    end
  end

  assign pend_valid = pend_valid_q;
  assign pend_word = pend_word_q;

endmodule
