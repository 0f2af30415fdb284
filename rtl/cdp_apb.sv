// APB slave and request side of the crossing

module cdp_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req_level,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic        busy_q;
  logic        req_q;
  logic        raised_q;
  logic        request_next;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        core_up_async;
  logic        core_down_q;
  logic        running_q;
  logic        resume_q;
  logic        request_rst_n;
  logic        start;
  logic        refuse;
  logic        answer;

  // Synchronize the acknowledge
  // It reads high during and just after the APB reset, so that no request rises
  // before the real acknowledge level has been seen low.
  cdp_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Core-in-reset level
  cdp_reset_sync u_rst_sync_core_flag (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_up_async)
  );

  // Retime the level once
  // Its assertion is asynchronous to pclk, and every response flop must see the same value.
  // It resets low so that an access open when the APB reset ends is served.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      core_down_q <= 1'b0;
    end else begin
      core_down_q <= !core_up_async;
    end
  end

  // Mark the cycles after reset
  // No access is taken in reset or in the first cycle after it. A request dropped by the
  // reset can still be in the core's synchronizer, and the held words must not change
  // under it. The next cycle then takes a setup or an access phase alike.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      running_q <= 1'b0;
      resume_q  <= 1'b1;
    end else begin
      running_q <= 1'b1;
      resume_q  <= !running_q;
    end
  end

  // Detect a new access
  assign start = psel && running_q && !busy_q && (!penable || resume_q);

  // Hold the access words
  always_ff @(posedge pclk) begin
    if (start) begin
      addr_q  <= paddr[11:2];
      write_q <= pwrite;
      wdata_q <= pwdata;
    end
  end

  // Pick the response
  assign refuse = (start || busy_q) && core_down_q;
  assign answer = busy_q && raised_q && ack_sync && !core_down_q;

  // Track the open access
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      busy_q <= 1'b0;
    end else if (refuse || answer) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end
  end

  // Answer the access
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (refuse) begin
      pready_q  <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q  <= '0;
    end else if (answer) begin
      pready_q  <= 1'b1;
      pslverr_q <= ack_err;
      prdata_q  <= ack_rdata;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  // Raise and drop the request
  // A new request waits for the acknowledge of the last one to fall.
  assign request_next = raised_q ? !(ack_sync || core_down_q) : (start || busy_q) && !ack_sync && !core_down_q;

  // Track the request for the response
  // The response reads this copy, which sees the core reset only through core_down_q. The level to the core
  // below is cleared by rst_n between two pclk edges, so a flop that read it could take either side of the edge.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      raised_q <= 1'b0;
    end else begin
      raised_q <= request_next;
    end
  end

  // Reset the request to the core with either domain
  // The core reset clears it at once. Until the retimed level catches up, the response
  // logic may still raise a request for a core that has just been reset, and the core
  // could take that request once it is out of reset.
  cdp_reset_sync u_rst_sync_request (
    .clk       (pclk),
    .arst_n    (core_rst_n & prst_n),
    .test_mode (test_mode),
    .rst_n     (request_rst_n)
  );

  // Drive the request to the core
  // It follows raised_q, and it is low from the reset's assertion until core_down_q has caught up.
  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= request_next;
    end
  end

  // Drive the outputs
  assign prdata    = prdata_q;
  assign pready    = pready_q;
  assign pslverr   = pslverr_q;
  assign req_level = req_q;
  assign req_addr  = addr_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;

endmodule
