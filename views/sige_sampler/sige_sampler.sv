// SiGe sampler, behavioural model

module sige_sampler #(
  parameter int LANES = 12
) (
  output logic                  clk,
  output logic [16*LANES-1:0]   smp_word
);

  // Words leave this long after the rising edge, well inside the 3.3 ns input budget.
  localparam real OUTPUT_DELAY_NS = 0.8;

  real    period_ns;
  longint word_index;

  // run the word clock
  initial begin
    if (LANES != cdp_model_pkg::LANES)
      cdp_model_pkg::report_error($sformatf("sampler: %0d lanes, the model has %0d", LANES, cdp_model_pkg::LANES));
    period_ns = 7.35;
    void'($value$plusargs("period_ns=%f", period_ns));
    cdp_model_pkg::sampler_sample_ns = period_ns / 16.0;
    cdp_model_pkg::sampler_origin_ns = period_ns / 2.0;
    clk = 1'b0;
    smp_word = '0;
    word_index = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // build word n from the pulses scheduled for its 16 samples
  always @(posedge clk) begin
    logic [16*LANES-1:0] next_word;
    for (int lane = 0; lane < LANES; lane++)
      next_word[16*lane +: 16] = cdp_model_pkg::sampler_word(lane, word_index);
    cdp_model_pkg::sampler_last_word = word_index;
    word_index <= word_index + 1;
    #(OUTPUT_DELAY_NS);
    smp_word = next_word;
  end

endmodule
