// Sector capture

module ddnp_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [31:0] eq_sample,
  input  logic        eq_valid,
  input  logic        eq_sector_start,
  input  logic        eq_sector_end,

  input  logic        arm,
  input  logic        disarm,
  input  logic [6:0]  sample_mask,

  output logic        armed,
  output logic        running,
  output logic        sector_valid,
  output logic [13:0] word_count,
  output logic        overflow,
  output logic        capture_start,
  output logic        start_pending,

  output logic        wr_en,
  output logic [13:0] wr_addr,
  output logic [38:0] wr_code
);

  localparam logic [13:0] CAPACITY = 14'd10240;

  logic        eq_valid_q;
  logic        eq_start_q;
  logic        eq_end_q;
  logic [31:0] eq_sample_q;
  logic        sample_clk;
  logic        restart;
  logic        start_new;
  logic        accept;
  logic [13:0] index;
  logic [13:0] next_count;
  logic        full;
  logic [38:0] code;
  logic        write_clk;

  // Register the equalizer port before any decision
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid_q <= 1'b0;
      eq_start_q <= 1'b0;
      eq_end_q <= 1'b0;
    end else begin
      eq_valid_q <= eq_valid;
      eq_start_q <= eq_sector_start;
      eq_end_q <= eq_sector_end;
    end
  end

  // Hold the sample register while nothing is armed, because the equalizer streams during every read
  ddnp_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (arm | armed | running),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    eq_sample_q <= eq_sample;
  end

  // Frame the sector. A DISARM judged before a start mark reached the register cancels the arm at once, so
  // that its OK and the dropped sector agree.
  assign restart = eq_valid_q & eq_start_q & (running | (armed & ~disarm));
  assign start_new = restart & ~running;
  assign accept = eq_valid_q & (running | (armed & ~disarm & eq_start_q));

  // Report a start mark that is in the register but not yet in running
  assign start_pending = start_new;
  assign index = restart ? 14'd0 : word_count;
  assign next_count = index + 14'd1;
  assign full = ~eq_end_q & (next_count == CAPACITY);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      running <= 1'b0;
      sector_valid <= 1'b0;
      overflow <= 1'b0;
      capture_start <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      if (arm & ~running) begin
        armed <= 1'b1;
      end else if (disarm | start_new) begin
        armed <= 1'b0;
      end
      if (accept) begin
        running <= ~eq_end_q & ~full;
        sector_valid <= eq_end_q;
        overflow <= full;
      end
      capture_start <= restart;
      wr_en <= accept;
    end
  end

  // Encode and register the write
  ddnp_secded_encode u_encode (
    .data (eq_sample_q),
    .mask (sample_mask),
    .code (code)
  );

  ddnp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      word_count <= 14'd0;
    end else begin
      word_count <= next_count;
    end
    wr_addr <= index;
    wr_code <= code;
  end

endmodule
