// SEC-DED decoder

module ddnp_secded_decode (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        data_error;
  logic        check_error;

  // Recompute the checks and compare with the stored ones
  always_comb begin
    syndrome = code[38:32];
    for (int j = 0; j < 32; j++) begin
      syndrome = syndrome ^ ({7{code[j]}} & COLUMNS[7*j +: 7]);
    end
  end

  // Locate a data bit whose column equals the syndrome
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      flip[j] = (syndrome == COLUMNS[7*j +: 7]);
    end
  end

  assign data_error = |flip;

  // Flag a syndrome of weight 1 as an error in the check bits alone
  assign check_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign data = code[31:0] ^ flip;
  assign single_error = data_error | check_error;
  assign double_error = (syndrome != 7'd0) & ~data_error & ~check_error;

endmodule
