// 2048x39 SRAM wrapper

module ddnp_sram_2048x39 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [10:0] addr_q;
  logic [38:0] wdata_q;
  logic        input_clk;

  // Drive the macro pins from flops placed beside them
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  ddnp_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ce),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
