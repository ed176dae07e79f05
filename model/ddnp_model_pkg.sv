// Vardar-DDNP reference model

// The helpers take whole ints and use a few bits of them, so -Wall reports
// unused bits. Package functions carry no_inline_task because the simulator
// otherwise inlines them at every call, and a testbench then takes many
// minutes to build.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

package ddnp_model_pkg;

  localparam int SAMPLE_WORDS = 10240;
  localparam int DECISION_WORDS = 2048;
  localparam int WORK_WORDS = 32;
  localparam int CONTEXTS = 8;
  localparam int UPDATE_DELAY = 6;
  localparam int WARMUP = 32;
  localparam int SURVIVOR_DEPTH = 32;
  localparam int MAX_RELIABILITY = 31;
  localparam logic [31:0] LFSR_SEED = 32'h9E37_79B9;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // Working word: variance 45:30, bias 29:20, p2 19:10, p1 9:0
  typedef struct packed {
    logic [15:0] variance;
    logic signed [9:0] bias;
    logic signed [9:0] p2;
    logic signed [9:0] p1;
  } ctx_t;

  typedef struct {
    int g0;
    int g1;
    int metric_shift;
    int rel_shift;
    int k_p;
    int k_b;
    int k_v;
  } cfg_t;

  typedef struct {
    int p1[8];
    int p2[8];
    int bias[8];
    int weight[8];
    int logvar[8];
  } store_t;

  typedef struct {
    int index;
    int value;
  } llr_t;

  // One retrainer step, for unit tests of the retrainer
  typedef struct {
    int n;
    int ctx;
    int e;
    int dp1;
    int dp2;
    int db;
    int dv;
    logic [31:0] lfsr;
    ctx_t read_value;
    ctx_t result;
  } update_t;

  // Retrainer state between samples. The ring holds the working set as it
  // stood before each of the last six samples.
  typedef struct {
    ctx_t snapshot[UPDATE_DELAY][CONTEXTS];
    ctx_t newest[CONTEXTS];
    logic [31:0] lfsr;
    int k;
    int n1;
    int n2;
    bit b1;
    bit b2;
  } retrain_state_t;

  // Lane state between samples
  typedef struct {
    int pm[CONTEXTS];
    bit [SURVIVOR_DEPTH-1:0] hard[CONTEXTS];
    int rel[CONTEXTS][SURVIVOR_DEPTH];
    int t;
    int y1;
    int y2;
    int best;
  } lane_state_t;

  // Lane job as retry control gives it
  typedef struct {
    int first_sample;
    int last_sample;
    int first_bit;
    int end_bit;
    bit flush;
  } segment_t;

  // ---------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------

  function automatic int sat_signed(int x, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic int sat_unsigned(int x, int width);
    int high;
    high = (1 << width) - 1;
    if (x > high) return high;
    if (x < 0) return 0;
    return x;
  endfunction

  function automatic int mask_bits(int k);
    return (1 << k) - 1;
  endfunction

  // Signed 16-bit reading of a modulo-2^16 difference
  function automatic int wrap16(int x);
    logic signed [15:0] w;
    w = 16'(x);
    return int'(w);
  endfunction

  function automatic int symbol(bit b);
    return b ? 1 : -1;
  endfunction

  // ---------------------------------------------------------------------
  // SEC-DED (39,32)
  // ---------------------------------------------------------------------

  // Columns h_j: the 7-bit values of weight 3 in increasing order
  localparam logic [6:0] SECDED_COLUMNS[32] = '{
    7'd7, 7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25, 7'd26, 7'd28, 7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44,
    7'd49, 7'd50, 7'd52, 7'd56, 7'd67, 7'd69, 7'd70, 7'd73, 7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88, 7'd97, 7'd98
  };

  function automatic logic [6:0] secded_column(int j);
    return SECDED_COLUMNS[j];
  endfunction

  // Check bits of a data word
  function automatic logic [6:0] secded_check(logic [31:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    check = 7'd0;
    for (int j = 0; j < 32; j++) begin
      if (data[j]) check = check ^ secded_column(j);
    end
    return check;
  endfunction

  // Encode: check bits in 38:32, data in 31:0
  function automatic logic [38:0] secded_encode(logic [31:0] data);
    return {secded_check(data), data};
  endfunction

  // Decode: corrected data and the two error flags
  function automatic void secded_decode(input logic [38:0] code, output logic [31:0] data,
                                        output bit single, output bit double_err);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    data = code[31:0];
    single = 1'b0;
    double_err = 1'b0;
    syndrome = code[38:32] ^ secded_check(code[31:0]);
    if (syndrome == 7'd0) return;
    if ($countones(syndrome) == 1) begin
      single = 1'b1;
      return;
    end
    for (int j = 0; j < 32; j++) begin
      if (syndrome == secded_column(j)) begin
        data[j] = ~data[j];
        single = 1'b1;
        return;
      end
    end
    double_err = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Noise, prediction error and branch metric
  // ---------------------------------------------------------------------

  // n_k from y_k, b_k and b_(k-1)
  function automatic int noise(int y, bit b0, bit b1, cfg_t cfg);
    /* verilator no_inline_task */
    return y - cfg.g0 * symbol(b0) - cfg.g1 * symbol(b1);
  endfunction

  function automatic int prediction_error(int n0, int n1, int n2, int p1, int p2, int bias);
    /* verilator no_inline_task */
    int prediction;
    prediction = (p1 * n1 + p2 * n2) >>> 8;
    return sat_signed(n0 - bias - prediction, 10);
  endfunction

  function automatic int branch_metric(int e, int weight, int logvar, int metric_shift);
    /* verilator no_inline_task */
    int q;
    q = sat_unsigned((e * e) >>> 2, 10);
    return sat_unsigned(((q * weight) >>> metric_shift) + logvar, 12);
  endfunction

  // ---------------------------------------------------------------------
  // Retrainer
  // ---------------------------------------------------------------------

  function automatic logic [31:0] lfsr_step(logic [31:0] s);
    /* verilator no_inline_task */
    return (s >> 1) ^ (s[0] ? LFSR_TAPS : 32'd0);
  endfunction

  // Start a retrain pass from a working set
  function automatic void retrain_start(input ctx_t set[CONTEXTS], output retrain_state_t st);
    /* verilator no_inline_task */
    for (int i = 0; i < UPDATE_DELAY; i++) begin
      for (int c = 0; c < CONTEXTS; c++) st.snapshot[i][c] = set[c];
    end
    for (int c = 0; c < CONTEXTS; c++) st.newest[c] = set[c];
    st.lfsr = LFSR_SEED;
    st.k = 0;
    st.n1 = 0;
    st.n2 = 0;
    st.b1 = 1'b0;
    st.b2 = 1'b0;
  endfunction

  // One sample of the retrain pass: y_k and b_k in, the update out
  function automatic update_t retrain_sample(inout retrain_state_t st, input int y, input bit b,
                                             input cfg_t cfg);
    /* verilator no_inline_task */
    update_t u;
    ctx_t read_value;
    ctx_t newest;
    logic [31:0] s;
    int e_squared;
    int variance;

    // Noise and context
    u.n = noise(y, b, st.b1, cfg);
    u.ctx = 4 * int'(b) + 2 * int'(st.b1) + int'(st.b2);

    // Record the set before sample k, then read the one before sample k - 5.
    // For k < 5 that slot still holds the starting set.
    st.snapshot[st.k % UPDATE_DELAY] = st.newest;
    read_value = st.snapshot[(st.k + 1) % UPDATE_DELAY][u.ctx];
    u.read_value = read_value;

    // Prediction error
    u.e = prediction_error(u.n, st.n1, st.n2, int'(read_value.p1), int'(read_value.p2),
                           int'(read_value.bias));

    // Dithered deltas
    s = st.lfsr;
    u.lfsr = s;
    e_squared = sat_unsigned(u.e * u.e, 16);
    u.dp1 = (u.e * st.n1 + (int'(s[19:0]) & mask_bits(cfg.k_p))) >>> cfg.k_p;
    u.dp2 = (u.e * st.n2 + (int'(s[31:12]) & mask_bits(cfg.k_p))) >>> cfg.k_p;
    u.db = (u.e + (int'(s[11:0]) & mask_bits(cfg.k_b))) >>> cfg.k_b;
    u.dv = (e_squared - int'(read_value.variance) + (int'(s[31:20]) & mask_bits(cfg.k_v))) >>> cfg.k_v;

    // Final add onto the newest value
    newest = st.newest[u.ctx];
    u.result.p1 = 10'(sat_signed(int'(newest.p1) + u.dp1, 10));
    u.result.p2 = 10'(sat_signed(int'(newest.p2) + u.dp2, 10));
    u.result.bias = 10'(sat_signed(int'(newest.bias) + u.db, 10));
    variance = int'(newest.variance) + u.dv;
    if (variance < 1) variance = 1;
    if (variance > 65535) variance = 65535;
    u.result.variance = 16'(variance);
    st.newest[u.ctx] = u.result;

    // Advance
    st.lfsr = lfsr_step(s);
    st.n2 = st.n1;
    st.n1 = u.n;
    st.b2 = st.b1;
    st.b1 = b;
    st.k++;
    return u;
  endfunction

  // Retrain the set over samples 0 to n-1; the set is updated in place
  function automatic void retrain(input int y[], input bit b[], input int n, input cfg_t cfg,
                                  inout ctx_t set[CONTEXTS]);
    /* verilator no_inline_task */
    retrain_state_t st;
    retrain_start(set, st);
    for (int k = 0; k < n; k++) void'(retrain_sample(st, y[k], b[k], cfg));
    for (int c = 0; c < CONTEXTS; c++) set[c] = st.newest[c];
  endfunction

  // ---------------------------------------------------------------------
  // Parameter store
  // ---------------------------------------------------------------------

  // Weight and log term of one context. A variance of 0 only comes from an
  // unwritten word; it is given the values of variance 1.
  function automatic void derive(input ctx_t c, output int weight, output int logvar);
    /* verilator no_inline_task */
    int v;
    int m;
    int f;
    int log_code;
    v = int'(c.variance);
    if (v == 0) v = 1;
    weight = sat_unsigned(16384 / v, 10);
    m = 0;
    for (int i = 15; i >= 0; i--) begin
      if (v[i]) begin
        m = i;
        break;
      end
    end
    if (m >= 4) f = (v >> (m - 4)) & 15;
    else f = (v << (4 - m)) & 15;
    log_code = 16 * m + f;
    logvar = (log_code * 89) >>> 5;
  endfunction

  // Load the store from a result set
  function automatic store_t load_store(ctx_t set[CONTEXTS], cfg_t cfg);
    /* verilator no_inline_task */
    store_t st;
    int weight;
    int logvar;
    for (int c = 0; c < CONTEXTS; c++) begin
      st.p1[c] = int'(set[c].p1);
      st.p2[c] = int'(set[c].p2);
      st.bias[c] = int'(set[c].bias);
      derive(set[c], weight, logvar);
      st.weight[c] = weight;
      st.logvar[c] = logvar;
    end
    return st;
  endfunction

  // ---------------------------------------------------------------------
  // Detector lanes
  // ---------------------------------------------------------------------

  // Segment of one lane
  function automatic segment_t lane_segment(int n, int lanes, int lane);
    /* verilator no_inline_task */
    segment_t seg;
    int length;
    length = (n + lanes - 1) / lanes;
    seg.first_bit = lane * length;
    seg.end_bit = (lane + 1) * length;
    if (seg.end_bit > n) seg.end_bit = n;
    seg.first_sample = seg.first_bit - WARMUP;
    if (seg.first_sample < 0) seg.first_sample = 0;
    seg.last_sample = (lane + 1) * length + SURVIVOR_DEPTH - 2;
    if (seg.last_sample > n - 1) seg.last_sample = n - 1;
    seg.flush = (seg.last_sample == n - 1);
    return seg;
  endfunction

  // Clear a lane at the start of its run
  function automatic void lane_start(output lane_state_t st);
    /* verilator no_inline_task */
    for (int s = 0; s < CONTEXTS; s++) begin
      st.pm[s] = 0;
      st.hard[s] = '0;
      for (int i = 0; i < SURVIVOR_DEPTH; i++) st.rel[s][i] = MAX_RELIABILITY;
    end
    st.t = 0;
    st.y1 = 0;
    st.y2 = 0;
    st.best = 0;
  endfunction

  // Best state: smallest path metric, lowest index on a tie
  function automatic int best_state(int pm[CONTEXTS]);
    /* verilator no_inline_task */
    int best;
    best = 0;
    for (int s = 1; s < CONTEXTS; s++) begin
      if (wrap16(pm[s] - pm[best]) < 0) best = s;
    end
    return best;
  endfunction

  // Metric of the branch from state sp into state sn at lane sample t
  function automatic int lane_branch_metric(lane_state_t st, int y, int sp, int sn, cfg_t cfg,
                                            store_t store);
    /* verilator no_inline_task */
    bit b0;
    bit b1;
    bit b2;
    bit b3;
    int n0;
    int n1;
    int n2;
    int e;
    b0 = sn[2];
    b1 = sp[2];
    b2 = sp[1];
    b3 = sp[0];
    n0 = noise(y, b0, b1, cfg);
    n1 = (st.t >= 1) ? noise(st.y1, b1, b2, cfg) : 0;
    n2 = (st.t >= 2) ? noise(st.y2, b2, b3, cfg) : 0;
    e = prediction_error(n0, n1, n2, store.p1[sn], store.p2[sn], store.bias[sn]);
    return branch_metric(e, store.weight[sn], store.logvar[sn], cfg.metric_shift);
  endfunction

  // One lane sample: ACS, register exchange and best state
  function automatic void lane_sample(inout lane_state_t st, input int y, input cfg_t cfg,
                                      input store_t store);
    /* verilator no_inline_task */
    int pm[CONTEXTS];
    bit [SURVIVOR_DEPTH-1:0] hard[CONTEXTS];
    int rel[CONTEXTS][SURVIVOR_DEPTH];
    int pred[2];
    int x[2];
    int diff;
    int d;
    int delta;
    int w;
    int o;

    for (int sn = 0; sn < CONTEXTS; sn++) begin
      // Add and compare
      for (int j = 0; j < 2; j++) begin
        pred[j] = ((sn & 3) << 1) | j;
        x[j] = (st.pm[pred[j]] + lane_branch_metric(st, y, pred[j], sn, cfg, store)) & 32'hFFFF;
      end
      diff = wrap16(x[1] - x[0]);
      d = (diff < 0) ? -diff : diff;
      delta = d >> cfg.rel_shift;
      if (delta > MAX_RELIABILITY) delta = MAX_RELIABILITY;

      // Select
      w = (diff < 0) ? pred[1] : pred[0];
      o = (diff < 0) ? pred[0] : pred[1];
      pm[sn] = (diff < 0) ? x[1] : x[0];

      // Exchange the survivor
      hard[sn] = {st.hard[w][SURVIVOR_DEPTH-2:0], sn[2]};
      rel[sn][0] = MAX_RELIABILITY;
      for (int i = 1; i < SURVIVOR_DEPTH; i++) begin
        if (st.hard[w][i-1] != st.hard[o][i-1] && delta < st.rel[w][i-1]) rel[sn][i] = delta;
        else rel[sn][i] = st.rel[w][i-1];
      end
    end

    st.pm = pm;
    st.hard = hard;
    st.rel = rel;
    st.best = best_state(pm);
    st.y2 = st.y1;
    st.y1 = y;
    st.t++;
  endfunction

  // LLR of survivor position p of the best state
  function automatic llr_t lane_llr(lane_state_t st, int position, int index);
    /* verilator no_inline_task */
    llr_t l;
    l.index = index;
    l.value = st.hard[st.best][position] ? st.rel[st.best][position] : -st.rel[st.best][position];
    return l;
  endfunction

  // LLRs of one lane, in the order the lane sends them
  function automatic void detect_lane(input int y[], input int n, input int lanes, input int lane,
                                      input cfg_t cfg, input store_t st, output llr_t out[$]);
    /* verilator no_inline_task */
    segment_t seg;
    lane_state_t lst;
    int index;
    out.delete();
    seg = lane_segment(n, lanes, lane);
    lane_start(lst);

    // Run the segment with warm-up and decision delay
    for (int k = seg.first_sample; k <= seg.last_sample; k++) begin
      lane_sample(lst, y[k], cfg, st);
      index = k - (SURVIVOR_DEPTH - 1);
      if (index >= seg.first_bit && index < seg.end_bit) out.push_back(lane_llr(lst, SURVIVOR_DEPTH - 1, index));
    end

    // Flush the last bits from the best state after sample n-1
    if (seg.flush) begin
      for (int p = SURVIVOR_DEPTH - 2; p >= 0; p--) begin
        index = n - 1 - p;
        if (index >= seg.first_bit && index < seg.end_bit) out.push_back(lane_llr(lst, p, index));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Whole block at transaction level
  // ---------------------------------------------------------------------

  typedef enum int {
    OP_TARGET = 1,
    OP_STEPS = 2,
    OP_PARAM_TAPS = 3,
    OP_PARAM_BIAS = 4,
    OP_PARAM_VAR = 5,
    OP_PARAM_READ = 6,
    OP_ARM = 7,
    OP_DISARM = 8,
    OP_WRITEBACK = 9,
    OP_RETRY = 10,
    OP_STATUS = 11,
    OP_ECC_DIAG = 12,
    OP_ABORT = 13
  } opcode_t;

  localparam int ST_OK = 0;
  localparam int ST_UNKNOWN = 1;
  localparam int ST_RANGE = 3;
  localparam int ST_BUSY = 4;
  localparam int ST_LENGTH = 5;
  localparam int ST_DECISIONS = 6;
  localparam int ST_ABORTED = 7;

  // Where a retry ended, as status register 5 and the ABORTED response give it
  localparam int END_WHOLE = 0;
  localparam int END_RETRAIN = 1;
  localparam int END_STORE = 2;
  localparam int END_DETECTION = 3;

  class ddnp_model;
    int lane_count;

    // Configuration registers
    cfg_t cfg;
    logic [6:0] sample_mask;
    logic [6:0] decision_mask;

    // Memories. Words that were never written read as 0; the flags below
    // tell which fields of the working memory hold a written value.
    logic [38:0] sample_mem[SAMPLE_WORDS];
    logic [38:0] decision_mem[DECISION_WORDS];
    ctx_t work_mem[WORK_WORDS];
    bit taps_written[WORK_WORDS];
    bit bias_written[WORK_WORDS];
    bit var_written[WORK_WORDS];

    // Capture
    bit capture_armed;
    bit capture_running;
    bit sector_valid;
    bit capture_overflow;
    int captured_words;

    // Write-back
    bit writeback_open;
    bit writeback_started;
    int writeback_expected;
    int decision_words;
    bit decisions_valid;

    // Retry
    bit retry_running;
    int retry_result_set;
    int retry_singles;
    bit retry_double;
    int retry_cycles;
    bit retry_cycles_known;
    bit retry_from_unwritten;
    logic [31:0] retry_response;
    llr_t llr[2][$];
    llr_t lane_queue[3][$];

    // What an abort needs of the running retry: its inputs, the start set as the copy read
    // it, the error flags of every word it reads, and the LLR of every bit index
    bit abort_requested;
    int retry_n;
    int retry_samples;
    bit retry_samples_known;
    int retry_end;
    int retry_y[];
    bit retry_b[];
    ctx_t retry_start_words[CONTEXTS];
    bit retry_word_single[];
    bit retry_word_double[];
    int retry_singles_low;
    bit retry_double_low;
    int retry_singles_high;
    bit retry_double_high;
    int llr_by_index[];

    // Bits of the last immediate response that the model predicts
    logic [31:0] response_mask;

    function new(int lanes = 2);
      lane_count = lanes;
      foreach (sample_mem[i]) sample_mem[i] = '0;
      foreach (decision_mem[i]) decision_mem[i] = '0;
      foreach (work_mem[i]) begin
        work_mem[i] = '0;
        taps_written[i] = 1'b0;
        bias_written[i] = 1'b0;
        var_written[i] = 1'b0;
      end
      reset();
    endfunction

    // Compute reset: registers cleared, memories kept
    function void reset();
      // An aborted retry leaves its result set partly written
      if (retry_running) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          taps_written[8 * retry_result_set + c] = 1'b0;
          bias_written[8 * retry_result_set + c] = 1'b0;
          var_written[8 * retry_result_set + c] = 1'b0;
        end
      end

      cfg.g0 = 32;
      cfg.g1 = 16;
      cfg.metric_shift = 6;
      cfg.rel_shift = 2;
      cfg.k_p = 16;
      cfg.k_b = 6;
      cfg.k_v = 6;
      sample_mask = '0;
      decision_mask = '0;
      capture_armed = 1'b0;
      capture_running = 1'b0;
      sector_valid = 1'b0;
      capture_overflow = 1'b0;
      captured_words = 0;
      writeback_open = 1'b0;
      writeback_started = 1'b0;
      writeback_expected = 0;
      decision_words = 0;
      decisions_valid = 1'b0;
      retry_running = 1'b0;
      retry_result_set = 0;
      retry_singles = 0;
      retry_double = 1'b0;
      retry_cycles = 0;
      retry_cycles_known = 1'b1;
      retry_from_unwritten = 1'b0;
      retry_response = '0;
      abort_requested = 1'b0;
      retry_n = 0;
      retry_samples = 0;
      retry_samples_known = 1'b1;
      retry_end = END_WHOLE;
      retry_singles_low = 0;
      retry_double_low = 1'b0;
      retry_singles_high = 0;
      retry_double_high = 1'b0;
      response_mask = '1;
      for (int i = 0; i < 2; i++) llr[i].delete();
      for (int i = 0; i < 3; i++) lane_queue[i].delete();
    endfunction

    // Shift mode may leave any value in the working memory
    function void forget_working_memory();
      foreach (work_mem[i]) begin
        taps_written[i] = 1'b0;
        bias_written[i] = 1'b0;
        var_written[i] = 1'b0;
      end
    endfunction

    // Equalizer word with eq_valid high
    function void eq_word(logic [31:0] data, bit start, bit end_mark);
      if (!capture_armed && !capture_running) return;
      if (!capture_running && !start) return;

      // Start or restart at word 0
      if (start) begin
        capture_armed = 1'b0;
        capture_running = 1'b1;
        capture_overflow = 1'b0;
        sector_valid = 1'b0;
        decisions_valid = 1'b0;
        captured_words = 0;
      end

      sample_mem[captured_words] = {secded_check(data) ^ sample_mask, data};
      captured_words++;

      // Close on the end mark, or stop at a full memory
      if (end_mark) begin
        capture_running = 1'b0;
        sector_valid = 1'b1;
      end else if (captured_words == SAMPLE_WORDS) begin
        capture_running = 1'b0;
        capture_overflow = 1'b1;
      end
    endfunction

    // Decision word moved on dec_
    function void dec_word(logic [31:0] data, bit start);
      int address;
      if (!writeback_open) return;
      if (!writeback_started && !start) return;
      if (start) begin
        writeback_started = 1'b1;
        decision_words = 0;
      end
      address = decision_words;
      decision_mem[address] = {secded_check(data) ^ decision_mask, data};
      decision_words++;
      if (decision_words == writeback_expected) writeback_open = 1'b0;
    endfunction

    function bit dec_open();
      return writeback_open;
    endfunction

    // Retry response seen; cycles < 0 when the caller has no count
    function void retry_finished(int cycles = -1);
      retry_running = 1'b0;
      retry_cycles_known = (cycles >= 0);
      retry_cycles = (cycles < 0) ? 0 : cycles;
      abort_requested = 1'b0;
      retry_samples = retry_n;
      retry_samples_known = 1'b1;
      retry_end = END_WHOLE;
      retry_singles_low = retry_singles;
      retry_double_low = retry_double;
      retry_singles_high = retry_singles;
      retry_double_high = retry_double;
    endfunction

    // ABORTED response seen, with the phase that it gives. A retry that ended in the store load
    // or in detection keeps the whole retrain, which start_retry already wrote. One that ended
    // in the copy or retrain phase has its result set rewritten once K is known.
    function void retry_aborted(int phase, int cycles, int samples = -1);
      retry_running = 1'b0;
      retry_cycles_known = (cycles >= 0);
      retry_cycles = (cycles < 0) ? 0 : cycles;
      abort_requested = 1'b0;
      retry_end = phase;
      for (int i = 0; i < 2; i++) llr[i].delete();
      for (int i = 0; i < 3; i++) lane_queue[i].delete();
      if (phase == END_RETRAIN) begin
        retry_samples_known = 1'b0;
        if (samples >= 0) set_abort_samples(samples);
      end else begin
        retry_samples = retry_n;
        retry_samples_known = 1'b1;
        retry_singles_low = retry_singles;
        retry_double_low = retry_double;
        retry_singles_high = retry_singles;
        retry_double_high = retry_double;
      end
    endfunction

    // K of a retry aborted in the copy or retrain phase: the result set becomes the start set
    // retrained over samples 0 to K-1. The error count covers the words of those samples, and
    // may also cover up to four sample words and two decision words fetched ahead.
    function void set_abort_samples(int samples);
      ctx_t set[CONTEXTS];
      retry_samples = samples;
      retry_samples_known = 1'b1;
      set = retry_start_words;
      retrain(retry_y, retry_b, samples, cfg, set);
      for (int c = 0; c < CONTEXTS; c++) work_mem[8 * retry_result_set + c] = set[c];
      count_read_words((samples + 3) / 4, (samples + 31) / 32, retry_singles_low, retry_double_low);
      count_read_words((samples + 3) / 4 + 4, (samples + 31) / 32 + 2, retry_singles_high, retry_double_high);
    endfunction

    // Errors in the first sample and decision words of the last retry's sector
    function void count_read_words(input int sample_count, input int decision_count, output int singles,
                                   output bit double_err);
      int sample_words;
      int decision_words_all;
      sample_words = (retry_n + 3) / 4;
      decision_words_all = (retry_n + 31) / 32;
      if (sample_count > sample_words) sample_count = sample_words;
      if (decision_count > decision_words_all) decision_count = decision_words_all;
      singles = 0;
      double_err = 1'b0;
      for (int i = 0; i < sample_count; i++) begin
        if (retry_word_single[i]) singles++;
        if (retry_word_double[i]) double_err = 1'b1;
      end
      for (int i = 0; i < decision_count; i++) begin
        if (retry_word_single[sample_words + i]) singles++;
        if (retry_word_double[sample_words + i]) double_err = 1'b1;
      end
    endfunction

    // Status register 2 after the last retry: 1 when the value fits the words it may have read
    function bit status2_fits(logic [23:0] value);
      int singles;
      singles = int'(value[15:0]);
      if (value[23:17] != 0) return 1'b0;
      if (singles < (retry_singles_low > 65535 ? 65535 : retry_singles_low)) return 1'b0;
      if (singles > (retry_singles_high > 65535 ? 65535 : retry_singles_high)) return 1'b0;
      if (value[16] && !retry_double_high) return 1'b0;
      if (!value[16] && retry_double_low) return 1'b0;
      return 1'b1;
    endfunction

    // Status register 2 read while a retry runs: the pass has cleared it and counts up to its own
    // total, so any count up to that total fits, with the double flag only where the pass finds one
    function bit status2_running_fits(logic [23:0] value);
      if (value[23:17] != 0) return 1'b0;
      if (int'(value[15:0]) > (retry_singles > 65535 ? 65535 : retry_singles)) return 1'b0;
      if (value[16] && !retry_double) return 1'b0;
      return 1'b1;
    endfunction

    // LLR that the last accepted retry gives bit index, whichever lane sends it
    function int llr_at(int index);
      if (index < 0 || index >= llr_by_index.size()) return 99;
      return llr_by_index[index];
    endfunction

    function logic [31:0] aborted_response(int phase, int cycles);
      logic [23:0] data;
      data = '0;
      data[16:0] = 17'(cycles > 131071 ? 131071 : cycles);
      data[18:17] = 2'(phase);
      return respond(OP_RETRY, ST_ABORTED, data);
    endfunction

    function logic [31:0] respond(int opcode, int status, logic [23:0] data = '0);
      return {4'(opcode), 4'(status), data};
    endfunction

    function logic [23:0] status_register(int register_index);
      logic [23:0] value;
      value = '0;
      case (register_index)
        0: begin
          value[13:0] = 14'(captured_words);
          value[14] = capture_armed;
          value[15] = capture_running;
          value[16] = sector_valid;
          value[17] = capture_overflow;
          value[18] = writeback_open;
          value[19] = retry_running;
        end
        1: begin
          value[10:0] = 11'(decision_words);
          value[11] = decisions_valid;
        end
        2: begin
          value[15:0] = 16'(retry_singles > 65535 ? 65535 : retry_singles);
          value[16] = retry_double;
        end
        3: value[16:0] = 17'(retry_cycles);
        4: value[13:0] = {decision_mask, sample_mask};
        5: begin
          value[15:0] = 16'(retry_samples);
          value[17:16] = 2'(retry_end);
        end
        default: value = '0;
      endcase
      return value;
    endfunction

    // Accepted command word; 1 with the response when one is due at once
    function bit command(input logic [31:0] word, output logic [31:0] response);
      int opcode;
      int index;
      int value;
      opcode = int'(word[31:28]);
      index = int'(word[4:0]);
      response_mask = '1;
      response = '0;

      case (opcode)
        OP_TARGET: begin
          if (retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          cfg.g0 = int'($signed(word[7:0]));
          cfg.g1 = int'($signed(word[15:8]));
          cfg.metric_shift = int'(word[18:16]);
          cfg.rel_shift = int'(word[21:19]);
          response = respond(opcode, ST_OK);
        end

        OP_STEPS: begin
          if (retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          if (word[4:0] < 14 || word[4:0] > 20 || word[9:5] < 3 || word[9:5] > 12 ||
              word[14:10] < 3 || word[14:10] > 12) begin
            response = respond(opcode, ST_RANGE);
            return 1'b1;
          end
          cfg.k_p = int'(word[4:0]);
          cfg.k_b = int'(word[9:5]);
          cfg.k_v = int'(word[14:10]);
          response = respond(opcode, ST_OK);
        end

        OP_PARAM_TAPS, OP_PARAM_BIAS, OP_PARAM_VAR: begin
          if (retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          if (opcode == OP_PARAM_VAR && word[20:5] == 16'd0) begin
            response = respond(opcode, ST_RANGE);
            return 1'b1;
          end
          if (opcode == OP_PARAM_TAPS) begin
            work_mem[index].p1 = word[14:5];
            work_mem[index].p2 = word[24:15];
            taps_written[index] = 1'b1;
          end else if (opcode == OP_PARAM_BIAS) begin
            work_mem[index].bias = word[14:5];
            bias_written[index] = 1'b1;
          end else begin
            work_mem[index].variance = word[20:5];
            var_written[index] = 1'b1;
          end
          response = respond(opcode, ST_OK);
        end

        OP_PARAM_READ: begin
          if (retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          value = int'(word[6:5]);
          if (value == 3) begin
            response = respond(opcode, ST_RANGE);
            return 1'b1;
          end
          if (value == 0) begin
            response = respond(opcode, ST_OK, {4'd0, work_mem[index].p2, work_mem[index].p1});
            if (!taps_written[index]) response_mask = 32'hFF00_0000;
          end else if (value == 1) begin
            response = respond(opcode, ST_OK, {14'd0, work_mem[index].bias});
            if (!bias_written[index]) response_mask = 32'hFF00_0000;
          end else begin
            response = respond(opcode, ST_OK, {8'd0, work_mem[index].variance});
            if (!var_written[index]) response_mask = 32'hFF00_0000;
          end
        end

        OP_ARM: begin
          if (writeback_open || retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          if (!capture_running) capture_armed = 1'b1;
          response = respond(opcode, ST_OK);
        end

        OP_DISARM: begin
          if (capture_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          capture_armed = 1'b0;
          response = respond(opcode, ST_OK);
        end

        OP_WRITEBACK: begin
          value = int'(word[10:0]);
          if (capture_armed || capture_running || retry_running) begin
            response = respond(opcode, ST_BUSY);
            return 1'b1;
          end
          if (value < 1 || value > 1280) begin
            response = respond(opcode, ST_RANGE);
            return 1'b1;
          end
          writeback_expected = value;
          writeback_open = 1'b1;
          writeback_started = 1'b0;
          decision_words = 0;
          decisions_valid = 1'b1;
          response = respond(opcode, ST_OK);
        end

        OP_RETRY: begin
          return start_retry(word, response);
        end

        OP_STATUS: begin
          value = int'(word[2:0]);
          if (value > 5) begin
            response = respond(opcode, ST_RANGE);
            return 1'b1;
          end
          response = respond(opcode, ST_OK, status_register(value));

          // The retrain pass updates register 2 while it runs, which status2_running_fits
          // bounds, and an abort in the retrain phase leaves K and the error count to the
          // block until K is read
          if (retry_running && (value == 2 || value == 3 || value == 5)) response_mask = 32'hFF00_0000;
          if (value == 3 && !retry_cycles_known) response_mask = 32'hFF00_0000;
          if (value == 5 && !retry_samples_known) response_mask = 32'hFF00_0000;
          if (value == 2 && (!retry_samples_known || retry_singles_low != retry_singles_high ||
                             retry_double_low != retry_double_high)) response_mask = 32'hFF00_0000;
        end

        OP_ECC_DIAG: begin
          sample_mask = word[6:0];
          decision_mask = word[13:7];
          response = respond(opcode, ST_OK);
        end

        // With a retry running the OK follows the retry's own response
        OP_ABORT: begin
          if (retry_running) abort_requested = 1'b1;
          response = respond(opcode, ST_OK);
        end

        default: begin
          response = respond(opcode, ST_UNKNOWN);
        end
      endcase
      return 1'b1;
    endfunction

    // RETRY: checks, then the whole retry at once
    function bit start_retry(input logic [31:0] word, output logic [31:0] response);
      int n;
      int start_set;
      int result_set;
      int sample_words;
      int needed_words;
      int y[];
      bit b[];
      ctx_t set[CONTEXTS];
      store_t store;
      logic [31:0] data;
      bit single;
      bit double_err;
      llr_t lane_out[$];
      llr_t slot_zero[$];

      n = int'(word[15:0]);
      start_set = int'(word[17:16]);
      result_set = int'(word[19:18]);
      sample_words = (n + 3) / 4;
      needed_words = (n + 31) / 32;

      // Check in order: busy, length, decisions
      if (capture_armed || capture_running || writeback_open || retry_running) begin
        response = respond(OP_RETRY, ST_BUSY);
        return 1'b1;
      end
      if (!sector_valid || n < 256 || n > 4 * captured_words) begin
        response = respond(OP_RETRY, ST_LENGTH);
        return 1'b1;
      end
      if (!decisions_valid || decision_words < needed_words) begin
        response = respond(OP_RETRY, ST_DECISIONS);
        return 1'b1;
      end
      retry_running = 1'b1;
      retry_result_set = result_set;
      response = '0;

      // Copy the start set into the result set
      retry_from_unwritten = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!taps_written[8 * start_set + c] || !bias_written[8 * start_set + c] ||
            !var_written[8 * start_set + c]) retry_from_unwritten = 1'b1;
        set[c] = work_mem[8 * start_set + c];
      end
      if (retry_from_unwritten)
        $display("ddnp_model: retry from set %0d, which holds unwritten words", start_set);

      // Read every word of the sector once and count the errors
      retry_singles = 0;
      retry_double = 1'b0;
      y = new[4 * sample_words];
      b = new[32 * needed_words];
      retry_word_single = new[sample_words + needed_words];
      retry_word_double = new[sample_words + needed_words];
      for (int i = 0; i < sample_words; i++) begin
        secded_decode(sample_mem[i], data, single, double_err);
        if (single) retry_singles++;
        if (double_err) retry_double = 1'b1;
        retry_word_single[i] = single;
        retry_word_double[i] = double_err;
        for (int j = 0; j < 4; j++) y[4 * i + j] = int'($signed(data[8 * j +: 8]));
      end
      for (int i = 0; i < needed_words; i++) begin
        secded_decode(decision_mem[i], data, single, double_err);
        if (single) retry_singles++;
        if (double_err) retry_double = 1'b1;
        retry_word_single[sample_words + i] = single;
        retry_word_double[sample_words + i] = double_err;
        for (int j = 0; j < 32; j++) b[32 * i + j] = data[j];
      end

      // Keep the inputs for an abort
      retry_n = n;
      retry_y = y;
      retry_b = b;
      retry_start_words = set;
      abort_requested = 1'b0;

      // Retrain the result set and load the store
      retrain(y, b, n, cfg, set);
      for (int c = 0; c < CONTEXTS; c++) begin
        work_mem[8 * result_set + c] = set[c];
        taps_written[8 * result_set + c] = !retry_from_unwritten;
        bias_written[8 * result_set + c] = !retry_from_unwritten;
        var_written[8 * result_set + c] = !retry_from_unwritten;
      end
      store = load_store(set, cfg);

      // Detect every lane
      for (int i = 0; i < 2; i++) llr[i].delete();
      for (int i = 0; i < 3; i++) lane_queue[i].delete();
      for (int lane = 0; lane < lane_count; lane++) begin
        detect_lane(y, n, lane_count, lane, cfg, store, lane_out);
        lane_queue[lane] = lane_out;
      end

      // Fill the slots; with three lanes slot 0 alternates lanes 0 and 2, lane 0 first
      slot_zero = lane_queue[0];
      if (lane_count == 3) begin
        slot_zero.delete();
        for (int i = 0; i < lane_queue[0].size(); i++) begin
          slot_zero.push_back(lane_queue[0][i]);
          if (i < lane_queue[2].size()) slot_zero.push_back(lane_queue[2][i]);
        end
      end
      llr[0] = slot_zero;
      if (lane_count > 1) llr[1] = lane_queue[1];

      // Index every LLR by its bit
      llr_by_index = new[n];
      for (int lane = 0; lane < lane_count; lane++) begin
        foreach (lane_queue[lane][i]) llr_by_index[lane_queue[lane][i].index] = lane_queue[lane][i].value;
      end

      retry_response = respond(OP_RETRY, ST_OK,
                               {6'(retry_singles > 63 ? 63 : retry_singles), retry_double, 17'd0});
      return 1'b0;
    endfunction
  endclass

endpackage
