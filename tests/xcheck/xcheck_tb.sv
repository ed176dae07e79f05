// Four-state reset check

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  int reset_cycles;
  int check_from;
  int run_cycles;
  int edges;
  int fab_edges;
  int checked;
  int unknown;

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.293;
    forever begin
      #0.834 fab_clk = 1'b1;
      #0.833 fab_clk = 1'b0;
    end
  end

  // Idle inputs, both resets low from the start
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 6;
    if (!$value$plusargs("check_from=%d", check_from)) check_from = 2;
    run_cycles = 48;
    edges = 0;
    fab_edges = 0;
    checked = 0;
    unknown = 0;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    eq_sample = '0;
    eq_valid = 1'b0;
    eq_sector_start = 1'b0;
    eq_sector_end = 1'b0;
    seq_cmd_data = '0;
    seq_cmd_valid = 1'b0;
    seq_rsp_ready = 1'b1;
    dec_data = '0;
    dec_start = 1'b0;
    dec_valid = 1'b0;
    llr_ready = 1'b1;
    bm_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xcheck: resets low for %0d cycles, outputs checked from edge %0d", reset_cycles, check_from);
  end

  always @(posedge clk) edges++;
  always @(posedge fab_clk) fab_edges++;

  function automatic void report(string name, int edge_count);
    unknown++;
    if (unknown <= 20) $display("xcheck: %s unknown after edge %0d, at %0.3f ns", name, edge_count, $realtime);
  endfunction

  // Release each reset after its own edge count, between edges
  always @(negedge clk) begin
    if (edges == reset_cycles) begin
      rst_n = 1'b1;
      $display("xcheck: rst_n released after edge %0d", edges);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges == reset_cycles) begin
      fab_rst_n = 1'b1;
      $display("xcheck: fab_rst_n released after fab_clk edge %0d", fab_edges);
    end
  end

  // Compute outputs, from the edge at which the synchronized reset asserts
  always @(negedge clk) begin
    if (edges >= check_from) begin
      checked++;
      if ($isunknown(seq_cmd_ready)) report("seq_cmd_ready", edges);
      if ($isunknown(seq_rsp_valid)) report("seq_rsp_valid", edges);
      if ($isunknown(dec_ready)) report("dec_ready", edges);
      if ($isunknown(llr_valid)) report("llr_valid", edges);
      if ($isunknown(scan_out)) report("scan_out", edges);
    end
  end

  // Bus output, once the fabric reset has cleared both stages
  always @(negedge fab_clk) begin
    if (fab_edges >= check_from + 1) begin
      checked++;
      if ($isunknown(bm_out)) report("bm_out", fab_edges);
    end
  end

  // Finish a few dozen cycles after the release
  initial begin
    wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
    $display("xcheck: both resets released, running %0d cycles with idle inputs", run_cycles);
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    $display("xcheck: %0d output samples checked, %0d unknown", checked, unknown);
    if (unknown != 0) $error("XCHECK FAIL: %0d unknown control output samples", unknown);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
