// Vardar-DDNP top

module vardar_ddnp #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // equalizer
  input  logic [31:0]  eq_sample,
  input  logic         eq_valid,
  input  logic         eq_sector_start,
  input  logic         eq_sector_end,

  // channel sequencer
  input  logic [31:0]  seq_cmd_data,
  input  logic         seq_cmd_valid,
  output logic         seq_cmd_ready,
  output logic [31:0]  seq_rsp_data,
  output logic         seq_rsp_valid,
  input  logic         seq_rsp_ready,

  // LDPC decisions
  input  logic [31:0]  dec_data,
  input  logic         dec_start,
  input  logic         dec_valid,
  output logic         dec_ready,

  // LDPC LLRs
  output logic [1:0]   llr_valid,
  input  logic         llr_ready,
  output logic [5:0]   llr_value0,
  output logic [15:0]  llr_index0,
  output logic [5:0]   llr_value1,
  output logic [15:0]  llr_index1,

  // buffer-manager bus
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [287:0] bm_in,
  output logic [287:0] bm_out,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Synchronize the resets
  logic rst;
  logic fab_rst;

  ddnp_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  ddnp_reset_sync u_fab_rst_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst         (fab_rst)
  );

  // Tie scan off until the chains are stitched after placement
  assign scan_out = 16'd0;

  // Configuration
  logic [7:0] cfg_g0;
  logic [7:0] cfg_g1;
  logic [2:0] cfg_metric_shift;
  logic [2:0] cfg_rel_shift;
  logic [4:0] cfg_k_p;
  logic [4:0] cfg_k_b;
  logic [4:0] cfg_k_v;
  logic [6:0] sample_ecc_mask;
  logic [6:0] decision_ecc_mask;

  // Capture
  logic        arm;
  logic        disarm;
  logic        capture_armed;
  logic        capture_running;
  logic        capture_start_pending;
  logic        sector_valid;
  logic [13:0] word_count;
  logic        capture_overflow;
  logic        capture_start;
  logic        sample_wr_en;
  logic [13:0] sample_wr_addr;
  logic [38:0] sample_wr_code;

  // Write-back
  logic        wb_open_start;
  logic [10:0] wb_count;
  logic        wb_open;
  logic [10:0] wb_words;
  logic        decisions_valid;

  // Retry
  logic        retry_start;
  logic [15:0] retry_n;
  logic [1:0]  retry_start_set;
  logic [1:0]  retry_result_set;
  logic        retry_busy;
  logic        retry_rsp_valid;
  logic [31:0] retry_rsp_data;
  logic        retry_rsp_ack;
  logic        retry_abort;
  logic [15:0] status_corrections;
  logic        status_double_error;
  logic [16:0] status_cycles;
  logic [15:0] status_retrained;
  logic [1:0]  status_end_phase;

  // Working-memory host port
  logic        decoder_rd_en;
  logic [4:0]  decoder_rd_addr;
  logic        decoder_wr_en;
  logic [4:0]  decoder_wr_addr;
  logic [45:0] decoder_wr_data;
  logic [45:0] decoder_wr_mask;
  logic        store_rd_en;
  logic [4:0]  store_rd_addr;
  logic        host_rd_en;
  logic [4:0]  host_rd_addr;
  logic [45:0] host_rd_data;
  logic        host_wr_en;

  ddnp_packet_decoder u_decoder (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .seq_cmd_data          (seq_cmd_data),
    .seq_cmd_valid         (seq_cmd_valid),
    .seq_cmd_ready         (seq_cmd_ready),
    .seq_rsp_data          (seq_rsp_data),
    .seq_rsp_valid         (seq_rsp_valid),
    .seq_rsp_ready         (seq_rsp_ready),
    .cfg_g0                (cfg_g0),
    .cfg_g1                (cfg_g1),
    .cfg_metric_shift      (cfg_metric_shift),
    .cfg_rel_shift         (cfg_rel_shift),
    .cfg_k_p               (cfg_k_p),
    .cfg_k_b               (cfg_k_b),
    .cfg_k_v               (cfg_k_v),
    .sample_ecc_mask       (sample_ecc_mask),
    .decision_ecc_mask     (decision_ecc_mask),
    .arm                   (arm),
    .disarm                (disarm),
    .capture_armed         (capture_armed),
    .capture_running       (capture_running),
    .capture_start_pending (capture_start_pending),
    .sector_valid          (sector_valid),
    .word_count            (word_count),
    .capture_overflow      (capture_overflow),
    .wb_open_start         (wb_open_start),
    .wb_count              (wb_count),
    .wb_open               (wb_open),
    .wb_words              (wb_words),
    .decisions_valid       (decisions_valid),
    .retry_start           (retry_start),
    .retry_n               (retry_n),
    .retry_start_set       (retry_start_set),
    .retry_result_set      (retry_result_set),
    .retry_busy            (retry_busy),
    .retry_rsp_valid       (retry_rsp_valid),
    .retry_rsp_data        (retry_rsp_data),
    .retry_rsp_ack         (retry_rsp_ack),
    .abort                 (retry_abort),
    .status_corrections    (status_corrections),
    .status_double_error   (status_double_error),
    .status_cycles         (status_cycles),
    .status_retrained      (status_retrained),
    .status_end_phase      (status_end_phase),
    .host_rd_en            (decoder_rd_en),
    .host_rd_addr          (decoder_rd_addr),
    .host_rd_data          (host_rd_data),
    .host_wr_en            (decoder_wr_en),
    .host_wr_addr          (decoder_wr_addr),
    .host_wr_data          (decoder_wr_data),
    .host_wr_mask          (decoder_wr_mask)
  );

  ddnp_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sector_start (eq_sector_start),
    .eq_sector_end   (eq_sector_end),
    .arm             (arm),
    .disarm          (disarm),
    .sample_mask     (sample_ecc_mask),
    .armed           (capture_armed),
    .running         (capture_running),
    .sector_valid    (sector_valid),
    .word_count      (word_count),
    .overflow        (capture_overflow),
    .capture_start   (capture_start),
    .start_pending   (capture_start_pending),
    .wr_en           (sample_wr_en),
    .wr_addr         (sample_wr_addr),
    .wr_code         (sample_wr_code)
  );

  // Serve the retrainer as sample client 0 and lane i as client 1 + i
  logic [LANES:0]          sample_rd_req;
  logic [14*(LANES+1)-1:0] sample_rd_addr;
  logic [LANES:0]          sample_rd_gnt;
  logic [LANES:0]          sample_rd_valid;
  logic [32*(LANES+1)-1:0] sample_rd_data;
  logic                    sample_rd_single;
  logic                    sample_rd_double;

  ddnp_sample_memory #(
    .LANES (LANES)
  ) u_samples (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .wr_en     (sample_wr_en),
    .wr_addr   (sample_wr_addr),
    .wr_code   (sample_wr_code),
    .rd_req    (sample_rd_req),
    .rd_addr   (sample_rd_addr),
    .rd_gnt    (sample_rd_gnt),
    .rd_valid  (sample_rd_valid),
    .rd_data   (sample_rd_data),
    .rd_single (sample_rd_single),
    .rd_double (sample_rd_double)
  );

  // Hold the decisions
  logic        decision_rd_req;
  logic [10:0] decision_rd_addr;
  logic        decision_rd_gnt;
  logic        decision_rd_valid;
  logic [31:0] decision_rd_data;
  logic        decision_rd_single;
  logic        decision_rd_double;

  ddnp_decision_memory u_decisions (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .wb_request      (wb_open_start),
    .wb_count        (wb_count),
    .decision_mask   (decision_ecc_mask),
    .capture_start   (capture_start),
    .wb_open         (wb_open),
    .wb_words        (wb_words),
    .decisions_valid (decisions_valid),
    .rd_req          (decision_rd_req),
    .rd_addr         (decision_rd_addr),
    .rd_gnt          (decision_rd_gnt),
    .rd_valid        (decision_rd_valid),
    .rd_data         (decision_rd_data),
    .rd_single       (decision_rd_single),
    .rd_double       (decision_rd_double)
  );

  // Retrainer signals
  logic        retrain_start;
  logic [15:0] retrain_n;
  logic [1:0]  retrain_start_set;
  logic [1:0]  retrain_result_set;
  logic        retrain_busy;
  logic [15:0] retrain_corrections;
  logic        retrain_double_error;
  logic        retrain_stop;
  logic [15:0] retrain_remaining;

  // Give the working memory to the store during a retry and to the decoder between retries
  assign host_rd_en = retry_busy ? store_rd_en : decoder_rd_en;
  assign host_rd_addr = retry_busy ? store_rd_addr : decoder_rd_addr;
  assign host_wr_en = decoder_wr_en & ~retry_busy;

  ddnp_retrainer u_retrainer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (retrain_start),
    .stop         (retrain_stop),
    .n            (retrain_n),
    .start_set    (retrain_start_set),
    .result_set   (retrain_result_set),
    .g0           (cfg_g0),
    .g1           (cfg_g1),
    .k_p          (cfg_k_p),
    .k_b          (cfg_k_b),
    .k_v          (cfg_k_v),
    .busy         (retrain_busy),
    /* verilator lint_off PINCONNECTEMPTY */
    .done         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .remaining    (retrain_remaining),
    .smp_req      (sample_rd_req[0]),
    .smp_addr     (sample_rd_addr[13:0]),
    .smp_gnt      (sample_rd_gnt[0]),
    .smp_rvalid   (sample_rd_valid[0]),
    .smp_rdata    (sample_rd_data[31:0]),
    .smp_rsingle  (sample_rd_single),
    .smp_rdouble  (sample_rd_double),
    .dec_req      (decision_rd_req),
    .dec_addr     (decision_rd_addr),
    .dec_gnt      (decision_rd_gnt),
    .dec_rvalid   (decision_rd_valid),
    .dec_rdata    (decision_rd_data),
    .dec_rsingle  (decision_rd_single),
    .dec_rdouble  (decision_rd_double),
    .corrections  (retrain_corrections),
    .double_error (retrain_double_error),
    .host_rd_en   (host_rd_en),
    .host_rd_addr (host_rd_addr),
    .host_rd_data (host_rd_data),
    .host_wr_en   (host_wr_en),
    .host_wr_addr (decoder_wr_addr),
    .host_wr_data (decoder_wr_data),
    .host_wr_mask (decoder_wr_mask)
  );

  // Derive and broadcast the parameters
  logic        store_load;
  logic [1:0]  store_set;
  logic        store_busy;
  logic [7:0]  par_g0;
  logic [7:0]  par_g1;
  logic [2:0]  par_metric_shift;
  logic [2:0]  par_rel_shift;
  logic [79:0] par_p1;
  logic [79:0] par_p2;
  logic [79:0] par_bias;
  logic [79:0] par_weight;
  logic [79:0] par_logvar;

  ddnp_parameter_store u_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load             (store_load),
    .load_set         (store_set),
    .cfg_g0           (cfg_g0),
    .cfg_g1           (cfg_g1),
    .cfg_metric_shift (cfg_metric_shift),
    .cfg_rel_shift    (cfg_rel_shift),
    .busy             (store_busy),
    /* verilator lint_off PINCONNECTEMPTY */
    .loaded           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .host_rd_en       (store_rd_en),
    .host_rd_addr     (store_rd_addr),
    .host_rd_data     (host_rd_data),
    .par_g0           (par_g0),
    .par_g1           (par_g1),
    .par_metric_shift (par_metric_shift),
    .par_rel_shift    (par_rel_shift),
    .par_p1           (par_p1),
    .par_p2           (par_p2),
    .par_bias         (par_bias),
    .par_weight       (par_weight),
    .par_logvar       (par_logvar)
  );

  // Detect in LANES segments
  logic                lane_start;
  logic [16*LANES-1:0] lane_first_sample;
  logic [16*LANES-1:0] lane_last_sample;
  logic [16*LANES-1:0] lane_first_bit;
  logic [16*LANES-1:0] lane_end_bit;
  logic [LANES-1:0]    lane_flush;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_llr_valid;
  logic [LANES-1:0]    lane_llr_ready;
  logic [6*LANES-1:0]  lane_llr_value;
  logic [16*LANES-1:0] lane_llr_index;
  logic                lane_clear;
  logic                lane_reset;

  // Clear the lanes with the reset, or for six cycles on an abort in detection. The OR
  // opens the lanes' clock gates for the clear as the reset does.
  assign lane_reset = rst | lane_clear;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ddnp_lane u_lane (
      .clk              (clk),
      .rst              (lane_reset),
      .scan_en          (scan_en),
      .start            (lane_start),
      .first_sample     (lane_first_sample[16*i +: 16]),
      .last_sample      (lane_last_sample[16*i +: 16]),
      .first_bit        (lane_first_bit[16*i +: 16]),
      .end_bit          (lane_end_bit[16*i +: 16]),
      .flush            (lane_flush[i]),
      .busy             (lane_busy[i]),
      .par_g0           (par_g0),
      .par_g1           (par_g1),
      .par_metric_shift (par_metric_shift),
      .par_rel_shift    (par_rel_shift),
      .par_p1           (par_p1),
      .par_p2           (par_p2),
      .par_bias         (par_bias),
      .par_weight       (par_weight),
      .par_logvar       (par_logvar),
      .rd_req           (sample_rd_req[i + 1]),
      .rd_addr          (sample_rd_addr[14*(i + 1) +: 14]),
      .rd_gnt           (sample_rd_gnt[i + 1]),
      .rd_valid         (sample_rd_valid[i + 1]),
      .rd_data          (sample_rd_data[32*(i + 1) +: 32]),
      .llr_valid        (lane_llr_valid[i]),
      .llr_ready        (lane_llr_ready[i]),
      .llr_value        (lane_llr_value[6*i +: 6]),
      .llr_index        (lane_llr_index[16*i +: 16])
    );
  end

  // Sequence the retry
  logic llr_moved;
  logic llr_empty;

  ddnp_retry_control #(
    .LANES (LANES)
  ) u_retry (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .start                (retry_start),
    .n                    (retry_n),
    .start_set            (retry_start_set),
    .result_set           (retry_result_set),
    .busy                 (retry_busy),
    .abort                (retry_abort),
    .retrain_start        (retrain_start),
    .retrain_n            (retrain_n),
    .retrain_start_set    (retrain_start_set),
    .retrain_result_set   (retrain_result_set),
    .retrain_busy         (retrain_busy),
    .retrain_corrections  (retrain_corrections),
    .retrain_double_error (retrain_double_error),
    .stop                 (retrain_stop),
    .retrain_remaining    (retrain_remaining),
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
    .lane_clear           (lane_clear),
    .llr_moved            (llr_moved),
    .llr_empty            (llr_empty),
    .rsp_valid            (retry_rsp_valid),
    .rsp_data             (retry_rsp_data),
    .rsp_ack              (retry_rsp_ack),
    .status_corrections   (status_corrections),
    .status_double_error  (status_double_error),
    .status_cycles        (status_cycles),
    .status_retrained     (status_retrained),
    .status_end_phase     (status_end_phase)
  );

  ddnp_llr_output #(
    .LANES (LANES)
  ) u_llr (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (lane_start),
    .lane_busy  (lane_busy),
    .lane_valid (lane_llr_valid),
    .lane_ready (lane_llr_ready),
    .lane_value (lane_llr_value),
    .lane_index (lane_llr_index),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_value0 (llr_value0),
    .llr_index0 (llr_index0),
    .llr_value1 (llr_value1),
    .llr_index1 (llr_index1),
    .moved      (llr_moved),
    .empty      (llr_empty)
  );

  // Pass the buffer-manager bus through
  ddnp_passthrough u_passthrough (
    .clk    (fab_clk),
    .rst    (fab_rst),
    .bm_in  (bm_in),
    .bm_out (bm_out)
  );

endmodule
