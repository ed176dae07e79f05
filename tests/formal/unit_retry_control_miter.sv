// Retry control equivalence miter

module unit_retry_control_miter #(
  parameter int LANES = 2,
  parameter bit MATCHED = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [15:0]      n,
  input  logic [1:0]       start_set,
  input  logic [1:0]       result_set,
  input  logic             abort,
  input  logic             retrain_busy,
  input  logic [15:0]      retrain_corrections,
  input  logic             retrain_double_error,
  input  logic [15:0]      retrain_remaining,
  input  logic             store_busy,
  input  logic [LANES-1:0] lane_busy,
  input  logic             llr_moved,
  input  logic             llr_empty,
  input  logic             rsp_ack
);

  localparam logic [2:0] J_IDLE = 3'd0;
  localparam logic [2:0] J_LOAD = 3'd1;
  localparam logic [2:0] J_DIVIDE = 3'd2;
  localparam logic [2:0] J_BASE = 3'd3;
  localparam logic [2:0] J_SEGMENT = 3'd4;

  // Outputs with a reset or loaded in reset
  typedef struct packed {
    logic        busy;
    logic        retrain_start;
    logic [15:0] retrain_n;
    logic [1:0]  retrain_start_set;
    logic [1:0]  retrain_result_set;
    logic        stop;
    logic        store_load;
    logic [1:0]  store_set;
    logic        lane_start;
    logic        lane_clear;
    logic        rsp_valid;
    logic [31:0] rsp_data;
    logic [15:0] status_corrections;
    logic        status_double_error;
    logic [16:0] status_cycles;
    logic [15:0] status_retrained;
    logic [1:0]  status_end_phase;
  } control_t;

  // Lane jobs, which load only at the end of a job division
  typedef struct packed {
    logic [16*LANES-1:0] lane_first_sample;
    logic [16*LANES-1:0] lane_last_sample;
    logic [16*LANES-1:0] lane_first_bit;
    logic [16*LANES-1:0] lane_end_bit;
    logic [LANES-1:0]    lane_flush;
  } job_t;

  control_t previous_control;
  control_t current_control;
  job_t     previous_job;
  job_t     current_job;

  ddnp_retry_control_r13 #(.LANES(LANES)) u_previous (
    .*,
    .busy                (previous_control.busy),
    .retrain_start       (previous_control.retrain_start),
    .retrain_n           (previous_control.retrain_n),
    .retrain_start_set   (previous_control.retrain_start_set),
    .retrain_result_set  (previous_control.retrain_result_set),
    .stop                (previous_control.stop),
    .store_load          (previous_control.store_load),
    .store_set           (previous_control.store_set),
    .lane_start          (previous_control.lane_start),
    .lane_first_sample   (previous_job.lane_first_sample),
    .lane_last_sample    (previous_job.lane_last_sample),
    .lane_first_bit      (previous_job.lane_first_bit),
    .lane_end_bit        (previous_job.lane_end_bit),
    .lane_flush          (previous_job.lane_flush),
    .lane_clear          (previous_control.lane_clear),
    .rsp_valid           (previous_control.rsp_valid),
    .rsp_data            (previous_control.rsp_data),
    .status_corrections  (previous_control.status_corrections),
    .status_double_error (previous_control.status_double_error),
    .status_cycles       (previous_control.status_cycles),
    .status_retrained    (previous_control.status_retrained),
    .status_end_phase    (previous_control.status_end_phase)
  );

  ddnp_retry_control #(.LANES(LANES)) u_current (
    .*,
    .busy                (current_control.busy),
    .retrain_start       (current_control.retrain_start),
    .retrain_n           (current_control.retrain_n),
    .retrain_start_set   (current_control.retrain_start_set),
    .retrain_result_set  (current_control.retrain_result_set),
    .stop                (current_control.stop),
    .store_load          (current_control.store_load),
    .store_set           (current_control.store_set),
    .lane_start          (current_control.lane_start),
    .lane_first_sample   (current_job.lane_first_sample),
    .lane_last_sample    (current_job.lane_last_sample),
    .lane_first_bit      (current_job.lane_first_bit),
    .lane_end_bit        (current_job.lane_end_bit),
    .lane_flush          (current_job.lane_flush),
    .lane_clear          (current_control.lane_clear),
    .rsp_valid           (current_control.rsp_valid),
    .rsp_data            (current_control.rsp_data),
    .status_corrections  (current_control.status_corrections),
    .status_double_error (current_control.status_double_error),
    .status_cycles       (current_control.status_cycles),
    .status_retrained    (current_control.status_retrained),
    .status_end_phase    (current_control.status_end_phase)
  );

  // Mark the first edge and the first load of the lane jobs
  logic started = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && !rst && u_previous.job_state == J_SEGMENT) loaded <= 1'b1;
  end

  // Reset both units in the first cycle
  always_comb begin
    if (!started) assume (rst);
  end

  // Registers that both units keep alike
  logic state_equal;
  logic division_equal;

  assign state_equal = u_previous.state == u_current.state &&
                       u_previous.job_state == u_current.job_state &&
                       u_previous.job_ready == u_current.job_ready &&
                       u_previous.aborting == u_current.aborting &&
                       u_previous.lane_clear_left == u_current.lane_clear_left &&
                       u_previous.end_phase == u_current.end_phase &&
                       u_previous.n_q == u_current.n_q &&
                       u_previous.cycles_q == u_current.cycles_q &&
                       u_previous.last_move_q == u_current.last_move_q;
  assign division_equal = u_previous.dividend_q == u_current.dividend_q &&
                          u_previous.quotient_q == u_current.quotient_q &&
                          u_previous.remainder_q == u_current.remainder_q &&
                          u_previous.step_q == u_current.step_q;

  // Relate release 1.3's segment starts and ends to the kept ends
  logic [LANES-1:0] segment_related;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (i == 0) begin : g_first
      assign segment_related[i] = u_previous.g_job[i].segment_next == u_current.segment_end[i] &&
                                  u_previous.g_job[i].segment_first == 17'd0;
    end else begin : g_later
      assign segment_related[i] = u_previous.g_job[i].segment_next == u_current.segment_end[i] &&
                                  u_previous.g_job[i].segment_first == u_current.segment_end[i - 1];
    end
  end

  if (MATCHED) begin : g_matched

    // Start release 1.3's segment registers from the ends that the current unit keeps
    always_comb begin
      if (!started) begin
        assume (state_equal);
        assume (division_equal);
        assume (&segment_related);
        assume (previous_control == current_control);
        assume (previous_job == current_job);
      end
    end

    // Compare every port in every cycle
    always_comb begin
      assert (previous_control == current_control);
      assert (previous_job == current_job);
    end

    // Hold the shared registers equal for the induction
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        assert (state_equal);
        assert (division_equal);
        assert (&segment_related);
      end
    end

  end else begin : g_any_start

    // Compare the ports, the lane jobs once loaded or while the lanes start
    always_comb begin
      if (started) begin
        assert (previous_control == current_control);
        if (current_control.lane_start) begin
          assert (previous_job == current_job);
        end
      end
      if (loaded) begin
        assert (previous_job == current_job);
      end
    end

    // Reach a lane start, and lane jobs that differ before their first load
    always_comb begin
      cover (started && current_control.lane_start);
      cover (started && !loaded && previous_job != current_job);
    end

    // Hold the shared registers equal after the first edge, and the division while it runs
    if (INVARIANTS) begin : g_invariants
      logic dividing;
      logic divided;

      assign dividing = u_previous.job_state inside {J_DIVIDE, J_BASE, J_SEGMENT};
      assign divided = u_previous.job_state == J_SEGMENT;

      always_comb begin
        assert (!loaded || started);
        if (started) begin
          assert (state_equal);
          assert (!u_previous.job_ready || loaded);
          if (dividing) assert (division_equal);
          if (divided) assert (&segment_related);
        end
      end
    end

  end

endmodule
