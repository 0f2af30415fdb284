// Sardoal-CDP sixteen-lane derivative

module sardoal_cdp16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] smp_word,
  output logic         single_valid,
  output logic [31:0]  single_data,
  input  logic         single_ready,
  output logic         coinc_valid,
  output logic [63:0]  coinc_data,
  input  logic         coinc_ready,
  output logic [15:0]  trig_vec,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  sardoal_cdp #(
    .LANES(16)
  ) u_cdp (
    .*
  );

endmodule
