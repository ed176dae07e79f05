// Lane sample fetch

module ddnp_lane_fetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] first_sample,
  input  logic [15:0] last_sample,

  output logic        rd_req,
  output logic [13:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  input  logic        take,
  output logic        available,
  output logic [7:0]  sample,
  output logic [15:0] sample_index,
  output logic        sample_first,
  output logic        sample_last
);

  localparam int DEPTH = 4;

  // Request side
  logic [13:0] claim_addr;
  logic [15:0] last_index;
  logic [2:0]  claimed;
  logic        active;
  logic        claim;
  logic        pop;

  // Claim a slot when a request is raised and free it when its last sample is taken
  assign claim = active & (~rd_req | rd_gnt) & (claim_addr <= last_index[15:2]) & (claimed < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      rd_addr <= 14'd0;
      claim_addr <= 14'd0;
      last_index <= 16'd0;
      claimed <= 3'd0;
    end else if (start) begin
      rd_req <= 1'b0;
      claim_addr <= first_sample[15:2];
      last_index <= last_sample;
      claimed <= 3'd0;
    end else begin
      if (claim) begin
        rd_req <= 1'b1;
        rd_addr <= claim_addr;
        claim_addr <= claim_addr + 14'd1;
      end else if (rd_gnt) begin
        rd_req <= 1'b0;
      end
      claimed <= claimed + 3'(claim) - 3'(pop);
    end
  end

  // Word buffer
  logic [31:0] words [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  filled;
  logic [DEPTH-1:0] word_clk;

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    ddnp_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_valid && write_pointer == 2'(w)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge word_clk[w]) begin
      word <= rd_data;
    end

    assign words[w] = word;
  end

  // Sample side
  logic [1:0] byte_select;

  assign available = active & (filled != 3'd0);
  assign sample = words[read_pointer][8*byte_select +: 8];
  assign sample_last = (sample_index == last_index);
  assign pop = take & ((byte_select == 2'd3) | sample_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      filled <= 3'd0;
      byte_select <= 2'd0;
      sample_index <= 16'd0;
      sample_first <= 1'b0;
      active <= 1'b0;
    end else if (start) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      filled <= 3'd0;
      byte_select <= first_sample[1:0];
      sample_index <= first_sample;
      sample_first <= 1'b1;
      active <= 1'b1;
    end else begin
      if (rd_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      filled <= filled + 3'(rd_valid) - 3'(pop);
      if (take) begin
        byte_select <= byte_select + 2'd1;
        sample_index <= sample_index + 16'd1;
        sample_first <= 1'b0;
        active <= ~sample_last;
      end
    end
  end

endmodule
