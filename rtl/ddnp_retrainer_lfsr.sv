// Dither LFSR

module ddnp_retrainer_lfsr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  output logic [31:0] state
);

  localparam logic [31:0] SEED = 32'h9E37_79B9;
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic gated_clk;

  ddnp_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | step),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Step the Galois register once a sample
  always_ff @(posedge gated_clk) begin
    if (rst || load) begin
      state <= SEED;
    end else if (step) begin
      state <= (state >> 1) ^ (state[0] ? TAPS : 32'h0);
    end
  end

endmodule
