// Sardoal-CDP coincidence processor

module sardoal_cdp #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [16*LANES-1:0] smp_word,
  output logic                single_valid,
  output logic [31:0]         single_data,
  input  logic                single_ready,
  output logic                coinc_valid,
  output logic [63:0]         coinc_data,
  input  logic                coinc_ready,
  output logic [LANES-1:0]    trig_vec,
  input  logic                pclk,
  input  logic                presetn,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int PAIRS = LANES*(LANES-1)/2;
  localparam int NBUF  = LANES/2;

  // Frame queue depth, the deepest reject-mode queue inside the event envelope
  // The exhaustive search of tests/pair_path/queue_bound.py gives 17 waiting frames at 12 lanes and 20 at 14 and 16.
  localparam int QUEUE_DEPTH = (LANES > 12) ? 20 : 17;

  logic core_rst_n;
  logic apb_rst_n;
  logic cg_test;

  // Configuration
  logic               mode;
  logic               hist_en;
  logic [3:0]         window;
  logic [3:0]         ref_lane;
  logic [LANES-1:0]   lane_en;
  logic [4*LANES-1:0] trim;
  logic [3*LANES-1:0] delay;
  logic [PAIRS-1:0]   fov;

  // Lane events and counter strobes
  logic [LANES-1:0]   ev_valid;
  logic [4*LANES-1:0] ev_fine;
  logic [LANES-1:0]   cnt_event;
  logic [3*LANES-1:0] cnt_extra;
  logic [LANES-1:0]   cnt_lost;

  // Matrix hits
  logic [PAIRS-1:0]   hit_cc;
  logic [PAIRS-1:0]   hit_cp;
  logic [PAIRS-1:0]   hit_pc;
  logic [LANES-1:0]   cur_valid;
  logic [4*LANES-1:0] cur_fine;

  // Decisions
  logic [20:0]        dec_word;
  logic [LANES-1:0]   sgl_valid;
  logic [4*LANES-1:0] sgl_fine;
  logic [2*LANES-1:0] sgl_class;
  logic               frame_valid;
  logic [PAIRS-1:0]   frame_cc;
  logic [PAIRS-1:0]   frame_x;
  logic [PAIRS-1:0]   frame_y;
  logic [4*LANES-1:0] frame_fine0;
  logic [4*LANES-1:0] frame_fine1;
  logic [LANES-1:0]   frame_many0;
  logic [LANES-1:0]   frame_many1;

  // Single buffers
  logic [NBUF-1:0]    head_valid;
  logic [32*NBUF-1:0] head_rec;
  logic [NBUF-1:0]    head_pop;
  logic [NBUF-1:0]    pend_valid;
  logic [21*NBUF-1:0] pend_word;
  logic               age_strobe;

  // Pairs and histogram
  logic [1:0]         pair_valid;
  logic [127:0]       pair_data;
  logic               pair_ready;
  logic [1:0]         pair_fire;
  logic               pair_drop;
  logic [1:0]         hist_miss;
  logic               mem_req;
  logic               mem_write;
  logic [8:0]         mem_addr;
  logic [15:0]        mem_wdata;
  logic               mem_ack;
  logic [15:0]        mem_rdata;

  // APB crossing
  logic               req_level;
  logic [9:0]         req_addr;
  logic               req_write;
  logic [31:0]        req_wdata;
  logic               ack_level;
  logic [31:0]        ack_rdata;
  logic               ack_err;

  // Check the lane count
  // Two histogram banks hold 16 lanes and each buffer serves a lane pair.
  initial assert ((LANES >= 12) && (LANES <= 16) && (LANES % 2 == 0));

  // Synchronize the resets
  cdp_reset_sync u_rst_sync_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  cdp_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Open the clock gates for test
  assign cg_test = scan_en | test_mode;

  // Scan outputs
  // Tied low here. The chains are stitched after placement and drive them then.
  assign scan_out = '0;

  // Lane front ends
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cdp_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .cg_test   (cg_test),
      .smp_word  (smp_word[16*i +: 16]),
      .lane_en   (lane_en[i]),
      .trim      (trim[4*i +: 4]),
      .delay     (delay[3*i +: 3]),
      .ev_valid  (ev_valid[i]),
      .ev_fine   (ev_fine[4*i +: 4]),
      .cnt_event (cnt_event[i]),
      .cnt_extra (cnt_extra[3*i +: 3])
    );
  end

  // Pair compare
  cdp_matrix #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_matrix (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ev_valid  (ev_valid),
    .ev_fine   (ev_fine),
    .window    (window),
    .fov       (fov),
    .hit_cc    (hit_cc),
    .hit_cp    (hit_cp),
    .hit_pc    (hit_pc),
    .cur_valid (cur_valid),
    .cur_fine  (cur_fine)
  );

  // Decision and trigger
  cdp_validate #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_validate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mode        (mode),
    .hit_cc      (hit_cc),
    .hit_cp      (hit_cp),
    .hit_pc      (hit_pc),
    .cur_valid   (cur_valid),
    .cur_fine    (cur_fine),
    .trig_vec    (trig_vec),
    .dec_word    (dec_word),
    .sgl_valid   (sgl_valid),
    .sgl_fine    (sgl_fine),
    .sgl_class   (sgl_class),
    .frame_valid (frame_valid),
    .frame_cc    (frame_cc),
    .frame_x     (frame_x),
    .frame_y     (frame_y),
    .frame_fine0 (frame_fine0),
    .frame_fine1 (frame_fine1),
    .frame_many0 (frame_many0),
    .frame_many1 (frame_many1)
  );

  // Single buffers, one a lane pair
  for (genvar b = 0; b < NBUF; b++) begin : g_buf
    cdp_single_buf #(
      .BUF (b)
    ) u_single_buf (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .cg_test     (cg_test),
      .in_valid    (sgl_valid[2*b +: 2]),
      .in_fine     (sgl_fine[8*b +: 8]),
      .in_class    (sgl_class[4*b +: 4]),
      .in_word     (dec_word),
      .head_valid  (head_valid[b]),
      .head_rec    (head_rec[32*b +: 32]),
      .head_pop    (head_pop[b]),
      .pend_valid  (pend_valid[b]),
      .pend_word   (pend_word[21*b +: 21]),
      .lost_strobe (cnt_lost[2*b +: 2])
    );
  end

  // Single record merge
  cdp_merge #(
    .NBUF (NBUF)
  ) u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dec_word     (dec_word),
    .head_valid   (head_valid),
    .head_rec     (head_rec),
    .head_pop     (head_pop),
    .pend_valid   (pend_valid),
    .pend_word    (pend_word),
    .single_valid (single_valid),
    .single_data  (single_data),
    .single_ready (single_ready),
    .age_strobe   (age_strobe)
  );

  // Coincidence frames
  cdp_pair_queue #(
    .LANES (LANES),
    .PAIRS (PAIRS),
    .DEPTH (QUEUE_DEPTH)
  ) u_pair_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .dec_word    (dec_word),
    .frame_valid (frame_valid),
    .frame_cc    (frame_cc),
    .frame_x     (frame_x),
    .frame_y     (frame_y),
    .frame_fine0 (frame_fine0),
    .frame_fine1 (frame_fine1),
    .frame_many0 (frame_many0),
    .frame_many1 (frame_many1),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .drop_strobe (pair_drop)
  );

  assign pair_fire = pair_valid & {2{pair_ready}};

  // Coincidence buffer
  cdp_pair_buf u_pair_buf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .coinc_valid (coinc_valid),
    .coinc_data  (coinc_data),
    .coinc_ready (coinc_ready)
  );

  // Skew histogram
  cdp_hist #(
    .LANES (LANES)
  ) u_hist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .hist_en     (hist_en),
    .ref_lane    (ref_lane),
    .pair_fire   (pair_fire),
    .pair_data   (pair_data),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata),
    .miss_strobe (hist_miss)
  );

  // Register file
  cdp_regs #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cg_test    (cg_test),
    .req_level  (req_level),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err),
    .mode       (mode),
    .hist_en    (hist_en),
    .window     (window),
    .ref_lane   (ref_lane),
    .lane_en    (lane_en),
    .trim       (trim),
    .delay      (delay),
    .fov        (fov),
    .cnt_event  (cnt_event),
    .cnt_extra  (cnt_extra),
    .cnt_lost   (cnt_lost),
    .pair_drop  (pair_drop),
    .hist_miss  (hist_miss),
    .age_strobe (age_strobe),
    .dec_word   (dec_word),
    .mem_req    (mem_req),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_ack    (mem_ack),
    .mem_rdata  (mem_rdata)
  );

  // APB slave
  cdp_apb u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .core_rst_n (rst_n),
    .test_mode  (test_mode),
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

endmodule
