// Buffer-manager bus driver and checker

module ddnp_tb_bus (
  input  logic         fab_clk,
  input  logic         reset_request,
  output logic         fab_rst_n,
  output logic [287:0] bm_in,
  input  logic [287:0] bm_out,
  output int           errors,
  output int           checked
);

  logic [287:0] stage1;
  logic [287:0] stage2;
  logic         sync0;
  logic         sync1;
  int           edges;

  initial begin
    fab_rst_n = 1'b0;
    bm_in = '0;
    stage1 = '0;
    stage2 = '0;
    sync0 = 1'b0;
    sync1 = 1'b0;
    edges = 0;
    errors = 0;
    checked = 0;
  end

  // Work between edges, so every value here belongs to exactly one edge
  always @(negedge fab_clk) begin

    // Compare the output of the last edge
    if (edges >= 3) begin
      if ($isunknown(bm_out)) begin
        errors++;
        if (errors <= 10) $display("ERROR fab edge %0d: bm_out is unknown", edges);
      end else if (bm_out !== stage2) begin
        errors++;
        if (errors <= 10) $display("ERROR fab edge %0d: bm_out %h, expected %h", edges, bm_out, stage2);
      end
      checked++;
    end

    // Drive the next edge
    fab_rst_n = !reset_request;
    for (int i = 0; i < 9; i++) bm_in[32 * i +: 32] = $urandom();

    // Follow the synchronizer and both stages through that edge
    if (!sync1) begin
      stage2 = '0;
      stage1 = '0;
    end else begin
      stage2 = stage1;
      stage1 = bm_in;
    end
    sync1 = sync0;
    sync0 = fab_rst_n;
    edges++;
  end

endmodule
