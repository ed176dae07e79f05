// Clock gate wrapper

module ddnp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  // Keep the gate open in reset so that a synchronous reset reaches every flop
  assign open = enable | rst;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
