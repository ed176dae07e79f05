// LLR output testbench

`timescale 1ns/1ps

module ddnp_llr_output_tb;

  parameter int LANES = 2;

  localparam int COUNT [3] = '{200, 190, 150};

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                start = 1'b0;
  logic [LANES-1:0]    lane_busy = '0;
  logic [LANES-1:0]    lane_valid = '0;
  logic [LANES-1:0]    lane_ready;
  logic [6*LANES-1:0]  lane_value = '0;
  logic [16*LANES-1:0] lane_index = '0;
  logic [1:0]          llr_valid;
  logic                llr_ready = 1'b0;
  logic [5:0]          llr_value0;
  logic [15:0]         llr_index0;
  logic [5:0]          llr_value1;
  logic [15:0]         llr_index1;
  logic                moved;
  logic                empty;

  ddnp_llr_output #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .lane_busy  (lane_busy),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_value (lane_value),
    .lane_index (lane_index),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_value0 (llr_value0),
    .llr_index0 (llr_index0),
    .llr_value1 (llr_value1),
    .llr_index1 (llr_index1),
    .moved      (moved),
    .empty      (empty)
  );

  always #0.5555 clk = ~clk;

  int errors = 0;
  int sent [LANES];
  bit fire [LANES];
  int ready_percent = 100;
  int valid_percent = 100;
  bit running = 0;
  int transfer_cycles = 0;
  int moved_pulses = 0;
  int received [2];
  int expect_slot [2][$];
  int got_slot [2][$];

  function automatic int item(int lane, int k);
    return lane * 20000 + k;
  endfunction

  function automatic logic [5:0] value_of(int index);
    return 6'((index * 7 + 3) % 64);
  endfunction

  // Lane streams; every decision is taken at the falling edge, for the rising edge that follows
  always @(negedge clk) begin
    if (running) begin
      for (int i = 0; i < LANES; i++) begin
        if (fire[i]) sent[i]++;
        if (!lane_valid[i] || fire[i]) begin
          lane_valid[i] = (sent[i] < COUNT[i]) && ($urandom_range(1, 100) <= valid_percent);
          lane_index[16*i +: 16] = 16'(item(i, sent[i]) % 65536);
          lane_value[6*i +: 6] = value_of(item(i, sent[i]));
        end
        lane_busy[i] = (sent[i] < COUNT[i]);
      end
    end

    llr_ready = ($urandom_range(1, 100) <= ready_percent);

    for (int i = 0; i < LANES; i++) fire[i] = lane_valid[i] && lane_ready[i];

    if (llr_valid != 0 && llr_ready) transfer_cycles++;
    if (llr_valid[0] && llr_ready) begin
      got_slot[0].push_back(int'(llr_index0));
      if (llr_value0 !== value_of(int'(llr_index0))) begin
        $display("ERROR: slot 0 value %0d for index %0d", llr_value0, llr_index0);
        errors++;
      end
    end
    if (llr_valid[1] && llr_ready) begin
      got_slot[1].push_back(int'(llr_index1));
      if (llr_value1 !== value_of(int'(llr_index1))) begin
        $display("ERROR: slot 1 value %0d for index %0d", llr_value1, llr_index1);
        errors++;
      end
    end
    if (moved) moved_pulses++;
  end

  // Expected order of each slot
  task automatic build_expected();
    int k0 = 0;
    int k2 = 0;
    for (int k = 0; k < COUNT[1] && LANES >= 2; k++) expect_slot[1].push_back(item(1, k) % 65536);
    if (LANES == 3) begin
      while (k0 < COUNT[0] || k2 < COUNT[2]) begin
        if (k0 < COUNT[0]) expect_slot[0].push_back(item(0, k0++));
        if (k2 < COUNT[2]) expect_slot[0].push_back(item(2, k2++) % 65536);
      end
    end else begin
      for (int k = 0; k < COUNT[0]; k++) expect_slot[0].push_back(item(0, k));
    end
  endtask

  task automatic run_phase(string name, int ready_pct, int valid_pct);
    $display("phase %s: llr_ready %0d%%, lane valid %0d%%", name, ready_pct, valid_pct);
    foreach (sent[i]) sent[i] = 0;
    foreach (fire[i]) fire[i] = 0;
    got_slot[0].delete();
    got_slot[1].delete();
    transfer_cycles = 0;
    moved_pulses = 0;
    ready_percent = ready_pct;
    valid_percent = valid_pct;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    running = 1;
    for (int t = 0; t < 20000; t++) begin
      @(negedge clk);
      if (got_slot[0].size() + got_slot[1].size() == expect_slot[0].size() + expect_slot[1].size()) break;
    end
    repeat (4) @(negedge clk);
    running = 0;

    for (int s = 0; s < 2; s++) begin
      if (got_slot[s].size() != expect_slot[s].size()) begin
        $display("ERROR: slot %0d carried %0d LLRs, expected %0d", s, got_slot[s].size(), expect_slot[s].size());
        errors++;
      end
      for (int k = 0; k < got_slot[s].size() && k < expect_slot[s].size(); k++) begin
        if (got_slot[s][k] != expect_slot[s][k]) begin
          $display("ERROR: slot %0d position %0d: index %0d, expected %0d", s, k, got_slot[s][k], expect_slot[s][k]);
          errors++;
          break;
        end
      end
    end
    if (moved_pulses != transfer_cycles) begin
      $display("ERROR: %0d moved pulses for %0d transfer cycles", moved_pulses, transfer_cycles);
      errors++;
    end
    if (!empty || llr_valid != 0) begin
      $display("ERROR: not empty after the last transfer");
      errors++;
    end
    $display("phase %s: %0d + %0d LLRs, %0d transfer cycles", name, got_slot[0].size(), got_slot[1].size(), transfer_cycles);
  endtask

  initial begin
    build_expected();
    repeat (4) @(negedge clk);
    if (llr_valid !== 2'b00) begin
      $display("ERROR: llr_valid %b in reset", llr_valid);
      errors++;
    end
    rst = 1'b0;

    run_phase("full rate", 100, 100);
    run_phase("random ready", 60, 100);
    run_phase("random both", 50, 70);
    run_phase("rare ready", 15, 90);

    // Reset with data in the slots
    $display("phase reset in mid-traffic");
    llr_ready = 1'b0;
    ready_percent = 0;
    foreach (sent[i]) sent[i] = 0;
    running = 1;
    repeat (10) @(negedge clk);
    running = 0;
    lane_valid = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    if (llr_valid !== 2'b00 || !empty) begin
      $display("ERROR: slots not cleared by reset");
      errors++;
    end
    rst = 1'b0;
    run_phase("after reset", 80, 100);

    $display("llr output, %0d lanes: %0d errors", LANES, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
