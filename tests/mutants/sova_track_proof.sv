// Flush tracking proof of lane 0

module sova_track_proof #(
  parameter bit LEMMAS = 1'b1
) (
  input logic             clk,
  input logic             rst,
  input logic             start,
  input logic [15:0]      first_sample,
  input logic [15:0]      last_sample,
  input logic [15:0]      first_bit,
  input logic [15:0]      end_bit,
  input logic             flush,
  input logic [7:0]       par_g0,
  input logic [7:0]       par_g1,
  input logic [2:0]       par_metric_shift,
  input logic [2:0]       par_rel_shift,
  input logic [79:0]      par_p1,
  input logic [79:0]      par_p2,
  input logic [79:0]      par_bias,
  input logic [79:0]      par_weight,
  input logic [79:0]      par_logvar,
  input logic             rd_gnt,
  input logic             rd_valid,
  input logic [31:0]      rd_data,
  input logic             llr_ready,
  input logic [7:0][15:0] path_metric,
  input logic [7:0]       decision,
  input logic [7:0][4:0]  delta
);

  // Lane with its own survivor unit
  logic        busy;
  logic        rd_req;
  logic [13:0] rd_addr;
  logic        llr_valid;
  logic [5:0]  llr_value;
  logic [15:0] llr_index;

  ddnp_lane u_lane (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .first_sample     (first_sample),
    .last_sample      (last_sample),
    .first_bit        (first_bit),
    .end_bit          (end_bit),
    .flush            (flush),
    .busy             (busy),
    .par_g0           (par_g0),
    .par_g1           (par_g1),
    .par_metric_shift (par_metric_shift),
    .par_rel_shift    (par_rel_shift),
    .par_p1           (par_p1),
    .par_p2           (par_p2),
    .par_bias         (par_bias),
    .par_weight       (par_weight),
    .par_logvar       (par_logvar),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_gnt           (rd_gnt),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_value        (llr_value),
    .llr_index        (llr_index)
  );

  // Mutated survivor unit on the same inputs. The add-compare-select outputs are cut
  // to the free path_metric, decision and delta by sova_track_ties.ys, in both units.
  logic       mutant_valid;
  logic       mutant_emit;
  logic       mutant_last;
  logic [5:0] mutant_value;

  ddnp_lane_sova_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (u_lane.acs_valid),
    .in_tag      (u_lane.acs_tag),
    .path_metric (path_metric),
    .decision    (decision),
    .delta       (delta),
    .flush_step  (u_lane.flush_step),
    .flush_emit  (u_lane.flush_emit),
    .out_valid   (mutant_valid),
    .out_emit    (mutant_emit),
    .out_last    (mutant_last),
    .out_value   (mutant_value)
  );

  // Registers that both survivor units share
  logic control_equal;
  logic rows_equal;
  logic levels_equal;

  assign control_equal = u_lane.u_sova.level1_valid == u_mutant.level1_valid &&
                         u_lane.u_sova.level2_valid == u_mutant.level2_valid &&
                         u_lane.u_sova.flush_read == u_mutant.flush_read &&
                         u_lane.u_sova.flush_read_emit == u_mutant.flush_read_emit &&
                         u_lane.u_sova.out_valid == u_mutant.out_valid &&
                         u_lane.u_sova.out_emit == u_mutant.out_emit &&
                         u_lane.u_sova.out_last == u_mutant.out_last &&
                         u_lane.u_sova.out_value == u_mutant.out_value;
  assign rows_equal = u_lane.u_sova.hard_held == u_mutant.hard_held &&
                      u_lane.u_sova.rel_held == u_mutant.rel_held;
  assign levels_equal = u_lane.u_sova.level1_index == u_mutant.level1_index &&
                        u_lane.u_sova.level1_metric == u_mutant.level1_metric &&
                        u_lane.u_sova.level1_tag == u_mutant.level1_tag &&
                        u_lane.u_sova.level2_metric == u_mutant.level2_metric &&
                        u_lane.u_sova.level2_index == u_mutant.level2_index &&
                        u_lane.u_sova.level2_tag == u_mutant.level2_tag &&
                        u_lane.u_sova.oldest_hard == u_mutant.oldest_hard &&
                        u_lane.u_sova.oldest_rel == u_mutant.oldest_rel;

  // Start in reset, with both survivor units holding the same power-up contents
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (control_equal);
      assume (rows_equal);
      assume (levels_equal);
      assume (u_lane.u_sova.track == u_mutant.track);
    end
  end

  // Lane 0 is started only with its flush bit low, because retry control sets that bit
  // only for N of 63 or less (two lanes) and the packet decoder refuses N below 256
  always_comb begin
    if (start && !rst) begin
      assume (!flush);
    end
  end

  // Note a start since the last reset
  logic job_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_known <= 1'b0;
    end else if (start) begin
      job_known <= 1'b1;
    end
  end

  // Compare the survivor units' outputs in every cycle after the first
  always_comb begin
    if (started) begin
      assert (u_lane.u_sova.out_valid == mutant_valid);
      assert (u_lane.u_sova.out_emit == mutant_emit);
      assert (u_lane.u_sova.out_last == mutant_last);
      assert (u_lane.u_sova.out_value == mutant_value);
    end
  end

  if (LEMMAS) begin : g_lemmas

    // Lemmas: the lane never flushes, and the units differ only in track
    always_comb begin
      if (started) begin
        assert (!u_lane.flush_active);
        assert (!u_lane.u_sova.flush_read);
        assert (control_equal);
        assert (rows_equal);
        assert (levels_equal);
        if (job_known) begin
          assert (!u_lane.job_flush);
        end else begin
          assert (!u_lane.u_fetch.active);
          assert (u_lane.u_branch_metric.valid == 7'd0);
          assert (!u_lane.u_acs.out_valid);
          assert (!u_lane.u_sova.level1_valid);
          assert (!u_lane.u_sova.level2_valid);
          assert (!u_lane.u_sova.out_last);
        end
      end
    end

  end

endmodule
