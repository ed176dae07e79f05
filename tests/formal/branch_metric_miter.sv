// Branch metric equivalence miter

module branch_metric_miter
  import branch_metric_products::*;
#(
  parameter int BRANCH = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_sample,
  input  logic        in_first,
  input  logic [1:0]  in_tag,
  input  logic [7:0]  par_g0,
  input  logic [7:0]  par_g1,
  input  logic [2:0]  par_metric_shift,
  input  logic [79:0] par_p1,
  input  logic [79:0] par_p2,
  input  logic [79:0] par_bias,
  input  logic [79:0] par_weight,
  input  logic [79:0] par_logvar
);

  localparam int CONTEXT = BRANCH / 2;
  localparam int FIRST_NOISE = CONTEXT % 4;
  localparam int SECOND_NOISE = 2 * (CONTEXT % 2) + BRANCH % 2;

  logic              released_valid;
  logic [1:0]        released_tag;
  logic [15:0][11:0] released_metric;
  logic              current_valid;
  logic [1:0]        current_tag;
  logic [15:0][11:0] current_metric;

  ddnp_lane_branch_metric_r13 u_released (
    .clk, .rst, .scan_en, .in_valid, .in_sample, .in_first, .in_tag,
    .par_g0, .par_g1, .par_metric_shift, .par_p1, .par_p2, .par_bias, .par_weight, .par_logvar,
    .out_valid(released_valid), .out_tag(released_tag), .out_metric(released_metric)
  );

  ddnp_lane_branch_metric u_current (
    .clk, .rst, .scan_en, .in_valid, .in_sample, .in_first, .in_tag,
    .par_g0, .par_g1, .par_metric_shift, .par_p1, .par_p2, .par_bias, .par_weight, .par_logvar,
    .out_valid(current_valid), .out_tag(current_tag), .out_metric(current_metric)
  );

  // First cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Control and stage 1
  logic control_equal;

  always_comb begin
    control_equal = u_released.valid == u_current.valid;
    control_equal &= u_released.tag1 == u_current.tag1;
    control_equal &= u_released.tag2 == u_current.tag2;
    control_equal &= u_released.tag3 == u_current.tag3;
    control_equal &= u_released.tag4 == u_current.tag4;
    control_equal &= u_released.tag5 == u_current.tag5;
    control_equal &= u_released.tag6 == u_current.tag6;
    control_equal &= u_released.out_tag == u_current.out_tag;
    for (int i = 0; i < 4; i++) begin
      control_equal &= u_released.noise_cur[i] == u_current.noise_cur[i];
      control_equal &= u_released.noise_prev[i] == u_current.noise_prev[i];
      control_equal &= u_released.noise_prev2[i] == u_current.noise_prev2[i];
    end
  end

  // Stage 2: the prediction against the sum of release 1.3's product halves
  logic stage2_equal;

  assign stage2_equal = u_released.noise_bias[CONTEXT] == u_current.noise_bias[CONTEXT]
                        && u_current.pred[BRANCH] == 13'(u_released.pred_sum[BRANCH] >>> 8);

  // Stage 3: the error of release 1.3, taken from its stage 3 registers
  logic signed [13:0] released_error;
  logic               released_error_large;
  logic [5:0]         released_error_magnitude;
  logic               stage3_equal;

  assign released_error = u_released.error[BRANCH];
  assign released_error_large = (released_error > 14'sd63) || (released_error < -14'sd63);
  assign released_error_magnitude = released_error[13] ? 6'(-released_error) : released_error[5:0];

  // The magnitude matters only for a small error, because a large one sets q to 1023
  assign stage3_equal = u_current.error_large_early[BRANCH] == released_error_large
                        && (released_error_large || u_current.magnitude_early[BRANCH] == released_error_magnitude);

  // Stage 4: the magnitude against the low seven bits. A small error of -64 cannot be loaded,
  // but squares to 4096 and gives q = 0 as a magnitude of 0 does, so the six-bit magnitude wraps.
  logic signed [6:0] released_small;
  logic [5:0]        released_small_magnitude;
  logic              stage4_equal;

  assign released_small = u_released.error_small[BRANCH];
  assign released_small_magnitude = released_small[6] ? 6'(-released_small) : released_small[5:0];
  assign stage4_equal = u_current.error_large[BRANCH] == u_released.error_large[BRANCH]
                        && (u_current.error_large[BRANCH] || u_current.error_magnitude[BRANCH] == released_small_magnitude);

  // Stages 5 to 7
  logic stage5_equal;
  logic stage6_equal;
  logic stage7_equal;

  assign stage5_equal = u_current.q[BRANCH] == u_released.q[BRANCH];
  assign stage6_equal = u_current.weighted[BRANCH] == u_released.weighted[BRANCH];
  assign stage7_equal = u_current.out_metric[BRANCH] == u_released.out_metric[BRANCH];

  // Products of this branch, written as each unit writes them
  // Each copy must merge with the unit's own multiplier. The cut script stops if one does not, and then
  // replaces the merged multipliers by free values that the product lemma relates.
  logic signed [19:0] current_first;
  logic signed [19:0] current_second;
  logic [19:0]        current_weighted;
  logic signed [15:0] released_first_high;
  logic signed [15:0] released_first_low;
  logic signed [15:0] released_second_high;
  logic signed [15:0] released_second_low;
  logic [14:0]        released_weighted_high;
  logic [14:0]        released_weighted_low;

  assign current_first = prediction_whole(u_current.p1[CONTEXT], u_current.noise_prev[FIRST_NOISE]);
  assign current_second = prediction_whole(u_current.p2[CONTEXT], u_current.noise_prev2[SECOND_NOISE]);
  assign current_weighted = weight_whole(u_current.q[BRANCH], u_current.weight[CONTEXT]);
  assign released_first_high = prediction_high(u_released.p1[CONTEXT], u_released.noise_prev[FIRST_NOISE]);
  assign released_first_low = prediction_low(u_released.p1[CONTEXT], u_released.noise_prev[FIRST_NOISE]);
  assign released_second_high = prediction_high(u_released.p2[CONTEXT], u_released.noise_prev2[SECOND_NOISE]);
  assign released_second_low = prediction_low(u_released.p2[CONTEXT], u_released.noise_prev2[SECOND_NOISE]);
  assign released_weighted_high = weight_high(u_released.q[BRANCH], u_released.weight[CONTEXT]);
  assign released_weighted_low = weight_low(u_released.q[BRANCH], u_released.weight[CONTEXT]);

  // Relate the cut products wherever their operands agree
  logic first_operands_equal;
  logic second_operands_equal;
  logic weight_operands_equal;

  assign first_operands_equal = u_current.p1[CONTEXT] == u_released.p1[CONTEXT]
                                && u_current.noise_prev[FIRST_NOISE] == u_released.noise_prev[FIRST_NOISE];
  assign second_operands_equal = u_current.p2[CONTEXT] == u_released.p2[CONTEXT]
                                 && u_current.noise_prev2[SECOND_NOISE] == u_released.noise_prev2[SECOND_NOISE];
  assign weight_operands_equal = u_current.q[BRANCH] == u_released.q[BRANCH]
                                 && u_current.weight[CONTEXT] == u_released.weight[CONTEXT];

  always_comb begin
    if (first_operands_equal) assume (prediction_halves_match(current_first, released_first_high, released_first_low));
    if (second_operands_equal) assume (prediction_halves_match(current_second, released_second_high, released_second_low));
    if (weight_operands_equal) assume (weight_halves_match(current_weighted, released_weighted_high, released_weighted_low));
  end

  // Start both units from power-up content that corresponds, with a reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (control_equal);
      assume (stage2_equal);
      assume (stage3_equal);
      assume (stage4_equal);
      assume (stage5_equal);
      assume (stage6_equal);
      assume (stage7_equal);
    end
  end

  // Relate the stage registers in every cycle
  always_comb begin
    assert (control_equal);
    assert (stage2_equal);
    assert (stage3_equal);
    assert (stage4_equal);
    assert (stage5_equal);
    assert (stage6_equal);
    assert (stage7_equal);
  end

  // Compare the ports in every cycle
  always_comb begin
    assert (released_valid == current_valid);
    assert (released_tag == current_tag);
    assert (released_metric[BRANCH] == current_metric[BRANCH]);
  end

  // Reach a nonzero prediction and weighted metric
  // These show that the product assumptions leave the cut values free enough to carry data.
  always_comb begin
    cover (started && u_current.valid[2] && u_current.pred[BRANCH] != '0);
    cover (current_valid && u_current.weighted[BRANCH] != '0 && current_metric[BRANCH] != 12'd4095);
  end

endmodule
