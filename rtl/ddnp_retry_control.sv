// Retry sequencer

module ddnp_retry_control #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // retry request from the decoder
  input  logic                start,
  input  logic [15:0]         n,
  input  logic [1:0]          start_set,
  input  logic [1:0]          result_set,
  output logic                busy,
  input  logic                abort,

  // retrainer
  output logic                retrain_start,
  output logic [15:0]         retrain_n,
  output logic [1:0]          retrain_start_set,
  output logic [1:0]          retrain_result_set,
  input  logic                retrain_busy,
  input  logic [15:0]         retrain_corrections,
  input  logic                retrain_double_error,
  output logic                stop,
  input  logic [15:0]         retrain_remaining,

  // parameter store
  output logic                store_load,
  output logic [1:0]          store_set,
  input  logic                store_busy,

  // lane jobs
  output logic                lane_start,
  output logic [16*LANES-1:0] lane_first_sample,
  output logic [16*LANES-1:0] lane_last_sample,
  output logic [16*LANES-1:0] lane_first_bit,
  output logic [16*LANES-1:0] lane_end_bit,
  output logic [LANES-1:0]    lane_flush,
  input  logic [LANES-1:0]    lane_busy,
  output logic                lane_clear,

  // LLR port activity
  input  logic                llr_moved,
  input  logic                llr_empty,

  // completion response
  output logic                rsp_valid,
  output logic [31:0]         rsp_data,
  input  logic                rsp_ack,

  // status registers 2, 3 and 5
  output logic [15:0]         status_corrections,
  output logic                status_double_error,
  output logic [16:0]         status_cycles,
  output logic [15:0]         status_retrained,
  output logic [1:0]          status_end_phase
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_RETRAIN,
    S_LOAD,
    S_DETECT,
    S_RESPOND
  } state_t;

  typedef enum logic [2:0] {
    J_IDLE,
    J_LOAD,
    J_DIVIDE,
    J_BASE,
    J_SEGMENT
  } job_t;

  state_t     state;
  job_t       job_state;
  logic       job_ready;
  logic       retrain_start_q;
  logic       store_load_q;
  logic       lane_start_q;

  logic       aborting;
  logic [2:0] lane_clear_left;
  logic [1:0] end_phase;

  logic retrain_done;
  logic store_done;
  logic detect_done;
  logic retrain_stopped;
  logic clear_start;
  logic clearing;

  // Detect the end of each phase
  assign retrain_done = ~retrain_start_q & ~retrain_busy;
  assign store_done = ~store_load_q & ~store_busy;
  assign detect_done = ~lane_start_q & ~(|lane_busy) & llr_empty;

  // Let the job division finish too, so that the next retry finds it idle
  assign retrain_stopped = retrain_done & (job_state == J_IDLE);

  // Clear the lanes for six cycles, which covers the sample memory's read latency
  assign clear_start = (state == S_DETECT) & abort & ~aborting & ~detect_done;
  assign clearing = clear_start | (lane_clear_left != 3'd0);

  // Step through the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      retrain_start_q <= 1'b0;
      store_load_q <= 1'b0;
      lane_start_q <= 1'b0;
      aborting <= 1'b0;
      lane_clear_left <= 3'd0;
      end_phase <= 2'd0;
    end else begin
      retrain_start_q <= 1'b0;
      store_load_q <= 1'b0;
      lane_start_q <= 1'b0;
      if (lane_clear_left != 3'd0) lane_clear_left <= lane_clear_left - 3'd1;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_RETRAIN;
            retrain_start_q <= 1'b1;
          end
        end
        S_RETRAIN: begin
          if (abort) begin
            if (retrain_stopped) begin
              state <= S_RESPOND;
              end_phase <= 2'd1;
            end
          end else if (retrain_done) begin
            state <= S_LOAD;
            store_load_q <= 1'b1;
          end
        end
        S_LOAD: begin
          if (store_done & job_ready) begin
            if (abort) begin
              state <= S_RESPOND;
              end_phase <= 2'd2;
            end else begin
              state <= S_DETECT;
              lane_start_q <= 1'b1;
            end
          end
        end
        S_DETECT: begin
          if (aborting) begin
            if ((lane_clear_left == 3'd0) & llr_empty) begin
              state <= S_RESPOND;
              aborting <= 1'b0;
              end_phase <= 2'd3;
            end
          end else if (detect_done) begin
            state <= S_RESPOND;
            end_phase <= 2'd0;
          end else if (clear_start) begin
            aborting <= 1'b1;
            lane_clear_left <= 3'd5;
          end
        end
        S_RESPOND: begin
          if (rsp_ack) state <= S_IDLE;
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  assign busy = (state != S_IDLE);
  assign retrain_start = retrain_start_q;
  assign store_load = store_load_q;
  assign lane_start = lane_start_q;

  // Register the stop and the lanes' clear
  always_ff @(posedge clk) begin
    if (rst) stop <= 1'b0;
    else stop <= (state == S_RETRAIN) & abort & ~retrain_stopped;
  end

  always_ff @(posedge clk) begin
    if (rst) lane_clear <= 1'b0;
    else lane_clear <= clearing;
  end

  // Hold the request
  logic        request_clk;
  logic [15:0] n_q;
  logic [1:0]  start_set_q;
  logic [1:0]  result_set_q;

  ddnp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start & (state == S_IDLE)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    n_q <= n;
    start_set_q <= start_set;
    result_set_q <= result_set;
  end

  assign retrain_n = n_q;
  assign retrain_start_set = start_set_q;
  assign retrain_result_set = result_set_q;
  assign store_set = result_set_q;

  // Divide N by the lane count
  logic        job_clk;
  logic [15:0] dividend_q;
  logic [15:0] quotient_q;
  logic [1:0]  remainder_q;
  logic [3:0]  step_q;
  logic [2:0]  trial;
  logic        trial_fits;
  logic [15:0] segment_length;

  ddnp_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_state != J_IDLE),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  assign trial = {remainder_q, dividend_q[15]};
  assign trial_fits = (trial >= 3'(LANES));
  assign segment_length = quotient_q + {15'd0, remainder_q != 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= J_IDLE;
      job_ready <= 1'b0;
    end else begin
      case (job_state)
        J_IDLE: begin
          if (start & (state == S_IDLE)) begin
            job_state <= J_LOAD;
            job_ready <= 1'b0;
          end
        end
        J_LOAD: begin
          job_state <= J_DIVIDE;
        end
        J_DIVIDE: begin
          if (step_q == 4'd15) job_state <= J_BASE;
        end
        J_BASE: begin
          job_state <= J_SEGMENT;
        end
        J_SEGMENT: begin
          job_state <= J_IDLE;
          job_ready <= 1'b1;
        end
        default: begin
          job_state <= J_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge job_clk) begin
    if (job_state == J_DIVIDE) begin
      dividend_q <= {dividend_q[14:0], 1'b0};
      quotient_q <= {quotient_q[14:0], trial_fits};
      remainder_q <= trial_fits ? 2'(trial - 3'(LANES)) : trial[1:0];
      step_q <= step_q + 4'd1;
    end else if (job_state == J_LOAD) begin
      dividend_q <= n_q;
      quotient_q <= 16'd0;
      remainder_q <= 2'd0;
      step_q <= 4'd0;
    end
  end

  // Derive the lane jobs
  logic [15:0] last_sample;

  assign last_sample = n_q - 16'd1;

  // Each lane's segment starts where the lane before it ends, and the first lane's at 0
  logic [16:0] segment_end [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_bound
    always_ff @(posedge job_clk) begin
      if (job_state == J_BASE) begin
        segment_end[i] <= 17'(i + 1) * {1'b0, segment_length};
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_job
    logic [16:0] segment_first;
    logic [16:0] segment_next;
    logic [16:0] run_end;

    if (i == 0) begin : g_first
      assign segment_first = 17'd0;
    end else begin : g_later
      assign segment_first = segment_end[i - 1];
    end
    assign segment_next = segment_end[i];

    assign run_end = segment_next + 17'd30;

    always_ff @(posedge job_clk) begin
      if (job_state == J_SEGMENT) begin
        lane_first_bit[16*i +: 16] <= segment_first[15:0];
        lane_end_bit[16*i +: 16] <= (segment_next < {1'b0, n_q}) ? segment_next[15:0] : n_q;
        lane_first_sample[16*i +: 16] <= (segment_first >= 17'd32) ? 16'(segment_first - 17'd32) : 16'd0;
        lane_last_sample[16*i +: 16] <= (run_end < {1'b0, last_sample}) ? run_end[15:0] : last_sample;
        lane_flush[i] <= (run_end >= {1'b0, last_sample});
      end
    end
  end

  // Count retry cycles
  logic        count_clk;
  logic [16:0] cycles_q;
  logic [16:0] last_move_q;

  ddnp_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (busy | start),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // Start from 2, because the decoder takes two edges from the RETRY word to this start pulse
  always_ff @(posedge count_clk) begin
    if (rst) begin
      cycles_q <= 17'd0;
      last_move_q <= 17'd0;
    end else if (state == S_IDLE) begin
      cycles_q <= 17'd2;
      last_move_q <= 17'd0;
    end else begin
      if (cycles_q != 17'h1FFFF) cycles_q <= cycles_q + 17'd1;
      if (llr_moved) last_move_q <= cycles_q;
    end
  end

  // Clear the error counts when a retry is accepted, then follow the retrainer's counts through its pass.
  // The retrainer clears its own counts an edge after its start pulse, so they are followed from the cycle after it.
  logic errors_clk;

  ddnp_clock_gate u_errors_gate (
    .clk       (clk),
    .enable    ((start & (state == S_IDLE)) | ((state == S_RETRAIN) & ~retrain_start_q)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (rst) begin
      status_corrections <= 16'd0;
      status_double_error <= 1'b0;
    end else if (state == S_RETRAIN) begin
      status_corrections <= retrain_corrections;
      status_double_error <= retrain_double_error;
    end else begin
      status_corrections <= 16'd0;
      status_double_error <= 1'b0;
    end
  end

  // Record the last retry
  logic status_clk;

  ddnp_clock_gate u_status_gate (
    .clk       (clk),
    .enable    ((state == S_RESPOND) & rsp_ack),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_cycles <= 17'd0;
    end else begin
      status_cycles <= (end_phase != 2'd0) ? cycles_q : last_move_q;
    end
  end

  // Record where the last retry ended
  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_retrained <= 16'd0;
      status_end_phase <= 2'd0;
    end else begin
      status_retrained <= n_q - retrain_remaining;
      status_end_phase <= end_phase;
    end
  end

  // Build the completion response
  logic [5:0] corrections_reported;

  assign corrections_reported = (|status_corrections[15:6]) ? 6'd63 : status_corrections[5:0];
  assign rsp_valid = (state == S_RESPOND);

  // Report an aborted retry with the count that has run up to this cycle
  always_comb begin
    if (end_phase != 2'd0) rsp_data = {4'd10, 4'd7, 5'd0, end_phase, cycles_q};
    else rsp_data = {4'd10, 4'd0, corrections_reported, status_double_error, last_move_q};
  end

endmodule
