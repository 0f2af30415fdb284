// Coincidence record buffer

module cdp_pair_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic [1:0]   pair_valid,
  input  logic [127:0] pair_data,
  output logic         pair_ready,
  output logic         coinc_valid,
  output logic [63:0]  coinc_data,
  input  logic         coinc_ready
);

  // Record numbers carry one wrap bit above the 512 addresses
  logic [9:0]  write_ptr;
  logic [9:0]  write_ptr_second;
  logic [9:0]  read_ptr;
  logic [9:0]  fill;
  logic [9:0]  fill_next;
  logic [9:0]  write_ptr_next;
  logic [9:0]  read_ptr_next;
  logic        held_after_read;
  logic        load_after_read;
  logic [9:0]  limit_after_read;
  logic [9:0]  limit_after_idle;
  logic        readable_after_read;
  logic        readable_after_idle;

  // Write register
  logic        hold_valid;
  logic [9:0]  hold_index;
  logic [63:0] hold_data;
  logic [9:0]  hold_index_next;
  logic [63:0] hold_data_next;
  logic        hold_lag;
  logic        gclk_hold;

  // Read slots, one a bank
  logic [1:0]  slot_busy;
  logic [1:0]  slot_new;
  logic [1:0]  slot_ready;
  logic [1:0]  slot_free;
  logic [1:0]  slot_done;
  logic        next_slot;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic [63:0] read_q_0;
  logic [63:0] read_q_1;
  logic        gclk_read_0;
  logic        gclk_read_1;

  // Output register and its skid entry
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [63:0] move_data;
  logic        skid_load;
  logic        out_load;
  logic        gclk_skid;
  logic        gclk_out;

  logic        accept;
  logic        double;
  logic        readable;
  logic        read_go;
  logic        read_bank;
  logic        hold_bank;
  logic        hold_write;
  logic        direct_write;
  logic        hold_load;
  logic        first_direct;
  logic        second_direct;
  logic        hold_takes_second;
  logic        move;
  logic        out_take;
  logic [1:0]  bank_read;
  logic [1:0]  bank_hold;
  logic [1:0]  bank_first;
  logic [1:0]  bank_second;
  logic [1:0]  bank_en;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];

  assign accept = pair_valid[0] & pair_ready;
  assign double = pair_valid[1] & pair_ready;
  assign write_ptr_second = write_ptr + 10'd1;

  // Read the oldest record once it is in a bank and its slot is free
  // Two records in one cycle take both banks, so the read waits. A held record two places behind
  // the writes would meet the next record on its bank, so a read never blocks it.
  assign read_bank = read_ptr[0];
  assign slot_ready = slot_busy & ~slot_new;
  assign move = slot_ready[next_slot] & ~skid_valid;
  assign slot_done[0] = move & ~next_slot;
  assign slot_done[1] = move & next_slot;
  assign slot_free = ~slot_busy | slot_done;
  assign hold_bank = hold_index[0];
  assign hold_lag = hold_valid & (hold_bank == write_ptr[0]);
  assign read_go = readable & slot_free[read_bank] & ~double & ~(hold_lag & (read_bank == hold_bank));

  // Write the held record unless the read takes its bank
  // A blocked hold is never blocked twice, so a record arriving then belongs to the other bank and is written directly.
  assign hold_write = hold_valid & ~(read_go & (read_bank == hold_bank));
  assign direct_write = accept & ~double & hold_valid & ~hold_write;

  // Two records at once
  // Both banks are written, the held record first. Of the two new records, the one on the
  // held record's bank waits in the write register.
  assign hold_takes_second = hold_valid & ~hold_lag;
  assign first_direct = direct_write | (double & ~hold_lag);
  assign second_direct = double & ~hold_takes_second;
  assign hold_load = (accept & ~double & ~direct_write) | (double & hold_valid);

  // Check that a direct write never meets the read or another write
  assert property (@(posedge clk) direct_write |-> (write_ptr[0] != read_bank));
  assert property (@(posedge clk) (2'(bank_read[0]) + 2'(bank_hold[0]) + 2'(bank_first[0]) + 2'(bank_second[0])) <= 2'd1);
  assert property (@(posedge clk) (2'(bank_read[1]) + 2'(bank_hold[1]) + 2'(bank_first[1]) + 2'(bank_second[1])) <= 2'd1);

  // Bank controls
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_go & (read_bank == b[0]);
      bank_hold[b] = hold_write & (hold_bank == b[0]);
      bank_first[b] = first_direct & (write_ptr[0] == b[0]);
      bank_second[b] = second_direct & (write_ptr_second[0] == b[0]);
      bank_en[b] = bank_read[b] | bank_hold[b] | bank_first[b] | bank_second[b];
      if (bank_read[b]) begin
        bank_addr[b] = read_ptr[8:1];
      end else if (bank_hold[b]) begin
        bank_addr[b] = hold_index[8:1];
      end else if (bank_first[b]) begin
        bank_addr[b] = write_ptr[8:1];
      end else begin
        bank_addr[b] = write_ptr_second[8:1];
      end
      if (bank_hold[b]) begin
        bank_wdata[b] = hold_data;
      end else if (bank_first[b]) begin
        bank_wdata[b] = pair_data[63:0];
      end else begin
        bank_wdata[b] = pair_data[127:64];
      end
    end
  end

  cdp_sram_1p256x64 u_bank_0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (~bank_read[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (read_data_0)
  );

  cdp_sram_1p256x64 u_bank_1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (~bank_read[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (read_data_1)
  );

  // Capture read data on the cycle after each read
  cdp_clock_gate u_cg_read_0 (
    .clk         (clk),
    .enable      (slot_new[0]),
    .test_enable (cg_test),
    .gclk        (gclk_read_0)
  );

  cdp_clock_gate u_cg_read_1 (
    .clk         (clk),
    .enable      (slot_new[1]),
    .test_enable (cg_test),
    .gclk        (gclk_read_1)
  );

  always_ff @(posedge gclk_read_0) begin
    read_q_0 <= read_data_0;
  end

  always_ff @(posedge gclk_read_1) begin
    read_q_1 <= read_data_1;
  end

  // Pointers and fill
  // A record becomes readable once every older record is in a bank, so the limit is the held record or the next one.
  assign write_ptr_next = write_ptr + {8'd0, double, accept & ~double};
  assign read_ptr_next = read_ptr + {9'd0, read_go};
  assign fill_next = fill + {8'd0, double, accept & ~double} - {9'd0, read_go};

  // Work out both outcomes of the read decision, which arrives late
  // A read never comes with two records, so the outcome after a read only sees a single one.
  assign held_after_read = hold_valid & (read_bank == hold_bank);
  assign load_after_read = accept & ~held_after_read;

  always_comb begin
    if (load_after_read) begin
      limit_after_read = write_ptr;
    end else if (held_after_read) begin
      limit_after_read = hold_index;
    end else begin
      limit_after_read = write_ptr_next;
    end
  end

  always_comb begin
    if (double && hold_lag) begin
      limit_after_idle = write_ptr;
    end else if (double && hold_valid) begin
      limit_after_idle = write_ptr_second;
    end else begin
      limit_after_idle = write_ptr_next - {9'd0, accept & ~double};
    end
  end

  assign readable_after_read = (read_ptr + 10'd1) != limit_after_read;
  assign readable_after_idle = read_ptr != limit_after_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      pair_ready <= 1'b1;
      readable <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
      fill <= fill_next;
      pair_ready <= fill_next <= 10'd510;
      readable <= read_go ? readable_after_read : readable_after_idle;
    end
  end

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~hold_write);
    end
  end

  assign hold_index_next = (double && hold_takes_second) ? write_ptr_second : write_ptr;
  assign hold_data_next = (double && hold_takes_second) ? pair_data[127:64] : pair_data[63:0];

  cdp_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (cg_test),
    .gclk        (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    hold_index <= hold_index_next;
    hold_data <= hold_data_next;
  end

  // Read slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_new <= '0;
      next_slot <= 1'b0;
    end else begin
      slot_busy <= (slot_busy & ~slot_done) | bank_read;
      slot_new <= bank_read;
      next_slot <= next_slot ^ move;
    end
  end

  // Output register with one skid entry
  assign move_data = next_slot ? read_q_1 : read_q_0;
  assign out_take = ~coinc_valid | coinc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coinc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      coinc_valid <= skid_valid | move;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | move;
    end
  end

  assign out_load = out_take & (skid_valid | move);
  assign skid_load = ~out_take & move;

  cdp_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (cg_test),
    .gclk        (gclk_out)
  );

  cdp_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (cg_test),
    .gclk        (gclk_skid)
  );

  always_ff @(posedge gclk_out) begin
    coinc_data <= skid_valid ? skid_data : move_data;
  end

  always_ff @(posedge gclk_skid) begin
    skid_data <= move_data;
  end

endmodule
