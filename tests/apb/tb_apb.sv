// APB slave unit bench: core reset against the response edges

module tb_apb;

  localparam int          LANES          = 12;
  localparam logic [31:0] ID_VALUE       = {16'h5CDC, 8'h01, 8'(LANES)};
  localparam real         PCLK_HALF_NS   = 10.0;
  localparam real         CLK_HALF_NS    = 3.75;
  localparam real         SKEW_NS        = 0.3;
  localparam int          RESPONSE_LIMIT = 8;
  localparam int          CHECK_LIMIT    = 20;

  // Clocks and resets
  // Eight clk periods make three pclk periods, so every case that starts on a pclk edge whose count is a multiple
  // of three sees the same phase of both clocks.
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic core_rst_n;
  logic apb_rst_n;

  always #CLK_HALF_NS clk = ~clk;
  always #PCLK_HALF_NS pclk = ~pclk;

  // APB port and crossing
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        req_level;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_err;

  // Reset synchronizers as at the top level
  cdp_reset_sync u_rst_sync_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  cdp_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  // Register file, with the histogram port idle
  cdp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cg_test    (1'b0),
    .req_level  (req_level),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err),
    .mode       (),
    .hist_en    (),
    .window     (),
    .ref_lane   (),
    .lane_en    (),
    .trim       (),
    .delay      (),
    .fov        (),
    .cnt_event  ('0),
    .cnt_extra  ('0),
    .cnt_lost   ('0),
    .pair_drop  (1'b0),
    .hist_miss  (2'b00),
    .age_strobe (1'b0),
    .dec_word   (21'h0),
    .mem_req    (),
    .mem_write  (),
    .mem_addr   (),
    .mem_wdata  (),
    .mem_ack    (1'b0),
    .mem_rdata  (16'h0000)
  );

  // APB slave, with the raw core reset as at the top level
  cdp_apb u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .core_rst_n (rst_n),
    .test_mode  (1'b0),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req_level  (req_level),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err)
  );

  // Response flops that an edge can take either way
  typedef struct packed {
    logic        busy;
    logic        ready;
    logic        error;
    logic [31:0] data;
    logic        core_down;
    logic        ack_stage;
  } state_t;

  typedef enum int {
    RESET_NONE,
    RESET_AFTER,
    RESET_BEFORE,
    RESET_MIXED
  } timing_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    string       name;
  } access_t;

  typedef struct {
    bit          done;
    int          cycles;
    logic        error;
    logic [31:0] data;
  } outcome_t;

  int     errors = 0;
  int     cases = 0;
  state_t deposit;
  state_t seen;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endfunction

  function automatic string show(state_t s);
    return $sformatf("busy_q %b pready_q %b pslverr_q %b prdata_q %08h core_down_q %b ack stage %b",
                     s.busy, s.ready, s.error, s.data, s.core_down, s.ack_stage);
  endfunction

  // Take the flops' values
  function automatic state_t sample();
    state_t s;
    s.busy      = u_apb.busy_q;
    s.ready     = u_apb.pready_q;
    s.error     = u_apb.pslverr_q;
    s.data      = u_apb.prdata_q;
    s.core_down = u_apb.core_down_q;
    s.ack_stage = u_apb.u_sync_ack.stage1_q;
    return s;
  endfunction

  // Set the flops until their next edge
  task automatic apply(state_t s);
    deposit = s;
    force u_apb.busy_q = deposit.busy;
    force u_apb.pready_q = deposit.ready;
    force u_apb.pslverr_q = deposit.error;
    force u_apb.prdata_q = deposit.data;
    force u_apb.core_down_q = deposit.core_down;
    force u_apb.u_sync_ack.stage1_q = deposit.ack_stage;
    #0.1;
    release u_apb.busy_q;
    release u_apb.pready_q;
    release u_apb.pslverr_q;
    release u_apb.prdata_q;
    release u_apb.core_down_q;
    release u_apb.u_sync_ack.stage1_q;
  endtask

  // Reset both domains on a common phase of the clocks
  task automatic start_case();
    do begin
      @(posedge pclk);
    end while ($rtoi(($realtime - PCLK_HALF_NS) / (2.0 * PCLK_HALF_NS) + 0.5) % 3 != 0);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    rst_n   = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (12) @(posedge pclk);
  endtask

  // Run one access with the core reset near one of its edges
  // The setup phase is taken at edge 0. The reset falls SKEW_NS before or after edge count. In a mixed run it
  // falls before the edge, and the response flops are then set to the given values, as if each had taken the edge
  // on one side or the other of the reset.
  task automatic run_access(access_t access, timing_t timing, int count, state_t values, output outcome_t outcome,
                            output state_t after_edge, output logic [31:0] ack_data, output logic ack_error);
    outcome    = '{done: 1'b0, cycles: 0, error: 1'bx, data: 'x};
    after_edge = 'x;
    ack_data   = 'x;
    ack_error  = 1'bx;
    start_case();

    // setup phase
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = access.write;
    paddr   = access.addr;
    pwdata  = access.wdata;

    fork
      // access phase and the wait for pready
      begin
        int index = 0;

        @(posedge pclk);
        #1;
        penable = 1'b1;
        forever begin
          @(negedge pclk);
          index++;
          if (pready === 1'b1) begin
            outcome.done   = 1'b1;
            outcome.error  = pslverr;
            outcome.data   = prdata;
            outcome.cycles = index;
            break;
          end
          if (timing != RESET_NONE && index - count > RESPONSE_LIMIT) begin
            break;
          end
          if (index > CHECK_LIMIT) begin
            break;
          end
        end
        @(posedge pclk);
        #1;
        psel    = 1'b0;
        penable = 1'b0;
      end

      // core reset near the chosen edge
      begin
        if (timing == RESET_AFTER) begin
          repeat (count + 1) @(posedge pclk);
          #0.1;
          after_edge = sample();
          #(SKEW_NS - 0.1);
          rst_n = 1'b0;
        end else if (timing != RESET_NONE) begin
          repeat (count) @(posedge pclk);
          #(2.0 * PCLK_HALF_NS - SKEW_NS - (count == 0 ? 1.0 : 0.0));
          rst_n = 1'b0;
          #0.1;
          ack_data  = ack_rdata;
          ack_error = ack_err;
          @(posedge pclk);
          #0.1;
          if (timing == RESET_MIXED) begin
            apply(values);
          end
          after_edge = sample();
        end
      end
    join
  endtask

  // Release the core reset and read ID
  task automatic check_recovery(string label);
    int cycles;

    repeat (6) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    repeat (14) @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'h000;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles = 1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > CHECK_LIMIT) begin
        break;
      end
    end
    if (pready !== 1'b1) begin
      fail($sformatf("%s: the read of ID after the core reset got no pready in %0d pclk cycles", label, CHECK_LIMIT));
    end else if (pslverr !== 1'b0 || prdata !== ID_VALUE) begin
      fail($sformatf("%s: the read of ID after the core reset gave pslverr %b, data %08h", label, pslverr, prdata));
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Judge the access that the reset met
  function automatic void judge(string label, access_t access, outcome_t outcome);
    if (!outcome.done) begin
      fail($sformatf("%s: no pready within %0d pclk cycles of the reset edge", label, RESPONSE_LIMIT));
    end else if (outcome.error === 1'b1) begin
      return;
    end else if (outcome.error !== 1'b0) begin
      fail($sformatf("%s: pslverr %b", label, outcome.error));
    end else if (access.error) begin
      fail($sformatf("%s: ended without pslverr, data %08h, where the core answered with an error", label,
                     outcome.data));
    end else if (!access.write && outcome.data !== access.rdata) begin
      fail($sformatf("%s: ended without pslverr and with data %08h, expected %08h or pslverr", label, outcome.data,
                     access.rdata));
    end
  endfunction

  // Pick one side of the edge for each flop
  // The data flops can also take their inputs as they stand after the reset, with the select from before it, and
  // each half of prdata_q can fall on its own side.
  function automatic logic [31:0] pick_data(int choice, logic [31:0] late, logic [31:0] early,
                                             logic [31:0] input_now);
    case (choice)
      0:       return late;
      1:       return early;
      2:       return input_now;
      3:       return {late[31:16], input_now[15:0]};
      default: return {input_now[31:16], late[15:0]};
    endcase
  endfunction

  // Sweep the edges of one access
  task automatic sweep(access_t access);
    outcome_t    outcome;
    state_t      after_state;
    state_t      before_state;
    state_t      values;
    state_t      tried [$];
    logic [31:0] ack_data;
    logic        ack_error;
    logic [31:0] unused_data;
    logic        unused_error;
    int          edges;
    bit          repeated;
    string       label;

    // plain access
    run_access(access, RESET_NONE, 0, 'x, outcome, after_state, unused_data, unused_error);
    cases++;
    if (!outcome.done) begin
      fail($sformatf("%s: no pready without a reset", access.name));
      return;
    end
    if (outcome.error !== 1'(access.error) || (!access.write && outcome.data !== access.rdata)) begin
      fail($sformatf("%s without a reset: pslverr %b, data %08h", access.name, outcome.error, outcome.data));
    end
    edges = outcome.cycles;
    $display("%s: pready after %0d pclk edges without a reset, sweeping edges 0 to %0d", access.name, edges, edges);

    for (int count = 0; count <= edges; count++) begin
      int mixed = 0;

      // reset just after the edge
      run_access(access, RESET_AFTER, count, 'x, outcome, after_state, unused_data, unused_error);
      label = $sformatf("%s, rst_n %0.1f ns after edge %0d", access.name, SKEW_NS, count);
      judge(label, access, outcome);
      check_recovery(label);
      cases++;

      // reset just before the edge
      run_access(access, RESET_BEFORE, count, 'x, outcome, before_state, ack_data, ack_error);
      label = $sformatf("%s, rst_n %0.1f ns before edge %0d", access.name, SKEW_NS, count);
      judge(label, access, outcome);
      check_recovery(label);
      cases++;

      // every mix of the two sides
      tried.delete();
      for (int code = 0; code < 2 * 2 * 3 * 5 * 2 * 2; code++) begin
        int rest = code;
        values.busy      = (rest % 2) ? before_state.busy : after_state.busy;
        rest /= 2;
        values.ready     = (rest % 2) ? before_state.ready : after_state.ready;
        rest /= 2;
        values.error     = (rest % 3 == 0) ? after_state.error : (rest % 3 == 1) ? before_state.error : ack_error;
        rest /= 3;
        values.data      = pick_data(rest % 5, after_state.data, before_state.data, ack_data);
        rest /= 5;
        values.core_down = (rest % 2) ? before_state.core_down : after_state.core_down;
        rest /= 2;
        values.ack_stage = (rest % 2) ? before_state.ack_stage : after_state.ack_stage;
        repeated = (values === after_state) || (values === before_state);
        foreach (tried[n]) begin
          if (tried[n] === values) begin
            repeated = 1'b1;
          end
        end
        if (repeated) begin
          continue;
        end
        tried.push_back(values);
        run_access(access, RESET_MIXED, count, values, outcome, seen, unused_data, unused_error);
        label = $sformatf("%s, rst_n %0.1f ns before edge %0d, %s", access.name, SKEW_NS, count, show(values));
        judge(label, access, outcome);
        check_recovery(label);
        cases++;
        mixed++;
      end
      $display("%s: edge %0d, %0d mixed states after the edge", access.name, count, mixed);
    end
  endtask

  initial begin
    access_t id_read;
    access_t bad_read;
    access_t ctrl_write;

    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    presetn = 1'b0;
    rst_n   = 1'b0;

    id_read    = '{write: 1'b0, addr: 12'h000, wdata: '0, rdata: ID_VALUE, error: 1'b0, name: "read of ID"};
    bad_read   = '{write: 1'b0, addr: 12'h0FC, wdata: '0, rdata: '0, error: 1'b1, name: "read of an unmapped word"};
    ctrl_write = '{write: 1'b1, addr: 12'h004, wdata: 32'h0000_0E71, rdata: '0, error: 1'b0, name: "write of CTRL"};

    $display("APB bench: core reset %0.1f ns on either side of each edge of an access", SKEW_NS);
    sweep(id_read);
    sweep(bad_read);
    sweep(ctrl_write);

    if (errors == 0) begin
      $display("PASS APB bench: %0d cases, every access ended with pslverr or its own data", cases);
    end else begin
      $display("FAIL APB bench: %0d errors in %0d cases", errors, cases);
      $error("APB bench failed");
    end
    $finish;
  end

endmodule
