// Simulation model of fakeram7_2048x39

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] storage [2048];

  // Write the whole word, replacing the old contents
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  // Read registered, holding the last word between reads
  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
