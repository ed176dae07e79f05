// Reset synchronizer

module ddnp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_async};
  end

  assign rst = ~stages[1];

endmodule
