// Register file and APB slave as the top wires them

module register_side #(
  parameter int LANES = 12,
  parameter int PAIRS = LANES*(LANES-1)/2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [11:0]        paddr,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,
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

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        req_level;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_err;

  cdp_reset_sync u_rst_sync_core (.clk(clk), .arst_n(rst_n), .test_mode(test_mode), .rst_n(core_rst_n));
  cdp_reset_sync u_rst_sync_apb (.clk(pclk), .arst_n(presetn), .test_mode(test_mode), .rst_n(apb_rst_n));

  cdp_regs #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_regs (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .cg_test (scan_en | test_mode),
    .*
  );

  cdp_apb u_apb (
    .prst_n     (apb_rst_n),
    .core_rst_n (rst_n),
    .*
  );

endmodule
