// Pass-through latency and reset test

`timescale 1ns/1ps

module passthrough_tb;

  logic         fab_clk = 0;
  logic         fab_rst_n = 0;
  logic         fab_rst;
  logic [287:0] bm_in = '0;
  logic [287:0] bm_out;

  ddnp_reset_sync u_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst         (fab_rst)
  );

  ddnp_passthrough u_dut (
    .clk    (fab_clk),
    .rst    (fab_rst),
    .bm_in  (bm_in),
    .bm_out (bm_out)
  );

  always #0.8335 fab_clk = ~fab_clk;

  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  logic [287:0] history [$];

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32*i +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endtask

  // Drive a new word after every edge and remember what was driven
  always @(posedge fab_clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic run(int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (i > 0) begin
        @(negedge fab_clk);
      end
      if (history.size() >= 2) begin
        checks++;
        if (bm_out !== history[history.size() - 2]) begin
          fail("bm_out is not bm_in of two edges before");
        end
      end
      bm_in = random_word();
      history.push_back(bm_in);
    end
  endtask

  initial begin
    // Start from reset and check both stages clear
    repeat (4) @(negedge fab_clk);
    fab_rst_n = 1;
    repeat (4) @(negedge fab_clk);
    if (bm_out !== '0) begin
      fail("bm_out not zero after reset");
    end
    $display("passthrough: reset clears both stages");

    // Check two cycles of latency on random data
    run(2000);
    $display("passthrough: %0d words checked, errors %0d", checks, errors);

    // Assert the reset in mid traffic and count the edges to zero output
    @(negedge fab_clk);
    fab_rst_n = 0;
    for (int n = 1; n <= 6; n++) begin
      bm_in = random_word();
      @(negedge fab_clk);
      if (n >= 3 && bm_out !== '0) begin
        fail($sformatf("bm_out not zero %0d edges after reset", n));
      end
      if (n < 2 && bm_out === '0) begin
        fail("bm_out cleared before the synchronizer");
      end
    end
    $display("passthrough: zero from edge 3 of the reset, errors %0d", errors);

    // Release, send in the first cycle after the synchronized reset falls, and check the latency again
    fab_rst_n = 1;
    while (fab_rst) begin
      @(negedge fab_clk);
    end
    history.delete();
    run(500);
    $display("passthrough: %0d words checked after reset, errors %0d", checks, errors);

    if (errors == 0) begin
      $display("PASS passthrough (%0d words)", checks);
    end else begin
      $fatal(1, "FAIL passthrough: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL passthrough: watchdog");
  end

endmodule
