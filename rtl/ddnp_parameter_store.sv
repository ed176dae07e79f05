// Parameter store

module ddnp_parameter_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        load,
  input  logic [1:0]  load_set,
  input  logic [7:0]  cfg_g0,
  input  logic [7:0]  cfg_g1,
  input  logic [2:0]  cfg_metric_shift,
  input  logic [2:0]  cfg_rel_shift,
  output logic        busy,
  output logic        loaded,

  output logic        host_rd_en,
  output logic [4:0]  host_rd_addr,
  input  logic [45:0] host_rd_data,

  output logic [7:0]  par_g0,
  output logic [7:0]  par_g1,
  output logic [2:0]  par_metric_shift,
  output logic [2:0]  par_rel_shift,
  output logic [79:0] par_p1,
  output logic [79:0] par_p2,
  output logic [79:0] par_bias,
  output logic [79:0] par_weight,
  output logic [79:0] par_logvar
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [1:0]  set_held;
  logic [2:0]  context_index;
  logic [3:0]  step;
  logic        accept;
  logic        capture;
  logic        finish;

  assign accept = load && (state == IDLE);
  assign capture = (state == CAPTURE);
  assign finish = (state == DIVIDE) && (step == 4'd9);
  assign busy = (state != IDLE);

  assign host_rd_en = (state == READ);
  assign host_rd_addr = {set_held, context_index};

  // Walk the eight contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      set_held <= 2'd0;
      context_index <= 3'd0;
      step <= 4'd0;
      loaded <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= READ;
            set_held <= load_set;
            context_index <= 3'd0;
            loaded <= 1'b0;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= DIVIDE;
          step <= 4'd0;
        end
        default: begin
          step <= step + 4'd1;
          if (finish) begin
            context_index <= context_index + 3'd1;
            if (context_index == 3'd7) begin
              state <= IDLE;
              loaded <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end
      endcase
    end
  end

  // Restoring division of 2^14 by the variance
  logic        divide_gated_clk;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [8:0]  quotient;
  logic [16:0] trial;
  logic        fits;

  ddnp_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (busy),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (divide_gated_clk)
  );

  assign trial = {remainder, 1'b0};
  assign fits = (trial >= {1'b0, divisor});

  // Start the remainder at 2^14 >> 10, because quotients of 1024 and more saturate anyway
  always_ff @(posedge divide_gated_clk) begin
    if (capture) begin
      divisor <= host_rd_data[45:30];
      remainder <= 16'd16;
      quotient <= 9'd0;
    end else if (state == DIVIDE) begin
      remainder <= 16'(fits ? (trial - {1'b0, divisor}) : trial);
      quotient <= {quotient[7:0], fits};
    end
  end

  logic [9:0] weight;

  assign weight = (divisor <= 16'd16) ? 10'd1023 : {quotient[8:0], fits};

  // Log term from the leading one and the next four bits
  logic [3:0]  leading;
  logic [3:0]  fraction;
  logic [7:0]  log_code;
  logic [14:0] log_product;
  logic [9:0]  logvar;

  always_comb begin
    leading = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (divisor[i]) begin
        leading = 4'(i);
      end
    end
  end

  assign fraction = 4'({divisor, 4'd0} >> leading);
  assign log_code = {leading, fraction};
  assign log_product = {log_code, 6'd0} + {2'd0, log_code, 4'd0} + {3'd0, log_code, 3'd0} + {6'd0, log_code};
  assign logvar = 10'(log_product >> 5);

  // Context registers
  logic        context_gated_clk;
  logic [9:0]  p1_words [8];
  logic [9:0]  p2_words [8];
  logic [9:0]  bias_words [8];
  logic [9:0]  weight_words [8];
  logic [9:0]  logvar_words [8];

  ddnp_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (capture | finish),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (context_gated_clk)
  );

  always_ff @(posedge context_gated_clk) begin
    if (capture) begin
      p1_words[context_index] <= host_rd_data[9:0];
      p2_words[context_index] <= host_rd_data[19:10];
      bias_words[context_index] <= host_rd_data[29:20];
    end
    if (finish) begin
      weight_words[context_index] <= weight;
      logvar_words[context_index] <= logvar;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      par_p1[10*c +: 10] = p1_words[c];
      par_p2[10*c +: 10] = p2_words[c];
      par_bias[10*c +: 10] = bias_words[c];
      par_weight[10*c +: 10] = weight_words[c];
      par_logvar[10*c +: 10] = logvar_words[c];
    end
  end

  // Target taps and shifts taken at load
  logic config_gated_clk;

  ddnp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk) begin
    if (rst) begin
      par_g0 <= 8'd0;
      par_g1 <= 8'd0;
      par_metric_shift <= 3'd0;
      par_rel_shift <= 3'd0;
    end else if (accept) begin
      par_g0 <= cfg_g0;
      par_g1 <= cfg_g1;
      par_metric_shift <= cfg_metric_shift;
      par_rel_shift <= cfg_rel_shift;
    end
  end

endmodule
