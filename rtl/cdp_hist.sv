// Skew histogram

module cdp_hist #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         hist_en,
  input  logic [3:0]   ref_lane,
  input  logic [1:0]   pair_fire,
  input  logic [127:0] pair_data,
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [8:0]   mem_addr,
  input  logic [15:0]  mem_wdata,
  output logic         mem_ack,
  output logic [15:0]  mem_rdata,
  output logic [1:0]   miss_strobe
);

  logic        gclk;
  logic        gate_en;
  logic        phase;
  logic        core_up_q;
  logic [1:0]  up_sync_q;
  logic        running;

  // Incoming pairs
  logic [1:0]  ref_is_a;
  logic [1:0]  ref_is_b;
  logic [1:0]  qualify;
  logic [13:0] offer [2];
  logic        take;
  logic        took;
  logic [3:0]  other_lane;
  logic        other_coarse;
  logic [3:0]  other_fine;
  logic        ref_coarse;
  logic [3:0]  ref_fine;
  logic [4:0]  bin;

  // Update waiting for its read slot
  logic        update_valid;
  logic        update_bank;
  logic [7:0]  update_addr;

  // APB access
  logic        access_valid;
  logic [1:0]  access_lost;
  logic        access_write;
  logic        access_bank;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;

  // Read stages
  logic        read_update;
  logic        serve_access;
  logic        first_valid;
  logic        first_access;
  logic        first_bank;
  logic [7:0]  first_addr;
  logic        second_valid;
  logic        second_access;
  logic        second_bank;
  logic [7:0]  second_addr;
  logic        second_bypass;
  logic [15:0] read_data_0;
  logic [15:0] read_data_1;
  logic [15:0] read_q_0;
  logic [15:0] read_q_1;
  logic [15:0] count_0;
  logic [15:0] count_1;
  logic [15:0] count_bypass;
  logic [15:0] new_count;
  logic        second_update;
  logic        second_write;

  // Write stage
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [15:0] write_data;

  logic [1:0]  bank_en;
  logic [7:0]  bank_addr;

  // Check that the two banks hold every lane
  initial assert (LANES <= 16);

  // Pairs with the reference lane
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ref_is_a[r] = pair_data[64*r+60 +: 4] == ref_lane;
      ref_is_b[r] = pair_data[64*r+56 +: 4] == ref_lane;
      qualify[r] = hist_en & pair_fire[r] & ~pair_data[64*r+5] & (ref_is_a[r] | ref_is_b[r]);
    end
  end

  // One pair in two cycles, the first in the stream when two qualify
  // An APB access that has lost two read slots to updates holds off new pairs until it is served. Pairs that come one
  // in three cycles or less often never take three slots in a row, so they are not held off. The serving cycle is not
  // held either, because a pair taken then reads in the next slot.
  assign take = (|qualify) & ~took & ~(access_valid & access_lost[1] & ~serve_access);

  // Bin u - t + 16, where only the low coarse bit survives modulo 32
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (ref_is_a[r]) begin
        offer[r] = {pair_data[64*r+56 +: 4], pair_data[64*r+10], pair_data[64*r+6 +: 4], pair_data[64*r+35], pair_data[64*r+31 +: 4]};
      end else begin
        offer[r] = {pair_data[64*r+60 +: 4], pair_data[64*r+35], pair_data[64*r+31 +: 4], pair_data[64*r+10], pair_data[64*r+6 +: 4]};
      end
    end
  end

  assign {other_lane, other_coarse, other_fine, ref_coarse, ref_fine} = qualify[0] ? offer[0] : offer[1];
  assign bin = {~(other_coarse ^ ref_coarse), 4'd0} + {1'b0, other_fine} - {1'b0, ref_fine};

  // Retime the core reset to clk
  // The bins survive reset, so the controls of their macros are cleared only synchronously, from this level. An update
  // or access that starts from inputs that the reset clears at a clock edge reaches a macro write after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    up_sync_q <= {up_sync_q[0], core_up_q};
  end

  assign running = up_sync_q[1];

  // Clock gate
  assign gate_en = hist_en | mem_req | access_valid | update_valid | first_valid | second_valid | write_valid |
                   ~running;

  cdp_clock_gate u_cg_hist (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (cg_test),
    .gclk        (gclk)
  );

  // Cycle parity, reads on even and writes on odd cycles
  always_ff @(posedge clk) begin
    if (!running) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Slot owners
  // An APB write takes a read slot like a read and writes from the second read stage, in the odd cycle that its slot
  // owns.
  assign read_update = ~phase & update_valid;
  assign serve_access = ~phase & ~update_valid & access_valid;
  assign second_update = second_valid & ~second_access;
  assign second_write = second_valid & second_access & access_write;

  // Bank controls
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_en[b] = (read_update & (update_bank == b[0])) | (serve_access & ~access_write & (access_bank == b[0])) |
                   (write_valid & (write_bank == b[0]));
    end
    if (write_valid) begin
      bank_addr = write_addr;
    end else if (update_valid) begin
      bank_addr = update_addr;
    end else begin
      bank_addr = access_addr;
    end
  end

  cdp_sram_1p256x16 u_bank_0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (write_valid),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (read_data_0)
  );

  cdp_sram_1p256x16 u_bank_1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (write_valid),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (read_data_1)
  );

  // Read data capture
  always_ff @(posedge gclk) begin
    read_q_0 <= read_data_0;
    read_q_1 <= read_data_1;
  end

  // Pair intake
  always_ff @(posedge gclk) begin
    if (!running) begin
      took <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      took <= take;
      update_valid <= take | (update_valid & ~read_update);
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      update_bank <= other_lane[3];
      update_addr <= {other_lane[2:0], bin};
    end
  end

  // APB access, counting the read slots that it loses to updates
  always_ff @(posedge gclk) begin
    if (!running) begin
      access_valid <= 1'b0;
      access_lost <= '0;
    end else begin
      access_valid <= mem_req | (access_valid & ~serve_access);
      if (mem_req) begin
        access_lost <= '0;
      end else if (access_valid && read_update && !access_lost[1]) begin
        access_lost <= access_lost + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (mem_req) begin
      access_write <= mem_write;
      access_bank <= mem_addr[8];
      access_addr <= mem_addr[7:0];
      access_wdata <= mem_wdata;
    end
  end

  // Read stages
  always_ff @(posedge gclk) begin
    if (!running) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= read_update | serve_access;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge gclk) begin
    first_access <= serve_access;
    first_bank <= read_update ? update_bank : access_bank;
    first_addr <= read_update ? update_addr : access_addr;
    second_access <= first_access;
    second_bank <= first_bank;
    second_addr <= first_addr;
    second_bypass <= write_valid & (write_bank == first_bank) & (write_addr == first_addr);
  end

  // Add one, saturating
  // Each source gets its own adder so that the bank and bypass selects come after the carry chain.
  // A write that followed the read is newer than the read data, so it is taken instead.
  function automatic logic [15:0] add_one(input logic [15:0] count);
    return (&count) ? count : count + 16'd1;
  endfunction

  assign count_0 = add_one(read_q_0);
  assign count_1 = add_one(read_q_1);
  assign count_bypass = add_one(write_data);

  always_comb begin
    if (second_bypass) begin
      new_count = count_bypass;
    end else if (second_bank) begin
      new_count = count_1;
    end else begin
      new_count = count_0;
    end
  end

  // Write stage
  always_ff @(posedge gclk) begin
    if (!running) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= second_update | second_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (second_update || second_write) begin
      write_bank <= second_bank;
      write_addr <= second_addr;
      write_data <= second_access ? access_wdata : new_count;
    end
  end

  // Answers
  always_ff @(posedge gclk) begin
    if (second_valid && second_access) begin
      mem_rdata <= second_bank ? read_q_1 : read_q_0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
      miss_strobe <= '0;
    end else begin
      mem_ack <= second_valid & second_access;
      miss_strobe <= {1'b0, qualify[0]} + {1'b0, qualify[1]} - {1'b0, take};
    end
  end

endmodule
