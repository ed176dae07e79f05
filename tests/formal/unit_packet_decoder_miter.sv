// Packet decoder equivalence miter

module unit_packet_decoder_miter #(
  parameter bit MATCHED = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] seq_cmd_data,
  input  logic        seq_cmd_valid,
  input  logic        seq_rsp_ready,
  input  logic        capture_armed,
  input  logic        capture_running,
  input  logic        sector_valid,
  input  logic [13:0] word_count,
  input  logic        capture_overflow,
  input  logic        wb_open,
  input  logic [10:0] wb_words,
  input  logic        decisions_valid,
  input  logic        retry_busy,
  input  logic        retry_rsp_valid,
  input  logic [31:0] retry_rsp_data,
  input  logic [15:0] status_corrections,
  input  logic        status_double_error,
  input  logic [16:0] status_cycles,
  input  logic [15:0] status_retrained,
  input  logic [1:0]  status_end_phase,
  input  logic [45:0] host_rd_data
);

  // Outputs that every command sets or that have a reset
  typedef struct packed {
    logic        seq_cmd_ready;
    logic [31:0] seq_rsp_data;
    logic        seq_rsp_valid;
    logic [7:0]  cfg_g0;
    logic [7:0]  cfg_g1;
    logic [2:0]  cfg_metric_shift;
    logic [2:0]  cfg_rel_shift;
    logic [4:0]  cfg_k_p;
    logic [4:0]  cfg_k_b;
    logic [4:0]  cfg_k_v;
    logic [6:0]  sample_ecc_mask;
    logic [6:0]  decision_ecc_mask;
    logic        arm;
    logic        disarm;
    logic        wb_open_start;
    logic        retry_start;
    logic        retry_rsp_ack;
    logic        abort;
    logic        host_rd_en;
    logic        host_wr_en;
  } control_t;

  // Outputs of the argument registers, which have no reset
  typedef struct packed {
    logic [10:0] wb_count;
    logic [15:0] retry_n;
    logic [1:0]  retry_start_set;
    logic [1:0]  retry_result_set;
    logic [4:0]  host_rd_addr;
    logic [4:0]  host_wr_addr;
    logic [45:0] host_wr_data;
    logic [45:0] host_wr_mask;
  } argument_t;

  control_t  previous_control;
  control_t  current_control;
  argument_t previous_argument;
  argument_t current_argument;

  ddnp_packet_decoder_r13 u_previous (
    .*,
    .seq_cmd_ready     (previous_control.seq_cmd_ready),
    .seq_rsp_data      (previous_control.seq_rsp_data),
    .seq_rsp_valid     (previous_control.seq_rsp_valid),
    .cfg_g0            (previous_control.cfg_g0),
    .cfg_g1            (previous_control.cfg_g1),
    .cfg_metric_shift  (previous_control.cfg_metric_shift),
    .cfg_rel_shift     (previous_control.cfg_rel_shift),
    .cfg_k_p           (previous_control.cfg_k_p),
    .cfg_k_b           (previous_control.cfg_k_b),
    .cfg_k_v           (previous_control.cfg_k_v),
    .sample_ecc_mask   (previous_control.sample_ecc_mask),
    .decision_ecc_mask (previous_control.decision_ecc_mask),
    .arm               (previous_control.arm),
    .disarm            (previous_control.disarm),
    .wb_open_start     (previous_control.wb_open_start),
    .wb_count          (previous_argument.wb_count),
    .retry_start       (previous_control.retry_start),
    .retry_n           (previous_argument.retry_n),
    .retry_start_set   (previous_argument.retry_start_set),
    .retry_result_set  (previous_argument.retry_result_set),
    .retry_rsp_ack     (previous_control.retry_rsp_ack),
    .abort             (previous_control.abort),
    .host_rd_en        (previous_control.host_rd_en),
    .host_rd_addr      (previous_argument.host_rd_addr),
    .host_wr_en        (previous_control.host_wr_en),
    .host_wr_addr      (previous_argument.host_wr_addr),
    .host_wr_data      (previous_argument.host_wr_data),
    .host_wr_mask      (previous_argument.host_wr_mask)
  );

  ddnp_packet_decoder u_current (
    .*,
    .seq_cmd_ready     (current_control.seq_cmd_ready),
    .seq_rsp_data      (current_control.seq_rsp_data),
    .seq_rsp_valid     (current_control.seq_rsp_valid),
    .cfg_g0            (current_control.cfg_g0),
    .cfg_g1            (current_control.cfg_g1),
    .cfg_metric_shift  (current_control.cfg_metric_shift),
    .cfg_rel_shift     (current_control.cfg_rel_shift),
    .cfg_k_p           (current_control.cfg_k_p),
    .cfg_k_b           (current_control.cfg_k_b),
    .cfg_k_v           (current_control.cfg_k_v),
    .sample_ecc_mask   (current_control.sample_ecc_mask),
    .decision_ecc_mask (current_control.decision_ecc_mask),
    .arm               (current_control.arm),
    .disarm            (current_control.disarm),
    .wb_open_start     (current_control.wb_open_start),
    .wb_count          (current_argument.wb_count),
    .retry_start       (current_control.retry_start),
    .retry_n           (current_argument.retry_n),
    .retry_start_set   (current_argument.retry_start_set),
    .retry_result_set  (current_argument.retry_result_set),
    .retry_rsp_ack     (current_control.retry_rsp_ack),
    .abort             (current_control.abort),
    .host_rd_en        (current_control.host_rd_en),
    .host_rd_addr      (current_argument.host_rd_addr),
    .host_wr_en        (current_control.host_wr_en),
    .host_wr_addr      (current_argument.host_wr_addr),
    .host_wr_data      (current_argument.host_wr_data),
    .host_wr_mask      (current_argument.host_wr_mask)
  );

  // Mark the first edge and the first load of the argument registers
  logic started = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && (u_previous.execute || rst || scan_en)) loaded <= 1'b1;
  end

  // Reset both units in the first cycle
  always_comb begin
    if (!started) assume (rst);
  end

  // Registers that both units keep alike
  logic shared_equal;

  assign shared_equal = u_previous.opcode == u_current.opcode &&
                        u_previous.cmd_q == u_current.cmd_q &&
                        u_previous.cmd_ready_q == u_current.cmd_ready_q &&
                        u_previous.cmd_full_q == u_current.cmd_full_q &&
                        u_previous.rsp_valid_q == u_current.rsp_valid_q &&
                        u_previous.rsp_q == u_current.rsp_q &&
                        u_previous.saw_retry_q == u_current.saw_retry_q &&
                        u_previous.read_issue_q == u_current.read_issue_q &&
                        u_previous.read_return_q == u_current.read_return_q &&
                        u_previous.retry_start_q == u_current.retry_start_q;

  if (MATCHED) begin : g_matched

    // Start release 1.3's argument registers from the ports that the kept fields of the current unit give
    always_comb begin
      if (!started) begin
        assume (shared_equal);
        assume (previous_control == current_control);
        assume (previous_argument == current_argument);
      end
    end

    // Compare every port in every cycle
    always_comb begin
      assert (previous_control == current_control);
      assert (previous_argument == current_argument);
    end

    // Hold the shared registers equal for the induction
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        assert (shared_equal);
      end
    end

  end else begin : g_any_start

    // Compare the ports, the argument ports once loaded or while their strobe is asserted
    always_comb begin
      if (started) begin
        assert (previous_control == current_control);
        if (current_control.host_wr_en) begin
          assert (previous_argument.host_wr_addr == current_argument.host_wr_addr);
          assert (previous_argument.host_wr_data == current_argument.host_wr_data);
          assert (previous_argument.host_wr_mask == current_argument.host_wr_mask);
        end
        if (current_control.host_rd_en) begin
          assert (previous_argument.host_rd_addr == current_argument.host_rd_addr);
        end
        if (current_control.wb_open_start) begin
          assert (previous_argument.wb_count == current_argument.wb_count);
        end
        if (current_control.retry_start) begin
          assert (previous_argument.retry_n == current_argument.retry_n);
          assert (previous_argument.retry_start_set == current_argument.retry_start_set);
          assert (previous_argument.retry_result_set == current_argument.retry_result_set);
        end
      end
      if (loaded) begin
        assert (previous_argument == current_argument);
      end
    end

    // Reach a bias write, and argument ports that differ before their first load
    always_comb begin
      cover (started && current_control.host_wr_en && current_argument.host_wr_mask == 46'h3FF00000);
      cover (started && !loaded && previous_argument != current_argument);
    end

    // Hold the shared registers equal after the first edge
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        assert (!loaded || started);
        if (started) begin
          assert (shared_equal);
          assert (!current_control.host_wr_en || loaded);
          assert (!current_control.host_rd_en || loaded);
          assert (!current_control.wb_open_start || loaded);
          assert (!current_control.retry_start || loaded);
        end
      end
    end

  end

endmodule
