// Sample SRAM with one watched word

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The proof script drives these from the harness, the same in both copies
  logic [10:0] watch;
  logic [38:0] other;

  logic [38:0] word;

  // Write the watched word
  always_ff @(posedge clk) begin
    if (ce_in & we_in & (addr_in == watch)) begin
      word <= wd_in;
    end
  end

  // Read it, or a free word at every other address, and hold the output between reads
  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= (addr_in == watch) ? word : other;
    end
  end

endmodule
