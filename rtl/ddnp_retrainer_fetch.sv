// Retrainer sample and decision prefetch

module ddnp_retrainer_fetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] n,

  output logic        smp_req,
  output logic [13:0] smp_addr,
  input  logic        smp_gnt,
  input  logic        smp_rvalid,
  input  logic [31:0] smp_rdata,
  input  logic        smp_rsingle,
  input  logic        smp_rdouble,

  output logic        dec_req,
  output logic [10:0] dec_addr,
  input  logic        dec_gnt,
  input  logic        dec_rvalid,
  input  logic [31:0] dec_rdata,
  input  logic        dec_rsingle,
  input  logic        dec_rdouble,

  input  logic        take,
  output logic        ready,
  output logic        last,
  output logic [15:0] remaining,
  output logic [7:0]  sample,
  output logic        decision,

  output logic [15:0] corrections,
  output logic        double_error
);

  localparam int SAMPLE_DEPTH = 4;
  localparam int DECISION_DEPTH = 2;

  // Request counters
  logic [13:0] smp_left;
  logic [10:0] dec_left;
  logic [2:0]  smp_inflight;
  logic [1:0]  dec_inflight;
  logic [2:0]  smp_count;
  logic [1:0]  dec_count;
  logic [15:0] feed_left;
  logic [4:0]  position;

  logic [1:0]  smp_wr_ptr;
  logic [1:0]  smp_rd_ptr;
  logic        dec_wr_ptr;
  logic        dec_rd_ptr;

  logic [31:0] smp_words [SAMPLE_DEPTH];
  logic [31:0] dec_words [DECISION_DEPTH];

  logic smp_issue;
  logic dec_issue;
  logic smp_pop;
  logic dec_pop;
  logic smp_room;
  logic dec_room;

  // Hold a request only while the buffer has room for its data
  assign smp_room = ({1'b0, smp_count} + {1'b0, smp_inflight}) < 4'(SAMPLE_DEPTH);
  assign dec_room = ({1'b0, dec_count} + {1'b0, dec_inflight}) < 3'(DECISION_DEPTH);

  assign smp_req = (smp_left != 14'd0) && smp_room;
  assign dec_req = (dec_left != 11'd0) && dec_room;

  assign smp_issue = smp_req && smp_gnt;
  assign dec_issue = dec_req && dec_gnt;

  // Pop a word after its last sample
  assign smp_pop = take && (position[1:0] == 2'd3 || feed_left == 16'd1);
  assign dec_pop = take && (position == 5'd31 || feed_left == 16'd1);

  assign ready = (feed_left != 16'd0) && (smp_count != 3'd0) && (dec_count != 2'd0);
  assign last = (feed_left == 16'd1);
  assign remaining = feed_left;

  // Select the head sample and decision
  always_comb begin
    case (position[1:0])
      2'd0: sample = smp_words[smp_rd_ptr][7:0];
      2'd1: sample = smp_words[smp_rd_ptr][15:8];
      2'd2: sample = smp_words[smp_rd_ptr][23:16];
      default: sample = smp_words[smp_rd_ptr][31:24];
    endcase
  end

  assign decision = dec_words[dec_rd_ptr][position];

  // Sequence requests and the walk position
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_left <= 14'd0;
      dec_left <= 11'd0;
      smp_addr <= 14'd0;
      dec_addr <= 11'd0;
      feed_left <= 16'd0;
      position <= 5'd0;
    end else if (start) begin
      smp_left <= 14'((n + 16'd3) >> 2);
      dec_left <= 11'((n + 16'd31) >> 5);
      smp_addr <= 14'd0;
      dec_addr <= 11'd0;
      feed_left <= n;
      position <= 5'd0;
    end else begin
      if (smp_issue) begin
        smp_left <= smp_left - 14'd1;
        smp_addr <= smp_addr + 14'd1;
      end
      if (dec_issue) begin
        dec_left <= dec_left - 11'd1;
        dec_addr <= dec_addr + 11'd1;
      end
      if (take) begin
        feed_left <= feed_left - 16'd1;
        position <= position + 5'd1;
      end
    end
  end

  // Track words in flight and in the buffers
  always_ff @(posedge clk) begin
    if (rst || start) begin
      smp_inflight <= 3'd0;
      dec_inflight <= 2'd0;
      smp_count <= 3'd0;
      dec_count <= 2'd0;
      smp_wr_ptr <= 2'd0;
      smp_rd_ptr <= 2'd0;
      dec_wr_ptr <= 1'b0;
      dec_rd_ptr <= 1'b0;
    end else begin
      smp_inflight <= smp_inflight + 3'(smp_issue) - 3'(smp_rvalid);
      dec_inflight <= dec_inflight + 2'(dec_issue) - 2'(dec_rvalid);
      smp_count <= smp_count + 3'(smp_rvalid) - 3'(smp_pop);
      dec_count <= dec_count + 2'(dec_rvalid) - 2'(dec_pop);
      if (smp_rvalid) begin
        smp_wr_ptr <= smp_wr_ptr + 2'd1;
      end
      if (smp_pop) begin
        smp_rd_ptr <= smp_rd_ptr + 2'd1;
      end
      if (dec_rvalid) begin
        dec_wr_ptr <= ~dec_wr_ptr;
      end
      if (dec_pop) begin
        dec_rd_ptr <= ~dec_rd_ptr;
      end
    end
  end

  // Store returned words
  logic smp_gated_clk;
  logic dec_gated_clk;

  ddnp_clock_gate u_smp_gate (
    .clk       (clk),
    .enable    (smp_rvalid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (smp_gated_clk)
  );

  ddnp_clock_gate u_dec_gate (
    .clk       (clk),
    .enable    (dec_rvalid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (dec_gated_clk)
  );

  always_ff @(posedge smp_gated_clk) begin
    if (smp_rvalid) begin
      smp_words[smp_wr_ptr] <= smp_rdata;
    end
  end

  always_ff @(posedge dec_gated_clk) begin
    if (dec_rvalid) begin
      dec_words[dec_wr_ptr] <= dec_rdata;
    end
  end

  // Count error events of this pass
  logic [1:0]  new_singles;
  logic [16:0] corrections_sum;

  assign new_singles = 2'(smp_rvalid && smp_rsingle) + 2'(dec_rvalid && dec_rsingle);
  assign corrections_sum = {1'b0, corrections} + {15'd0, new_singles};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      corrections <= 16'd0;
      double_error <= 1'b0;
    end else begin
      corrections <= corrections_sum[16] ? 16'hFFFF : corrections_sum[15:0];
      if ((smp_rvalid && smp_rdouble) || (dec_rvalid && dec_rdouble)) begin
        double_error <= 1'b1;
      end
    end
  end

endmodule
