// SEC-DED encoder

module ddnp_secded_encode (
  input  logic [31:0] data,
  input  logic [6:0]  mask,
  output logic [38:0] code
);

  // Column j of the check matrix is the j-th 7-bit value of weight 3
  localparam logic [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [6:0] check;

  // Fold every data bit into the checks its column names, on top of the mask
  always_comb begin
    check = mask;
    for (int j = 0; j < 32; j++) begin
      check = check ^ ({7{data[j]}} & COLUMNS[7*j +: 7]);
    end
  end

  assign code = {check, data};

endmodule
