// Branch metrics against release 1.3

`timescale 1ns/1ps

module branch_metric_compare_tb;

  logic              clk = 1'b0;
  logic              rst;
  logic              scan_en;
  logic              in_valid;
  logic [7:0]        in_sample;
  logic              in_first;
  logic [1:0]        in_tag;
  logic [7:0]        par_g0;
  logic [7:0]        par_g1;
  logic [2:0]        par_metric_shift;
  logic [79:0]       par_p1;
  logic [79:0]       par_p2;
  logic [79:0]       par_bias;
  logic [79:0]       par_weight;
  logic [79:0]       par_logvar;

  logic              released_valid;
  logic [1:0]        released_tag;
  logic [15:0][11:0] released_metric;
  logic              changed_valid;
  logic [1:0]        changed_tag;
  logic [15:0][11:0] changed_metric;

  ddnp_lane_branch_metric_r13 u_released (
    .clk, .rst, .scan_en, .in_valid, .in_sample, .in_first, .in_tag,
    .par_g0, .par_g1, .par_metric_shift, .par_p1, .par_p2, .par_bias, .par_weight, .par_logvar,
    .out_valid(released_valid), .out_tag(released_tag), .out_metric(released_metric)
  );

  ddnp_lane_branch_metric u_changed (
    .clk, .rst, .scan_en, .in_valid, .in_sample, .in_first, .in_tag,
    .par_g0, .par_g1, .par_metric_shift, .par_p1, .par_p2, .par_bias, .par_weight, .par_logvar,
    .out_valid(changed_valid), .out_tag(changed_tag), .out_metric(changed_metric)
  );

  always #0.5 clk = ~clk;

  // Compare the ports at every edge
  // The data registers have no reset, so the metric and tag are compared from the first
  // output sample after power-on, and at every edge after it, valid or not.
  int    compared = 0;
  int    held = 0;
  int    mismatches = 0;
  bit    powered = 1'b0;
  bit    loaded = 1'b0;
  string phase = "power-on";

  always @(posedge clk) begin
    #0.1;
    if (powered) begin
      if (released_valid !== changed_valid) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH %s: out_valid %b against %b at %0t", phase, released_valid, changed_valid, $time);
        end
      end
      if (released_valid) begin
        loaded = 1'b1;
      end
      if (loaded) begin
        if (released_valid) compared++;
        else held++;
        if (released_tag !== changed_tag || released_metric !== changed_metric) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH %s: valid %b tag %b/%b metric %h against %h at %0t", phase, released_valid,
                     released_tag, changed_tag, released_metric, changed_metric, $time);
          end
        end
      end
    end
  end

  // Count the edge cases that reach the units
  int metric_top = 0;
  int metric_zero = 0;
  int error_edge [4];
  int error_large_seen = 0;
  int reset_first = 0;
  int scan_cycles = 0;

  always @(posedge clk) begin
    if (powered && changed_valid) begin
      for (int b = 0; b < 16; b++) begin
        if (changed_metric[b] == 12'd4095) metric_top++;
        if (changed_metric[b] == 12'd0) metric_zero++;
      end
    end
    if (u_changed.valid[2]) begin
      for (int b = 0; b < 16; b++) begin
        case (u_changed.error[b])
          14'sd63: error_edge[0]++;
          -14'sd63: error_edge[1]++;
          14'sd64: error_edge[2]++;
          -14'sd64: error_edge[3]++;
          default: ;
        endcase
        if (u_changed.error[b] > 14'sd1000 || u_changed.error[b] < -14'sd1000) error_large_seen++;
      end
    end
    if (scan_en) scan_cycles++;
  end

  // Set every context alike
  task automatic set_contexts(input int p1, input int p2, input int bias, input int weight, input int logvar);
    for (int c = 0; c < 8; c++) begin
      par_p1[10*c +: 10] = 10'(p1);
      par_p2[10*c +: 10] = 10'(p2);
      par_bias[10*c +: 10] = 10'(bias);
      par_weight[10*c +: 10] = 10'(weight);
      par_logvar[10*c +: 10] = 10'(logvar);
    end
  endtask

  // Pick a parameter value, often at an end of its range
  function automatic logic [9:0] pick10();
    case ($urandom_range(5))
      0: return 10'h200;
      1: return 10'h1ff;
      2: return 10'h3ff;
      3: return 10'h000;
      default: return 10'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] pick8();
    case ($urandom_range(5))
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'h00;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic random_parameters();
    par_g0 = pick8();
    par_g1 = pick8();
    par_metric_shift = 3'($urandom);
    for (int c = 0; c < 8; c++) begin
      par_p1[10*c +: 10] = pick10();
      par_p2[10*c +: 10] = pick10();
      par_bias[10*c +: 10] = pick10();
      par_weight[10*c +: 10] = pick10();
      par_logvar[10*c +: 10] = pick10();
    end
  endtask

  // Drive one sample, or an idle cycle
  task automatic drive(input bit valid, input int sample, input bit first);
    @(negedge clk);
    in_valid = valid;
    in_sample = 8'(sample);
    in_first = first;
    in_tag = 2'($urandom);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(1'b0, $urandom, 1'b0);
    end
  endtask

  // Run of samples with gaps, changing the parameters now and then as the store does between runs
  task automatic run(input int length, input int gap_percent);
    for (int i = 0; i < length; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        drive(1'b0, $urandom, 1'b0);
      end
      drive(1'b1, pick8(), i == 0);
    end
    drive(1'b0, 0, 1'b0);
  endtask

  // Reset for a number of cycles, then give a first sample in the first cycle after it
  task automatic reset_units(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    drive(1'b1, pick8(), 1'b1);
    rst = 1'b0;
    reset_first++;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("compare: branch metrics, seed %0d", seed);

    // Power-on with random register contents, then the power-on reset
    rst = 1'b1;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_sample = '0;
    in_first = 1'b0;
    in_tag = '0;
    par_g0 = '0;
    par_g1 = '0;
    par_metric_shift = '0;
    set_contexts(0, 0, 0, 0, 0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    powered = 1'b1;

    // Errors of exactly +-63 and +-64, with no target and no prediction
    phase = "error edges";
    $display("compare: %s", phase);
    set_contexts(0, 0, 0, 1023, 0);
    drive(1'b1, 63, 1'b1);
    drive(1'b1, -63, 1'b0);
    drive(1'b1, 64, 1'b0);
    drive(1'b1, -64, 1'b0);
    drive(1'b1, 0, 1'b0);
    drive(1'b1, 1, 1'b0);
    drive(1'b1, -1, 1'b0);
    idle(8);

    // Shifts of 0 and 7, weights of 0, 1 and 1023, the largest and smallest log terms
    phase = "metric edges";
    $display("compare: %s", phase);
    for (int shift = 0; shift < 8; shift += 7) begin
      par_metric_shift = 3'(shift);
      set_contexts(0, 0, 0, 0, 0);
      drive(1'b1, 100, 1'b1);
      drive(1'b1, 0, 1'b0);
      idle(8);
      set_contexts(0, 0, 0, 0, 1023);
      drive(1'b1, 100, 1'b1);
      drive(1'b1, -100, 1'b0);
      idle(8);
      set_contexts(0, 0, 0, 1, 1023);
      drive(1'b1, 63, 1'b1);
      drive(1'b1, -64, 1'b0);
      idle(8);
      set_contexts(0, 0, 0, 1023, 1023);
      drive(1'b1, 64, 1'b1);
      drive(1'b1, -63, 1'b0);
      drive(1'b1, 7, 1'b0);
      idle(8);
    end
    par_metric_shift = '0;

    // Largest and smallest samples, targets, predictions and biases
    phase = "input edges";
    $display("compare: %s", phase);
    par_g0 = 8'h80;
    par_g1 = 8'h80;
    set_contexts(-512, -512, 511, 1023, 1023);
    drive(1'b1, 127, 1'b1);
    drive(1'b1, -128, 1'b0);
    drive(1'b1, 127, 1'b0);
    drive(1'b1, -128, 1'b0);
    idle(8);
    set_contexts(511, -512, -512, 1, 0);
    drive(1'b1, -128, 1'b1);
    drive(1'b1, -128, 1'b0);
    drive(1'b1, 127, 1'b0);
    drive(1'b1, 127, 1'b0);
    idle(8);
    par_g0 = 8'h7f;
    par_g1 = 8'h7f;
    set_contexts(511, 511, -512, 0, 512);
    drive(1'b1, 127, 1'b1);
    drive(1'b1, 127, 1'b0);
    drive(1'b1, -128, 1'b0);
    idle(8);

    // First sample of a run after a run that left a full history
    phase = "first sample";
    $display("compare: %s", phase);
    par_g0 = 8'h20;
    par_g1 = 8'h10;
    set_contexts(300, -200, 5, 700, 40);
    run(20, 0);
    run(20, 0);
    run(3, 60);

    // Compute reset in mid-run and a first sample in the cycle after it
    phase = "reset";
    $display("compare: %s", phase);
    fork
      run(30, 20);
      begin
        repeat (9) @(negedge clk);
        rst = 1'b1;
      end
    join
    reset_units(4);
    run(10, 0);

    // Random runs with gaps, resets and scan enable in mid-run
    phase = "random runs";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 3000; trial++) begin
      random_parameters();
      case ($urandom_range(5))
        0: begin
          fork
            run($urandom_range(1, 12), 30);
            begin
              repeat ($urandom_range(1, 9)) @(negedge clk);
              rst = 1'b1;
            end
          join
          reset_units($urandom_range(1, 5));
          run($urandom_range(0, 6), 20);
        end
        1: begin
          // Scan enable opens every stage gate for a few cycles
          fork
            run($urandom_range(1, 12), 30);
            begin
              repeat ($urandom_range(1, 9)) @(negedge clk);
              scan_en = 1'b1;
              repeat ($urandom_range(1, 3)) @(negedge clk);
              scan_en = 1'b0;
            end
          join
        end
        2: run($urandom_range(1, 40), 0);
        default: run($urandom_range(1, 40), 50);
      endcase
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(1, 10));
      end
    end
    idle(12);

    $display("compare: %0d valid outputs and %0d held outputs compared, %0d metrics at 4095, %0d at 0", compared,
             held, metric_top, metric_zero);
    $display("compare: errors of 63, -63, 64, -64: %0d %0d %0d %0d, beyond 1000: %0d", error_edge[0],
             error_edge[1], error_edge[2], error_edge[3], error_large_seen);
    $display("compare: %0d first samples after a reset, %0d cycles with scan enable", reset_first, scan_cycles);
    if (mismatches != 0) begin
      $display("COMPARE FAIL: %0d mismatches", mismatches);
    end else if (compared < 20000 || metric_top == 0 || metric_zero == 0 || error_large_seen == 0
                 || reset_first < 100 || scan_cycles < 100 || error_edge[0] == 0 || error_edge[1] == 0
                 || error_edge[2] == 0 || error_edge[3] == 0) begin
      $display("COMPARE FAIL: the stimulus missed a case it must reach");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
