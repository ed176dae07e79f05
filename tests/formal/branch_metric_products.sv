// Branch metric product shapes

package branch_metric_products;

  // Release 2.0 products
  function automatic logic signed [19:0] prediction_whole(logic signed [9:0] coefficient, logic signed [9:0] noise);
    return coefficient * noise;
  endfunction

  function automatic logic [19:0] weight_whole(logic [9:0] q, logic [9:0] weight);
    return q * weight;
  endfunction

  // Release 1.3 halves
  function automatic logic signed [15:0] prediction_high(logic signed [9:0] coefficient, logic signed [9:0] noise);
    return coefficient * $signed(noise[9:5]);
  endfunction

  function automatic logic signed [15:0] prediction_low(logic signed [9:0] coefficient, logic signed [9:0] noise);
    return coefficient * $signed({1'b0, noise[4:0]});
  endfunction

  function automatic logic [14:0] weight_high(logic [9:0] q, logic [9:0] weight);
    return q * weight[9:5];
  endfunction

  function automatic logic [14:0] weight_low(logic [9:0] q, logic [9:0] weight);
    return q * weight[4:0];
  endfunction

  // Relations between a whole product and its kept halves
  function automatic logic prediction_halves_match(logic signed [19:0] whole, logic signed [15:0] high,
                                                   logic signed [15:0] low);
    logic signed [14:0] high_kept;
    logic signed [14:0] low_kept;
    high_kept = high[14:0];
    low_kept = low[14:0];
    return 21'(whole) == (21'(high_kept) <<< 5) + 21'(low_kept);
  endfunction

  function automatic logic weight_halves_match(logic [19:0] whole, logic [14:0] high, logic [14:0] low);
    return whole == (20'(high) << 5) + 20'(low);
  endfunction

endpackage
