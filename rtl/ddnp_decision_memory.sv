// Decision memory

module ddnp_decision_memory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [31:0] dec_data,
  input  logic        dec_start,
  input  logic        dec_valid,
  output logic        dec_ready,

  input  logic        wb_request,
  input  logic [10:0] wb_count,
  input  logic [6:0]  decision_mask,
  input  logic        capture_start,

  output logic        wb_open,
  output logic [10:0] wb_words,
  output logic        decisions_valid,

  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_single,
  output logic        rd_double
);

  logic [10:0] expected;
  logic        started;
  logic [10:0] words_plus_one;
  logic        last_if_first;
  logic        last_if_restart;
  logic        last_if_next;
  logic        transfer;
  logic        write;
  logic        last;
  logic        framing_clk;
  logic        write_q;
  logic [10:0] write_addr_q;
  logic [31:0] write_data_q;
  logic [38:0] write_code;
  logic        sram_ce;
  logic [10:0] sram_addr;
  logic [38:0] sram_rdata;
  logic        read_clk;
  logic [38:0] read_code;
  logic        read_macro;
  logic        read_sram;
  logic        read_decode;
  logic        track_clk;
  logic [31:0] corrected;
  logic        corrected_single;
  logic        corrected_double;
  logic        data_clk;

  assign dec_ready = wb_open & ~rst;

  // Compare against the expected count ahead of the port, because dec_valid arrives late in the cycle
  assign words_plus_one = wb_words + 11'd1;
  assign last_if_first = (expected == 11'd1);
  assign last_if_restart = (wb_count == 11'd1);
  assign last_if_next = (words_plus_one == expected);

  // Take a word and decide whether it closes the write-back. A word that moves at the edge of a restart
  // belongs to the new write-back, so it is written only with dec_start, as its word 0.
  assign transfer = dec_valid & wb_open;
  assign write = transfer & (dec_start | (started & ~wb_request));
  assign last = dec_start ? (wb_request ? last_if_restart : last_if_first) : last_if_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_open <= 1'b0;
      decisions_valid <= 1'b0;
    end else begin
      if (write & last) begin
        wb_open <= 1'b0;
      end else if (wb_request) begin
        wb_open <= 1'b1;
      end
      if (capture_start) begin
        decisions_valid <= 1'b0;
      end else if (wb_request) begin
        decisions_valid <= 1'b1;
      end
    end
  end

  ddnp_clock_gate u_framing_gate (
    .clk       (clk),
    .enable    (wb_open | wb_request | write_q),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      expected <= 11'd0;
      started <= 1'b0;
      wb_words <= 11'd0;
      write_q <= 1'b0;
    end else begin
      if (wb_request) begin
        expected <= wb_count;
      end
      if (write) begin
        started <= 1'b1;
        wb_words <= dec_start ? 11'd1 : words_plus_one;
      end else if (wb_request) begin
        started <= 1'b0;
        wb_words <= 11'd0;
      end
      write_q <= write;
    end
    write_addr_q <= dec_start ? 11'd0 : wb_words;
    write_data_q <= dec_data;
  end

  // Encode the registered word and give the write the SRAM ahead of any read
  ddnp_secded_encode u_encode (
    .data (write_data_q),
    .mask (decision_mask),
    .code (write_code)
  );

  assign rd_gnt = rd_req & ~write_q;
  assign sram_ce = write_q | rd_req;
  assign sram_addr = write_q ? write_addr_q : rd_addr;

  ddnp_sram_2048x39 u_sram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (write_q),
    .addr    (sram_addr),
    .wdata   (write_code),
    .rdata   (sram_rdata)
  );

  // Follow a granted read through the SRAM
  ddnp_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (rd_gnt | read_macro | read_sram | read_decode | rd_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst) begin
      read_macro <= 1'b0;
      read_sram <= 1'b0;
      read_decode <= 1'b0;
      rd_valid <= 1'b0;
      rd_single <= 1'b0;
      rd_double <= 1'b0;
    end else begin
      read_macro <= rd_gnt;
      read_sram <= read_macro;
      read_decode <= read_sram;
      rd_valid <= read_decode;
      rd_single <= read_decode & corrected_single;
      rd_double <= read_decode & corrected_double;
    end
  end

  // Register the word as it leaves the SRAM, then correct it for the retrainer
  ddnp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_sram),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_code <= sram_rdata;
  end

  ddnp_secded_decode u_decode (
    .code         (read_code),
    .data         (corrected),
    .single_error (corrected_single),
    .double_error (corrected_double)
  );

  ddnp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_decode),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= corrected;
  end

endmodule
