// Retrainer noise and prediction error

module ddnp_retrainer_error (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               start,
  input  logic               advance,
  input  logic               take,
  input  logic [7:0]         sample,
  input  logic               decision,
  input  logic [7:0]         g0,
  input  logic [7:0]         g1,

  output logic [2:0]         read_context,
  input  logic [45:0]        read_data,

  input  logic [45:0]        newer_data,
  input  logic [2:0]         newer_context,
  input  logic               newer_valid,
  input  logic [45:0]        older_data,
  input  logic [2:0]         older_context,
  input  logic               older_valid,
  input  logic [2:0]         final_context,
  input  logic               final_valid,

  output logic               out_valid,
  output logic [2:0]         out_context,
  output logic signed [9:0]  out_error,
  output logic signed [9:0]  out_noise1,
  output logic signed [9:0]  out_noise2,
  output logic [45:0]        out_snapshot
);

  logic gated_clk;

  ddnp_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | start),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Decision and noise history
  logic               last_decision;
  logic               older_decision;
  logic signed [9:0]  last_noise;
  logic signed [9:0]  older_noise;

  logic signed [9:0]  term0;
  logic signed [9:0]  term1;
  logic signed [9:0]  noise;
  logic [2:0]         context_now;

  // Form the noise sample and context
  assign term0 = decision ? -{{2{g0[7]}}, g0} : {{2{g0[7]}}, g0};
  assign term1 = last_decision ? -{{2{g1[7]}}, g1} : {{2{g1[7]}}, g1};
  assign noise = {{2{sample[7]}}, sample} + term0 + term1;
  assign context_now = {decision, last_decision, older_decision};

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      last_decision <= 1'b0;
      older_decision <= 1'b0;
      last_noise <= 10'sd0;
      older_noise <= 10'sd0;
    end else if (take) begin
      last_decision <= decision;
      older_decision <= last_decision;
      last_noise <= noise;
      older_noise <= last_noise;
    end
  end

  // Stage A: read address
  logic              a_valid;
  logic [2:0]        a_context;
  logic signed [9:0] a_noise;
  logic signed [9:0] a_noise1;
  logic signed [9:0] a_noise2;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_context <= context_now;
    a_noise <= noise;
    a_noise1 <= last_noise;
    a_noise2 <= older_noise;
  end

  assign read_context = a_context;

  // Stage B: merge the memory word with results not yet written
  logic              b_valid;
  logic [2:0]        b_context;
  logic signed [9:0] b_noise;
  logic signed [9:0] b_noise1;
  logic signed [9:0] b_noise2;
  logic [45:0]       partial_snapshot;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_context <= a_context;
    b_noise <= a_noise;
    b_noise1 <= a_noise1;
    b_noise2 <= a_noise2;
  end

  always_comb begin
    if (newer_valid && newer_context == b_context) begin
      partial_snapshot = newer_data;
    end else if (older_valid && older_context == b_context) begin
      partial_snapshot = older_data;
    end else begin
      partial_snapshot = read_data;
    end
  end

  // Stage 1: final snapshot and prediction partial products
  logic              s1_valid;
  logic [2:0]        s1_context;
  logic signed [9:0] s1_noise;
  logic signed [9:0] s1_noise1;
  logic signed [9:0] s1_noise2;
  logic [45:0]       s1_partial;
  logic              s1_take_final;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= b_valid;
    end
  end

  // Flag the sample in the final add now, six samples older, whose result lands next cycle
  always_ff @(posedge gated_clk) begin
    s1_context <= b_context;
    s1_noise <= b_noise;
    s1_noise1 <= b_noise1;
    s1_noise2 <= b_noise2;
    s1_partial <= partial_snapshot;
    s1_take_final <= final_valid && (final_context == b_context);
  end

  logic [45:0]        snapshot;
  logic signed [9:0]  snap_p1;
  logic signed [9:0]  snap_p2;
  logic signed [9:0]  snap_bias;
  logic signed [15:0] p1_low;
  logic signed [14:0] p1_high;
  logic signed [15:0] p2_low;
  logic signed [14:0] p2_high;
  logic signed [10:0] noise_less_bias;

  assign snapshot = s1_take_final ? newer_data : s1_partial;
  assign snap_p1 = snapshot[9:0];
  assign snap_p2 = snapshot[19:10];
  assign snap_bias = snapshot[29:20];

  // Split each product on the early operand
  assign p1_low = 16'(snap_p1) * $signed({11'd0, s1_noise1[4:0]});
  assign p1_high = 15'(snap_p1) * 15'($signed(s1_noise1[9:5]));
  assign p2_low = 16'(snap_p2) * $signed({11'd0, s1_noise2[4:0]});
  assign p2_high = 15'(snap_p2) * 15'($signed(s1_noise2[9:5]));
  assign noise_less_bias = 11'(s1_noise) - 11'(snap_bias);

  // Stage 2: prediction sum
  logic               s2_valid;
  logic [2:0]         s2_context;
  logic signed [9:0]  s2_noise1;
  logic signed [9:0]  s2_noise2;
  logic [45:0]        s2_snapshot;
  logic signed [15:0] s2_p1_low;
  logic signed [14:0] s2_p1_high;
  logic signed [15:0] s2_p2_low;
  logic signed [14:0] s2_p2_high;
  logic signed [10:0] s2_noise_less_bias;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_context <= s1_context;
    s2_noise1 <= s1_noise1;
    s2_noise2 <= s1_noise2;
    s2_snapshot <= snapshot;
    s2_p1_low <= p1_low;
    s2_p1_high <= p1_high;
    s2_p2_low <= p2_low;
    s2_p2_high <= p2_high;
    s2_noise_less_bias <= noise_less_bias;
  end

  logic signed [20:0] prediction_sum;

  assign prediction_sum = 21'(s2_p1_low) + (21'(s2_p1_high) <<< 5)
                        + 21'(s2_p2_low) + (21'(s2_p2_high) <<< 5);

  // Stage 3: error
  logic               s3_valid;
  logic [2:0]         s3_context;
  logic signed [9:0]  s3_noise1;
  logic signed [9:0]  s3_noise2;
  logic [45:0]        s3_snapshot;
  logic signed [12:0] s3_prediction;
  logic signed [10:0] s3_noise_less_bias;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_context <= s2_context;
    s3_noise1 <= s2_noise1;
    s3_noise2 <= s2_noise2;
    s3_snapshot <= s2_snapshot;
    s3_prediction <= 13'(prediction_sum >>> 8);
    s3_noise_less_bias <= s2_noise_less_bias;
  end

  logic signed [13:0] error_wide;
  logic signed [9:0]  error;

  assign error_wide = 14'(s3_noise_less_bias) - 14'(s3_prediction);

  // Saturate to ten bits
  always_comb begin
    if (error_wide > 14'sd511) begin
      error = 10'sd511;
    end else if (error_wide < -14'sd512) begin
      error = -10'sd512;
    end else begin
      error = error_wide[9:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_context <= s3_context;
    out_error <= error;
    out_noise1 <= s3_noise1;
    out_noise2 <= s3_noise2;
    out_snapshot <= s3_snapshot;
  end

endmodule
