// Read-route reset proof

module route_reset_proof #(
  parameter logic [2:0] START_GAP = 3'd2
) (
  input logic        clk,
  input logic        rst,
  input logic        wr_en,
  input logic [13:0] wr_addr,
  input logic [38:0] wr_code,
  input logic [1:0]  lane_req,
  input logic [27:0] lane_addr,
  input logic        start,
  input logic [15:0] n,
  input logic        take,
  input logic        dec_gnt,
  input logic        dec_rvalid,
  input logic [31:0] dec_rdata,
  input logic        dec_rsingle,
  input logic        dec_rdouble
);

  // Real copy: sample memory and the retrainer's fetch unit on client 0
  logic        real_smp_req;
  logic [13:0] real_smp_addr;
  logic [2:0]  real_gnt;
  logic [2:0]  real_valid;
  logic [95:0] real_data;
  logic        real_single;
  logic        real_double;
  logic        real_dec_req;
  logic [10:0] real_dec_addr;
  logic        real_ready;
  logic        real_last;
  logic [15:0] real_remaining;
  logic [7:0]  real_sample;
  logic        real_decision;
  logic [15:0] real_corrections;
  logic        real_double_error;

  ddnp_sample_memory u_real (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_code   (wr_code),
    .rd_req    ({lane_req, real_smp_req}),
    .rd_addr   ({lane_addr, real_smp_addr}),
    .rd_gnt    (real_gnt),
    .rd_valid  (real_valid),
    .rd_data   (real_data),
    .rd_single (real_single),
    .rd_double (real_double)
  );

  ddnp_retrainer_fetch u_real_fetch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .n            (n),
    .smp_req      (real_smp_req),
    .smp_addr     (real_smp_addr),
    .smp_gnt      (real_gnt[0]),
    .smp_rvalid   (real_valid[0]),
    .smp_rdata    (real_data[31:0]),
    .smp_rsingle  (real_single),
    .smp_rdouble  (real_double),
    .dec_req      (real_dec_req),
    .dec_addr     (real_dec_addr),
    .dec_gnt      (dec_gnt),
    .dec_rvalid   (dec_rvalid),
    .dec_rdata    (dec_rdata),
    .dec_rsingle  (dec_rsingle),
    .dec_rdouble  (dec_rdouble),
    .take         (take),
    .ready        (real_ready),
    .last         (real_last),
    .remaining    (real_remaining),
    .sample       (real_sample),
    .decision     (real_decision),
    .corrections  (real_corrections),
    .double_error (real_double_error)
  );

  // Mutated copy
  logic        mutant_smp_req;
  logic [13:0] mutant_smp_addr;
  logic [2:0]  mutant_gnt;
  logic [2:0]  mutant_valid;
  logic [95:0] mutant_data;
  logic        mutant_single;
  logic        mutant_double;
  logic        mutant_dec_req;
  logic [10:0] mutant_dec_addr;
  logic        mutant_ready;
  logic        mutant_last;
  logic [15:0] mutant_remaining;
  logic [7:0]  mutant_sample;
  logic        mutant_decision;
  logic [15:0] mutant_corrections;
  logic        mutant_double_error;

  ddnp_sample_memory_mutant u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_code   (wr_code),
    .rd_req    ({lane_req, mutant_smp_req}),
    .rd_addr   ({lane_addr, mutant_smp_addr}),
    .rd_gnt    (mutant_gnt),
    .rd_valid  (mutant_valid),
    .rd_data   (mutant_data),
    .rd_single (mutant_single),
    .rd_double (mutant_double)
  );

  ddnp_retrainer_fetch u_mutant_fetch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .n            (n),
    .smp_req      (mutant_smp_req),
    .smp_addr     (mutant_smp_addr),
    .smp_gnt      (mutant_gnt[0]),
    .smp_rvalid   (mutant_valid[0]),
    .smp_rdata    (mutant_data[31:0]),
    .smp_rsingle  (mutant_single),
    .smp_rdouble  (mutant_double),
    .dec_req      (mutant_dec_req),
    .dec_addr     (mutant_dec_addr),
    .dec_gnt      (dec_gnt),
    .dec_rvalid   (dec_rvalid),
    .dec_rdata    (dec_rdata),
    .dec_rsingle  (dec_rsingle),
    .dec_rdouble  (dec_rdouble),
    .take         (take),
    .ready        (mutant_ready),
    .last         (mutant_last),
    .remaining    (mutant_remaining),
    .sample       (mutant_sample),
    .decision     (mutant_decision),
    .corrections  (mutant_corrections),
    .double_error (mutant_double_error)
  );

  // Watched address and the data of all other addresses, one per SRAM
  (* anyconst *) logic [10:0] watch;
  (* anyseq *) logic [5*39-1:0] other_words;

  // Registers of both copies, which route_reset_ties.ys drives
  logic [5*39-1:0] real_words;
  logic [5*39-1:0] mutant_words;
  logic [4:0]      real_route_macro;
  logic [4:0]      real_route_read;
  logic [4:0]      mutant_route_read;
  logic [4:0]      real_route_decode;
  logic [4:0]      mutant_route_decode;
  logic [38:0]     real_read_code;
  logic [38:0]     mutant_read_code;
  logic [13:0]     real_smp_left;
  logic [13:0]     mutant_smp_left;
  logic [10:0]     real_dec_left;
  logic [10:0]     mutant_dec_left;
  logic [15:0]     real_feed_left;
  logic [15:0]     mutant_feed_left;
  logic [4:0]      real_position;
  logic [4:0]      mutant_position;
  logic [2:0]      real_smp_inflight;
  logic [2:0]      mutant_smp_inflight;
  logic [2:0]      real_smp_count;
  logic [2:0]      mutant_smp_count;
  logic [1:0]      real_smp_wr_ptr;
  logic [1:0]      mutant_smp_wr_ptr;
  logic [1:0]      real_smp_rd_ptr;
  logic [1:0]      mutant_smp_rd_ptr;
  logic [1:0]      real_dec_inflight;
  logic [1:0]      mutant_dec_inflight;
  logic [1:0]      real_dec_count;
  logic [1:0]      mutant_dec_count;
  logic            real_dec_wr_ptr;
  logic            mutant_dec_wr_ptr;
  logic            real_dec_rd_ptr;
  logic            mutant_dec_rd_ptr;
  logic [4*32-1:0] real_smp_words;
  logic [4*32-1:0] mutant_smp_words;
  logic [2*32-1:0] real_dec_words;
  logic [2*32-1:0] mutant_dec_words;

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

  // Count cycles since the reset, and note a start of the fetch unit since then
  logic [2:0] since_reset;
  logic       fetch_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= 3'd0;
      fetch_started <= 1'b0;
    end else begin
      if (since_reset != 3'd7) begin
        since_reset <= since_reset + 3'd1;
      end
      if (start) begin
        fetch_started <= 1'b1;
      end
    end
  end

  // The retrainer takes a sample only when one is ready, and starts its fetch
  // unit only with no read of its own outstanding and never in the first
  // START_GAP cycles after a reset
  logic real_outstanding;

  assign real_outstanding = (real_smp_req && real_gnt[0]) || (real_route_macro != 5'd0)
                            || (real_route_read != 5'd0) || (real_route_decode != 5'd0) || real_valid[0];

  always_comb begin
    if (take) begin
      assume (real_ready);
    end
    if (start && !rst) begin
      assume (!real_outstanding);
      assume (since_reset >= START_GAP);
    end
  end

  // Buffer slots that hold a word, counted from the read pointer
  logic [3:0] real_smp_held;
  logic [1:0] real_dec_held;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [1:0] distance;
      distance = 2'(w) - real_smp_rd_ptr;
      real_smp_held[w] = {1'b0, distance} < real_smp_count;
    end
    real_dec_held[0] = real_dec_count > (real_dec_rd_ptr ? 2'd1 : 2'd0);
    real_dec_held[1] = real_dec_count > (real_dec_rd_ptr ? 2'd0 : 2'd1);
  end

  always_comb begin
    if (started) begin
      // Lane clients and the retrainer's request side always agree
      assert (real_gnt == mutant_gnt);
      assert (real_valid[2:1] == mutant_valid[2:1]);
      for (int c = 1; c < 3; c++) begin
        if (real_valid[c]) begin
          assert (real_data[32*c +: 32] == mutant_data[32*c +: 32]);
        end
      end
      assert (real_smp_req == mutant_smp_req);
      assert (real_smp_addr == mutant_smp_addr);
      assert (real_dec_req == mutant_dec_req);
      assert (real_dec_addr == mutant_dec_addr);
      assert (real_ready == mutant_ready);
      assert (real_last == mutant_last);
      assert (real_remaining == mutant_remaining);

      // The retrainer's data agrees whenever a sample is ready
      if (real_ready) begin
        assert (real_sample == mutant_sample);
        assert (real_decision == mutant_decision);
      end

      // The error counts agree from the first start after a reset
      if (fetch_started) begin
        assert (real_corrections == mutant_corrections);
        assert (real_double_error == mutant_double_error);
      end

      // Lemmas: the SRAMs agree, and the stale read leaves the route within three cycles
      for (int s = 0; s < 5; s++) begin
        assert (real_words[39*s +: 39] == mutant_words[39*s +: 39]);
      end
      if (since_reset >= 3'd1) begin
        assert (real_route_read == mutant_route_read);
      end
      if (since_reset >= 3'd2) begin
        assert (real_route_decode == mutant_route_decode);
        if (real_route_decode != 5'd0) begin
          assert (real_read_code == mutant_read_code);
        end
      end
      if (since_reset >= 3'd3) begin
        assert (real_valid[0] == mutant_valid[0]);
        if (real_valid[0]) begin
          assert (real_data[31:0] == mutant_data[31:0]);
          assert (real_single == mutant_single);
          assert (real_double == mutant_double);
        end
      end

      // Lemmas: nothing is fetched before a start, and the fetch units agree after it
      if (fetch_started) begin
        assert (since_reset > START_GAP);
      end
      if (!fetch_started) begin
        assert (real_smp_left == 14'd0);
        assert (real_feed_left == 16'd0);
      end
      assert (real_dec_wr_ptr == (real_dec_rd_ptr ^ real_dec_count[0]));
      assert (real_smp_wr_ptr == real_smp_rd_ptr + real_smp_count[1:0]);
      assert (3'(real_route_macro != 5'd0) + 3'(real_route_read != 5'd0) + 3'(real_route_decode != 5'd0)
              + 3'(real_valid[0]) == real_smp_inflight);
      assert (4'(real_smp_count) + 4'(real_smp_inflight) <= 4'd4);
      assert (real_smp_left == mutant_smp_left);
      assert (real_dec_left == mutant_dec_left);
      assert (real_feed_left == mutant_feed_left);
      assert (real_position == mutant_position);
      assert (real_dec_inflight == mutant_dec_inflight);
      assert (real_dec_count == mutant_dec_count);
      assert (real_dec_wr_ptr == mutant_dec_wr_ptr);
      assert (real_dec_rd_ptr == mutant_dec_rd_ptr);
      for (int w = 0; w < 2; w++) begin
        if (real_dec_held[w]) begin
          assert (real_dec_words[32*w +: 32] == mutant_dec_words[32*w +: 32]);
        end
      end
      if (fetch_started) begin
        assert (real_smp_inflight == mutant_smp_inflight);
        assert (real_smp_count == mutant_smp_count);
        assert (real_smp_wr_ptr == mutant_smp_wr_ptr);
        assert (real_smp_rd_ptr == mutant_smp_rd_ptr);
        for (int w = 0; w < 4; w++) begin
          if (real_smp_held[w]) begin
            assert (real_smp_words[32*w +: 32] == mutant_smp_words[32*w +: 32]);
          end
        end
      end
    end
  end

endmodule
