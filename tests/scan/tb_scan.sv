// Scan shift through every chain

`timescale 1ns/1ps

module tb_scan;

`ifdef SARDOAL_CDP16
  localparam int LANES = 16;
`else
  localparam int LANES = 12;
`endif
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2000;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [16*LANES-1:0] smp_word = '0;
  logic                single_valid;
  logic [31:0]         single_data;
  logic                coinc_valid;
  logic [63:0]         coinc_data;
  logic [LANES-1:0]    trig_vec;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;
  int                  length [CHAINS];
  int                  expected [CHAINS];
  int                  errors = 0;
  bit [MAX_LENGTH-1:0] pattern [CHAINS];

  // The sixteen-lane derivative is a top of its own with the same ports.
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
    .single_ready (1'b1),
    .coinc_valid  (coinc_valid),
    .coinc_data   (coinc_data),
    .coinc_ready  (1'b1),
    .trig_vec     (trig_vec),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (12'h0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'h0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // One shift a tester cycle on both clocks
  task automatic shift_cycle();
    #10;
    clk = 1'b1;
    pclk = 1'b1;
    #20;
    clk = 1'b0;
    pclk = 1'b0;
    #10;
  endtask

  initial begin
    // Expected lengths from the placed design, chain by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
    end

    // Release the resets, which test mode hands straight to the flip-flops
    $display("scan: resets released, shift enabled");
    #40;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Refuse chains longer than the measurement window
    for (int chain = 0; chain < CHAINS; chain++)
      if (expected[chain] > MAX_LENGTH) begin
        $display("scan: chain %0d has %0d flops in the placed design, over the %0d that this bench measures",
                 chain, expected[chain], MAX_LENGTH);
        errors++;
      end

    // Flush zeros, then a single one, and count the cycles to each output
    $display("scan: measuring chain lengths");
    scan_in = '0;
    repeat (MAX_LENGTH + 10)
      shift_cycle();
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    scan_in = '1;
    shift_cycle();
    scan_in = '0;
    for (int cycle = 1; cycle <= MAX_LENGTH + 10; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && scan_out[chain] === 1'b1)
          length[chain] = cycle;
      shift_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d (placed design %0d)", chain, length[chain], expected[chain]);
      if (length[chain] < 1 || (expected[chain] != 0 && length[chain] != expected[chain])) begin
        $display("scan: chain %0d broken", chain);
        errors++;
      end
    end

    // Shift a random pattern through every chain and compare it at the outputs
    $display("scan: shifting random patterns");
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
    for (int cycle = 0; cycle < 2 * MAX_LENGTH + 10; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < MAX_LENGTH) ? pattern[chain][cycle] : 1'b0;
        if (length[chain] > 0 && cycle >= length[chain] && cycle - length[chain] < MAX_LENGTH)
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (errors < 10)
              $display("scan: chain %0d bit %0d read %b", chain, cycle - length[chain], scan_out[chain]);
            errors++;
          end
      end
      shift_cycle();
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
