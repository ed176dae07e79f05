// Noise-predictor retrainer

module ddnp_retrainer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic [15:0] n,
  input  logic [1:0]  start_set,
  input  logic [1:0]  result_set,
  input  logic [7:0]  g0,
  input  logic [7:0]  g1,
  input  logic [4:0]  k_p,
  input  logic [4:0]  k_b,
  input  logic [4:0]  k_v,
  output logic        busy,
  output logic        done,
  output logic [15:0] remaining,

  output logic        smp_req,
  output logic [13:0] smp_addr,
  input  logic        smp_gnt,
  input  logic        smp_rvalid,
  input  logic [31:0] smp_rdata,
  input  logic        smp_rsingle,
  input  logic        smp_rdouble,

  output logic        dec_req,
  output logic [10:0] dec_addr,
  input  logic        dec_gnt,
  input  logic        dec_rvalid,
  input  logic [31:0] dec_rdata,
  input  logic        dec_rsingle,
  input  logic        dec_rdouble,

  output logic [15:0] corrections,
  output logic        double_error,

  input  logic        host_rd_en,
  input  logic [4:0]  host_rd_addr,
  output logic [45:0] host_rd_data,
  input  logic        host_wr_en,
  input  logic [4:0]  host_wr_addr,
  input  logic [45:0] host_wr_data,
  input  logic [45:0] host_wr_mask
);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    WALK
  } state_t;

  // Pipeline stages from the sample taken to the working-memory write
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  state_t      state;
  logic [3:0]  copy_index;
  logic [3:0]  drain_left;
  logic        feeding;
  logic [1:0]  start_set_held;
  logic [1:0]  result_set_held;

  logic        accept;
  logic        advance;
  logic        take;
  logic        fetch_ready;
  logic        fetch_last;
  logic [7:0]  sample;
  logic        decision;

  assign accept = start && (state == IDLE);
  assign advance = (state == WALK) && (!feeding || fetch_ready);
  assign take = (state == WALK) && feeding && fetch_ready;
  assign busy = (state != IDLE);

  // Sequence copy, walk and drain
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      copy_index <= 4'd0;
      drain_left <= 4'd0;
      feeding <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= COPY;
            copy_index <= 4'd0;
          end
        end
        COPY: begin
          copy_index <= copy_index + 4'd1;
          // Enter the walk already draining when stopped during the copy
          if (copy_index == 4'd8) begin
            state <= WALK;
            feeding <= ~stop;
            if (stop) drain_left <= DRAIN_CYCLES;
          end
        end
        default: begin
          // End the feed after the last sample or on a stop
          if ((take && fetch_last) || (feeding && stop)) begin
            feeding <= 1'b0;
            drain_left <= DRAIN_CYCLES;
          end
          if (!feeding) begin
            drain_left <= drain_left - 4'd1;
            if (drain_left == 4'd1) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_set_held <= 2'd0;
      result_set_held <= 2'd0;
    end else if (accept) begin
      start_set_held <= start_set;
      result_set_held <= result_set;
    end
  end

  // Prefetch
  ddnp_retrainer_fetch u_fetch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (accept),
    .n            (n),
    .smp_req      (smp_req),
    .smp_addr     (smp_addr),
    .smp_gnt      (smp_gnt),
    .smp_rvalid   (smp_rvalid),
    .smp_rdata    (smp_rdata),
    .smp_rsingle  (smp_rsingle),
    .smp_rdouble  (smp_rdouble),
    .dec_req      (dec_req),
    .dec_addr     (dec_addr),
    .dec_gnt      (dec_gnt),
    .dec_rvalid   (dec_rvalid),
    .dec_rdata    (dec_rdata),
    .dec_rsingle  (dec_rsingle),
    .dec_rdouble  (dec_rdouble),
    .take         (take),
    .ready        (fetch_ready),
    .last         (fetch_last),
    .remaining    (remaining),
    .sample       (sample),
    .decision     (decision),
    .corrections  (corrections),
    .double_error (double_error)
  );

  // Error pipeline
  logic [2:0]        read_context;
  logic [45:0]       read_data;
  logic [45:0]       newer_data;
  logic [2:0]        newer_context;
  logic              newer_valid;
  logic [45:0]       older_data;
  logic [2:0]        older_context;
  logic              older_valid;
  logic [2:0]        final_context;
  logic              final_valid;
  logic              error_valid;
  logic [2:0]        error_context;
  logic signed [9:0] error_value;
  logic signed [9:0] error_noise1;
  logic signed [9:0] error_noise2;
  logic [45:0]       error_snapshot;

  ddnp_retrainer_error u_error (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (accept),
    .advance        (advance),
    .take           (take),
    .sample         (sample),
    .decision       (decision),
    .g0             (g0),
    .g1             (g1),
    .read_context   (read_context),
    .read_data      (read_data),
    .newer_data     (newer_data),
    .newer_context  (newer_context),
    .newer_valid    (newer_valid),
    .older_data     (older_data),
    .older_context  (older_context),
    .older_valid    (older_valid),
    .final_context  (final_context),
    .final_valid    (final_valid),
    .out_valid      (error_valid),
    .out_context    (error_context),
    .out_error      (error_value),
    .out_noise1     (error_noise1),
    .out_noise2     (error_noise2),
    .out_snapshot   (error_snapshot)
  );

  // Dither source
  logic [31:0] dither;
  logic        dither_step;

  ddnp_retrainer_lfsr u_lfsr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (accept),
    .step    (dither_step),
    .state   (dither)
  );

  // Update pipeline
  ddnp_retrainer_update u_update (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (accept),
    .advance       (advance),
    .k_p           (k_p),
    .k_b           (k_b),
    .k_v           (k_v),
    .dither        (dither),
    .dither_step   (dither_step),
    .in_valid      (error_valid),
    .in_context    (error_context),
    .in_error      (error_value),
    .in_noise1     (error_noise1),
    .in_noise2     (error_noise2),
    .in_snapshot   (error_snapshot),
    .newer_data    (newer_data),
    .newer_context (newer_context),
    .newer_valid   (newer_valid),
    .older_data    (older_data),
    .older_context (older_context),
    .older_valid   (older_valid),
    .final_context (final_context),
    .final_valid   (final_valid)
  );

  // Working memory ports by phase
  logic        mem_rd_en;
  logic [4:0]  mem_rd_addr;
  logic        mem_wr_en;
  logic [4:0]  mem_wr_addr;
  logic [45:0] mem_wr_data;
  logic [45:0] mem_wr_mask;
  logic [2:0]  copy_word;

  assign copy_word = 3'(copy_index - 4'd1);

  always_comb begin
    case (state)
      COPY: begin
        mem_rd_en = (copy_index < 4'd8);
        mem_rd_addr = {start_set_held, copy_index[2:0]};
        mem_wr_en = (copy_index != 4'd0);
        mem_wr_addr = {result_set_held, copy_word};
        mem_wr_data = read_data;
        mem_wr_mask = {46{1'b1}};
      end
      WALK: begin
        mem_rd_en = advance;
        mem_rd_addr = {result_set_held, read_context};
        mem_wr_en = advance && newer_valid;
        mem_wr_addr = {result_set_held, newer_context};
        mem_wr_data = newer_data;
        mem_wr_mask = {46{1'b1}};
      end
      default: begin
        mem_rd_en = host_rd_en;
        mem_rd_addr = host_rd_addr;
        mem_wr_en = host_wr_en;
        mem_wr_addr = host_wr_addr;
        mem_wr_data = host_wr_data;
        mem_wr_mask = host_wr_mask;
      end
    endcase
  end

  // Block writes while the reset is asserted. A parameter write taken at edge 1
  // of a reset registers its enable before the reset clears the decoder.
  logic mem_wr_allowed;

  assign mem_wr_allowed = mem_wr_en & ~rst;

  ddnp_regfile_32x46 u_memory (
    .clk     (clk),
    .rd_en   (mem_rd_en),
    .rd_addr (mem_rd_addr),
    .rd_data (read_data),
    .wr_en   (mem_wr_allowed),
    .wr_addr (mem_wr_addr),
    .wr_data (mem_wr_data),
    .wr_mask (mem_wr_mask)
  );

  assign host_rd_data = read_data;

endmodule
