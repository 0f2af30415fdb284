// Register file and core side of the APB crossing

module cdp_regs #(
  parameter int LANES = 16,
  parameter int PAIRS = LANES*(LANES-1)/2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               req_level,
  input  logic [9:0]         req_addr,
  input  logic               req_write,
  input  logic [31:0]        req_wdata,
  output logic               ack_level,
  output logic [31:0]        ack_rdata,
  output logic               ack_err,
  output logic               mode,
  output logic               hist_en,
  output logic [3:0]         window,
  output logic [3:0]         ref_lane,
  output logic [LANES-1:0]   lane_en,
  output logic [4*LANES-1:0] trim,
  output logic [3*LANES-1:0] delay,
  output logic [PAIRS-1:0]   fov,
  input  logic [LANES-1:0]   cnt_event,
  input  logic [3*LANES-1:0] cnt_extra,
  input  logic [LANES-1:0]   cnt_lost,
  input  logic               pair_drop,
  input  logic [1:0]         hist_miss,
  input  logic               age_strobe,
  input  logic [20:0]        dec_word,
  output logic               mem_req,
  output logic               mem_write,
  output logic [8:0]         mem_addr,
  output logic [15:0]        mem_wdata,
  input  logic               mem_ack,
  input  logic [15:0]        mem_rdata
);

  localparam logic [31:0] ID_VALUE  = {16'h5CDC, 8'h01, 8'(LANES)};
  localparam int          FOV_WORDS = (PAIRS + 31) / 32;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_LANE_EN     = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_FOV0        = 10'h004;
  localparam logic [9:0] ADDR_FOV1        = 10'h005;
  localparam logic [9:0] ADDR_FOV2        = 10'h006;
  localparam logic [9:0] ADDR_FOV3        = 10'h007;
  localparam logic [9:0] ADDR_PAIR_DROPS  = 10'h008;
  localparam logic [9:0] ADDR_HIST_MISSED = 10'h009;
  localparam logic [9:0] ADDR_WORD_COUNT  = 10'h00A;

  typedef enum logic [1:0] {
    IDLE,
    MEMORY,
    ACK
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        armed_q;
  logic        serve;
  logic        write_now;
  logic        ack_q;
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;

  logic [3:0]  cfg_lane;
  logic [3:0]  count_lane;
  logic [1:0]  count_kind;
  logic [3:0]  hist_lane;
  logic [1:0]  fov_word;
  logic        is_lane_cfg;
  logic        is_count;
  logic        is_hist;
  logic        mapped;
  logic        locked;
  logic [31:0] read_value;

  logic             mode_q;
  logic             hist_en_q;
  logic [3:0]       window_q;
  logic [3:0]       ref_lane_q;
  logic [LANES-1:0] lane_en_q;
  logic [PAIRS-1:0] fov_q;
  logic [127:0]     fov_words;
  logic [3:0]       trim_q  [LANES];
  logic [2:0]       delay_q [LANES];
  logic [2:0]       status_q;
  logic [2:0]       status_set;
  logic [15:0]      pair_drops_q;
  logic [15:0]      hist_missed_q;
  logic [15:0]      events_q [LANES];
  logic [15:0]      extra_q  [LANES];
  logic [15:0]      lost_q   [LANES];

  logic             we_ctrl;
  logic             we_lane_en;
  logic             we_status;
  logic [3:0]       we_fov;
  logic             we_pair_drops;
  logic             we_hist_missed;
  logic [LANES-1:0] we_lane_cfg;
  logic [LANES-1:0] we_events;
  logic [LANES-1:0] we_extra;
  logic [LANES-1:0] we_lost;

  logic gclk_ctrl;
  logic gclk_fov;
  logic gclk_lane_cfg;

  logic        withdrawn_q;
  logic        mem_req_q;
  logic        mem_write_q;
  logic [8:0]  mem_addr_q;
  logic [15:0] mem_wdata_q;

  // Synchronize the request
  // It reads high just after reset, so the core must see a real low before it serves.
  cdp_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // Arm on a low request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign serve     = (state_q == IDLE) && req_sync && armed_q;
  assign write_now = serve && req_write;

  // Split the address
  assign cfg_lane    = req_addr[3:0];
  assign count_lane  = req_addr[5:2];
  assign count_kind  = req_addr[1:0];
  assign hist_lane   = req_addr[8:5];
  assign fov_word    = req_addr[1:0];
  assign is_lane_cfg = (req_addr[9:4] == 6'h01) && (32'(cfg_lane) < LANES);
  assign is_count    = (req_addr[9:6] == 4'h1) && (32'(count_lane) < LANES) && (count_kind != 2'd3);
  assign is_hist     = req_addr[9] && (32'(hist_lane) < LANES);

  // Pad the mask to four words
  assign fov_words = 128'(fov_q);

  // Select the read value
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    locked     = 1'b0;
    if (is_count) begin
      for (int i = 0; i < LANES; i++) begin
        if (count_lane == 4'(i)) begin
          case (count_kind)
            2'd0:    read_value = {16'h0000, events_q[i]};
            2'd1:    read_value = {16'h0000, extra_q[i]};
            default: read_value = {16'h0000, lost_q[i]};
          endcase
        end
      end
    end else if (is_lane_cfg) begin
      for (int i = 0; i < LANES; i++) begin
        if (cfg_lane == 4'(i)) begin
          read_value = {25'h0, delay_q[i], trim_q[i]};
          locked     = lane_en_q[i] && req_write;
        end
      end
    end else if (!is_hist) begin
      case (req_addr)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_CTRL:        read_value = {20'h0, ref_lane_q, window_q, 2'b00, hist_en_q, mode_q};
        ADDR_LANE_EN:     read_value = 32'(lane_en_q);
        ADDR_STATUS:      read_value = {29'h0, status_q};
        ADDR_FOV0,
        ADDR_FOV1,
        ADDR_FOV2,
        ADDR_FOV3: begin
          read_value = fov_words[32*fov_word +: 32];
          mapped     = 32'(fov_word) < FOV_WORDS;
        end
        ADDR_PAIR_DROPS:  read_value = {16'h0000, pair_drops_q};
        ADDR_HIST_MISSED: read_value = {16'h0000, hist_missed_q};
        ADDR_WORD_COUNT:  read_value = {11'h000, dec_word};
        default:          mapped     = 1'b0;
      endcase
    end
  end

  // Decode the writes
  always_comb begin
    we_ctrl        = write_now && (req_addr == ADDR_CTRL);
    we_lane_en     = write_now && (req_addr == ADDR_LANE_EN);
    we_status      = write_now && (req_addr == ADDR_STATUS);
    we_pair_drops  = write_now && (req_addr == ADDR_PAIR_DROPS);
    we_hist_missed = write_now && (req_addr == ADDR_HIST_MISSED);
    for (int n = 0; n < 4; n++) begin
      we_fov[n] = write_now && (req_addr == ADDR_FOV0 + 10'(n)) && (n < FOV_WORDS);
    end
    for (int i = 0; i < LANES; i++) begin
      we_lane_cfg[i] = write_now && is_lane_cfg && (cfg_lane == 4'(i)) && !lane_en_q[i];
      we_events[i]   = write_now && is_count && (count_lane == 4'(i)) && (count_kind == 2'd0);
      we_extra[i]    = write_now && is_count && (count_lane == 4'(i)) && (count_kind == 2'd1);
      we_lost[i]     = write_now && is_count && (count_lane == 4'(i)) && (count_kind == 2'd2);
    end
  end

  // Serve the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      ack_q       <= 1'b0;
      withdrawn_q <= 1'b0;
      mem_req_q   <= 1'b0;
      mem_write_q <= 1'b0;
      mem_addr_q  <= '0;
      mem_wdata_q <= '0;
    end else begin
      mem_req_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (serve && is_hist) begin
            mem_req_q   <= 1'b1;
            mem_write_q <= req_write;
            mem_addr_q  <= req_addr[8:0];
            mem_wdata_q <= req_wdata[15:0];
            withdrawn_q <= 1'b0;
            state_q     <= MEMORY;
          end else if (serve) begin
            ack_q   <= 1'b1;
            state_q <= ACK;
          end
        end
        // Finish a memory access whose request went low on the way without raising
        // the acknowledge. An APB reset can drop the request, and a later request
        // must not take this acknowledge.
        MEMORY: begin
          if (!req_sync) begin
            withdrawn_q <= 1'b1;
          end
          if (mem_ack && req_sync && !withdrawn_q) begin
            ack_q   <= 1'b1;
            state_q <= ACK;
          end else if (mem_ack) begin
            state_q <= IDLE;
          end
        end
        ACK: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          ack_q   <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the response without reset, since the APB side can still take it at the first pclk edge of a core reset
  always_ff @(posedge clk) begin
    if (state_q == MEMORY && mem_ack) begin
      ack_rdata_q <= mem_write_q ? '0 : {16'h0000, mem_rdata};
      ack_err_q   <= 1'b0;
    end else if (state_q == IDLE && serve && !is_hist) begin
      ack_rdata_q <= req_write ? '0 : read_value;
      ack_err_q   <= !mapped || locked;
    end
  end

  // Gate the configuration banks
  // The gates also open in reset. A two-state simulation that starts in reset sees no
  // reset edge, and the banks then take their nonzero reset values from the clock.
  cdp_clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      (we_ctrl || we_lane_en || !rst_n),
    .test_enable (cg_test),
    .gclk        (gclk_ctrl)
  );

  cdp_clock_gate u_cg_fov (
    .clk         (clk),
    .enable      (|we_fov || !rst_n),
    .test_enable (cg_test),
    .gclk        (gclk_fov)
  );

  cdp_clock_gate u_cg_lane_cfg (
    .clk         (clk),
    .enable      (|we_lane_cfg || !rst_n),
    .test_enable (cg_test),
    .gclk        (gclk_lane_cfg)
  );

  // Control and lane enables
  always_ff @(posedge gclk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      mode_q     <= 1'b0;
      hist_en_q  <= 1'b0;
      window_q   <= 4'd4;
      ref_lane_q <= 4'd0;
      lane_en_q  <= '0;
    end else begin
      if (we_ctrl) begin
        mode_q     <= req_wdata[0];
        hist_en_q  <= req_wdata[1];
        window_q   <= req_wdata[7:4];
        ref_lane_q <= req_wdata[11:8];
      end
      if (we_lane_en) begin
        lane_en_q <= req_wdata[LANES-1:0];
      end
    end
  end

  // Field-of-view mask
  always_ff @(posedge gclk_fov or negedge rst_n) begin
    if (!rst_n) begin
      fov_q <= '1;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (we_fov[p / 32]) begin
          fov_q[p] <= req_wdata[p % 32];
        end
      end
    end
  end

  // Lane trim and delay
  always_ff @(posedge gclk_lane_cfg or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        trim_q[i]  <= '0;
        delay_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (we_lane_cfg[i]) begin
          trim_q[i]  <= req_wdata[3:0];
          delay_q[i] <= req_wdata[6:4];
        end
      end
    end
  end

  // Status bits
  // A bit that is set and cleared in the same cycle stays set.
  assign status_set = {pair_drop, |cnt_lost, age_strobe};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (we_status) begin
      status_q <= (status_q & ~req_wdata[2:0]) | status_set;
    end else begin
      status_q <= status_q | status_set;
    end
  end

  // Block counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_drops_q  <= '0;
      hist_missed_q <= '0;
    end else begin
      if (we_pair_drops) begin
        pair_drops_q <= '0;
      end else begin
        pair_drops_q <= pair_drops_q + 16'(pair_drop);
      end
      if (we_hist_missed) begin
        hist_missed_q <= '0;
      end else begin
        hist_missed_q <= hist_missed_q + 16'(hist_miss);
      end
    end
  end

  // Lane counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        events_q[i] <= '0;
        extra_q[i]  <= '0;
        lost_q[i]   <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (we_events[i]) begin
          events_q[i] <= '0;
        end else begin
          events_q[i] <= events_q[i] + 16'(cnt_event[i]);
        end
        if (we_extra[i]) begin
          extra_q[i] <= '0;
        end else begin
          extra_q[i] <= extra_q[i] + 16'(cnt_extra[3*i +: 3]);
        end
        if (we_lost[i]) begin
          lost_q[i] <= '0;
        end else begin
          lost_q[i] <= lost_q[i] + 16'(cnt_lost[i]);
        end
      end
    end
  end

  // Drive the outputs
  assign ack_level = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err   = ack_err_q;
  assign mode      = mode_q;
  assign hist_en   = hist_en_q;
  assign window    = window_q;
  assign ref_lane  = ref_lane_q;
  assign lane_en   = lane_en_q;
  assign fov       = fov_q;
  assign mem_req   = mem_req_q;
  assign mem_write = mem_write_q;
  assign mem_addr  = mem_addr_q;
  assign mem_wdata = mem_wdata_q;

  // Pack the lane settings
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      trim[4*i +: 4]  = trim_q[i];
      delay[3*i +: 3] = delay_q[i];
    end
  end

endmodule
