// Branch metric product lemma

module branch_metric_lemma
  import branch_metric_products::*;
(
  input  logic signed [9:0] coefficient,
  input  logic signed [9:0] noise,
  input  logic [9:0]        q,
  input  logic [9:0]        weight,
  output logic              prediction_holds,
  output logic              weight_holds
);

  assign prediction_holds = prediction_halves_match(prediction_whole(coefficient, noise),
                                                    prediction_high(coefficient, noise),
                                                    prediction_low(coefficient, noise));
  assign weight_holds = weight_halves_match(weight_whole(q, weight), weight_high(q, weight), weight_low(q, weight));

endmodule
