// Lane add-compare-select

module ddnp_lane_acs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              clear,
  input  logic              in_valid,
  input  logic [1:0]        in_tag,
  input  logic [15:0][11:0] in_metric,
  input  logic [2:0]        par_rel_shift,

  output logic              out_valid,
  output logic [1:0]        out_tag,
  output logic [7:0][15:0]  path_metric,
  output logic [7:0]        decision,
  output logic [7:0][4:0]   delta
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Clock gates
  logic metric_clk;
  logic decision_clk;

  ddnp_clock_gate u_gate_metric (.clk(clk), .enable(in_valid | clear), .rst(rst), .scan_en(scan_en), .gated_clk(metric_clk));
  ddnp_clock_gate u_gate_decision (.clk(clk), .enable(in_valid), .rst(rst), .scan_en(scan_en), .gated_clk(decision_clk));

  // Add, compare and select for each next state
  logic [15:0] candidate [8][2];
  logic [15:0] difference [8];
  logic [7:0]  select;
  logic [15:0] survivor [8];
  logic [15:0] low_mask;
  logic [15:0] ones [8];
  logic [15:0] scaled [8];
  logic [7:0]  round_up;
  logic [4:0]  reliability [8];

  assign low_mask = ~(16'hffff << par_rel_shift);

  // Take |d| as the ones complement and add the missing one after the shift, where the bits
  // shifted out are all ones, to keep a full negation off the metric path
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 2; j++) begin
        candidate[s][j] = path_metric[2*(s % 4) + j] + 16'(in_metric[2*s + j]);
      end
      difference[s] = candidate[s][1] - candidate[s][0];
      select[s] = difference[s][15];
      survivor[s] = select[s] ? candidate[s][1] : candidate[s][0];
      ones[s] = difference[s] ^ {16{difference[s][15]}};
      scaled[s] = ones[s] >> par_rel_shift;
      round_up[s] = difference[s][15] && ((ones[s] & low_mask) == low_mask);
      reliability[s] = (scaled[s] > 16'd30) ? 5'd31 : scaled[s][4:0] + 5'(round_up[s]);
    end
  end

  // Start every run from zero metrics
  always_ff @(posedge metric_clk) begin
    for (int s = 0; s < 8; s++) begin
      path_metric[s] <= clear ? 16'd0 : survivor[s];
    end
  end

  // Decisions and reliabilities for the survivors
  always_ff @(posedge decision_clk) begin
    decision <= select;
    for (int s = 0; s < 8; s++) begin
      delta[s] <= reliability[s];
    end
    out_tag <= in_tag;
  end

endmodule
