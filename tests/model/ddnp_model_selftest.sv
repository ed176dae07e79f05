// Reference model self-test

module ddnp_model_selftest;
  import ddnp_model_pkg::*;

  int checks;
  int failures;
  bit inject_fault;
  logic [31:0] test_rng;

  // Record one check
  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  // Deterministic test stimulus, independent of the simulator seed
  function automatic int next_random(int range);
    test_rng = test_rng ^ (test_rng << 13);
    test_rng = test_rng ^ (test_rng >> 17);
    test_rng = test_rng ^ (test_rng << 5);
    return int'(test_rng % 32'(range));
  endfunction

  function automatic cfg_t reset_cfg();
    cfg_t cfg;
    cfg.g0 = 32;
    cfg.g1 = 16;
    cfg.metric_shift = 6;
    cfg.rel_shift = 2;
    cfg.k_p = 16;
    cfg.k_b = 6;
    cfg.k_v = 6;
    return cfg;
  endfunction

  function automatic ctx_t make_ctx(int p1, int p2, int bias, int variance);
    ctx_t c;
    c.p1 = 10'(p1);
    c.p2 = 10'(p2);
    c.bias = 10'(bias);
    c.variance = 16'(variance);
    return c;
  endfunction

  // Noiseless samples of a bit sequence, with b_(-1) = 0
  function automatic void noiseless(input bit b[], input cfg_t cfg, output int y[]);
    y = new[b.size()];
    foreach (b[k]) y[k] = cfg.g0 * symbol(b[k]) + cfg.g1 * symbol(k > 0 ? b[k-1] : 1'b0);
  endfunction

  // -------------------------------------------------------------------
  // SEC-DED
  // -------------------------------------------------------------------
  task automatic test_secded();
    logic [31:0] words[4];
    logic [38:0] code;
    logic [31:0] data;
    bit single;
    bit double_err;
    int singles_ok;
    int doubles_ok;
    $display("secded: columns, check bits, 39 single and 741 double flips of 4 words");

    // Check the first columns and two hand-worked words
    check(secded_column(0) == 7 && secded_column(1) == 11 && secded_column(2) == 13 &&
          secded_column(3) == 14 && secded_column(4) == 19 && secded_column(7) == 25,
          "secded columns");
    check(secded_check(32'h1) == 7'd7, "check bits of 0x1");
    check(secded_check(32'h3) == 7'd12, "check bits of 0x3 (7 xor 11)");

    words = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h1234_5678, 32'hA5A5_5A5A};
    foreach (words[w]) begin
      code = secded_encode(words[w]);
      secded_decode(code, data, single, double_err);
      check(data == words[w] && !single && !double_err, $sformatf("clean word %h", words[w]));

      // Flip every single bit
      singles_ok = 0;
      for (int i = 0; i < 39; i++) begin
        secded_decode(code ^ (39'd1 << i), data, single, double_err);
        if (data == words[w] && single && !double_err) singles_ok++;
      end
      check(singles_ok == 39, $sformatf("39 single flips of %h: %0d corrected", words[w], singles_ok));

      // Flip every pair of bits
      doubles_ok = 0;
      for (int i = 0; i < 39; i++) begin
        for (int j = i + 1; j < 39; j++) begin
          secded_decode(code ^ (39'd1 << i) ^ (39'd1 << j), data, single, double_err);
          if (double_err && !single && data == (code[31:0] ^ 32'((39'd1 << i) ^ (39'd1 << j))))
            doubles_ok++;
        end
      end
      check(doubles_ok == 741, $sformatf("741 double flips of %h: %0d flagged", words[w], doubles_ok));
    end
  endtask

  // -------------------------------------------------------------------
  // LMS steps worked by hand
  // -------------------------------------------------------------------
  task automatic test_lms_step();
    cfg_t cfg;
    retrain_state_t st;
    update_t u;
    ctx_t set[CONTEXTS];
    int expected_variance;
    $display("lms: two samples worked by hand, with dither");
    cfg = reset_cfg();
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 100);
    set[6] = make_ctx(64, 0, 2, 100);
    retrain_start(set, st);

    // Sample 0: b = 1, y = 60. n = 60 - 32 + 16 = 44, context 4, e = 44.
    // s_0 = 9E3779B9: bias dither 0x9B9 & 63 = 57, (44 + 57) >>> 6 = 1 where
    // a plain shift gives 0; variance dither 0x9E3 & 63 = 35,
    // (1936 - 100 + 35) >>> 6 = 29.
    u = retrain_sample(st, 60, 1'b1, cfg);
    expected_variance = inject_fault ? 130 : 129;
    check(u.n == 44 && u.ctx == 4 && u.e == 44, "sample 0 noise, context, error");
    check(u.db == 1 && u.dv == 29 && u.dp1 == 0 && u.dp2 == 0, "sample 0 deltas");
    check(u.result == make_ctx(0, 0, 1, expected_variance), "sample 0 result");
    check(st.lfsr == 32'hCF3B_BCDF, "lfsr after one step");

    // Sample 1: b = 1, y = 30. n = 30 - 32 - 16 = -18, context 6 with
    // p1 = 64: pred = (64 * 44) >>> 8 = 11, e = -18 - 2 - 11 = -31.
    // Bias dither 0xCDF & 63 = 31, (-31 + 31) >>> 6 = 0 where a plain
    // shift gives -1; variance (961 - 100 + 51) >>> 6 = 14.
    u = retrain_sample(st, 30, 1'b1, cfg);
    check(u.n == -18 && u.ctx == 6 && u.e == -31, "sample 1 noise, context, error");
    check(u.db == 0 && u.dv == 14 && u.dp1 == 0 && u.dp2 == 0, "sample 1 deltas");
    check(u.result == make_ctx(64, 0, 2, 114), "sample 1 result");
  endtask

  // Variance floor through the six-sample delay, against a plain history
  task automatic test_variance_floor();
    cfg_t cfg;
    retrain_state_t st;
    update_t u;
    ctx_t set[CONTEXTS];
    int history[$];
    logic [31:0] s;
    int expected;
    int unclamped;
    bit reached_floor;
    bit all_match;
    $display("lms: variance floor with zero error, k_v = 3, start 1000");
    cfg = reset_cfg();
    cfg.g0 = 0;
    cfg.g1 = 0;
    cfg.k_v = 3;
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 1000);
    retrain_start(set, st);
    history.push_back(1000);
    s = LFSR_SEED;
    reached_floor = 1'b0;
    all_match = 1'b1;
    for (int k = 0; k < 16; k++) begin
      u = retrain_sample(st, 0, 1'b0, cfg);

      // Read the value before sample k - 5, add to the newest, clamp at 1
      unclamped = history[k] + ((0 - history[k >= 5 ? k - 5 : 0] + int'(s[22:20])) >>> 3);
      expected = unclamped < 1 ? 1 : unclamped;
      if (unclamped < 1) reached_floor = 1'b1;
      history.push_back(expected);
      if (int'(u.result.variance) != expected || u.ctx != 0) all_match = 1'b0;
      s = lfsr_step(s);
    end
    check(all_match, "variance sequence against a plain history");
    check(reached_floor && st.newest[0].variance == 16'd1, "variance held at 1");
  endtask

  // -------------------------------------------------------------------
  // Loop stability and dither
  // -------------------------------------------------------------------
  function automatic void bias_run(input int k_b, input int samples, input int y[],
                                   output int trace[]);
    cfg_t cfg;
    retrain_state_t st;
    update_t u;
    ctx_t set[CONTEXTS];
    cfg = reset_cfg();
    cfg.g0 = 0;
    cfg.g1 = 0;
    cfg.k_p = 20;
    cfg.k_b = k_b;
    cfg.k_v = 12;
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 100);
    retrain_start(set, st);
    trace = new[samples];
    for (int k = 0; k < samples; k++) begin
      u = retrain_sample(st, y[k], 1'b0, cfg);
      trace[k] = int'(u.result.bias);
    end
  endfunction

  task automatic test_stability();
    int y[];
    int trace[];
    int worst;
    longint plain[$];
    longint peak;
    $display("lms: bias loop with a constant input of 20 at k_b = 2 and 0");
    y = new[600];
    foreach (y[k]) y[k] = 20;

    // Settles at k_b = 2
    bias_run(2, 600, y, trace);
    worst = 0;
    for (int k = 400; k < 600; k++) begin
      if ((trace[k] - 20) > worst) worst = trace[k] - 20;
      if ((20 - trace[k]) > worst) worst = 20 - trace[k];
    end
    $display("  k_b = 2: bias %0d at sample 599, worst error %0d over 400..599", trace[599], worst);
    check(worst <= 2, "bias settles at k_b = 2");

    // Rings between the rails at k_b = 0
    bias_run(0, 600, y, trace);
    worst = 0;
    for (int k = 400; k < 600; k++) begin
      if ((trace[k] - 20) > worst) worst = trace[k] - 20;
      if ((20 - trace[k]) > worst) worst = 20 - trace[k];
    end
    $display("  k_b = 0: worst error %0d over 400..599 (saturated)", worst);
    check(worst > 400, "bias does not settle at k_b = 0");

    // Grows without bound in a plain integer loop at k = 0
    plain.delete();
    for (int k = 0; k < 6; k++) plain.push_back(0);
    peak = 0;
    for (int k = 0; k < 200; k++) begin
      plain.push_back(plain[plain.size() - 1] + (longint'(20) - plain[plain.size() - 6]));
      if (plain[plain.size() - 1] > peak) peak = plain[plain.size() - 1];
      if (-plain[plain.size() - 1] > peak) peak = -plain[plain.size() - 1];
    end
    $display("  plain loop at k = 0: peak %0d after 200 samples", peak);
    check(peak > 1000000, "plain loop diverges at k = 0");
  endtask

  task automatic test_dither_mean();
    int y[];
    int trace[];
    longint sum;
    int plain_history[$];
    longint plain_sum;
    int e;
    $display("lms: bias with k_b = 6 and errors of +20 or -20, 20000 samples");
    y = new[20000];
    foreach (y[k]) y[k] = (next_random(2) == 1) ? 20 : -20;

    // Dithered loop of the model
    bias_run(6, 20000, y, trace);
    sum = 0;
    for (int k = 10000; k < 20000; k++) sum += longint'(trace[k]);
    $display("  dithered: mean bias %0.2f over samples 10000..19999", real'(sum) / 10000.0);
    check(sum >= -20000 && sum <= 20000, "dithered bias stays within 2 of 0");

    // Same loop with a plain truncating shift
    for (int k = 0; k < 6; k++) plain_history.push_back(0);
    plain_sum = 0;
    for (int k = 0; k < 20000; k++) begin
      e = y[k] - plain_history[plain_history.size() - 6];
      plain_history.push_back(plain_history[plain_history.size() - 1] + (e >>> 6));
      if (k >= 10000) plain_sum += longint'(plain_history[plain_history.size() - 1]);
    end
    $display("  truncating: mean bias %0.2f", real'(plain_sum) / 10000.0);
    check(plain_sum < -150000, "truncating shift drifts toward -20");
  endtask

  task automatic test_variance_mean();
    cfg_t cfg;
    retrain_state_t st;
    update_t u;
    ctx_t set[CONTEXTS];
    longint sum;
    int final_variance;
    bit all_exact;
    $display("lms: variance of errors spread over -8..8 (true 24), k_v = 6");
    cfg = reset_cfg();
    cfg.g0 = 0;
    cfg.g1 = 0;
    cfg.k_p = 20;
    cfg.k_b = 12;
    cfg.k_v = 6;
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 200);
    retrain_start(set, st);
    sum = 0;
    all_exact = 1'b1;
    for (int k = 0; k < 40000; k++) begin
      // Hold bias and taps at 0 so that the error equals the input. Left
      // free, their dithered wander adds about 4 to the error's power.
      for (int i = 0; i < UPDATE_DELAY; i++) st.snapshot[i][0] = make_ctx(0, 0, 0, int'(st.snapshot[i][0].variance));
      st.newest[0] = make_ctx(0, 0, 0, int'(st.newest[0].variance));
      u = retrain_sample(st, next_random(17) - 8, 1'b0, cfg);
      if (u.e != u.n) all_exact = 1'b0;
      if (k >= 5000) sum += longint'(u.result.variance);
    end
    final_variance = int'(st.newest[0].variance);
    $display("  mean variance %0.2f over samples 5000..39999, final %0d", real'(sum) / 35000.0,
             final_variance);
    check(all_exact, "error equals the input");
    check(sum >= 35000 * 23 && sum <= 35000 * 25, "mean variance within 1 of 24");
    check(final_variance >= 16 && final_variance <= 32, "final variance within 8 of 24");
  endtask

  // -------------------------------------------------------------------
  // Parameter store
  // -------------------------------------------------------------------
  task automatic test_derive();
    int weight;
    int logvar;
    $display("store: weight and log term of a few variances");

    // v = 1: w clamps to 1023, L = 0
    derive(make_ctx(0, 0, 0, 1), weight, logvar);
    check(weight == 1023 && logvar == 0, "derive v = 1");

    // v = 100: w = 163, m = 6, f = 9, L = 105, l = 9345 >>> 5 = 292
    derive(make_ctx(0, 0, 0, 100), weight, logvar);
    check(weight == 163 && logvar == 292, "derive v = 100");

    // v = 5: w = 1023 (3276 clamped), m = 2, f = 4, L = 36, l = 100
    derive(make_ctx(0, 0, 0, 5), weight, logvar);
    check(weight == 1023 && logvar == 100, "derive v = 5");

    // v = 65535: w = 0, m = 15, f = 15, L = 255, l = 709
    derive(make_ctx(0, 0, 0, 65535), weight, logvar);
    check(weight == 0 && logvar == 709, "derive v = 65535");
  endtask

  // -------------------------------------------------------------------
  // Detector lanes
  // -------------------------------------------------------------------
  task automatic test_noiseless();
    cfg_t cfg;
    ctx_t set[CONTEXTS];
    store_t store;
    bit b[];
    int y[];
    llr_t out[$];
    int wrong;
    int zero_count;
    int count;
    $display("lanes: noiseless sector of 1000 bits, two lanes");
    cfg = reset_cfg();
    b = new[1000];
    foreach (b[k]) b[k] = next_random(2) == 1;
    noiseless(b, cfg, y);
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 64);
    store = load_store(set, cfg);
    wrong = 0;
    zero_count = 0;
    count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      detect_lane(y, 1000, 2, lane, cfg, store, out);
      foreach (out[i]) begin
        count++;
        if ((out[i].value > 0) != b[out[i].index]) wrong++;
        if (out[i].value == 0) zero_count++;
      end
    end
    $display("  %0d LLRs, %0d with the wrong sign, %0d of 0", count, wrong, zero_count);
    check(count == 1000 && wrong == 0 && zero_count == 0, "noiseless LLR signs");
  endtask

  task automatic test_segments(int n, int lanes);
    cfg_t cfg;
    ctx_t set[CONTEXTS];
    store_t store;
    bit b[];
    int y[];
    llr_t out[$];
    int seen[];
    int last;
    bit ordered;
    int missing;
    segment_t seg;
    $display("lanes: segments of N = %0d with %0d lanes", n, lanes);
    cfg = reset_cfg();
    b = new[n];
    foreach (b[k]) b[k] = next_random(2) == 1;
    noiseless(b, cfg, y);
    foreach (set[c]) set[c] = make_ctx(0, 0, 0, 64);
    store = load_store(set, cfg);
    seen = new[n];
    ordered = 1'b1;
    for (int lane = 0; lane < lanes; lane++) begin
      seg = lane_segment(n, lanes, lane);
      $display("  lane %0d: samples %0d..%0d, bits %0d..%0d, flush %0d", lane, seg.first_sample,
               seg.last_sample, seg.first_bit, seg.end_bit - 1, seg.flush);
      detect_lane(y, n, lanes, lane, cfg, store, out);
      last = -1;
      foreach (out[i]) begin
        if (out[i].index <= last) ordered = 1'b0;
        last = out[i].index;
        if (out[i].index >= 0 && out[i].index < n) seen[out[i].index]++;
      end
    end
    missing = 0;
    foreach (seen[i]) if (seen[i] != 1) missing++;
    check(missing == 0, $sformatf("N = %0d: every bit sent exactly once (%0d not)", n, missing));
    check(ordered, $sformatf("N = %0d: each lane in increasing order", n));
  endtask

  // -------------------------------------------------------------------
  // Whole block
  // -------------------------------------------------------------------
  function automatic int status_of(ddnp_model model, logic [31:0] word);
    logic [31:0] response;
    if (!model.command(word, response)) return -1;
    return int'(response[27:24]);
  endfunction

  function automatic logic [23:0] data_of(ddnp_model model, logic [31:0] word);
    logic [31:0] response;
    void'(model.command(word, response));
    return response[23:0];
  endfunction

  // Send a sector of samples, four a word, with both marks
  function automatic void send_sector(ddnp_model model, int y[]);
    int words;
    logic [31:0] data;
    words = (y.size() + 3) / 4;
    for (int i = 0; i < words; i++) begin
      for (int j = 0; j < 4; j++) data[8 * j +: 8] = (4 * i + j < y.size()) ? 8'(y[4 * i + j]) : 8'd0;
      model.eq_word(data, i == 0, i == words - 1);
    end
  endfunction

  function automatic void send_decisions(ddnp_model model, bit b[], int words);
    logic [31:0] data;
    for (int i = 0; i < words; i++) begin
      for (int j = 0; j < 32; j++) data[j] = (32 * i + j < b.size()) ? b[32 * i + j] : 1'b0;
      model.dec_word(data, i == 0);
    end
  endfunction

  localparam logic [31:0] ARM = 32'h7000_0000;
  localparam logic [31:0] DISARM = 32'h8000_0000;

  function automatic logic [31:0] retry_word(int n, int start_set, int result_set);
    return {4'd10, 8'd0, 2'(result_set), 2'(start_set), 16'(n)};
  endfunction

  function automatic logic [31:0] writeback_word(int count);
    return {4'd9, 17'd0, 11'(count)};
  endfunction

  task automatic test_block();
    ddnp_model model;
    cfg_t cfg;
    bit b[];
    int y[];
    int wrong;
    logic [31:0] response;
    $display("block: commands, framing, order table and a retry");
    model = new(2);
    cfg = reset_cfg();

    // Reset values and plain errors
    check(data_of(model, 32'hB000_0004) == 24'd0, "masks 0 after reset");
    check(status_of(model, 32'h0000_0000) == ST_UNKNOWN, "opcode 0 unknown");
    check(status_of(model, 32'hF000_0000) == ST_UNKNOWN, "opcode 15 unknown");
    check(status_of(model, {4'd2, 13'd0, 5'd6, 5'd6, 5'd13}) == ST_RANGE, "k_p 13 refused");
    check(status_of(model, {4'd2, 13'd0, 5'd6, 5'd2, 5'd16}) == ST_RANGE, "k_b 2 refused");
    check(status_of(model, {4'd2, 13'd0, 5'd12, 5'd3, 5'd20}) == ST_OK, "steps 20, 3, 12 taken");
    check(status_of(model, {4'd2, 13'd0, 5'd6, 5'd6, 5'd16}) == ST_OK, "steps restored");
    check(status_of(model, {4'd5, 7'd0, 16'd0, 5'd3}) == ST_RANGE, "variance 0 refused");
    check(status_of(model, {4'd6, 21'd0, 2'd3, 5'd3}) == ST_RANGE, "part 3 refused");
    check(status_of(model, 32'hB000_0005) == ST_OK, "status register 5 read");
    check(data_of(model, 32'hB000_0005) == 24'd0, "status 5 is 0 after reset");
    check(status_of(model, 32'hB000_0006) == ST_RANGE, "status register 6 refused");
    check(status_of(model, 32'hD000_0000) == ST_OK, "abort with no retry");
    check(status_of(model, 32'hE000_0000) == ST_UNKNOWN, "opcode 14 unknown");
    check(status_of(model, writeback_word(0)) == ST_RANGE, "write-back of 0 refused");
    check(status_of(model, writeback_word(1281)) == ST_RANGE, "write-back of 1281 refused");
    check(status_of(model, retry_word(256, 0, 1)) == ST_LENGTH, "retry without a sector");

    // Fill set 0 and read it back
    for (int c = 0; c < 8; c++) begin
      check(status_of(model, {4'd3, 3'd0, 10'(-c), 10'(c * 8), 5'(c)}) == ST_OK, "taps written");
      check(status_of(model, {4'd4, 13'd0, 10'(c - 4), 5'(c)}) == ST_OK, "bias written");
      check(status_of(model, {4'd5, 7'd0, 16'(64 + c), 5'(c)}) == ST_OK, "variance written");
    end
    check(data_of(model, {4'd6, 21'd0, 2'd0, 5'd3}) == {4'd0, 10'(-3), 10'd24}, "taps read back");
    check(data_of(model, {4'd6, 21'd0, 2'd1, 5'd3}) == 24'h00_03FF, "bias read back");
    check(data_of(model, {4'd6, 21'd0, 2'd2, 5'd3}) == 24'd67, "variance read back");

    // Arm and capture; words before the start mark are dropped
    b = new[1000];
    foreach (b[k]) b[k] = next_random(2) == 1;
    noiseless(b, cfg, y);
    check(status_of(model, ARM) == ST_OK, "arm");
    check(data_of(model, 32'hB000_0000) == 24'h00_4000, "status 0 armed");
    check(status_of(model, writeback_word(32)) == ST_BUSY, "write-back while armed");
    check(status_of(model, retry_word(256, 0, 1)) == ST_BUSY, "retry while armed");
    model.eq_word(32'h1111_1111, 1'b0, 1'b0);
    check(model.captured_words == 0, "word before the start dropped");
    model.eq_word(32'h2222_2222, 1'b1, 1'b0);
    check(status_of(model, DISARM) == ST_BUSY, "disarm while running");
    check(status_of(model, ARM) == ST_OK, "arm while running");
    send_sector(model, y);
    check(data_of(model, 32'hB000_0000) == (24'h01_0000 | 24'd250), "status 0 after capture");

    // Length and decision checks
    check(status_of(model, retry_word(255, 0, 1)) == ST_LENGTH, "retry of 255");
    check(status_of(model, retry_word(1001, 0, 1)) == ST_LENGTH, "retry past the sector");
    check(status_of(model, retry_word(1000, 0, 1)) == ST_DECISIONS, "retry without decisions");

    // Write-back framing
    check(status_of(model, writeback_word(32)) == ST_OK, "write-back of 32 opened");
    check(model.dec_open(), "write-back open");
    check(status_of(model, ARM) == ST_BUSY, "arm during write-back");
    check(status_of(model, retry_word(1000, 0, 1)) == ST_BUSY, "retry during write-back");
    model.dec_word(32'hFFFF_FFFF, 1'b0);
    check(model.decision_words == 0, "word before dec_start discarded");
    send_decisions(model, b, 32);
    check(!model.dec_open(), "write-back closed after C words");
    check(data_of(model, 32'hB000_0001) == 24'h000820, "status 1 after write-back");
    check(status_of(model, writeback_word(20)) == ST_OK, "second write-back");
    send_decisions(model, b, 20);
    check(status_of(model, retry_word(1000, 0, 1)) == ST_DECISIONS, "retry with 20 of 32 words");
    check(status_of(model, writeback_word(32)) == ST_OK, "third write-back");
    send_decisions(model, b, 32);

    // Retry with one injected single error in every sample word
    check(status_of(model, 32'hC000_0001) == ST_OK, "sample mask set");
    check(status_of(model, ARM) == ST_OK, "arm again");
    send_sector(model, y);
    check(status_of(model, 32'hC000_0000) == ST_OK, "sample mask cleared");
    check(status_of(model, writeback_word(32)) == ST_OK, "write-back after capture");
    send_decisions(model, b, 32);
    check(!model.command(retry_word(1000, 0, 1), response), "retry accepted");
    check(model.retry_response == {4'd10, 4'd0, 6'd63, 1'b0, 17'd0}, "retry response counts");
    check(model.llr[0].size() == 500 && model.llr[1].size() == 500, "500 LLRs a slot");
    wrong = 0;
    for (int slot = 0; slot < 2; slot++) begin
      foreach (model.llr[slot][i])
        if ((model.llr[slot][i].value > 0) != b[model.llr[slot][i].index]) wrong++;
    end
    check(wrong == 0, $sformatf("retry LLR signs, %0d wrong", wrong));
    check(model.llr[1][0].index == 500, "slot 1 starts at bit 500");

    // Order table during the retry
    check(status_of(model, {4'd1, 28'd0}) == ST_BUSY, "target during retry");
    check(status_of(model, {4'd6, 28'd0}) == ST_BUSY, "read during retry");
    check(status_of(model, ARM) == ST_BUSY, "arm during retry");
    check(status_of(model, DISARM) == ST_OK, "disarm during retry");
    check(status_of(model, writeback_word(4)) == ST_BUSY, "write-back during retry");
    check(status_of(model, retry_word(1000, 0, 1)) == ST_BUSY, "retry during retry");
    check(status_of(model, 32'hC000_0000) == ST_OK, "masks during retry");
    check(data_of(model, 32'hB000_0000) == (24'h09_0000 | 24'd250), "status 0 during retry");
    model.retry_finished(1234);
    check(data_of(model, 32'hB000_0002) == 24'd250, "status 2 counts all 250 sample words");
    check(data_of(model, 32'hB000_0003) == 24'd1234, "status 3 cycle count");

    // Double error flagged
    check(status_of(model, 32'hC000_0003) == ST_OK, "double sample mask");
    check(status_of(model, ARM) == ST_OK, "arm for a double error");
    send_sector(model, y);
    check(status_of(model, 32'hC000_0000) == ST_OK, "masks cleared");
    check(status_of(model, writeback_word(32)) == ST_OK, "write-back");
    send_decisions(model, b, 32);
    check(!model.command(retry_word(1000, 1, 1), response), "retry in place on set 1");
    check(model.retry_response == {4'd10, 4'd0, 6'd0, 1'b1, 17'd0}, "double error in response");

    // Reset in the middle of the retry
    model.reset();
    check(model.llr[0].size() == 0 && !model.retry_running, "reset aborts the retry");
    void'(model.command({4'd6, 21'd0, 2'd2, 5'd9}, response));
    check(model.response_mask == 32'hFF00_0000, "aborted result set not predicted");

    // Restart and overflow
    check(status_of(model, ARM) == ST_OK, "arm for overflow");
    model.eq_word(32'h0, 1'b1, 1'b0);
    model.eq_word(32'h0, 1'b0, 1'b0);
    model.eq_word(32'h0, 1'b1, 1'b0);
    check(model.captured_words == 1, "start mark restarts the capture");
    for (int i = 1; i < 10240; i++) model.eq_word(32'h0, 1'b0, 1'b0);
    check(data_of(model, 32'hB000_0000) == (24'h02_0000 | 24'd10240), "overflow at 10240 words");
    model.eq_word(32'h0, 1'b1, 1'b1);
    check(model.captured_words == 10240, "arm used up by the overflow");

    // Reset in the middle of a write-back
    check(status_of(model, writeback_word(8)) == ST_OK, "write-back before reset");
    model.reset();
    check(!model.dec_open(), "reset closes the write-back");
    check(data_of(model, 32'hB000_0001) == 24'd0, "reset clears the decisions");
    check(data_of(model, 32'hB000_0000) == 24'd0, "reset clears status 0");
  endtask

  // -------------------------------------------------------------------
  // Abort
  // -------------------------------------------------------------------

  // Model with set 0 loaded, a sector of n noisy samples captured under a single-error sample
  // mask and its decisions written back
  function automatic ddnp_model abort_model(int n, bit b[], int y[]);
    ddnp_model model;
    logic [31:0] response;
    model = new(2);
    for (int c = 0; c < 8; c++) begin
      void'(model.command({4'd3, 3'd0, 10'(20 - 5 * c), 10'(c * 9), 5'(c)}, response));
      void'(model.command({4'd4, 13'd0, 10'(c - 3), 5'(c)}, response));
      void'(model.command({4'd5, 7'd0, 16'(200 + 30 * c), 5'(c)}, response));
    end
    void'(model.command(32'hC000_0008, response));
    void'(model.command(ARM, response));
    send_sector(model, y);
    void'(model.command(32'hC000_0000, response));
    void'(model.command(writeback_word((n + 31) / 32), response));
    send_decisions(model, b, (n + 31) / 32);
    return model;
  endfunction

  function automatic bit set_equal(ddnp_model a, int set_a, ddnp_model b, int set_b);
    for (int c = 0; c < 8; c++) if (a.work_mem[8 * set_a + c] !== b.work_mem[8 * set_b + c]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_abort();
    ddnp_model aborted;
    ddnp_model shorter;
    ddnp_model whole;
    cfg_t cfg;
    bit b[];
    int y[];
    int n;
    int cut;
    int index_errors;
    logic [31:0] response;
    logic [23:0] value;
    $display("abort: retrain cut at K against a retry of length K, sets kept, status 2, 3 and 5, LLR index");
    cfg = reset_cfg();
    n = 1200;
    cut = 300;
    b = new[n];
    foreach (b[k]) b[k] = next_random(2) == 1;
    noiseless(b, cfg, y);
    foreach (y[k]) y[k] = y[k] + next_random(13) - 6;

    // Abort in the retrain phase at K = 300 matches a retry of 300 bits in every word
    aborted = abort_model(n, b, y);
    shorter = abort_model(n, b, y);
    whole = abort_model(n, b, y);
    check(!aborted.command(retry_word(n, 0, 1), response), "retry of 1200 accepted");
    check(aborted.command(32'hD000_0000, response) && response == 32'hD000_0000, "abort during a retry answers OK");
    check(aborted.abort_requested, "abort recorded");
    aborted.retry_aborted(END_RETRAIN, 777);
    check(aborted.command(32'hB000_0005, response) && aborted.response_mask == 32'hFF00_0000,
          "K not predicted before it is read");
    aborted.set_abort_samples(cut);
    check(!shorter.command(retry_word(cut, 0, 1), response), "retry of 300 accepted");
    shorter.retry_finished(10);
    check(set_equal(aborted, 1, shorter, 1), "set 1 after an abort at K = 300 equals a retry of 300 bits");
    check(set_equal(aborted, 0, whole, 0) && set_equal(aborted, 2, whole, 2) && set_equal(aborted, 3, whole, 3),
          "start set and other sets kept");
    check(!set_equal(aborted, 1, aborted, 0), "retrained set differs from the start set");
    check(data_of(aborted, 32'hB000_0005) == {6'd0, 2'd1, 16'(cut)}, "status 5 gives K and phase 1");
    check(data_of(aborted, 32'hB000_0003) == 24'd777, "status 3 gives the aborted count");
    check(data_of(aborted, 32'hB000_0000) == (24'h01_0000 | 24'd300), "status 0: no retry running");

    // Only sample words carry an error, so status 2 may count the 75 words of 300 samples and
    // up to four words fetched ahead
    check(aborted.status2_fits(24'd75), "75 single errors fit");
    check(aborted.status2_fits(24'd79) == !inject_fault, "79 single errors fit");
    check(!aborted.status2_fits(24'd74), "74 single errors refused");
    check(!aborted.status2_fits(24'd80), "80 single errors refused");
    check(!aborted.status2_fits(24'h01_004B), "a double error refused");

    // K = 0 leaves the result set equal to the start set, in place too
    aborted = abort_model(n, b, y);
    check(!aborted.command(retry_word(n, 0, 2), response), "retry to set 2 accepted");
    aborted.retry_aborted(END_RETRAIN, 20, 0);
    check(set_equal(aborted, 2, whole, 0), "set 2 is the start set after an abort at K = 0");
    check(set_equal(aborted, 1, whole, 1) && set_equal(aborted, 3, whole, 3), "sets 1 and 3 kept at K = 0");
    check(aborted.status2_fits(24'd0) && aborted.status2_fits(24'd4), "status 2 from 0 to 4 at K = 0");
    check(!aborted.status2_fits(24'd5), "status 2 of 5 refused at K = 0");
    check(data_of(aborted, 32'hB000_0005) == 24'h01_0000, "status 5 at K = 0");
    aborted = abort_model(n, b, y);
    check(!aborted.command(retry_word(n, 0, 0), response), "retry in place accepted");
    aborted.retry_aborted(END_RETRAIN, 20, 0);
    check(set_equal(aborted, 0, whole, 0), "set 0 kept by an abort in place at K = 0");

    // Store load and detection keep the whole retrain and drop the LLRs not yet sent
    aborted = abort_model(n, b, y);
    check(!whole.command(retry_word(n, 0, 3), response), "whole retry accepted");
    check(!aborted.command(retry_word(n, 0, 3), response), "retry to set 3 accepted");
    index_errors = 0;
    for (int slot = 0; slot < 2; slot++) begin
      foreach (aborted.llr[slot][i]) if (aborted.llr_at(aborted.llr[slot][i].index) != aborted.llr[slot][i].value) index_errors++;
    end
    check(index_errors == 0 && aborted.llr_by_index.size() == n, "every queued LLR found by its index");
    check(aborted.llr_at(n) == 99 && aborted.llr_at(-1) == 99, "no LLR outside the sector");
    aborted.retry_aborted(END_DETECTION, 4000);
    check(aborted.llr[0].size() == 0 && aborted.llr[1].size() == 0, "LLRs dropped by the abort");
    check(set_equal(aborted, 3, whole, 3), "set 3 retrained over the whole sector after an abort in detection");
    check(data_of(aborted, 32'hB000_0005) == {6'd0, 2'd3, 16'(n)}, "status 5 after an abort in detection");
    check(data_of(aborted, 32'hB000_0002) == 24'd300, "status 2 counts every word after an abort in detection");
    check(aborted.aborted_response(END_STORE, 1500) == {4'd10, 4'd7, 5'd0, 2'd2, 17'd1500}, "ABORTED response fields");
    check(aborted.aborted_response(END_RETRAIN, 200000) == {4'd10, 4'd7, 5'd0, 2'd1, 17'h1FFFF}, "ABORTED count saturates");
    whole.retry_finished(5000);
    check(data_of(whole, 32'hB000_0005) == {8'd0, 16'(n)}, "status 5 after a whole retry");

    // A second abort finds no retry, and a reset clears register 5
    value = data_of(aborted, 32'hB000_0000);
    check(status_of(aborted, 32'hD000_0000) == ST_OK && !aborted.abort_requested, "abort with no retry after an abort");
    check(data_of(aborted, 32'hB000_0000) == value, "abort with no retry changes nothing");
    aborted.reset();
    check(data_of(aborted, 32'hB000_0005) == 24'd0, "reset clears status 5");
  endtask

  initial begin
    checks = 0;
    failures = 0;
    test_rng = 32'h1234_5678;
    inject_fault = $test$plusargs("inject_fault");
    if (inject_fault) $display("injecting a wrong expected value");

    test_secded();
    test_lms_step();
    test_variance_floor();
    test_stability();
    test_dither_mean();
    test_variance_mean();
    test_derive();
    test_noiseless();
    test_segments(256, 2);
    test_segments(257, 2);
    test_segments(37000, 2);
    test_segments(256, 3);
    test_segments(256, 1);
    test_block();
    test_abort();

    if (failures != 0) $fatal(1, "model self-test FAILED: %0d of %0d checks", failures, checks);
    $display("model self-test PASSED: %0d checks", checks);
    $finish;
  end
endmodule
