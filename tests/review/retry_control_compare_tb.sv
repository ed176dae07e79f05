// Retry control against release 1.3

`timescale 1ns/1ps

module retry_control_compare_tb;

  parameter int LANES = 2;

  logic             clk = 1'b0;
  logic             rst;
  logic             scan_en;
  logic             start;
  logic [15:0]      n;
  logic [1:0]       start_set;
  logic [1:0]       result_set;
  logic             abort;
  logic             retrain_busy;
  logic [15:0]      retrain_corrections;
  logic             retrain_double_error;
  logic [15:0]      retrain_remaining;
  logic             store_busy;
  logic [LANES-1:0] lane_busy;
  logic             llr_moved;
  logic             llr_empty;
  logic             rsp_ack;

  typedef struct packed {
    logic                busy;
    logic                retrain_start;
    logic [15:0]         retrain_n;
    logic [1:0]          retrain_start_set;
    logic [1:0]          retrain_result_set;
    logic                stop;
    logic                store_load;
    logic [1:0]          store_set;
    logic                lane_start;
    logic                lane_clear;
    logic                rsp_valid;
    logic [31:0]         rsp_data;
    logic [15:0]         status_corrections;
    logic                status_double_error;
    logic [16:0]         status_cycles;
    logic [15:0]         status_retrained;
    logic [1:0]          status_end_phase;
  } control_t;

  typedef struct packed {
    logic [16*LANES-1:0] first_sample;
    logic [16*LANES-1:0] last_sample;
    logic [16*LANES-1:0] first_bit;
    logic [16*LANES-1:0] end_bit;
    logic [LANES-1:0]    flush;
  } jobs_t;

  control_t released;
  control_t changed;
  jobs_t    released_jobs;
  jobs_t    changed_jobs;

  ddnp_retry_control_r13 #(.LANES(LANES)) u_released (
    .clk, .rst, .scan_en, .start, .n, .start_set, .result_set, .busy(released.busy), .abort,
    .retrain_start(released.retrain_start), .retrain_n(released.retrain_n),
    .retrain_start_set(released.retrain_start_set), .retrain_result_set(released.retrain_result_set),
    .retrain_busy, .retrain_corrections, .retrain_double_error, .stop(released.stop), .retrain_remaining,
    .store_load(released.store_load), .store_set(released.store_set), .store_busy,
    .lane_start(released.lane_start), .lane_first_sample(released_jobs.first_sample),
    .lane_last_sample(released_jobs.last_sample), .lane_first_bit(released_jobs.first_bit),
    .lane_end_bit(released_jobs.end_bit), .lane_flush(released_jobs.flush), .lane_busy,
    .lane_clear(released.lane_clear), .llr_moved, .llr_empty, .rsp_valid(released.rsp_valid),
    .rsp_data(released.rsp_data), .rsp_ack, .status_corrections(released.status_corrections),
    .status_double_error(released.status_double_error), .status_cycles(released.status_cycles),
    .status_retrained(released.status_retrained), .status_end_phase(released.status_end_phase)
  );

  ddnp_retry_control #(.LANES(LANES)) u_changed (
    .clk, .rst, .scan_en, .start, .n, .start_set, .result_set, .busy(changed.busy), .abort,
    .retrain_start(changed.retrain_start), .retrain_n(changed.retrain_n),
    .retrain_start_set(changed.retrain_start_set), .retrain_result_set(changed.retrain_result_set),
    .retrain_busy, .retrain_corrections, .retrain_double_error, .stop(changed.stop), .retrain_remaining,
    .store_load(changed.store_load), .store_set(changed.store_set), .store_busy,
    .lane_start(changed.lane_start), .lane_first_sample(changed_jobs.first_sample),
    .lane_last_sample(changed_jobs.last_sample), .lane_first_bit(changed_jobs.first_bit),
    .lane_end_bit(changed_jobs.end_bit), .lane_flush(changed_jobs.flush), .lane_busy,
    .lane_clear(changed.lane_clear), .llr_moved, .llr_empty, .rsp_valid(changed.rsp_valid),
    .rsp_data(changed.rsp_data), .rsp_ack, .status_corrections(changed.status_corrections),
    .status_double_error(changed.status_double_error), .status_cycles(changed.status_cycles),
    .status_retrained(changed.status_retrained), .status_end_phase(changed.status_end_phase)
  );

  always #0.5 clk = ~clk;

  // Compare the ports at every edge from the end of the power-on reset
  // The lane jobs have no reset and are loaded only by a job division, so they are
  // compared from the first division after power-on.
  int    mismatches = 0;
  int    edges = 0;
  bit    powered = 1'b0;
  bit    jobs_loaded = 1'b0;
  string phase = "power-on";

  always @(posedge clk) begin
    #0.1;
    if (powered) begin
      edges++;
      if (released !== changed || (jobs_loaded && released_jobs !== changed_jobs)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH %s at %0t:", phase, $time);
          $display("  release 1.3 %p %p", released, released_jobs);
          $display("  release 2.0 %p %p", changed, changed_jobs);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && u_released.job_state == 3'd4) jobs_loaded <= 1'b1;
  end

  // The retrainer, the store and the lanes, each busy for a while after its start
  int retrain_left = 0;
  int store_left = 0;
  int lane_left [LANES];
  int drain_left = 0;

  always @(posedge clk) begin
    if (rst) begin
      retrain_busy <= 1'b0;
      store_busy <= 1'b0;
      lane_busy <= '0;
      llr_empty <= 1'b1;
      retrain_left <= 0;
      store_left <= 0;
      drain_left <= 0;
    end else begin
      if (released.retrain_start) begin
        retrain_busy <= 1'b1;
        retrain_left <= $urandom_range(0, 1) ? $urandom_range(1, 30) : $urandom_range(200, 600);
      end else if (retrain_busy) begin
        if (released.stop && retrain_left > 4) retrain_left <= $urandom_range(0, 4);
        else if (retrain_left > 0) retrain_left <= retrain_left - 1;
        else retrain_busy <= 1'b0;
      end
      if (released.store_load) begin
        store_busy <= 1'b1;
        store_left <= $urandom_range(1, 96);
      end else if (store_busy) begin
        if (store_left > 0) store_left <= store_left - 1;
        else store_busy <= 1'b0;
      end
      for (int i = 0; i < LANES; i++) begin
        if (released.lane_start) begin
          lane_busy[i] <= 1'b1;
          lane_left[i] <= $urandom_range(5, 400);
        end else if (lane_busy[i]) begin
          if (released.lane_clear) lane_busy[i] <= 1'b0;
          else if (lane_left[i] > 0) lane_left[i] <= lane_left[i] - 1;
          else lane_busy[i] <= 1'b0;
        end
      end
      if (released.lane_start) begin
        llr_empty <= 1'b0;
        drain_left <= 0;
      end else if (!llr_empty && lane_busy == '0) begin
        if (drain_left < 3) drain_left <= drain_left + 1;
        else llr_empty <= 1'b1;
      end
    end
  end

  assign llr_moved = !llr_empty && lane_busy != '0 && (edges % 3 == 0);

  // Take the completion response after a while, as the decoder does
  always @(negedge clk) begin
    rsp_ack = released.rsp_valid && !rst && $urandom_range(3) == 0;
  end

  // Count what the stimulus reached
  int ended [4];
  int aborted_in [5];
  int resets_in [5];
  int first_cycle_starts = 0;
  int scan_cycles = 0;
  bit reset_before = 1'b0;

  always @(posedge clk) begin
    if (!rst && released.rsp_valid && rsp_ack) ended[released.rsp_data[27:24] == 4'd7 ? released.rsp_data[18:17] : 2'd0]++;
    if (!rst && abort) aborted_in[u_released.state]++;
    if (rst && !reset_before) resets_in[u_released.state]++;
    if (!rst && reset_before && start) first_cycle_starts++;
    if (scan_en) scan_cycles++;
    reset_before = rst;
  end

  // Retry lengths at the ends of the range and around multiples of the lane count
  int lengths [14] = '{256, 257, 258, 259, 1000, 1001, 12345, 37000, 40958, 40959, 40960, 1, 0, 65535};

  function automatic logic [15:0] pick_length();
    if ($urandom_range(1)) return 16'(lengths[$urandom_range(13)]);
    return 16'($urandom_range(256, 40960));
  endfunction

  // Start one retry and abort it in a phase, or after a number of cycles
  task automatic retry(input int abort_state, input int abort_delay, input bit reset_instead);
    int waited = 0;
    @(negedge clk);
    start = 1'b1;
    n = pick_length();
    start_set = $urandom;
    result_set = $urandom;
    retrain_corrections = $urandom;
    retrain_double_error = $urandom;
    retrain_remaining = $urandom_range(0, 1) ? 16'd0 : 16'($urandom_range(0, n));
    @(negedge clk);
    start = 1'b0;
    n = $urandom;
    while (!(u_released.state == abort_state && waited >= abort_delay) && released.busy && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (reset_instead) begin
      rst = 1'b1;
      repeat ($urandom_range(1, 4)) @(negedge clk);
      rst = 1'b0;
      // Start again in the first cycle after the reset
      start = 1'b1;
      n = pick_length();
      @(negedge clk);
      start = 1'b0;
      abort = 1'b0;
    end else begin
      // Hold the ABORT while the retry runs, as the decoder does
      abort = released.busy;
      while (released.busy && waited < 6000) begin
        @(negedge clk);
        waited++;
      end
      abort = 1'b0;
    end
    while (released.busy && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    repeat ($urandom_range(0, 5)) @(negedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("compare: retry control, %0d lanes, seed %0d", LANES, seed);

    // Power-on with random register contents, then the power-on reset
    rst = 1'b1;
    scan_en = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    n = '0;
    start_set = '0;
    result_set = '0;
    retrain_corrections = '0;
    retrain_double_error = 1'b0;
    retrain_remaining = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    powered = 1'b1;

    // Whole retries at every length of the list
    phase = "whole retries";
    $display("compare: %s", phase);
    foreach (lengths[i]) begin
      @(negedge clk);
      start = 1'b1;
      n = 16'(lengths[i]);
      @(negedge clk);
      start = 1'b0;
      while (released.busy) @(negedge clk);
    end

    // ABORT in each phase, at several points of it
    phase = "abort";
    $display("compare: %s", phase);
    for (int state = 0; state < 5; state++) begin
      for (int delay = 0; delay < 40; delay += 3) begin
        retry(state, delay, 1'b0);
      end
    end

    // Compute reset in each phase, and a retry in the first cycle after it
    phase = "reset";
    $display("compare: %s", phase);
    for (int state = 0; state < 5; state++) begin
      for (int delay = 0; delay < 40; delay += 5) begin
        retry(state, delay, 1'b1);
      end
    end

    // Random retries with aborts, resets and scan enable
    phase = "random retries";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 600; trial++) begin
      case ($urandom_range(5))
        0: retry($urandom_range(4), $urandom_range(0, 200), 1'b1);
        1: begin
          fork
            retry(5, 0, 1'b0);
            begin
              repeat ($urandom_range(0, 60)) @(negedge clk);
              scan_en = 1'b1;
              repeat ($urandom_range(1, 4)) @(negedge clk);
              scan_en = 1'b0;
            end
          join
        end
        2, 3: retry($urandom_range(4), $urandom_range(0, 300), 1'b0);
        default: retry(5, 0, 1'b0);
      endcase
    end
    repeat (20) @(negedge clk);

    $display("compare: %0d edges compared", edges);
    $display("compare: retries ended by phase (done, retrain, load, detect): %0d %0d %0d %0d", ended[0], ended[1],
             ended[2], ended[3]);
    $display("compare: ABORT cycles by state (idle, retrain, load, detect, respond): %0d %0d %0d %0d %0d",
             aborted_in[0], aborted_in[1], aborted_in[2], aborted_in[3], aborted_in[4]);
    $display("compare: resets by state: %0d %0d %0d %0d %0d, %0d starts in the first cycle after a reset",
             resets_in[0], resets_in[1], resets_in[2], resets_in[3], resets_in[4], first_cycle_starts);
    $display("compare: %0d cycles with scan enable", scan_cycles);
    if (mismatches != 0) begin
      $display("COMPARE FAIL: %0d mismatches", mismatches);
    end else if (ended[0] < 20 || ended[1] == 0 || ended[2] == 0 || ended[3] == 0 || aborted_in[1] == 0
                 || aborted_in[2] == 0 || aborted_in[3] == 0 || aborted_in[4] == 0 || resets_in[1] == 0
                 || resets_in[2] == 0 || resets_in[3] == 0 || resets_in[4] == 0 || first_cycle_starts < 20
                 || scan_cycles < 50) begin
      $display("COMPARE FAIL: the stimulus missed a case it must reach");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
