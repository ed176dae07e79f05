// Retrainer LMS update and bypass

module ddnp_retrainer_update (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start,
  input  logic              advance,
  input  logic [4:0]        k_p,
  input  logic [4:0]        k_b,
  input  logic [4:0]        k_v,
  input  logic [31:0]       dither,
  output logic              dither_step,

  input  logic              in_valid,
  input  logic [2:0]        in_context,
  input  logic signed [9:0] in_error,
  input  logic signed [9:0] in_noise1,
  input  logic signed [9:0] in_noise2,
  input  logic [45:0]       in_snapshot,

  output logic [45:0]       newer_data,
  output logic [2:0]        newer_context,
  output logic              newer_valid,
  output logic [45:0]       older_data,
  output logic [2:0]        older_context,
  output logic              older_valid,
  output logic [2:0]        final_context,
  output logic              final_valid
);

  logic gated_clk;

  ddnp_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | start),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign dither_step = advance && in_valid;

  // Stage 4: update partial products, bias delta
  logic [11:0]        bias_mask;
  logic [11:0]        var_mask;
  logic signed [15:0] e1_low;
  logic signed [14:0] e1_high;
  logic signed [15:0] e2_low;
  logic signed [14:0] e2_high;
  logic signed [15:0] ee_low;
  logic signed [14:0] ee_high;
  logic signed [13:0] bias_sum;
  logic signed [13:0] bias_shifted;
  logic signed [10:0] bias_delta;
  logic signed [17:0] var_offset;

  assign bias_mask = ~(12'hFFF << k_b);
  assign var_mask = ~(12'hFFF << k_v);

  assign e1_low = 16'(in_error) * $signed({11'd0, in_noise1[4:0]});
  assign e1_high = 15'(in_error) * 15'($signed(in_noise1[9:5]));
  assign e2_low = 16'(in_error) * $signed({11'd0, in_noise2[4:0]});
  assign e2_high = 15'(in_error) * 15'($signed(in_noise2[9:5]));
  assign ee_low = 16'(in_error) * $signed({11'd0, in_error[4:0]});
  assign ee_high = 15'(in_error) * 15'($signed(in_error[9:5]));

  assign bias_sum = 14'(in_error) + $signed({2'b00, dither[11:0] & bias_mask});
  assign bias_shifted = bias_sum >>> k_b;

  always_comb begin
    if (bias_shifted > 14'sd1023) begin
      bias_delta = 11'sd1023;
    end else if (bias_shifted < -14'sd1024) begin
      bias_delta = -11'sd1024;
    end else begin
      bias_delta = bias_shifted[10:0];
    end
  end

  assign var_offset = $signed({6'd0, dither[31:20] & var_mask}) - $signed({2'b00, in_snapshot[45:30]});

  logic               s5_valid;
  logic [2:0]         s5_context;
  logic [45:0]        s5_snapshot;
  logic [31:0]        s5_dither;
  logic signed [15:0] s5_e1_low;
  logic signed [14:0] s5_e1_high;
  logic signed [15:0] s5_e2_low;
  logic signed [14:0] s5_e2_high;
  logic signed [15:0] s5_ee_low;
  logic signed [14:0] s5_ee_high;
  logic signed [10:0] s5_bias_delta;
  logic signed [17:0] s5_var_offset;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_context <= in_context;
    s5_snapshot <= in_snapshot;
    s5_dither <= dither;
    s5_e1_low <= e1_low;
    s5_e1_high <= e1_high;
    s5_e2_low <= e2_low;
    s5_e2_high <= e2_high;
    s5_ee_low <= ee_low;
    s5_ee_high <= ee_high;
    s5_bias_delta <= bias_delta;
    s5_var_offset <= var_offset;
  end

  // Stage 5: tap and variance deltas
  logic [19:0]        tap_mask;
  logic signed [20:0] e1;
  logic signed [20:0] e2;
  logic signed [19:0] ee;
  logic [15:0]        ee_clamped;
  logic signed [21:0] p1_sum;
  logic signed [21:0] p2_sum;
  logic signed [21:0] p1_shifted;
  logic signed [21:0] p2_shifted;
  logic signed [18:0] var_sum;
  logic signed [18:0] var_shifted;
  logic signed [10:0] p1_delta;
  logic signed [10:0] p2_delta;
  logic signed [16:0] var_delta;

  assign tap_mask = ~(20'hFFFFF << k_p);

  assign e1 = 21'(s5_e1_low) + (21'(s5_e1_high) <<< 5);
  assign e2 = 21'(s5_e2_low) + (21'(s5_e2_high) <<< 5);
  assign ee = 20'(s5_ee_low) + (20'(s5_ee_high) <<< 5);
  assign ee_clamped = (ee > 20'sd65535) ? 16'hFFFF : ee[15:0];

  assign p1_sum = 22'(e1) + $signed({2'b00, s5_dither[19:0] & tap_mask});
  assign p2_sum = 22'(e2) + $signed({2'b00, s5_dither[31:12] & tap_mask});
  assign p1_shifted = p1_sum >>> k_p;
  assign p2_shifted = p2_sum >>> k_p;

  assign var_sum = $signed({3'b000, ee_clamped}) + 19'(s5_var_offset);
  assign var_shifted = var_sum >>> k_v;

  // Clamp the deltas, because the final saturation gives the same result as the full width
  always_comb begin
    if (p1_shifted > 22'sd1023) begin
      p1_delta = 11'sd1023;
    end else if (p1_shifted < -22'sd1024) begin
      p1_delta = -11'sd1024;
    end else begin
      p1_delta = p1_shifted[10:0];
    end
    if (p2_shifted > 22'sd1023) begin
      p2_delta = 11'sd1023;
    end else if (p2_shifted < -22'sd1024) begin
      p2_delta = -11'sd1024;
    end else begin
      p2_delta = p2_shifted[10:0];
    end
    if (var_shifted > 19'sd65535) begin
      var_delta = 17'sd65535;
    end else if (var_shifted < -19'sd65536) begin
      var_delta = -17'sd65536;
    end else begin
      var_delta = var_shifted[16:0];
    end
  end

  // Newest value without the sample in the final add
  logic [45:0] history_data [1:4];
  logic [2:0]  history_context [1:4];
  logic        history_valid [1:4];
  logic [45:0] older_newest;

  always_comb begin
    older_newest = s5_snapshot;
    for (int i = 4; i >= 1; i--) begin
      if (history_valid[i] && history_context[i] == s5_context) begin
        older_newest = history_data[i];
      end
    end
  end

  logic               s6_valid;
  logic [2:0]         s6_context;
  logic [45:0]        s6_older_newest;
  logic               s6_take_last;
  logic signed [10:0] s6_p1_delta;
  logic signed [10:0] s6_p2_delta;
  logic signed [10:0] s6_bias_delta;
  logic signed [16:0] s6_var_delta;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s6_context <= s5_context;
    s6_older_newest <= older_newest;
    s6_take_last <= s6_valid && (s6_context == s5_context);
    s6_p1_delta <= p1_delta;
    s6_p2_delta <= p2_delta;
    s6_bias_delta <= s5_bias_delta;
    s6_var_delta <= var_delta;
  end

  // Stage 6: final add onto the newest value
  logic [45:0]        newest;
  logic signed [11:0] p1_next;
  logic signed [11:0] p2_next;
  logic signed [11:0] bias_next;
  logic signed [17:0] var_next;
  logic [45:0]        result;

  assign newest = s6_take_last ? history_data[1] : s6_older_newest;

  assign p1_next = 12'($signed(newest[9:0])) + 12'(s6_p1_delta);
  assign p2_next = 12'($signed(newest[19:10])) + 12'(s6_p2_delta);
  assign bias_next = 12'($signed(newest[29:20])) + 12'(s6_bias_delta);
  assign var_next = $signed({2'b00, newest[45:30]}) + 18'(s6_var_delta);

  always_comb begin
    if (p1_next > 12'sd511) begin
      result[9:0] = 10'h1FF;
    end else if (p1_next < -12'sd512) begin
      result[9:0] = 10'h200;
    end else begin
      result[9:0] = p1_next[9:0];
    end
    if (p2_next > 12'sd511) begin
      result[19:10] = 10'h1FF;
    end else if (p2_next < -12'sd512) begin
      result[19:10] = 10'h200;
    end else begin
      result[19:10] = p2_next[9:0];
    end
    if (bias_next > 12'sd511) begin
      result[29:20] = 10'h1FF;
    end else if (bias_next < -12'sd512) begin
      result[29:20] = 10'h200;
    end else begin
      result[29:20] = bias_next[9:0];
    end
    if (var_next > 18'sd65535) begin
      result[45:30] = 16'hFFFF;
    end else if (var_next < 18'sd1) begin
      result[45:30] = 16'd1;
    end else begin
      result[45:30] = var_next[15:0];
    end
  end

  // Shift results into the bypass history
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      for (int i = 1; i <= 4; i++) begin
        history_valid[i] <= 1'b0;
      end
    end else begin
      history_valid[1] <= s6_valid;
      for (int i = 2; i <= 4; i++) begin
        history_valid[i] <= history_valid[i - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    history_data[1] <= result;
    history_context[1] <= s6_context;
    for (int i = 2; i <= 4; i++) begin
      history_data[i] <= history_data[i - 1];
      history_context[i] <= history_context[i - 1];
    end
  end

  assign newer_data = history_data[1];
  assign newer_context = history_context[1];
  assign newer_valid = history_valid[1];
  assign older_data = history_data[2];
  assign older_context = history_context[2];
  assign older_valid = history_valid[2];
  assign final_context = s6_context;
  assign final_valid = s6_valid;

endmodule
