// ICG cell model for the unit proofs

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // Hold the enable through the high phase
  always_latch begin
    if (~CLK) open_q = SE | ENA;
  end

  assign GCLK = open_q & CLK;

endmodule
