// Lane LLR buffer

module ddnp_lane_llr_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] first_bit,

  input  logic        reserve,
  output logic        space,
  input  logic        write,
  input  logic [5:0]  write_value,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [5:0]  llr_value,
  output logic [15:0] llr_index
);

  localparam int DEPTH = 16;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] filled;
  logic [4:0] reserved;
  logic       pop;

  assign pop = llr_valid & llr_ready;
  assign llr_valid = (filled != 5'd0);
  assign space = (reserved < 5'(DEPTH));

  // Reserve a slot for every LLR that enters the pipeline, so a full buffer never drops one
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      filled <= 5'd0;
      reserved <= 5'd0;
      llr_index <= 16'd0;
    end else if (start) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      filled <= 5'd0;
      reserved <= 5'd0;
      llr_index <= first_bit;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        llr_index <= llr_index + 16'd1;
      end
      filled <= filled + 5'(write) - 5'(pop);
      reserved <= reserved + 5'(reserve) - 5'(pop);
    end
  end

  // Entries
  logic [5:0]       entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ddnp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == 4'(e)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [5:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_value;
    end

    assign entries[e] = entry;
  end

  assign llr_value = entries[read_pointer];

endmodule
