// LLR port slots

module ddnp_llr_output #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // lane streams
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                start,
  input  logic [LANES-1:0]    lane_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]    lane_valid,
  output logic [LANES-1:0]    lane_ready,
  input  logic [6*LANES-1:0]  lane_value,
  input  logic [16*LANES-1:0] lane_index,

  // port
  output logic [1:0]          llr_valid,
  input  logic                llr_ready,
  output logic [5:0]          llr_value0,
  output logic [15:0]         llr_index0,
  output logic [5:0]          llr_value1,
  output logic [15:0]         llr_index1,

  // activity for retry control
  output logic                moved,
  output logic                empty
);

  logic [1:0]  in_valid;
  logic [1:0]  in_fire;
  logic [1:0][21:0] in_data;
  logic [1:0][21:0] out_data;
  logic [1:0]  out_valid_q;
  logic [1:0]  skid_valid_q;

  // Feed slot 0
  if (LANES == 3) begin : g_shared_slot
    logic turn_q;
    logic lane2_finished;

    // Alternate lanes 0 and 2 on slot 0, and stay on lane 0 once lane 2 has nothing left
    assign lane2_finished = ~lane_busy[2] & ~lane_valid[2];
    assign in_valid[0] = turn_q ? lane_valid[2] : lane_valid[0];
    assign in_data[0] = turn_q ? {lane_value[17:12], lane_index[47:32]} : {lane_value[5:0], lane_index[15:0]};
    assign lane_ready[0] = ~skid_valid_q[0] & ~turn_q;
    assign lane_ready[2] = ~skid_valid_q[0] & turn_q;

    always_ff @(posedge clk) begin
      if (rst | start) turn_q <= 1'b0;
      else if (turn_q & lane2_finished) turn_q <= 1'b0;
      else if (in_fire[0]) turn_q <= ~turn_q & ~lane2_finished;
    end
  end else begin : g_own_slot
    assign in_valid[0] = lane_valid[0];
    assign in_data[0] = {lane_value[5:0], lane_index[15:0]};
    assign lane_ready[0] = ~skid_valid_q[0];
  end

  // Feed slot 1
  if (LANES >= 2) begin : g_second_slot
    assign in_valid[1] = lane_valid[1];
    assign in_data[1] = {lane_value[11:6], lane_index[31:16]};
    assign lane_ready[1] = ~skid_valid_q[1];
  end else begin : g_no_second_slot
    assign in_valid[1] = 1'b0;
    assign in_data[1] = 22'd0;
  end

  // Register each slot behind a skid buffer
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [21:0] out_data_q;
    logic [21:0] skid_data_q;
    logic out_free;
    logic out_load;
    logic skid_load;
    logic out_clk;
    logic skid_clk;

    // Keep llr_ready on the load enables alone, so that no handshake path runs through the slot
    assign in_fire[s] = in_valid[s] & ~skid_valid_q[s];
    assign out_free = ~out_valid_q[s] | llr_ready;
    assign out_load = out_free & (skid_valid_q[s] | in_fire[s]);
    assign skid_load = in_fire[s] & ~out_free;

    ddnp_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    ddnp_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      if (rst) out_data_q <= 22'd0;
      else if (skid_valid_q[s]) out_data_q <= skid_data_q;
      else out_data_q <= in_data[s];
    end

    always_ff @(posedge skid_clk) begin
      skid_data_q <= in_data[s];
    end

    assign out_data[s] = out_data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid_q[s] <= 1'b0;
        skid_valid_q[s] <= 1'b0;
      end else begin
        if (out_free) out_valid_q[s] <= skid_valid_q[s] | in_fire[s];
        if (skid_valid_q[s]) skid_valid_q[s] <= ~out_free;
        else skid_valid_q[s] <= skid_load;
      end
    end
  end

  // Drive the port
  assign llr_valid = out_valid_q & {2{~rst}};
  assign llr_value0 = out_data[0][21:16];
  assign llr_index0 = out_data[0][15:0];
  assign llr_value1 = out_data[1][21:16];
  assign llr_index1 = out_data[1][15:0];

  // Report transfers and an empty port
  always_ff @(posedge clk) begin
    if (rst) moved <= 1'b0;
    else moved <= |(out_valid_q & {2{llr_ready}});
  end

  assign empty = ~(|out_valid_q) & ~(|skid_valid_q);

endmodule
