// Lane jobs on the lane and its mutated copy

module sova_track_lanes;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [15:0] first_sample;
  logic [15:0] last_sample;
  logic [15:0] first_bit;
  logic [15:0] end_bit;
  logic        flush;
  logic        llr_ready = 1'b1;

  // Fixed parameters of one context set
  logic [7:0]  par_g0 = 8'd32;
  logic [7:0]  par_g1 = 8'd32;
  logic [2:0]  par_metric_shift = 3'd3;
  logic [2:0]  par_rel_shift = 3'd2;
  logic [79:0] par_p1 = {8{10'sd180}};
  logic [79:0] par_p2 = {8{-10'sd60}};
  logic [79:0] par_bias = {10'sd3, -10'sd2, 10'sd1, 10'sd0, -10'sd1, 10'sd2, -10'sd3, 10'sd0};
  logic [79:0] par_weight = {8{10'd300}};
  logic [79:0] par_logvar = {8{10'd40}};

  // Lane and its copy with the mutated survivor unit, on one sample memory model each
  logic        real_req;
  logic [13:0] real_addr;
  logic        real_valid;
  logic [31:0] real_data;
  logic        real_busy;
  logic        real_llr_valid;
  logic [5:0]  real_llr_value;
  logic [15:0] real_llr_index;
  logic        mutant_req;
  logic [13:0] mutant_addr;
  logic        mutant_valid;
  logic [31:0] mutant_data;
  logic        mutant_busy;
  logic        mutant_llr_valid;
  logic [5:0]  mutant_llr_value;
  logic [15:0] mutant_llr_index;

  ddnp_lane u_real (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .start (start), .first_sample (first_sample), .last_sample (last_sample),
    .first_bit (first_bit), .end_bit (end_bit), .flush (flush), .busy (real_busy),
    .par_g0 (par_g0), .par_g1 (par_g1), .par_metric_shift (par_metric_shift), .par_rel_shift (par_rel_shift),
    .par_p1 (par_p1), .par_p2 (par_p2), .par_bias (par_bias), .par_weight (par_weight), .par_logvar (par_logvar),
    .rd_req (real_req), .rd_addr (real_addr), .rd_gnt (real_req), .rd_valid (real_valid), .rd_data (real_data),
    .llr_valid (real_llr_valid), .llr_ready (llr_ready), .llr_value (real_llr_value), .llr_index (real_llr_index)
  );

  ddnp_lane_mutant u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .start (start), .first_sample (first_sample), .last_sample (last_sample),
    .first_bit (first_bit), .end_bit (end_bit), .flush (flush), .busy (mutant_busy),
    .par_g0 (par_g0), .par_g1 (par_g1), .par_metric_shift (par_metric_shift), .par_rel_shift (par_rel_shift),
    .par_p1 (par_p1), .par_p2 (par_p2), .par_bias (par_bias), .par_weight (par_weight), .par_logvar (par_logvar),
    .rd_req (mutant_req), .rd_addr (mutant_addr), .rd_gnt (mutant_req), .rd_valid (mutant_valid), .rd_data (mutant_data),
    .llr_valid (mutant_llr_valid), .llr_ready (llr_ready), .llr_value (mutant_llr_value), .llr_index (mutant_llr_index)
  );

  // Equalized samples of a random bit pattern on the target 1 + D, with noise
  function automatic logic [7:0] sample_at(input int index);
    int bit_now;
    int bit_before;
    int noise;
    bit_now = (index * 2654435761) >>> 13 & 1;
    bit_before = ((index - 1) * 2654435761) >>> 13 & 1;
    noise = ((index * 40503 + 12345) % 41) - 20;
    return 8'(32 * (2 * bit_now - 1) + 32 * (2 * bit_before - 1) + noise);
  endfunction

  function automatic logic [31:0] word_at(input logic [13:0] address);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) begin
      word[8*b +: 8] = sample_at(4 * int'(address) + b);
    end
    return word;
  endfunction

  // Return each granted word two cycles after its request
  logic [13:0] real_pipe [2];
  logic [1:0]  real_pipe_valid = 2'b00;
  logic [13:0] mutant_pipe [2];
  logic [1:0]  mutant_pipe_valid = 2'b00;

  always_ff @(posedge clk) begin
    real_pipe_valid <= {real_pipe_valid[0], real_req & ~rst};
    real_pipe[0] <= real_addr;
    real_pipe[1] <= real_pipe[0];
    mutant_pipe_valid <= {mutant_pipe_valid[0], mutant_req & ~rst};
    mutant_pipe[0] <= mutant_addr;
    mutant_pipe[1] <= mutant_pipe[0];
  end

  assign real_valid = real_pipe_valid[1];
  assign real_data = word_at(real_pipe[1]);
  assign mutant_valid = mutant_pipe_valid[1];
  assign mutant_data = word_at(mutant_pipe[1]);

  always #5 clk = ~clk;

  // Record the LLRs of both lanes by bit index
  logic [5:0] real_llr [int];
  logic [5:0] mutant_llr [int];

  always @(posedge clk) begin
    if (!rst && real_llr_valid && llr_ready) real_llr[int'(real_llr_index)] = real_llr_value;
    if (!rst && mutant_llr_valid && llr_ready) mutant_llr[int'(mutant_llr_index)] = mutant_llr_value;
  end

  int failures = 0;
  int flushed_differing = 0;

  // Run one lane job on both lanes and compare their LLRs
  task automatic run_job(input string name, input int n, input int first, input int last, input int begin_bit,
                         input int stop_bit, input bit with_flush);
    int differing;
    int waited;
    string where;
    real_llr.delete();
    mutant_llr.delete();
    @(negedge clk);
    start = 1'b1;
    first_sample = 16'(first);
    last_sample = 16'(last);
    first_bit = 16'(begin_bit);
    end_bit = 16'(stop_bit);
    flush = with_flush;
    @(negedge clk);
    start = 1'b0;
    waited = 0;
    while ((real_busy || mutant_busy) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    differing = 0;
    where = "";
    for (int b = begin_bit; b < stop_bit; b++) begin
      if (!real_llr.exists(b) || !mutant_llr.exists(b) || real_llr[b] !== mutant_llr[b]) begin
        if (differing < 4) where = {where, $sformatf(" bit %0d: %0d against %0d", b, $signed(real_llr[b]), $signed(mutant_llr[b]))};
        differing++;
      end
    end
    $display("%-34s N %0d, samples %0d to %0d, bits %0d to %0d, flush %0d: %0d of %0d LLRs differ%s",
             name, n, first, last, begin_bit, stop_bit - 1, with_flush, differing, stop_bit - begin_bit, where);
    if (waited >= 100000) begin
      $display("FAIL %s: the lanes did not finish", name);
      failures++;
    end else if (!with_flush && differing != 0) begin
      $display("FAIL %s: the mutant reached the lane's LLRs without a flush", name);
      failures++;
    end
    if (with_flush) begin
      flushed_differing += differing;
    end
  endtask

  initial begin
    first_sample = 16'd0;
    last_sample = 16'd0;
    first_bit = 16'd0;
    end_bit = 16'd0;
    flush = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Jobs of two lanes, as retry control derives them from N
    run_job("lane 0 of N 256", 256, 0, 158, 0, 128, 1'b0);
    run_job("lane 1 of N 256", 256, 96, 255, 128, 256, 1'b1);
    run_job("lane 0 of N 1001", 1001, 0, 531, 0, 501, 1'b0);
    run_job("lane 1 of N 1001", 1001, 469, 1000, 501, 1001, 1'b1);
    run_job("lane 0 of N 4096", 4096, 0, 2078, 0, 2048, 1'b0);
    run_job("lane 1 of N 4096", 4096, 2016, 4095, 2048, 4096, 1'b1);
    run_job("lane 0 of N 40960", 40960, 0, 20510, 0, 20480, 1'b0);
    run_job("lane 1 of N 40960", 40960, 20448, 40959, 20480, 40960, 1'b1);

    // Lane 0 flushes only for N of 63 or less, which RETRY refuses
    run_job("lane 0 of N 63 (refused)", 63, 0, 62, 0, 32, 1'b1);

    // Expect the flushing jobs to show the mutant, so that the equal jobs mean something
    if (flushed_differing == 0) begin
      $display("FAIL no flushing job showed the mutant");
      failures++;
    end
    if (failures == 0) begin
      $display("LANE JOBS PASS");
    end else begin
      $display("LANE JOBS FAIL");
    end
    $finish;
  end

endmodule
