// Proof rules checked on the block

module proof_rules_monitor (
  input logic        clk,
  input logic        rst,
  input logic [2:0]  rd_req,
  input logic [41:0] rd_addr,
  input logic [13:0] word_count,
  input logic        fetch_start,
  input logic        take,
  input logic        fetch_ready,
  input logic        outstanding
);

  int reads = 0;
  int starts = 0;
  int takes = 0;
  int resets = 0;
  int since_reset = 0;
  int smallest_gap = -1;
  int violations = 0;

  always @(posedge clk) begin
    if (rst) begin
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;
    end
    if (rst && since_reset != 0) begin
      resets++;
    end

    // Read only words that the capture has written
    for (int c = 0; c < 3; c++) begin
      if (!rst && rd_req[c]) begin
        reads++;
        if (rd_addr[14*c +: 14] >= word_count) begin
          violations++;
          $error("proof rule: client %0d reads word %0d of a %0d-word capture", c, rd_addr[14*c +: 14], word_count);
        end
      end
    end

    // Start the fetch unit late after a reset, with nothing of its own outstanding
    if (!rst && fetch_start) begin
      starts++;
      if (smallest_gap < 0 || since_reset < smallest_gap) begin
        smallest_gap <= since_reset;
      end
      if (since_reset < 2 || outstanding) begin
        violations++;
        $error("proof rule: fetch start %0d cycles after reset, read outstanding %b", since_reset, outstanding);
      end
    end

    // Take a sample only when one is ready
    if (!rst && take) begin
      takes++;
      if (!fetch_ready) begin
        violations++;
        $error("proof rule: sample taken while none is ready");
      end
    end
  end

  final begin
    if (starts == 0) begin
      $display("PROOF RULES %0d read requests, no fetch start, %0d takes, %0d resets after the first, %0d broken",
               reads, takes, resets, violations);
    end else begin
      $display("PROOF RULES %0d read requests, %0d fetch starts (nearest %0d cycles after a reset), %0d takes, %0d resets after the first, %0d broken",
               reads, starts, smallest_gap, takes, resets, violations);
    end
  end

endmodule

// Watch the sample memory's clients, the retrainer's fetch unit and its read route
bind vardar_ddnp proof_rules_monitor u_proof_rules (
  .clk         (clk),
  .rst         (rst),
  .rd_req      (sample_rd_req),
  .rd_addr     (sample_rd_addr),
  .word_count  (word_count),
  .fetch_start (u_retrainer.accept),
  .take        (u_retrainer.take),
  .fetch_ready (u_retrainer.fetch_ready),
  .outstanding ((sample_rd_req[0] && sample_rd_gnt[0]) || (u_samples.route_macro[0] != 5'd0)
                || (u_samples.route_read[0] != 5'd0) || (u_samples.route_decode[0] != 5'd0) || sample_rd_valid[0])
);
