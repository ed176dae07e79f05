// Soft-output survivors against release 1.3

`timescale 1ns/1ps

module sova_compare_tb;

  logic             clk = 1'b0;
  logic             rst;
  logic             scan_en;
  logic             in_valid;
  logic [1:0]       in_tag;
  logic [7:0][15:0] path_metric;
  logic [7:0]       decision;
  logic [7:0][4:0]  delta;
  logic             flush_step;
  logic             flush_emit;

  logic             released_valid;
  logic             released_emit;
  logic             released_last;
  logic [5:0]       released_value;
  logic             changed_valid;
  logic             changed_emit;
  logic             changed_last;
  logic [5:0]       changed_value;

  ddnp_lane_sova_r13 u_released (
    .clk, .rst, .scan_en, .in_valid, .in_tag, .path_metric, .decision, .delta, .flush_step, .flush_emit,
    .out_valid(released_valid), .out_emit(released_emit), .out_last(released_last), .out_value(released_value)
  );

  ddnp_lane_sova u_changed (
    .clk, .rst, .scan_en, .in_valid, .in_tag, .path_metric, .decision, .delta, .flush_step, .flush_emit,
    .out_valid(changed_valid), .out_emit(changed_emit), .out_last(changed_last), .out_value(changed_value)
  );

  always #0.5 clk = ~clk;

  // Count the survivor steps since power-on
  // The survivor rows are not cleared, so a row matches between the units only once every
  // position has been written, 29 steps after power-on.
  int steps = 0;

  always @(posedge clk) begin
    if (in_valid || flush_step || scan_en || rst) steps++;
  end

  // Compare the ports at every edge from the end of the power-on reset
  // The LLR value is compared whenever it is emitted, and at every edge once it has been
  // loaded from written rows.
  int    mismatches = 0;
  int    emitted = 0;
  int    held = 0;
  bit    powered = 1'b0;
  bit    value_defined = 1'b0;
  string phase = "power-on";

  always @(posedge clk) begin
    #0.1;
    if (powered) begin
      if (released_valid && steps > 40) value_defined = 1'b1;
      if ({released_valid, released_emit, released_last} !== {changed_valid, changed_emit, changed_last}
          || ((value_defined || (released_valid && released_emit)) && released_value !== changed_value)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH %s: valid %b/%b emit %b/%b last %b/%b value %0d/%0d at %0t", phase, released_valid,
                   changed_valid, released_emit, changed_emit, released_last, changed_last, released_value,
                   changed_value, $time);
        end
      end
      if (released_valid && released_emit) emitted++;
      else if (value_defined) held++;
    end
  end

  // Count what the stimulus reached
  int steady_cycles = 0;
  int steady_broken = 0;
  int flush_steps = 0;
  int flush_emitted = 0;
  int low_values = 0;
  int reset_starts = 0;
  int scan_cycles = 0;
  bit reset_before = 1'b0;
  logic [7:0] steady_before = '0;

  always @(posedge clk) begin
    if (u_released.row_steady != 0 && (in_valid || flush_step)) steady_cycles++;
    for (int s = 0; s < 8; s++) begin
      if (steady_before[s] && (in_valid || flush_step) && u_released.limit[s] != 5'd31) steady_broken++;
    end
    steady_before = u_released.row_steady & {8{in_valid | flush_step}};
    if (flush_step) flush_steps++;
    if (released_valid && released_emit && u_released.flush_read) flush_emitted++;
    if (released_valid && released_emit && (released_value < 6'd8 || released_value > 6'd56)) low_values++;
    if (!rst && reset_before && in_valid) reset_starts++;
    if (scan_en) scan_cycles++;
    reset_before = rst;
  end

  // Pick the deltas of one step: all 31 in a steady stretch, or any value
  function automatic logic [7:0][4:0] pick_deltas(input bit steady);
    logic [7:0][4:0] picked;
    for (int s = 0; s < 8; s++) begin
      if (steady) picked[s] = ($urandom_range(199) == 0) ? 5'($urandom_range(0, 30)) : 5'd31;
      else if ($urandom_range(2) == 0) picked[s] = 5'd31;
      else picked[s] = 5'($urandom);
    end
    return picked;
  endfunction

  // End a held reset with the next sample, so that the sample meets the first cycle after it
  bit release_with_sample = 1'b0;

  task automatic step(input bit valid, input bit emit, input bit last, input bit steady);
    @(negedge clk);
    if (valid && release_with_sample) begin
      rst = 1'b0;
      release_with_sample = 1'b0;
    end
    in_valid = valid;
    in_tag = {last, emit};
    for (int s = 0; s < 8; s++) begin
      path_metric[s] = ($urandom_range(3) == 0) ? 16'h8000 + 16'($urandom_range(0, 3)) : 16'($urandom);
    end
    decision = $urandom;
    delta = pick_deltas(steady);
  endtask

  // Run of samples as a lane gives them: LLRs emitted from sample 31 on, then an optional flush
  task automatic run(input int length, input int gap_percent, input bit steady, input bit flush);
    for (int i = 0; i < length; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        step(1'b0, 1'b0, 1'b0, steady);
      end
      step(1'b1, i >= 31 && $urandom_range(7) != 0, i == length - 1, steady);
    end
    step(1'b0, 1'b0, 1'b0, steady);
    if (flush) begin
      while (!released_last) step(1'b0, 1'b0, 1'b0, steady);
      for (int i = 0; i < 31; i++) begin
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
          flush_step = 1'b0;
        end
        @(negedge clk);
        in_valid = 1'b0;
        flush_step = 1'b1;
        flush_emit = $urandom_range(3) != 0;
        decision = $urandom;
        delta = pick_deltas(steady);
      end
      @(negedge clk);
      flush_step = 1'b0;
      flush_emit = 1'b0;
    end
    repeat ($urandom_range(0, 4)) step(1'b0, 1'b0, 1'b0, steady);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("compare: survivors, seed %0d", seed);

    // Power-on with random register contents, then the power-on reset
    rst = 1'b1;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_tag = '0;
    path_metric = '0;
    decision = '0;
    delta = '0;
    flush_step = 1'b0;
    flush_emit = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    powered = 1'b1;

    // Whole runs with and without a flush, steady and not
    phase = "runs";
    $display("compare: %s", phase);
    run(100, 0, 1'b1, 1'b1);
    run(100, 0, 1'b0, 1'b1);
    run(200, 30, 1'b1, 1'b1);
    run(40, 0, 1'b0, 1'b0);

    // Compute reset in mid-run and in mid-flush, and a sample in the first cycle after it
    phase = "reset";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 100; trial++) begin
      fork
        run($urandom_range(40, 120), 10, $urandom_range(1), 1'b1);
        begin
          repeat ($urandom_range(1, 150)) @(negedge clk);
          rst = 1'b1;
        end
      join_any
      disable fork;
      @(negedge clk);
      rst = 1'b1;
      in_valid = 1'b0;
      flush_step = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
      release_with_sample = 1'b1;
      run($urandom_range(40, 80), 0, $urandom_range(1), $urandom_range(1));
    end

    // Random runs with gaps and scan enable
    phase = "random runs";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 300; trial++) begin
      if ($urandom_range(4) == 0) begin
        fork
          run($urandom_range(32, 100), 20, $urandom_range(1), $urandom_range(1));
          begin
            repeat ($urandom_range(1, 80)) @(negedge clk);
            scan_en = 1'b1;
            repeat ($urandom_range(1, 3)) @(negedge clk);
            scan_en = 1'b0;
          end
        join
      end else begin
        run($urandom_range(1, 150), $urandom_range(0, 40), $urandom_range(1), $urandom_range(1));
      end
    end
    repeat (10) @(negedge clk);

    $display("compare: %0d emitted LLRs and %0d held values compared", emitted, held);
    $display("compare: %0d cycles with a row held by release 1.3, %0d low limits into a held row", steady_cycles,
             steady_broken);
    $display("compare: %0d flush steps, %0d LLRs emitted from the flush, %0d emitted LLRs within 8 of 0",
             flush_steps, flush_emitted, low_values);
    $display("compare: %0d samples in the first cycle after a reset, %0d cycles with scan enable", reset_starts,
             scan_cycles);
    if (mismatches != 0) begin
      $display("COMPARE FAIL: %0d mismatches", mismatches);
    end else if (emitted < 5000 || steady_cycles < 1000 || steady_broken == 0 || flush_emitted < 500
                 || low_values == 0 || reset_starts < 50 || scan_cycles < 50) begin
      $display("COMPARE FAIL: the stimulus missed a case it must reach");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
