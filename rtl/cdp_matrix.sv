// Coincidence matrix

module cdp_matrix #(
  parameter int LANES = 16,
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   ev_valid,
  input  logic [4*LANES-1:0] ev_fine,
  input  logic [3:0]         window,
  input  logic [PAIRS-1:0]   fov,
  output logic [PAIRS-1:0]   hit_cc,
  output logic [PAIRS-1:0]   hit_cp,
  output logic [PAIRS-1:0]   hit_pc,
  output logic [LANES-1:0]   cur_valid,
  output logic [4*LANES-1:0] cur_fine
);

  logic [LANES-1:0][3:0] new_fine;
  logic [LANES-1:0][3:0] old_fine;
  logic [LANES-1:0][4:0] new_reach;
  logic [LANES-1:0][4:0] old_sum;
  logic [LANES-1:0][3:0] old_reach;
  logic [PAIRS-1:0]      cc_d;
  logic [PAIRS-1:0]      cp_d;
  logic [PAIRS-1:0]      pc_d;

  assign new_fine = ev_fine;
  assign old_fine = cur_fine;

  // Reach of each lane's event into the window
  // A new event at f reaches up to f + W - 1 in its own word. A previous-word event at f reaches
  // f + W - 17 in the new word, which old_reach holds as a bound that is 0 when nothing is reached.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      new_reach[i] = {1'b0, new_fine[i]} + {1'b0, window};
      old_sum[i] = {1'b0, old_fine[i]} + {1'b0, window};
      old_reach[i] = old_sum[i][4] ? old_sum[i][3:0] : 4'd0;
    end
  end

  // Compare every pair
  for (genvar i = 0; i < LANES; i++) begin : g_lower
    for (genvar j = i + 1; j < LANES; j++) begin : g_higher
      localparam int P = i * LANES - i * (i + 1) / 2 + (j - i - 1);

      assign cc_d[P] = ev_valid[i] & ev_valid[j] & fov[P]
                     & ({1'b0, new_fine[j]} < new_reach[i])
                     & ({1'b0, new_fine[i]} < new_reach[j]);
      assign cp_d[P] = ev_valid[i] & cur_valid[j] & fov[P] & (new_fine[i] < old_reach[j]);
      assign pc_d[P] = cur_valid[i] & ev_valid[j] & fov[P] & (new_fine[j] < old_reach[i]);
    end
  end

  // Compare register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_cc <= '0;
      hit_cp <= '0;
      hit_pc <= '0;
      cur_valid <= '0;
      cur_fine <= '0;
    end else begin
      hit_cc <= cc_d;
      hit_cp <= cp_d;
      hit_pc <= pc_d;
      cur_valid <= ev_valid;
      cur_fine <= ev_fine;
    end
  end

endmodule
