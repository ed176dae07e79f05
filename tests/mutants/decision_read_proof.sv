// Decision read grant proof

module decision_read_proof (
  input logic        clk,
  input logic        rst,
  input logic [31:0] dec_data,
  input logic        dec_start,
  input logic        dec_valid,
  input logic        wb_request,
  input logic [10:0] wb_count,
  input logic [6:0]  decision_mask,
  input logic        capture_start,
  input logic        rd_req,
  input logic [10:0] rd_addr
);

  // Real copy
  logic        real_dec_ready;
  logic        real_wb_open;
  logic [10:0] real_wb_words;
  logic        real_decisions_valid;
  logic        real_rd_gnt;
  logic        real_rd_valid;
  logic [31:0] real_rd_data;
  logic        real_rd_single;
  logic        real_rd_double;

  ddnp_decision_memory u_real (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (real_dec_ready),
    .wb_request      (wb_request),
    .wb_count        (wb_count),
    .decision_mask   (decision_mask),
    .capture_start   (capture_start),
    .wb_open         (real_wb_open),
    .wb_words        (real_wb_words),
    .decisions_valid (real_decisions_valid),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_gnt          (real_rd_gnt),
    .rd_valid        (real_rd_valid),
    .rd_data         (real_rd_data),
    .rd_single       (real_rd_single),
    .rd_double       (real_rd_double)
  );

  // Mutated copy
  logic        mutant_dec_ready;
  logic        mutant_wb_open;
  logic [10:0] mutant_wb_words;
  logic        mutant_decisions_valid;
  logic        mutant_rd_gnt;
  logic        mutant_rd_valid;
  logic [31:0] mutant_rd_data;
  logic        mutant_rd_single;
  logic        mutant_rd_double;

  ddnp_decision_memory_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (mutant_dec_ready),
    .wb_request      (wb_request),
    .wb_count        (wb_count),
    .decision_mask   (decision_mask),
    .capture_start   (capture_start),
    .wb_open         (mutant_wb_open),
    .wb_words        (mutant_wb_words),
    .decisions_valid (mutant_decisions_valid),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_gnt          (mutant_rd_gnt),
    .rd_valid        (mutant_rd_valid),
    .rd_data         (mutant_rd_data),
    .rd_single       (mutant_rd_single),
    .rd_double       (mutant_rd_double)
  );

  // Watched address and the data of all other addresses
  (* anyconst *) logic [10:0] watch;
  (* anyseq *) logic [38:0] other_word;

  // Registers of both copies, which decision_read_ties.ys drives
  logic         real_write_q;
  logic         mutant_write_q;
  logic [226:0] real_state;
  logic [226:0] mutant_state;

  // Start in reset, with both copies holding the same power-up contents
  logic [1:0] phase = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  assign started = (phase != 2'd0);

  always_comb begin
    if (phase == 2'd0) begin
      assume (rst);
      assume (real_write_q == mutant_write_q);
      assume (real_state == mutant_state);
      assume (real_wb_open == mutant_wb_open);
      assume (real_wb_words == mutant_wb_words);
      assume (real_decisions_valid == mutant_decisions_valid);
      assume (real_rd_valid == mutant_rd_valid);
      assume (real_rd_data == mutant_rd_data);
      assume (real_rd_single == mutant_rd_single);
      assume (real_rd_double == mutant_rd_double);
    end
  end

  // Note an open write-back in the cycle before, outside reset
  logic wb_open_before = 1'b0;

  always_ff @(posedge clk) begin
    wb_open_before <= real_wb_open & ~rst;
  end

  // The retrainer never requests a decision word in the cycle after one with the write-back open
  always_comb begin
    if (wb_open_before) begin
      assume (!rd_req);
    end
  end

  always_comb begin
    if (started) begin
      // Every port agrees
      assert (real_dec_ready == mutant_dec_ready);
      assert (real_wb_open == mutant_wb_open);
      assert (real_wb_words == mutant_wb_words);
      assert (real_decisions_valid == mutant_decisions_valid);
      assert (real_rd_gnt == mutant_rd_gnt);
      assert (real_rd_valid == mutant_rd_valid);
      assert (real_rd_data == mutant_rd_data);
      assert (real_rd_single == mutant_rd_single);
      assert (real_rd_double == mutant_rd_double);

      // Lemmas: a registered write follows an open write-back, and the copies hold the same state
      assert (!real_write_q || wb_open_before);
      assert (real_write_q == mutant_write_q);
      assert (real_state == mutant_state);
    end
  end

endmodule
