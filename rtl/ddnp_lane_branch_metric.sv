// Lane branch metrics

module ddnp_lane_branch_metric (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [7:0]        in_sample,
  input  logic              in_first,
  input  logic [1:0]        in_tag,

  input  logic [7:0]        par_g0,
  input  logic [7:0]        par_g1,
  input  logic [2:0]        par_metric_shift,
  input  logic [79:0]       par_p1,
  input  logic [79:0]       par_p2,
  input  logic [79:0]       par_bias,
  input  logic [79:0]       par_weight,
  input  logic [79:0]       par_logvar,

  output logic              out_valid,
  output logic [1:0]        out_tag,
  output logic [15:0][11:0] out_metric
);

  // Stage valids and tags
  logic [7:1] valid;
  logic [1:0] tag1;
  logic [1:0] tag2;
  logic [1:0] tag3;
  logic [1:0] tag4;
  logic [1:0] tag5;
  logic [1:0] tag6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], in_valid};
    end
  end

  assign out_valid = valid[7];

  // Stage clock gates
  logic [7:1] stage_clk;

  ddnp_clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[1]));
  ddnp_clock_gate u_gate_s2 (.clk(clk), .enable(valid[1]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[2]));
  ddnp_clock_gate u_gate_s3 (.clk(clk), .enable(valid[2]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[3]));
  ddnp_clock_gate u_gate_s4 (.clk(clk), .enable(valid[3]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[4]));
  ddnp_clock_gate u_gate_s5 (.clk(clk), .enable(valid[4]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[5]));
  ddnp_clock_gate u_gate_s6 (.clk(clk), .enable(valid[5]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[6]));
  ddnp_clock_gate u_gate_s7 (.clk(clk), .enable(valid[6]), .rst(rst), .scan_en(scan_en), .gated_clk(stage_clk[7]));

  // Context parameters
  logic signed [9:0] p1 [8];
  logic signed [9:0] p2 [8];
  logic signed [9:0] bias [8];
  logic [9:0]        weight [8];
  logic [9:0]        logvar [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      p1[c] = par_p1[10*c +: 10];
      p2[c] = par_p2[10*c +: 10];
      bias[c] = par_bias[10*c +: 10];
      weight[c] = par_weight[10*c +: 10];
      logvar[c] = par_logvar[10*c +: 10];
    end
  end

  // Noise candidates by 2*b_k + b_(k-1)
  logic signed [9:0] g0;
  logic signed [9:0] g1;
  logic signed [9:0] target [4];
  logic signed [9:0] noise_in [4];
  logic signed [9:0] noise_cur [4];
  logic signed [9:0] noise_prev [4];
  logic signed [9:0] noise_prev2 [4];

  assign g0 = 10'(signed'(par_g0));
  assign g1 = 10'(signed'(par_g1));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      target[i] = (i[1] ? g0 : -g0) + (i[0] ? g1 : -g1);
      noise_in[i] = 10'(signed'(in_sample)) - target[i];
    end
  end

  // Clear the history at the first sample of a run
  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 4; i++) begin
      noise_cur[i] <= noise_in[i];
      noise_prev[i] <= in_first ? 10'sd0 : noise_cur[i];
      noise_prev2[i] <= in_first ? 10'sd0 : noise_prev[i];
    end
    tag1 <= in_tag;
  end

  // Prediction
  // Each context's first product serves both of its branches. The sum of a branch's two products
  // is exact in 21 bits (each product lies within +/-2^18), and its bits 20:8 are the prediction.
  logic signed [19:0] p1_product [8];
  logic signed [19:0] p2_product [16];
  logic signed [20:0] pred_sum [16];
  logic signed [12:0] pred [16];
  logic signed [10:0] noise_bias [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      p1_product[c] = p1[c] * noise_prev[c % 4];
    end
    for (int b = 0; b < 16; b++) begin
      p2_product[b] = p2[b / 2] * noise_prev2[2*((b / 2) % 2) + b % 2];
      pred_sum[b] = 21'(p1_product[b / 2]) + 21'(p2_product[b]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int b = 0; b < 16; b++) begin
      pred[b] <= 13'(pred_sum[b] >>> 8);
    end
    for (int c = 0; c < 8; c++) begin
      noise_bias[c] <= 11'(noise_cur[c / 2]) - 11'(bias[c]);
    end
    tag2 <= tag1;
  end

  // Prediction error
  // Keep the error's magnitude in six bits and a flag, because any |e| of 64 or more clamps q to 1023
  // with or without sat_10, and the square does not need the sign
  logic signed [13:0] error [16];
  logic [5:0]         magnitude [16];
  logic [5:0]         magnitude_early [16];
  logic [15:0]        error_large_early;
  logic [5:0]         error_magnitude [16];
  logic [15:0]        error_large;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      error[b] = 14'(noise_bias[b / 2]) - 14'(pred[b]);
      magnitude[b] = error[b][13] ? 6'(-error[b]) : error[b][5:0];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    for (int b = 0; b < 16; b++) begin
      magnitude_early[b] <= magnitude[b];
      error_large_early[b] <= (error[b] > 14'sd63) || (error[b] < -14'sd63);
    end
    tag3 <= tag2;
  end

  // The error waits a stage here, where it is narrowest, so that the unit keeps its seven stages
  always_ff @(posedge stage_clk[4]) begin
    error_magnitude <= magnitude_early;
    error_large <= error_large_early;
    tag4 <= tag3;
  end

  // Squared error
  logic [11:0] square [16];
  logic [9:0]  q [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      square[b] = error_magnitude[b] * error_magnitude[b];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int b = 0; b < 16; b++) begin
      q[b] <= error_large[b] ? 10'd1023 : square[b][11:2];
    end
    tag5 <= tag4;
  end

  // Weight products, exact in 20 bits (at most 1023 * 1023)
  logic [19:0] weighted [16];

  always_ff @(posedge stage_clk[6]) begin
    for (int b = 0; b < 16; b++) begin
      weighted[b] <= q[b] * weight[b / 2];
    end
    tag6 <= tag5;
  end

  // Shift, log term and clamp
  logic [19:0] shifted [16];
  logic [20:0] metric_sum [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      shifted[b] = weighted[b] >> par_metric_shift;
      metric_sum[b] = 21'(shifted[b]) + 21'(logvar[b / 2]);
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    for (int b = 0; b < 16; b++) begin
      out_metric[b] <= (metric_sum[b] > 21'd4095) ? 12'd4095 : metric_sum[b][11:0];
    end
    out_tag <= tag6;
  end

endmodule
