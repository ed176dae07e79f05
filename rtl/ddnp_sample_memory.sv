// Sample memory

module ddnp_sample_memory #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      wr_en,
  input  logic [13:0]               wr_addr,
  input  logic [38:0]               wr_code,

  input  logic [LANES:0]            rd_req,
  input  logic [14*(LANES+1)-1:0]   rd_addr,
  output logic [LANES:0]            rd_gnt,
  output logic [LANES:0]            rd_valid,
  output logic [32*(LANES+1)-1:0]   rd_data,
  output logic                      rd_single,
  output logic                      rd_double
);

  localparam int CLIENTS = LANES + 1;
  localparam int BANKS = 5;

  logic [BANKS-1:0]   write_hit;
  logic [CLIENTS-1:0] want [BANKS];
  logic [CLIENTS-1:0] winner [BANKS];
  logic [BANKS-1:0]   bank_ce;
  logic [10:0]        bank_addr [BANKS];
  logic [38:0]        bank_rdata [BANKS];

  logic [BANKS-1:0]   route_issue [CLIENTS];
  logic [BANKS-1:0]   route_macro [CLIENTS];
  logic [BANKS-1:0]   route_read [CLIENTS];
  logic [BANKS-1:0]   route_decode [CLIENTS];
  logic [38:0]        selected_code [CLIENTS];
  logic [31:0]        corrected [CLIENTS];
  // Lanes correct silently, so only the retrainer's error flags are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS-1:0] corrected_single;
  logic [CLIENTS-1:0] corrected_double;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CLIENTS-1:0] decode_valid;
  logic               track_active;
  logic               track_clk;

  // Sort requests by the SRAM that holds the word
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      write_hit[s] = wr_en & (wr_addr[13:11] == 3'(s));
      for (int c = 0; c < CLIENTS; c++) begin
        want[s][c] = rd_req[c] & (rd_addr[14*c+11 +: 3] == 3'(s));
      end
    end
  end

  // Pick the lowest client in each SRAM and let a capture write take it first
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      winner[s] = want[s] & (~want[s] + CLIENTS'(1));
      if (write_hit[s]) begin
        winner[s] = '0;
      end
    end
  end

  always_comb begin
    rd_gnt = '0;
    for (int s = 0; s < BANKS; s++) begin
      rd_gnt = rd_gnt | winner[s];
    end
  end

  // Steer the winner's address to its SRAM
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      bank_ce[s] = write_hit[s] | (|want[s]);
      bank_addr[s] = wr_addr[10:0];
      for (int c = CLIENTS - 1; c >= 0; c--) begin
        if (winner[s][c]) begin
          bank_addr[s] = rd_addr[14*c +: 11];
        end
      end
    end
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_bank
    ddnp_sram_2048x39 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (bank_ce[s]),
      .we      (write_hit[s]),
      .addr    (bank_addr[s]),
      .wdata   (wr_code),
      .rdata   (bank_rdata[s])
    );
  end

  // Follow each granted read through the SRAM as a one-hot bank select
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      for (int s = 0; s < BANKS; s++) begin
        route_issue[c][s] = winner[s][c];
      end
    end
  end

  always_comb begin
    track_active = |rd_gnt | (|rd_valid);
    for (int c = 0; c < CLIENTS; c++) begin
      track_active = track_active | (|route_macro[c]) | (|route_read[c]) | (|route_decode[c]);
    end
  end

  ddnp_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (track_active),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        route_macro[c] <= '0;
        route_read[c] <= '0;
        route_decode[c] <= '0;
      end
      rd_valid <= '0;
      rd_single <= 1'b0;
      rd_double <= 1'b0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        route_macro[c] <= route_issue[c];
        route_read[c] <= route_macro[c];
        route_decode[c] <= route_read[c];
      end
      rd_valid <= decode_valid;
      rd_single <= decode_valid[0] & corrected_single[0];
      rd_double <= decode_valid[0] & corrected_double[0];
    end
  end

  // Register each client's word as it leaves its SRAM, then correct it a cycle later
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic        read_clk;
    logic [38:0] read_code;
    logic        data_clk;
    logic [31:0] data_q;

    always_comb begin
      selected_code[c] = '0;
      for (int s = 0; s < BANKS; s++) begin
        selected_code[c] = selected_code[c] | ({39{route_read[c][s]}} & bank_rdata[s]);
      end
    end

    ddnp_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (|route_read[c]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_code <= selected_code[c];
    end

    assign decode_valid[c] = |route_decode[c];

    ddnp_secded_decode u_decode (
      .code         (read_code),
      .data         (corrected[c]),
      .single_error (corrected_single[c]),
      .double_error (corrected_double[c])
    );

    ddnp_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (decode_valid[c]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= corrected[c];
    end

    assign rd_data[32*c +: 32] = data_q;
  end

  // Words above 10,239 have no SRAM and would never be granted
  for (genvar c = 0; c < CLIENTS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) rd_req[c] |-> (rd_addr[14*c +: 14] < 14'd10240));
  end

endmodule
