// SRAM 4 write select proof

module sample_write_proof (
  input logic        clk,
  input logic        rst,
  input logic [31:0] eq_sample,
  input logic        eq_valid,
  input logic        eq_sector_start,
  input logic        eq_sector_end,
  input logic        arm,
  input logic        disarm,
  input logic [6:0]  sample_mask,
  input logic [2:0]  rd_req,
  input logic [41:0] rd_addr
);

  // Capture, shared by both copies
  logic        armed;
  logic        running;
  logic        sector_valid;
  logic [13:0] word_count;
  logic        overflow;
  logic        capture_start;
  logic        wr_en;
  logic [13:0] wr_addr;
  logic [38:0] wr_code;

  ddnp_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sector_start (eq_sector_start),
    .eq_sector_end   (eq_sector_end),
    .arm             (arm),
    .disarm          (disarm),
    .sample_mask     (sample_mask),
    .armed           (armed),
    .running         (running),
    .sector_valid    (sector_valid),
    .word_count      (word_count),
    .overflow        (overflow),
    .capture_start   (capture_start),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_code         (wr_code)
  );

  // Real and mutated sample memory
  logic [2:0]  real_gnt;
  logic [2:0]  real_valid;
  logic [95:0] real_data;
  logic        real_single;
  logic        real_double;
  logic [2:0]  mutant_gnt;
  logic [2:0]  mutant_valid;
  logic [95:0] mutant_data;
  logic        mutant_single;
  logic        mutant_double;

  ddnp_sample_memory u_real (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_code   (wr_code),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_gnt    (real_gnt),
    .rd_valid  (real_valid),
    .rd_data   (real_data),
    .rd_single (real_single),
    .rd_double (real_double)
  );

  ddnp_sample_memory_mutant u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_code   (wr_code),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_gnt    (mutant_gnt),
    .rd_valid  (mutant_valid),
    .rd_data   (mutant_data),
    .rd_single (mutant_single),
    .rd_double (mutant_double)
  );

  // Watched address and the data of all other addresses, one per SRAM
  (* anyconst *) logic [10:0] watch;
  (* anyseq *) logic [5*39-1:0] other_words;

  // Watched words and SRAM 4's input registers, which sample_write_ties.ys drives
  logic [5*39-1:0] real_words;
  logic [5*39-1:0] mutant_words;
  logic        real_ce4;
  logic        real_we4;
  logic [10:0] real_addr4;
  logic [38:0] real_wdata4;
  logic        mutant_ce4;
  logic        mutant_we4;
  logic [10:0] mutant_addr4;
  logic [38:0] mutant_wdata4;

  // Start in reset. The SRAM input registers have no reset and can write at the
  // first edge, so the two copies' memories are taken as equal only after it.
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
    end
    if (phase == 2'd1) begin
      for (int s = 0; s < 5; s++) begin
        assume (real_words[39*s +: 39] == mutant_words[39*s +: 39]);
      end
    end
  end

  // Read only words that the capture has written
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (rd_req[c]) begin
        assume (rd_addr[14*c +: 14] < word_count);
      end
    end
  end

  // SRAM 4's watched word once every write in flight has landed
  logic [38:0] real_landed;
  logic [38:0] mutant_landed;
  logic [38:0] real_settled;
  logic [38:0] mutant_settled;

  always_comb begin
    real_landed = (real_ce4 && real_we4 && real_addr4 == watch) ? real_wdata4 : real_words[4*39 +: 39];
    mutant_landed = (mutant_ce4 && mutant_we4 && mutant_addr4 == watch) ? mutant_wdata4 : mutant_words[4*39 +: 39];
    real_settled = (wr_en && wr_addr[13:11] == 3'd4 && wr_addr[10:0] == watch) ? wr_code : real_landed;
    mutant_settled = (wr_en && wr_addr[10:0] == watch) ? wr_code : mutant_landed;
  end

  // Compare what the fetch units read: data only with its valid
  always_comb begin
    if (started) begin
      assert (real_gnt == mutant_gnt);
      assert (real_valid == mutant_valid);
      for (int c = 0; c < 3; c++) begin
        if (real_valid[c]) begin
          assert (real_data[32*c +: 32] == mutant_data[32*c +: 32]);
        end
      end
      assert (real_single == mutant_single);
      assert (real_double == mutant_double);

      // Lemmas: the capture counts up to its capacity and writes its newest word,
      // SRAMs 0 to 3 agree, and SRAM 4 agrees once the capture has passed its word
      assert (word_count <= 14'd10240);
      if (running) begin
        assert (word_count < 14'd10240);
      end
      if (wr_en) begin
        assert (wr_addr + 14'd1 == word_count);
      end
      for (int s = 0; s < 4; s++) begin
        assert (real_words[39*s +: 39] == mutant_words[39*s +: 39]);
      end
      if (word_count > 14'd8192 + 14'(watch)) begin
        assert (real_settled == mutant_settled);
      end
    end
  end

endmodule
