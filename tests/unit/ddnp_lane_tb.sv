// Detector lane unit testbench

`timescale 1ns/1ps

module ddnp_lane_tb;

  import ddnp_model_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // Lane ports
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic [15:0] first_sample = '0;
  logic [15:0] last_sample = '0;
  logic [15:0] first_bit = '0;
  logic [15:0] end_bit = '0;
  logic        flush = 1'b0;
  logic        busy;
  logic [7:0]  par_g0 = '0;
  logic [7:0]  par_g1 = '0;
  logic [2:0]  par_metric_shift = '0;
  logic [2:0]  par_rel_shift = '0;
  logic [79:0] par_p1 = '0;
  logic [79:0] par_p2 = '0;
  logic [79:0] par_bias = '0;
  logic [79:0] par_weight = '0;
  logic [79:0] par_logvar = '0;
  logic        rd_req;
  logic [13:0] rd_addr;
  logic        rd_gnt;
  logic        rd_valid = 1'b0;
  logic [31:0] rd_data = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [5:0]  llr_value;
  logic [15:0] llr_index;

  ddnp_lane dut (.*);

  // Test state
  localparam int FILL_LIMIT = 24;
  int          seed = 1;
  int          cycle = 0;
  int          errors = 0;
  int          jobs_passed = 0;
  int          jobs_failed = 0;
  int          latency = 2;
  int          grant_percent = 100;
  int          ready_mode = 0;
  int          ready_hold = 0;
  logic        grant_allow = 1'b1;
  logic [31:0] memory [SAMPLE_WORDS];
  llr_t        expected [$];
  int          received = 0;
  int          stall_cycles = 0;

  typedef struct {
    int due;
    int addr;
  } read_t;

  read_t pending [$];

  assign rd_gnt = rd_req & grant_allow;

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive every lane input on the falling edge. Inputs that change on the rising edge race the
  // gated clocks in the simulator, so registers behind a gate can take the new value.

  // Sample memory with a fixed read latency and denied grants
  always @(negedge clk) begin
    read_t r;
    if (pending.size() > 0 && pending[0].due == cycle) begin
      rd_valid = 1'b1;
      rd_data = memory[pending[0].addr];
      void'(pending.pop_front());
    end else begin
      rd_valid = 1'b0;
      rd_data = 32'hDEAD_BEEF;
    end
    grant_allow = ($urandom_range(99) < grant_percent);
    #0.1;
    if (rd_req && rd_gnt) begin
      r.due = cycle + latency;
      r.addr = int'(rd_addr);
      pending.push_back(r);
    end
  end

  // LLR sink with random or bursty ready
  always @(negedge clk) begin
    case (ready_mode)
      0: llr_ready = 1'b1;
      1: llr_ready = ($urandom_range(99) < 50);
      default: begin
        if (ready_hold == 0) begin
          ready_hold = llr_ready ? $urandom_range(400, 40) : $urandom_range(60, 5);
          llr_ready = ~llr_ready;
        end else begin
          ready_hold = ready_hold - 1;
        end
      end
    endcase
  end

  // Check every LLR that moves, and that a waiting LLR holds still
  logic        held_valid = 1'b0;
  logic [5:0]  held_value;
  logic [15:0] held_index;

  always @(negedge clk) begin
    #0.2;
    if (!rst) begin
      if ($isunknown({busy, llr_valid, rd_req}) || (llr_valid && $isunknown({llr_value, llr_index}))
          || (rd_req && $isunknown(rd_addr))) begin
        $display("ERROR cycle %0d: unknown value on a control output", cycle);
        errors++;
      end
      if (held_valid && !(llr_valid && llr_value == held_value && llr_index == held_index)) begin
        $display("ERROR cycle %0d: waiting LLR changed or vanished (index %0d)", cycle, held_index);
        errors++;
      end
      held_valid = llr_valid & ~llr_ready;
      held_value = llr_value;
      held_index = llr_index;
      if (llr_valid && !llr_ready) begin
        stall_cycles++;
      end
      if (llr_valid && llr_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected LLR index %0d value %0d", cycle, llr_index, $signed(llr_value));
          errors++;
        end else begin
          if (int'(llr_index) != expected[0].index || int'($signed(llr_value)) != expected[0].value) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: LLR index %0d value %0d, expected index %0d value %0d",
                       cycle, llr_index, $signed(llr_value), expected[0].index, expected[0].value);
            end
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
    end
  end

  // Pack the store onto the broadcast
  task automatic drive_parameters(cfg_t cfg, store_t st);
    par_g0 = 8'(cfg.g0);
    par_g1 = 8'(cfg.g1);
    par_metric_shift = 3'(cfg.metric_shift);
    par_rel_shift = 3'(cfg.rel_shift);
    for (int c = 0; c < 8; c++) begin
      par_p1[10*c +: 10] = 10'(st.p1[c]);
      par_p2[10*c +: 10] = 10'(st.p2[c]);
      par_bias[10*c +: 10] = 10'(st.bias[c]);
      par_weight[10*c +: 10] = 10'(st.weight[c]);
      par_logvar[10*c +: 10] = 10'(st.logvar[c]);
    end
  endtask

  function automatic int signed_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int pick4(int a, int b, int c, int d);
    case ($urandom_range(3))
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  function automatic int clamp8(int x);
    if (x > 127) return 127;
    if (x < -128) return -128;
    return x;
  endfunction

  // Make a plausible channel (style 0), full ranges (style 1) or range limits (style 2)
  task automatic make_settings(int style, output cfg_t cfg, output store_t st);
    ctx_t set [CONTEXTS];
    cfg.k_p = 16;
    cfg.k_b = 6;
    cfg.k_v = 6;
    cfg.metric_shift = $urandom_range(7);
    cfg.rel_shift = $urandom_range(7);
    if (style == 0) begin
      cfg.g0 = signed_range(16, 48);
      cfg.g1 = signed_range(-8, 24);
      for (int c = 0; c < CONTEXTS; c++) begin
        set[c].p1 = 10'(signed_range(-160, 160));
        set[c].p2 = 10'(signed_range(-100, 100));
        set[c].bias = 10'(signed_range(-6, 6));
        set[c].variance = 16'(signed_range(4, 400));
      end
      st = load_store(set, cfg);
    end else if (style == 2) begin
      cfg.g0 = pick4(-128, 127, 0, signed_range(-128, 127));
      cfg.g1 = pick4(-128, 127, 0, signed_range(-128, 127));
      for (int c = 0; c < CONTEXTS; c++) begin
        st.p1[c] = pick4(-512, 511, 0, signed_range(-512, 511));
        st.p2[c] = pick4(-512, 511, 0, signed_range(-512, 511));
        st.bias[c] = pick4(-512, 511, 0, signed_range(-512, 511));
        st.weight[c] = pick4(0, 1023, 1, $urandom_range(1023));
        st.logvar[c] = pick4(0, 1023, 709, $urandom_range(1023));
      end
    end else begin
      cfg.g0 = signed_range(-128, 127);
      cfg.g1 = signed_range(-128, 127);
      for (int c = 0; c < CONTEXTS; c++) begin
        st.p1[c] = signed_range(-512, 511);
        st.p2[c] = signed_range(-512, 511);
        st.bias[c] = signed_range(-512, 511);
        st.weight[c] = $urandom_range(1023);
        st.logvar[c] = $urandom_range(1023);
      end
    end
  endtask

  // One lane job against the model
  task automatic run_job(int n, int lanes, int lane, int style, int read_latency, int grants, int ready);
    int       y [];
    bit       b;
    bit       b_prev;
    cfg_t     cfg;
    store_t   st;
    segment_t seg;
    llr_t     model_out [$];
    int       errors_before;
    int       start_cycle;
    int       count;
    int       timeout;
    int       work;

    errors_before = errors;
    make_settings(style, cfg, st);

    // Build the sector
    y = new[n];
    b_prev = 1'b0;
    for (int k = 0; k < n; k++) begin
      b = 1'($urandom_range(1));
      if (style == 0) begin
        y[k] = clamp8(cfg.g0 * (b ? 1 : -1) + cfg.g1 * (b_prev ? 1 : -1) + signed_range(-20, 20));
      end else if (style == 2) begin
        y[k] = pick4(-128, 127, 0, signed_range(-128, 127));
      end else begin
        y[k] = signed_range(-128, 127);
      end
      b_prev = b;
    end
    foreach (memory[i]) memory[i] = '0;
    for (int k = 0; k < n; k++) begin
      memory[k / 4][8*(k % 4) +: 8] = 8'(y[k]);
    end

    // Expected LLRs
    detect_lane(y, n, lanes, lane, cfg, st, model_out);
    expected = model_out;
    count = model_out.size();
    seg = lane_segment(n, lanes, lane);

    // Start the job
    latency = read_latency;
    grant_percent = grants;
    ready_mode = ready;
    received = 0;
    stall_cycles = 0;
    @(negedge clk);
    drive_parameters(cfg, st);
    start = 1'b1;
    first_sample = 16'(seg.first_sample);
    last_sample = 16'(seg.last_sample);
    first_bit = 16'(seg.first_bit);
    end_bit = 16'(seg.end_bit);
    flush = seg.flush;
    @(negedge clk);
    start = 1'b0;
    first_sample = 'x;
    last_sample = 'x;
    first_bit = 'x;
    end_bit = 'x;
    flush = 1'bx;
    start_cycle = cycle;
    if (!busy) begin
      $display("ERROR: busy is not high in the cycle after start");
      errors++;
    end

    // Wait for the end
    timeout = 40 * n + 2000;
    while (busy && cycle - start_cycle < timeout) begin
      @(negedge clk);
    end
    if (busy) begin
      $display("ERROR: lane still busy after %0d cycles", timeout);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (expected.size() != 0 || received != count) begin
      $display("ERROR: %0d LLRs received, %0d expected, %0d missing", received, count, expected.size());
      errors++;
    end
    if (llr_valid || busy) begin
      $display("ERROR: lane not idle after the job");
      errors++;
    end

    // Check one sample a cycle when nothing holds the lane back
    work = seg.last_sample - seg.first_sample + 1 + (seg.flush ? 31 : 0);
    if (ready == 0 && grants == 100 && cycle - start_cycle - 20 > work + FILL_LIMIT) begin
      $display("ERROR: %0d cycles for %0d samples and flush steps", cycle - start_cycle - 20, work);
      errors++;
    end

    $display("job N=%0d lanes=%0d lane=%0d style=%0d latency=%0d grants=%0d%% ready=%0d: samples %0d to %0d, bits %0d to %0d%0s, %0d LLRs, %0d cycles, %0d stalled, %s",
             n, lanes, lane, style, read_latency, grants, ready, seg.first_sample, seg.last_sample,
             seg.first_bit, seg.end_bit - 1, seg.flush ? " with flush" : " without flush", received,
             cycle - start_cycle - 20, stall_cycles, (errors == errors_before) ? "pass" : "FAIL");
    if (errors == errors_before) begin
      jobs_passed++;
    end else begin
      jobs_failed++;
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (busy || llr_valid || rd_req) begin
      $display("ERROR: control outputs not idle after reset");
      errors++;
    end

    // Short sectors, both lanes, full and throttled ports
    run_job(256, 2, 0, 0, 2, 100, 0);
    run_job(256, 2, 1, 0, 4, 100, 0);
    run_job(257, 2, 1, 1, 3, 60, 1);
    run_job(259, 2, 0, 1, 1, 30, 1);

    // Longer sectors with random stalls of the LLR port
    run_job(3001, 2, 0, 0, 3, 80, 2);
    run_job(3001, 2, 1, 0, 2, 50, 2);
    run_job(2048, 2, 1, 1, 4, 100, 1);

    // One lane with a flush, and the middle of three lanes
    run_job(300, 1, 0, 0, 4, 70, 1);
    run_job(1000, 3, 1, 0, 2, 100, 0);

    // Range limits of samples and parameters
    run_job(512, 2, 0, 2, 3, 90, 1);
    run_job(511, 2, 1, 2, 2, 100, 0);

    // Steady state at one sample a cycle
    run_job(4000, 2, 1, 0, 4, 100, 0);

    $display("%0d passed, %0d failed", jobs_passed, jobs_failed);
    if (errors == 0 && jobs_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
