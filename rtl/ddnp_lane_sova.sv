// Lane soft-output survivors

module ddnp_lane_sova (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_tag,
  input  logic [7:0][15:0] path_metric,
  input  logic [7:0]       decision,
  input  logic [7:0][4:0]  delta,

  input  logic             flush_step,
  input  logic             flush_emit,

  output logic             out_valid,
  output logic             out_emit,
  output logic             out_last,
  output logic [5:0]       out_value
);

  localparam int EMIT = 0;
  localparam int LAST = 1;

  // Compare path metrics modulo 2^16
  function automatic logic lower(input logic [15:0] a, input logic [15:0] b);
    return (a - b) > 16'h7fff;
  endfunction

  // Control
  logic       level1_valid;
  logic       level2_valid;
  logic       flush_read;
  logic       flush_read_emit;
  logic [2:0] track;
  logic [2:0] best;
  logic [1:0] level2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      flush_read <= 1'b0;
      flush_read_emit <= 1'b0;
      out_valid <= 1'b0;
      out_emit <= 1'b0;
      out_last <= 1'b0;
      track <= 3'd0;
    end else begin
      level1_valid <= in_valid;
      level2_valid <= level1_valid;
      flush_read <= flush_step;
      flush_read_emit <= flush_step & flush_emit;
      out_valid <= level2_valid | flush_read;
      out_emit <= level2_valid ? level2_tag[EMIT] : flush_read_emit;
      out_last <= level2_valid & level2_tag[LAST];
      if (level2_valid && level2_tag[LAST]) begin
        track <= best;
      end else if (flush_step) begin
        track <= track >> 1;
      end
    end
  end

  // Clock gates
  logic survivor_clk;
  logic level1_clk;
  logic level2_clk;
  logic output_clk;

  ddnp_clock_gate u_gate_survivor (.clk(clk), .enable(in_valid | flush_step), .rst(rst), .scan_en(scan_en), .gated_clk(survivor_clk));
  ddnp_clock_gate u_gate_level1 (.clk(clk), .enable(in_valid), .rst(rst), .scan_en(scan_en), .gated_clk(level1_clk));
  ddnp_clock_gate u_gate_level2 (.clk(clk), .enable(level1_valid), .rst(rst), .scan_en(scan_en), .gated_clk(level2_clk));
  ddnp_clock_gate u_gate_output (.clk(clk), .enable(level2_valid | flush_read), .rst(rst), .scan_en(scan_en), .gated_clk(output_clk));

  // Register exchange
  logic [31:0] hard [8];
  logic [4:0]  rel [8][32];
  logic [31:3] hard_held [8];
  logic [4:0]  rel_held [8][3:31];
  logic [7:0]  choice;
  logic [4:0]  limit [8];
  logic [31:3] hard_next [8];
  logic [4:0]  rel_next [8][3:31];

  // Wire positions 0 to 2 as constants because they always hold the bits of the state itself
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      hard[s][0] = s[2];
      hard[s][1] = s[1];
      hard[s][2] = s[0];
      hard[s][31:3] = hard_held[s];
      for (int i = 0; i < 3; i++) begin
        rel[s][i] = 5'd31;
      end
      for (int i = 3; i < 32; i++) begin
        rel[s][i] = rel_held[s][i];
      end
    end
  end

  // Walk the best path during a flush by steering every state to the tracked one
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      choice[s] = flush_step ? track[0] : decision[s];
      limit[s] = flush_step ? 5'd31 : delta[s];
    end
  end

  logic [2:0] survivor [8];
  logic [2:0] pair [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pair[s] = 3'(2 * (s % 4));
      survivor[s] = pair[s] | {2'b00, choice[s]};
      for (int i = 3; i < 32; i++) begin
        hard_next[s][i] = hard[survivor[s]][i-1];
        if (hard[pair[s]][i-1] != hard[pair[s] | 3'd1][i-1] && limit[s] < rel[survivor[s]][i-1]) begin
          rel_next[s][i] = limit[s];
        end else begin
          rel_next[s][i] = rel[survivor[s]][i-1];
        end
      end
    end
  end

  // Leave the survivors uncleared at start. A position is read only after the run has written it,
  // because the first own bit lies at least 31 samples after the first sample.
  always_ff @(posedge survivor_clk) begin
    hard_held <= hard_next;
    rel_held <= rel_next;
  end

  // Best state, first level
  logic [15:0] level1_metric [4];
  logic [3:0]  level1_index;
  logic [1:0]  level1_tag;
  logic [3:0]  pair_lower;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_lower[p] = lower(path_metric[2*p + 1], path_metric[2*p]);
    end
  end

  always_ff @(posedge level1_clk) begin
    for (int p = 0; p < 4; p++) begin
      level1_index[p] <= pair_lower[p];
      level1_metric[p] <= pair_lower[p] ? path_metric[2*p + 1] : path_metric[2*p];
    end
    level1_tag <= in_tag;
  end

  // Best state, second level, with the oldest position of every state
  logic [1:0]  quad_lower;
  logic [15:0] level2_metric [2];
  logic [1:0]  level2_index [2];
  logic [7:0]  oldest_hard;
  logic [4:0]  oldest_rel [8];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      quad_lower[p] = lower(level1_metric[2*p + 1], level1_metric[2*p]);
    end
  end

  always_ff @(posedge level2_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (quad_lower[p]) begin
        level2_metric[p] <= level1_metric[2*p + 1];
        level2_index[p] <= {1'b1, level1_index[2*p + 1]};
      end else begin
        level2_metric[p] <= level1_metric[2*p];
        level2_index[p] <= {1'b0, level1_index[2*p]};
      end
    end
    for (int s = 0; s < 8; s++) begin
      oldest_hard[s] <= hard[s][31];
      oldest_rel[s] <= rel[s][31];
    end
    level2_tag <= level1_tag;
  end

  // Best state, last level, and the LLR
  logic        final_lower;
  logic        decided_hard;
  logic [4:0]  decided_rel;
  logic        flush_hard;
  logic [4:0]  flush_rel;
  logic        value_hard;
  logic [4:0]  value_rel;

  assign final_lower = lower(level2_metric[1], level2_metric[0]);
  assign best = final_lower ? {1'b1, level2_index[1]} : {1'b0, level2_index[0]};
  assign decided_hard = oldest_hard[best];
  assign decided_rel = oldest_rel[best];
  assign flush_hard = hard[track][31];
  assign flush_rel = rel[track][31];
  assign value_hard = flush_read ? flush_hard : decided_hard;
  assign value_rel = flush_read ? flush_rel : decided_rel;

  always_ff @(posedge output_clk) begin
    out_value <= value_hard ? {1'b0, value_rel} : 6'd0 - {1'b0, value_rel};
  end

endmodule
