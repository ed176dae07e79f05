// Activity window for power

module ddnp_power_window;

  vardar_ddnp_tb tb ();

  string dump_file;
  string window;
  int    from_cycle;
  int    to_cycle;
  bit    dumping;
  real   open_ps;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "activity.saif";
    if (!$value$plusargs("window=%s", window)) window = "cycles";
    if (!$value$plusargs("from_cycle=%d", from_cycle)) from_cycle = 0;
    if (!$value$plusargs("to_cycle=%d", to_cycle)) to_cycle = -1;
    $display("POWER window %s, cycles %0d to %0d", window, from_cycle, to_cycle);
    dumping = 1'b0;
  end

  // Open the dump once the window starts
  task automatic open_window();
    open_ps = $realtime * 1000.0;
    $display("POWER window opens at cycle %0d, %0.0f ps", tb.cycle, open_ps);
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    dumping = 1'b1;
  endtask

  // End the run at the window's end, so that the dump stops there
  task automatic close_window();
    $display("POWER window closes at cycle %0d, %0.0f ps", tb.cycle, $realtime * 1000.0);
    $display("POWER window %0.0f ps", $realtime * 1000.0 - open_ps);
    $finish;
  endtask

  // The re-detect window runs from the first LLR transfer to the retry response. Transfers before
  // from_cycle are ignored, because the ports hold random values until the reset has acted.
  always @(posedge tb.clk) begin
    if (window == "llr") begin
      if (!dumping && tb.cycle >= from_cycle && tb.rst_n && (|(tb.llr_valid & {2{tb.llr_ready}}))) begin
        open_window();
      end else if (dumping && tb.seq_rsp_valid && tb.seq_rsp_ready) begin
        close_window();
      end
    end else begin
      if (!dumping && tb.cycle >= from_cycle) begin
        open_window();
      end else if (dumping && to_cycle >= 0 && tb.cycle >= to_cycle) begin
        close_window();
      end
    end
  end

  final begin
    if (dumping) $display("POWER run ended at %0.0f ps, window %0.0f ps", $realtime * 1000.0, $realtime * 1000.0 - open_ps);
    else $display("POWER run ended before the window opened");
  end

endmodule
