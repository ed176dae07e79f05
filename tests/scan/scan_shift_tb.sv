// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 24;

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
  int period_ps;
  int input_delay_ps;
  int output_delay_ps;
  int shift_enable;

  // The pattern opens with 0110 1001, then a marker of three ones, and differs from chain to chain
  function automatic bit stream_bit(int chain, int position);
    logic [PATTERN_BITS-1:0] pattern;
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    pattern = {8'b0110_1001, 4'b0111, 4'(chain), 8'b1100_0101};
    return pattern[PATTERN_BITS - 1 - position];
  endfunction

  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("SCAN FAIL no +%s from the scan description", name);
      $fatal(1);
    end
    return value;
  endfunction

  // Drive the bit that the next edge takes in
  task automatic drive(int position);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, position);
  endtask

  // Compare each chain's output after an edge with the bit shifted in as many edges before as it has flops
  task automatic strobe(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic expected;
      position = edge_count - length[chain];
      if (position < 0) continue;
      expected = stream_bit(chain, position) ^ invert[chain];
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3)
          $display("chain %0d: after edge %0d, scan_out %b, expected %b (bit %0d)", chain, edge_count,
                   scan_out[chain], expected, position);
      end
    end
  endtask

  initial begin
    // Read the shift timing and the chain table
    period_ps = plusarg("period_ps");
    input_delay_ps = plusarg("input_delay_ps");
    output_delay_ps = plusarg("output_delay_ps");
    shift_enable = plusarg("scan_en");
    if (period_ps <= 0 || input_delay_ps < 0 || input_delay_ps >= period_ps || output_delay_ps <= 0
        || output_delay_ps >= period_ps) begin
      $display("SCAN FAIL shift timing out of range: period %0d ps, input delay %0d ps, output delay %0d ps",
               period_ps, input_delay_ps, output_delay_ps);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = plusarg($sformatf("length%0d", chain));
      invert[chain] = plusarg($sformatf("invert%0d", chain)) != 0;
      errors[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS + 16;
    $display("shifting %0d cycles of %0d ps with scan_en %0d, scan_in changing %0d ps and scan_out strobed %0d ps after each edge",
             cycles, period_ps, shift_enable, input_delay_ps, period_ps - output_delay_ps);

    // Hold the block in shift mode with both resets inactive
    clk = 1'b0;
    fab_clk = 1'b0;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_en = shift_enable[0];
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
    drive(0);
    #(period_ps / 2000.0);

    // Clock both domains together, and drive and strobe at the described delays after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      fab_clk = 1'b1;
      fork
        begin
          #(period_ps / 2000.0);
          clk = 1'b0;
          fab_clk = 1'b0;
        end
        begin
          #((period_ps - output_delay_ps) / 1000.0);
          strobe(cycle + 1);
        end
        begin
          #(input_delay_ps / 1000.0);
          drive(cycle + 1);
        end
        #(period_ps / 1000.0);
      join
      if (cycle % 200 == 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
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
