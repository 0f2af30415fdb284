// Four-state reset check

`timescale 1ns/1ps

module tb_xcheck;

  localparam int LANES = 12;

  logic                clk = 1'b0;
  logic                rst_n;
  logic [16*LANES-1:0] smp_word = '0;
  logic                single_valid;
  logic [31:0]         single_data;
  logic                single_ready = 1'b1;
  logic                coinc_valid;
  logic [63:0]         coinc_data;
  logic                coinc_ready = 1'b1;
  logic [LANES-1:0]    trig_vec;
  logic                pclk = 1'b0;
  logic                presetn;
  logic [11:0]         paddr = '0;
  logic                psel = 1'b0;
  logic                penable = 1'b0;
  logic                pwrite = 1'b0;
  logic [31:0]         pwdata = '0;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;
  bit                  skip_core_reset;
  int                  unknown;

  sardoal_cdp dut (.*);

  always #3.675 clk = ~clk;
  always #10 pclk = ~pclk;

  // Count unknown control outputs
  task automatic check_outputs(string when);
    unknown = 0;
    if ($isunknown(single_valid)) begin
      $display("xcheck: single_valid unknown %s", when);
      unknown++;
    end
    if ($isunknown(coinc_valid)) begin
      $display("xcheck: coinc_valid unknown %s", when);
      unknown++;
    end
    if ($isunknown(trig_vec)) begin
      $display("xcheck: trig_vec unknown %s", when);
      unknown++;
    end
    if ($isunknown(pready)) begin
      $display("xcheck: pready unknown %s", when);
      unknown++;
    end
    if ($isunknown(pslverr)) begin
      $display("xcheck: pslverr unknown %s", when);
      unknown++;
    end
    if ($isunknown(scan_out)) begin
      $display("xcheck: scan_out unknown %s", when);
      unknown++;
    end
  endtask

  initial begin
    // Leave the core reset out when asked, to show that the check fails
    skip_core_reset = $test$plusargs("skip_core_reset");
    // Assert both resets as events at time 0, so that they reach the unknown registers before the first edge
    $display("xcheck: holding both resets");
    presetn = 1'b0;
    if (skip_core_reset)
      rst_n = 1'bx;
    else
      rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    if (!skip_core_reset)
      rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released");
    repeat (20) @(posedge clk);
    check_outputs("after reset");
    for (int cycle = 0; cycle < 200 && unknown == 0; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("in idle cycle %0d", cycle));
    end
    if (unknown != 0) begin
      $error("xcheck: %0d control outputs unknown", unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
