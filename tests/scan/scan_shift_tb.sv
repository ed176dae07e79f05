// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 24;
  localparam real PERIOD_NS = 10.0;

  logic         clk;
  logic         rst_n;
  logic [31:0]  eq_sample;
  logic         eq_valid;
  logic         eq_sector_start;
  logic         eq_sector_end;
  logic [31:0]  seq_cmd_data;
  logic         seq_cmd_valid;
  logic         seq_cmd_ready;
  logic [31:0]  seq_rsp_data;
  logic         seq_rsp_valid;
  logic         seq_rsp_ready;
  logic [31:0]  dec_data;
  logic         dec_start;
  logic         dec_valid;
  logic         dec_ready;
  logic [1:0]   llr_valid;
  logic         llr_ready;
  logic [5:0]   llr_value0;
  logic [15:0]  llr_index0;
  logic [5:0]   llr_value1;
  logic [15:0]  llr_index1;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [287:0] bm_in;
  logic [287:0] bm_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vardar_ddnp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sector_start (eq_sector_start),
    .eq_sector_end   (eq_sector_end),
    .seq_cmd_data    (seq_cmd_data),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_cmd_ready   (seq_cmd_ready),
    .seq_rsp_data    (seq_rsp_data),
    .seq_rsp_valid   (seq_rsp_valid),
    .seq_rsp_ready   (seq_rsp_ready),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_value0      (llr_value0),
    .llr_index0      (llr_index0),
    .llr_value1      (llr_value1),
    .llr_index1      (llr_index1),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .bm_in           (bm_in),
    .bm_out          (bm_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;

  // The pattern opens with 0110 1001, then a marker of three ones, and differs from chain to chain
  function automatic bit stream_bit(int chain, int position);
    logic [PATTERN_BITS-1:0] pattern;
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    pattern = {8'b0110_1001, 4'b0111, 4'(chain), 8'b1100_0101};
    return pattern[PATTERN_BITS - 1 - position];
  endfunction

  initial begin
    // Read the chain table
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no polarity for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      errors[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS + 16;
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, PERIOD_NS, longest);

    // Hold the block in shift mode with both resets inactive
    clk = 1'b0;
    fab_clk = 1'b0;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    eq_sample = '0;
    eq_valid = 1'b0;
    eq_sector_start = 1'b0;
    eq_sector_end = 1'b0;
    seq_cmd_data = '0;
    seq_cmd_valid = 1'b0;
    seq_rsp_ready = 1'b0;
    dec_data = '0;
    dec_start = 1'b0;
    dec_valid = 1'b0;
    llr_ready = 1'b0;
    bm_in = '0;

    // Drive, sample just before the rising edge, then clock both domains
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS * 0.1);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD_NS * 0.3);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - length[chain];
        if (position < 0) continue;
        expected = stream_bit(chain, position) ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d)", chain, cycle,
                     scan_out[chain], expected, position);
        end
      end
      if (cycle % 200 == 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      #(PERIOD_NS * 0.1);
      clk = 1'b1;
      fab_clk = 1'b1;
      #(PERIOD_NS * 0.5);
      clk = 1'b0;
      fab_clk = 1'b0;
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d flops, output %s, %0d mismatches, %s", chain, length[chain],
                 invert[chain] ? "inverted" : "true", errors[chain], errors[chain] == 0 ? "pass" : "FAIL");
        if (errors[chain] != 0) failed++;
      end
      if (failed == 0) $display("SCAN PASS all %0d chains", CHAINS);
      else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
