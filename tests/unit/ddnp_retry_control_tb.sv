// Retry control testbench

`timescale 1ns/1ps

module ddnp_retry_control_tb;

  parameter int LANES = 2;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                start = 1'b0;
  logic [15:0]         n = '0;
  logic                busy;
  logic                retrain_start;
  logic [15:0]         retrain_n;
  logic [1:0]          retrain_start_set;
  logic [1:0]          retrain_result_set;
  logic                retrain_busy = 1'b0;
  logic [15:0]         retrain_corrections = '0;
  logic                retrain_double_error = 1'b0;
  logic                store_load;
  logic [1:0]          store_set;
  logic                store_busy = 1'b0;
  logic                lane_start;
  logic [16*LANES-1:0] lane_first_sample;
  logic [16*LANES-1:0] lane_last_sample;
  logic [16*LANES-1:0] lane_first_bit;
  logic [16*LANES-1:0] lane_end_bit;
  logic [LANES-1:0]    lane_flush;
  logic [LANES-1:0]    lane_busy = '0;
  logic                llr_moved = 1'b0;
  logic                llr_empty = 1'b1;
  logic                rsp_valid;
  logic [31:0]         rsp_data;
  logic                rsp_ack = 1'b0;
  logic [15:0]         status_corrections;
  logic                status_double_error;
  logic [16:0]         status_cycles;

  ddnp_retry_control #(.LANES(LANES)) dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .start                (start),
    .n                    (n),
    .start_set            (2'd1),
    .result_set           (2'd2),
    .busy                 (busy),
    .retrain_start        (retrain_start),
    .retrain_n            (retrain_n),
    .retrain_start_set    (retrain_start_set),
    .retrain_result_set   (retrain_result_set),
    .retrain_busy         (retrain_busy),
    .retrain_corrections  (retrain_corrections),
    .retrain_double_error (retrain_double_error),
    .store_load           (store_load),
    .store_set            (store_set),
    .store_busy           (store_busy),
    .lane_start           (lane_start),
    .lane_first_sample    (lane_first_sample),
    .lane_last_sample     (lane_last_sample),
    .lane_first_bit       (lane_first_bit),
    .lane_end_bit         (lane_end_bit),
    .lane_flush           (lane_flush),
    .lane_busy            (lane_busy),
    .llr_moved            (llr_moved),
    .llr_empty            (llr_empty),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_ack              (rsp_ack),
    .status_corrections   (status_corrections),
    .status_double_error  (status_double_error),
    .status_cycles        (status_cycles)
  );

  always #0.5555 clk = ~clk;

  int errors = 0;
  int edges = 0;
  int lengths [10] = '{256, 257, 258, 259, 1000, 1001, 12345, 37000, 40959, 40960};

  always @(posedge clk) edges++;

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Wait for a pulse, with a limit
  task automatic wait_pulse(ref logic pulse, input string name);
    int waited = 0;
    while (!pulse && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!pulse) begin
      $display("ERROR: no %s", name);
      errors++;
    end
  endtask

  task automatic check_jobs(int length);
    int segment;
    int first_bit;
    int end_bit;
    int first_sample;
    int last_sample;
    segment = (length + LANES - 1) / LANES;
    for (int i = 0; i < LANES; i++) begin
      first_bit = i * segment;
      end_bit = min_int((i + 1) * segment, length);
      first_sample = max_int(0, i * segment - 32);
      last_sample = min_int(length - 1, (i + 1) * segment + 30);
      if (lane_first_bit[16*i +: 16] != 16'(first_bit) || lane_end_bit[16*i +: 16] != 16'(end_bit) ||
          lane_first_sample[16*i +: 16] != 16'(first_sample) || lane_last_sample[16*i +: 16] != 16'(last_sample) ||
          lane_flush[i] != (last_sample == length - 1)) begin
        $display("ERROR: N=%0d lane %0d: bits %0d..%0d samples %0d..%0d flush %b, expected %0d..%0d, %0d..%0d, %b", length, i,
                 lane_first_bit[16*i +: 16], lane_end_bit[16*i +: 16], lane_first_sample[16*i +: 16],
                 lane_last_sample[16*i +: 16], lane_flush[i], first_bit, end_bit, first_sample, last_sample,
                 last_sample == length - 1);
        errors++;
      end
    end
  endtask

  // Run one retry against stand-ins of the other units
  task automatic retry(int length, int retrain_cycles, int moves, logic [15:0] corrections, logic double_error);
    int accept_edge;
    int last_edge;
    logic [5:0] reported;

    @(negedge clk);
    n = 16'(length);
    start = 1'b1;

    // Count from the edge that took the command, one edge before this pulse
    accept_edge = edges - 1;
    @(negedge clk);
    start = 1'b0;
    n = 16'hXXXX;

    wait_pulse(retrain_start, "retrainer start");
    if (retrain_n != 16'(length) || retrain_start_set != 2'd1 || retrain_result_set != 2'd2) begin
      $display("ERROR: retrainer arguments %0d %0d %0d", retrain_n, retrain_start_set, retrain_result_set);
      errors++;
    end
    if (status_corrections != 0 || status_double_error != 0) begin
      $display("ERROR: N=%0d status 2 holds %0d, double %b, after the accept", length, status_corrections,
               status_double_error);
      errors++;
    end

    // Clear the stand-in's counts as the retrainer does at its start, then raise them through the pass
    @(negedge clk);
    retrain_busy = 1'b1;
    retrain_corrections = 16'd0;
    retrain_double_error = 1'b0;
    for (int i = 1; i <= retrain_cycles; i++) begin
      @(negedge clk);
      if (status_corrections != retrain_corrections) begin
        $display("ERROR: N=%0d status 2 holds %0d in the retrain pass, the retrainer counts %0d", length,
                 status_corrections, retrain_corrections);
        errors++;
        break;
      end
      retrain_corrections = 16'(longint'(corrections) * i / retrain_cycles);
    end
    retrain_corrections = corrections;
    retrain_double_error = double_error;
    retrain_busy = 1'b0;

    wait_pulse(store_load, "store load");
    if (store_set != 2'd2) begin
      $display("ERROR: store set %0d", store_set);
      errors++;
    end
    @(negedge clk);
    store_busy = 1'b1;
    repeat (20) @(negedge clk);
    store_busy = 1'b0;

    wait_pulse(lane_start, "lane start");
    check_jobs(length);
    @(negedge clk);
    lane_busy = '1;
    llr_empty = 1'b0;
    repeat (moves) begin
      @(negedge clk);
      llr_moved = 1'b1;
      @(negedge clk);
      llr_moved = 1'b0;
      if (rsp_valid) begin
        $display("ERROR: response before the lanes finished");
        errors++;
      end
    end

    // The last pulse stood for the move at the edge before it
    last_edge = edges - 1;
    lane_busy = '0;
    repeat (3) @(negedge clk);
    if (rsp_valid) begin
      $display("ERROR: response while the port is not empty");
      errors++;
    end
    llr_empty = 1'b1;
    wait_pulse(rsp_valid, "retry response");

    reported = (corrections > 63) ? 6'd63 : corrections[5:0];
    if (rsp_data !== {4'd10, 4'd0, reported, double_error, 17'(last_edge - accept_edge)}) begin
      $display("ERROR: N=%0d response %h, expected %0d cycles", length, rsp_data, last_edge - accept_edge);
      errors++;
    end
    repeat (3) @(negedge clk);
    rsp_ack = 1'b1;
    @(negedge clk);
    rsp_ack = 1'b0;
    if (busy || status_cycles != 17'(last_edge - accept_edge) || status_corrections != corrections ||
        status_double_error != double_error) begin
      $display("ERROR: status after the retry");
      errors++;
    end
    $display("N=%0d: %0d cycles, response %h", length, last_edge - accept_edge, rsp_data);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    if (busy || rsp_valid) begin
      $display("ERROR: busy or response in reset");
      errors++;
    end
    rst = 1'b0;

    // Segments of every length
    $display("segments, %0d lanes", LANES);
    foreach (lengths[k]) retry(lengths[k], 300, 40, 16'(k * 9), k[0]);

    // Saturated corrections
    retry(4096, 280, 10, 16'd64, 1'b0);
    retry(4096, 280, 10, 16'hFFFF, 1'b1);

    // Reset in mid-retry
    $display("reset in mid-retry");
    @(negedge clk);
    n = 16'd2000;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    retrain_busy = 1'b1;
    repeat (30) @(negedge clk);
    rst = 1'b1;
    retrain_busy = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (400) begin
      @(negedge clk);
      if (busy || rsp_valid || store_load || lane_start) begin
        $display("ERROR: retry goes on after reset");
        errors++;
        break;
      end
    end
    if (status_cycles != 0 || status_corrections != 0) begin
      $display("ERROR: status not cleared by reset");
      errors++;
    end
    retry(300, 270, 5, 16'd3, 1'b0);

    $display("retry control, %0d lanes: %0d errors", LANES, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
