// Buffer-manager bus driver and checker

module ddnp_tb_bus (
  input  logic         fab_clk,
  input  logic         reset_request,
  input  logic         hold_checks,
  input  int           mark_edge,
  output logic         fab_rst_n,
  output logic [287:0] bm_in,
  input  logic [287:0] bm_out,
  output int           errors,
  output int           checked,
  output int           marks_checked
);

  logic [287:0] stage1;
  logic [287:0] stage2;
  logic         sync0;
  logic         sync1;
  int           edges;
  int           reset_edges;
  int           hold_edges;

  // Marked word of the last fabric reset
  logic [287:0] mark_word;
  int           mark_sent;
  int           mark_edge_number;
  int           mark_at;
  int           mark_seen;
  bit           mark_open;

  initial begin
    fab_rst_n = 1'b0;
    bm_in = '0;
    stage1 = '0;
    stage2 = '0;
    sync0 = 1'b0;
    sync1 = 1'b0;
    edges = 0;
    reset_edges = 0;
    hold_edges = 0;
    errors = 0;
    checked = 0;
    marks_checked = 0;
    mark_word = '0;
    mark_sent = 0;
    mark_edge_number = 0;
    mark_at = 0;
    mark_seen = 0;
    mark_open = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $error("fab edge %0d: %s", edges, text);
  endfunction

  // Work between edges, so every value here belongs to exactly one edge
  always @(negedge fab_clk) begin

    // In shift mode the netlist's stages take their scan inputs, so bm_out is judged again only
    // once two edges have refilled both stages
    if (hold_checks) hold_edges = 3;
    else if (hold_edges > 0) hold_edges--;

    // Compare the output of the last edge
    if (edges >= 3 && hold_edges == 0) begin
      if ($isunknown(bm_out)) begin
        fail("bm_out is unknown");
      end else if (bm_out !== stage2) begin
        fail($sformatf("bm_out %h, expected %h", bm_out, stage2));
      end
      checked++;
    end

    // A word taken at edge 1 leaves after edge 2, two edges later as always, and the reset
    // clears it at edge 3. A word taken at edge 2 is cleared before it reaches bm_out.
    if (mark_open) begin
      if (bm_out === mark_word) begin
        mark_seen++;
        if (edges != mark_at) begin
          fail($sformatf("word taken at edge %0d of the fabric reset is on bm_out after bus edge %0d, expected %s",
                         mark_sent, edges, mark_at != 0 ? $sformatf("only after bus edge %0d", mark_at) : "never"));
        end
      end
      if (edges >= mark_edge_number + 6) begin
        if (mark_at != 0 && mark_seen != 1) begin
          fail($sformatf("word taken at edge %0d of the fabric reset was on bm_out %0d times, expected once", mark_sent,
                         mark_seen));
        end
        $display("fab edge %0d: word taken at edge %0d of the fabric reset seen %0d times on bm_out", edges,
                 mark_sent, mark_seen);
        marks_checked++;
        mark_open = 1'b0;
      end
    end

    // Drive the next edge, counting the edges of a reset from 1
    fab_rst_n = !reset_request;
    reset_edges = fab_rst_n ? 0 : reset_edges + 1;
    for (int i = 0; i < 9; i++) bm_in[32 * i +: 32] = $urandom();

    // Put a word that random data never repeats at the chosen edge of the reset
    if (mark_edge != 0 && reset_edges == mark_edge) begin
      for (int i = 0; i < 9; i++) bm_in[32 * i +: 32] = 32'h5AC3_0000 + 32'(16 * mark_edge + i);
      mark_word = bm_in;
      mark_sent = mark_edge;
      mark_edge_number = edges + 1;
      mark_at = (mark_edge == 1) ? edges + 2 : 0;
      mark_seen = 0;
      mark_open = 1'b1;
      $display("fab edge %0d: marked word offered at edge %0d of the fabric reset", edges + 1, mark_edge);
    end

    // Follow the synchronizer and both stages through that edge
    if (!sync1) begin
      stage2 = '0;
      stage1 = '0;
    end else begin
      stage2 = stage1;
      stage1 = bm_in;
    end
    sync1 = sync0;
    sync0 = fab_rst_n;
    edges++;
  end

endmodule
