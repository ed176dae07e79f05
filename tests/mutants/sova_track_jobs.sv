// Lane job flush bits for every retry length

module sova_track_jobs;

  parameter int LANES = 2;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                start = 1'b0;
  logic [15:0]         n = 16'd0;
  logic                busy;
  logic                retrain_start;
  logic [15:0]         retrain_n;
  logic [1:0]          retrain_start_set;
  logic [1:0]          retrain_result_set;
  logic                stop;
  logic                store_load;
  logic [1:0]          store_set;
  logic                lane_start;
  logic [16*LANES-1:0] lane_first_sample;
  logic [16*LANES-1:0] lane_last_sample;
  logic [16*LANES-1:0] lane_first_bit;
  logic [16*LANES-1:0] lane_end_bit;
  logic [LANES-1:0]    lane_flush;
  logic                lane_clear;
  logic                rsp_valid;
  logic [31:0]         rsp_data;
  logic [15:0]         status_corrections;
  logic                status_double_error;
  logic [16:0]         status_cycles;
  logic [15:0]         status_retrained;
  logic [1:0]          status_end_phase;

  ddnp_retry_control #(.LANES(LANES)) dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .start                (start),
    .n                    (n),
    .start_set            (2'd0),
    .result_set           (2'd0),
    .busy                 (busy),
    .abort                (1'b0),
    .retrain_start        (retrain_start),
    .retrain_n            (retrain_n),
    .retrain_start_set    (retrain_start_set),
    .retrain_result_set   (retrain_result_set),
    .retrain_busy         (1'b0),
    .retrain_corrections  (16'd0),
    .retrain_double_error (1'b0),
    .stop                 (stop),
    .retrain_remaining    (16'd0),
    .store_load           (store_load),
    .store_set            (store_set),
    .store_busy           (1'b0),
    .lane_start           (lane_start),
    .lane_first_sample    (lane_first_sample),
    .lane_last_sample     (lane_last_sample),
    .lane_first_bit       (lane_first_bit),
    .lane_end_bit         (lane_end_bit),
    .lane_flush           (lane_flush),
    .lane_busy            ('0),
    .lane_clear           (lane_clear),
    .llr_moved            (1'b0),
    .llr_empty            (1'b1),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_ack              (rsp_valid),
    .status_corrections   (status_corrections),
    .status_double_error  (status_double_error),
    .status_cycles        (status_cycles),
    .status_retrained     (status_retrained),
    .status_end_phase     (status_end_phase)
  );

  always #5 clk = ~clk;

  int longest_flush = 0;
  int flushed_in_range = 0;
  int jobs = 0;
  int waited;

  initial begin
    repeat (3) @(negedge clk);
    rst <= 1'b0;

    // Run one retry of every length, and read lane 0's flush bit at its lane start
    for (int length = 1; length < 65536; length++) begin
      @(negedge clk);
      start <= 1'b1;
      n <= 16'(length);
      @(negedge clk);
      start <= 1'b0;
      waited = 0;
      while (!lane_start) begin
        @(negedge clk);
        waited++;
        if (waited > 100) begin
          $display("FAIL no lane start for N = %0d", length);
          $finish;
        end
      end
      jobs++;
      if (lane_flush[0]) begin
        longest_flush = length;
        if (length >= 256 && length <= 40960) begin
          flushed_in_range++;
          $display("FAIL lane 0 flushes for N = %0d", length);
        end
      end
      while (busy) @(negedge clk);
      if (length % 8192 == 0) begin
        $display("%0d lanes: N up to %0d done", LANES, length);
      end
    end

    $display("%0d lanes: %0d retries, lane 0 flushes for N up to %0d, %0d flushing lengths from 256 to 40960",
             LANES, jobs, longest_flush, flushed_in_range);
    if (flushed_in_range == 0 && jobs == 65535) begin
      $display("LANE 0 FLUSH PASS");
    end else begin
      $display("LANE 0 FLUSH FAIL");
    end
    $finish;
  end

endmodule
