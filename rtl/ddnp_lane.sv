// Detector lane

module ddnp_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] first_sample,
  input  logic [15:0] last_sample,
  input  logic [15:0] first_bit,
  input  logic [15:0] end_bit,
  input  logic        flush,
  output logic        busy,

  input  logic [7:0]  par_g0,
  input  logic [7:0]  par_g1,
  input  logic [2:0]  par_metric_shift,
  input  logic [2:0]  par_rel_shift,
  input  logic [79:0] par_p1,
  input  logic [79:0] par_p2,
  input  logic [79:0] par_bias,
  input  logic [79:0] par_weight,
  input  logic [79:0] par_logvar,

  output logic        rd_req,
  output logic [13:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [5:0]  llr_value,
  output logic [15:0] llr_index
);

  // Job fields
  logic        job_clk;
  logic [15:0] job_first_bit;
  logic [15:0] job_end_bit;
  logic [15:0] job_last_bit;
  logic [15:0] job_flush_bit;
  logic [16:0] emit_low;
  logic [16:0] emit_high;
  logic        job_flush;

  ddnp_clock_gate u_gate_job (.clk(clk), .enable(start), .rst(rst), .scan_en(scan_en), .gated_clk(job_clk));

  always_ff @(posedge job_clk) begin
    job_first_bit <= first_bit;
    job_end_bit <= end_bit;
    job_last_bit <= end_bit - 16'd1;
    job_flush_bit <= last_sample - 16'd30;
    emit_low <= 17'(first_bit) + 17'd31;
    emit_high <= 17'(end_bit) + 17'd31;
    job_flush <= flush;
  end

  // Sample fetch
  logic        available;
  logic [7:0]  sample;
  logic [15:0] sample_index;
  logic        sample_first;
  logic        sample_last;
  logic        inject;
  logic        emit;
  logic        space;

  ddnp_lane_fetch u_fetch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .first_sample (first_sample),
    .last_sample  (last_sample),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .take         (inject),
    .available    (available),
    .sample       (sample),
    .sample_index (sample_index),
    .sample_first (sample_first),
    .sample_last  (sample_last)
  );

  // Admit a sample only when its LLR has a buffer slot
  assign emit = (17'(sample_index) >= emit_low) && (17'(sample_index) < emit_high);
  assign inject = available & (~emit | space);

  // Branch metrics
  logic              metric_valid;
  logic [1:0]        metric_tag;
  logic [15:0][11:0] metric;

  ddnp_lane_branch_metric u_branch_metric (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (inject),
    .in_sample        (sample),
    .in_first         (sample_first),
    .in_tag           ({sample_last, emit}),
    .par_g0           (par_g0),
    .par_g1           (par_g1),
    .par_metric_shift (par_metric_shift),
    .par_p1           (par_p1),
    .par_p2           (par_p2),
    .par_bias         (par_bias),
    .par_weight       (par_weight),
    .par_logvar       (par_logvar),
    .out_valid        (metric_valid),
    .out_tag          (metric_tag),
    .out_metric       (metric)
  );

  // Add-compare-select
  logic             acs_valid;
  logic [1:0]       acs_tag;
  logic [7:0][15:0] path_metric;
  logic [7:0]       decision;
  logic [7:0][4:0]  delta;

  ddnp_lane_acs u_acs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (start),
    .in_valid      (metric_valid),
    .in_tag        (metric_tag),
    .in_metric     (metric),
    .par_rel_shift (par_rel_shift),
    .out_valid     (acs_valid),
    .out_tag       (acs_tag),
    .path_metric   (path_metric),
    .decision      (decision),
    .delta         (delta)
  );

  // Soft output
  logic       flush_step;
  logic       flush_emit;
  logic       llr_out_valid;
  logic       llr_out_emit;
  logic       llr_out_last;
  logic [5:0] llr_out_value;

  ddnp_lane_sova u_sova (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (acs_valid),
    .in_tag      (acs_tag),
    .path_metric (path_metric),
    .decision    (decision),
    .delta       (delta),
    .flush_step  (flush_step),
    .flush_emit  (flush_emit),
    .out_valid   (llr_out_valid),
    .out_emit    (llr_out_emit),
    .out_last    (llr_out_last),
    .out_value   (llr_out_value)
  );

  // Flush of the last 31 bits
  logic        flush_active;
  logic [4:0]  flush_count;
  logic [15:0] flush_bit;

  assign flush_emit = (flush_bit >= job_first_bit) && (flush_bit < job_end_bit);
  assign flush_step = flush_active & (~flush_emit | space);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_count <= 5'd0;
      flush_bit <= 16'd0;
    end else if (llr_out_last && job_flush) begin
      flush_active <= 1'b1;
      flush_count <= 5'd0;
      flush_bit <= job_flush_bit;
    end else if (flush_step) begin
      flush_active <= (flush_count != 5'd30);
      flush_count <= flush_count + 5'd1;
      flush_bit <= flush_bit + 16'd1;
    end
  end

  // Output buffer
  ddnp_lane_llr_buffer u_llr_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .first_bit   (first_bit),
    .reserve     ((inject & emit) | (flush_step & flush_emit)),
    .space       (space),
    .write       (llr_out_valid & llr_out_emit),
    .write_value (llr_out_value),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_value   (llr_value),
    .llr_index   (llr_index)
  );

  // Busy until the last LLR has moved
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (llr_valid && llr_ready && llr_index == job_last_bit) begin
      busy <= 1'b0;
    end
  end

endmodule
