// Buffer-manager pass-through

module ddnp_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [287:0] bm_in,
  output logic [287:0] bm_out
);

  logic [287:0] stage1;
  logic [287:0] stage2;

  // Keep the two banks apart, because stage 1 is placed at the west edge and stage 2 at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
    end else begin
      stage1 <= bm_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign bm_out = stage2;

endmodule
