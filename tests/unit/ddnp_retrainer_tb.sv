// Retrainer unit testbench

`timescale 1ns/1ps

module ddnp_retrainer_tb;

  import ddnp_model_pkg::*;

  localparam int MAX_SAMPLES = 40960;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // Unit ports
  logic        start;
  logic [15:0] n;
  logic [1:0]  start_set;
  logic [1:0]  result_set;
  logic [7:0]  g0;
  logic [7:0]  g1;
  logic [4:0]  k_p;
  logic [4:0]  k_b;
  logic [4:0]  k_v;
  logic        busy;
  logic        done;
  logic        smp_req;
  logic [13:0] smp_addr;
  logic        smp_gnt;
  logic        smp_rvalid;
  logic [31:0] smp_rdata;
  logic        smp_rsingle;
  logic        smp_rdouble;
  logic        dec_req;
  logic [10:0] dec_addr;
  logic        dec_gnt;
  logic        dec_rvalid;
  logic [31:0] dec_rdata;
  logic        dec_rsingle;
  logic        dec_rdouble;
  logic [15:0] corrections;
  logic        double_error;
  logic        host_rd_en;
  logic [4:0]  host_rd_addr;
  logic [45:0] host_rd_data;
  logic        host_wr_en;
  logic [4:0]  host_wr_addr;
  logic [45:0] host_wr_data;
  logic [45:0] host_wr_mask;

  ddnp_retrainer dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .n            (n),
    .start_set    (start_set),
    .result_set   (result_set),
    .g0           (g0),
    .g1           (g1),
    .k_p          (k_p),
    .k_b          (k_b),
    .k_v          (k_v),
    .busy         (busy),
    .done         (done),
    .smp_req      (smp_req),
    .smp_addr     (smp_addr),
    .smp_gnt      (smp_gnt),
    .smp_rvalid   (smp_rvalid),
    .smp_rdata    (smp_rdata),
    .smp_rsingle  (smp_rsingle),
    .smp_rdouble  (smp_rdouble),
    .dec_req      (dec_req),
    .dec_addr     (dec_addr),
    .dec_gnt      (dec_gnt),
    .dec_rvalid   (dec_rvalid),
    .dec_rdata    (dec_rdata),
    .dec_rsingle  (dec_rsingle),
    .dec_rdouble  (dec_rdouble),
    .corrections  (corrections),
    .double_error (double_error),
    .host_rd_en   (host_rd_en),
    .host_rd_addr (host_rd_addr),
    .host_rd_data (host_rd_data),
    .host_wr_en   (host_wr_en),
    .host_wr_addr (host_wr_addr),
    .host_wr_data (host_wr_data),
    .host_wr_mask (host_wr_mask)
  );

  // Behavioral sample and decision memories
  logic [31:0] sample_words [10240];
  logic [31:0] decision_words [2048];
  bit          sample_single [10240];
  bit          sample_double [10240];
  bit          decision_single [2048];
  bit          decision_double [2048];

  int unsigned smp_latency = 4;
  int unsigned dec_latency = 4;
  int unsigned deny_percent = 0;
  logic        smp_allow = 1'b1;
  logic        dec_allow = 1'b1;
  logic [13:0] smp_pipe_addr [1:4];
  logic        smp_pipe_valid [1:4];
  logic [10:0] dec_pipe_addr [1:4];
  logic        dec_pipe_valid [1:4];
  int          smp_reads [10240];
  int          dec_reads [2048];

  assign smp_gnt = smp_req && smp_allow;
  assign dec_gnt = dec_req && dec_allow;

  always @(posedge clk) begin
    smp_allow <= ($urandom_range(99) >= deny_percent);
    dec_allow <= ($urandom_range(99) >= deny_percent);
    smp_pipe_valid[1] <= smp_gnt;
    smp_pipe_addr[1] <= smp_addr;
    dec_pipe_valid[1] <= dec_gnt;
    dec_pipe_addr[1] <= dec_addr;
    for (int i = 2; i <= 4; i++) begin
      smp_pipe_valid[i] <= smp_pipe_valid[i - 1];
      smp_pipe_addr[i] <= smp_pipe_addr[i - 1];
      dec_pipe_valid[i] <= dec_pipe_valid[i - 1];
      dec_pipe_addr[i] <= dec_pipe_addr[i - 1];
    end
    if (smp_gnt) begin
      smp_reads[smp_addr] <= smp_reads[smp_addr] + 1;
    end
    if (dec_gnt) begin
      dec_reads[dec_addr] <= dec_reads[dec_addr] + 1;
    end
  end

  assign smp_rvalid = smp_pipe_valid[smp_latency];
  assign smp_rdata = smp_rvalid ? sample_words[smp_pipe_addr[smp_latency]] : 32'hX;
  assign smp_rsingle = smp_rvalid && sample_single[smp_pipe_addr[smp_latency]];
  assign smp_rdouble = smp_rvalid && sample_double[smp_pipe_addr[smp_latency]];
  assign dec_rvalid = dec_pipe_valid[dec_latency];
  assign dec_rdata = dec_rvalid ? decision_words[dec_pipe_addr[dec_latency]] : 32'hX;
  assign dec_rsingle = dec_rvalid && decision_single[dec_pipe_addr[dec_latency]];
  assign dec_rdouble = dec_rvalid && decision_double[dec_pipe_addr[dec_latency]];

  // Test state
  int     failures = 0;
  int     checks = 0;
  ctx_t   image [32];
  int     y [];
  bit     b [];
  cfg_t   cfg;
  int     last_cycles;

  task automatic fail(string what);
    failures++;
    $display("BENCH FAIL %s", what);
  endtask

  task automatic host_write(int address, logic [45:0] data, logic [45:0] mask);
    @(negedge clk);
    host_wr_en = 1'b1;
    host_wr_addr = 5'(address);
    host_wr_data = data;
    host_wr_mask = mask;
    @(negedge clk);
    host_wr_en = 1'b0;
  endtask

  task automatic host_read(int address, output logic [45:0] data);
    @(negedge clk);
    host_rd_en = 1'b1;
    host_rd_addr = 5'(address);
    @(negedge clk);
    host_rd_en = 1'b0;
    data = host_rd_data;
  endtask

  // Load the working memory and keep an image of it
  task automatic fill_memory(int mode);
    ctx_t word;
    for (int a = 0; a < 32; a++) begin
      word.p1 = 10'($urandom_range(1023));
      word.p2 = 10'($urandom_range(1023));
      word.bias = 10'($urandom_range(1023));
      word.variance = 16'($urandom_range(65535, 1));
      case (mode)
        1: begin
          word.p1 = ($urandom_range(1)) ? 10'sd511 : -10'sd512;
          word.p2 = ($urandom_range(1)) ? 10'sd511 : -10'sd512;
          word.bias = ($urandom_range(1)) ? 10'sd511 : -10'sd512;
          word.variance = ($urandom_range(1)) ? 16'd65535 : 16'd1;
        end
        2: begin
          word.p1 = 10'sd0;
          word.p2 = 10'sd0;
          word.bias = 10'sd0;
          word.variance = 16'd1;
        end
        3: begin
          word.variance = 16'd65535;
        end
        default: begin
        end
      endcase
      host_write(a, word, {46{1'b1}});
      image[a] = word;
    end
  endtask

  // Samples and decisions of one sector
  task automatic make_sector(int count, int sample_mode, int decision_mode);
    y = new[count];
    b = new[count];
    for (int k = 0; k < count; k++) begin
      case (decision_mode)
        1: b[k] = 1'b0;
        2: b[k] = 1'b1;
        3: b[k] = (($urandom_range(7)) == 0);
        default: b[k] = 1'($urandom_range(1));
      endcase
    end
    for (int k = 0; k < count; k++) begin
      int ideal;
      int value;
      ideal = cfg.g0 * (b[k] ? 1 : -1) + cfg.g1 * ((k > 0 && b[k - 1]) ? 1 : -1);
      case (sample_mode)
        1: value = ideal + int'($urandom_range(6)) - 3;
        2: value = ($urandom_range(1)) ? 127 : -128;
        3: value = ideal;
        default: value = int'($urandom_range(255)) - 128;
      endcase
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      y[k] = value;
    end
    for (int w = 0; w < 10240; w++) begin
      sample_words[w] = $urandom();
      sample_single[w] = ($urandom_range(49) == 0);
      sample_double[w] = ($urandom_range(999) == 0);
      smp_reads[w] = 0;
    end
    for (int w = 0; w < 2048; w++) begin
      decision_words[w] = $urandom();
      decision_single[w] = ($urandom_range(49) == 0);
      decision_double[w] = ($urandom_range(999) == 0);
      dec_reads[w] = 0;
    end
    for (int k = 0; k < count; k++) begin
      sample_words[k / 4][8 * (k % 4) +: 8] = 8'(y[k]);
      decision_words[k / 32][k % 32] = b[k];
    end
  endtask

  // Run one retrain and check it against the model
  task automatic run_case(string name, int count, int from_set, int to_set);
    ctx_t set [8];
    logic [45:0] data;
    int expected_singles;
    bit expected_double;
    int cycles;
    int sample_words_used;
    int decision_words_used;

    $display("case %s: N=%0d sets %0d->%0d g0=%0d g1=%0d k_p=%0d k_b=%0d k_v=%0d latency %0d/%0d deny %0d%%",
             name, count, from_set, to_set, cfg.g0, cfg.g1, cfg.k_p, cfg.k_b, cfg.k_v,
             smp_latency, dec_latency, deny_percent);

    for (int c = 0; c < 8; c++) begin
      set[c] = image[8 * from_set + c];
    end
    retrain(y, b, count, cfg, set);

    @(negedge clk);
    g0 = 8'(cfg.g0);
    g1 = 8'(cfg.g1);
    k_p = 5'(cfg.k_p);
    k_b = 5'(cfg.k_b);
    k_v = 5'(cfg.k_v);
    n = 16'(count);
    start_set = 2'(from_set);
    result_set = 2'(to_set);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;

    // Try a host write while busy; it must be ignored
    host_wr_en = 1'b1;
    host_wr_addr = 5'(8 * to_set);
    host_wr_data = '0;
    host_wr_mask = {46{1'b1}};
    @(negedge clk);
    host_wr_en = 1'b0;
    cycles++;

    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > count + 2000) begin
        fail($sformatf("%s: no done after %0d cycles", name, cycles));
        return;
      end
    end
    last_cycles = cycles;
    @(negedge clk);
    if (busy) begin
      fail($sformatf("%s: busy after done", name));
    end

    for (int c = 0; c < 8; c++) begin
      image[8 * to_set + c] = set[c];
    end
    for (int a = 0; a < 32; a++) begin
      host_read(a, data);
      checks++;
      if (data !== image[a]) begin
        fail($sformatf("%s: word %0d is %012h, model %012h", name, a, data, image[a]));
        image[a] = data;
      end
    end

    sample_words_used = (count + 3) / 4;
    decision_words_used = (count + 31) / 32;
    expected_singles = 0;
    expected_double = 1'b0;
    for (int w = 0; w < 10240; w++) begin
      if (smp_reads[w] != ((w < sample_words_used) ? 1 : 0)) begin
        fail($sformatf("%s: sample word %0d read %0d times", name, w, smp_reads[w]));
        break;
      end
      if (w < sample_words_used) begin
        expected_singles += sample_single[w];
        expected_double |= sample_double[w];
      end
    end
    for (int w = 0; w < 2048; w++) begin
      if (dec_reads[w] != ((w < decision_words_used) ? 1 : 0)) begin
        fail($sformatf("%s: decision word %0d read %0d times", name, w, dec_reads[w]));
        break;
      end
      if (w < decision_words_used) begin
        expected_singles += decision_single[w];
        expected_double |= decision_double[w];
      end
    end
    checks++;
    if (corrections != 16'(expected_singles) || double_error != expected_double) begin
      fail($sformatf("%s: corrections %0d double %0d, expected %0d %0d", name, corrections,
                     double_error, expected_singles, expected_double));
    end
    $display("case %s: %0d cycles from start to done, %0d corrections, double %0d",
             name, cycles, corrections, double_error);
  endtask

  task automatic random_config();
    cfg.g0 = int'($urandom_range(255)) - 128;
    cfg.g1 = int'($urandom_range(255)) - 128;
    cfg.metric_shift = 6;
    cfg.rel_shift = 2;
    cfg.k_p = int'($urandom_range(20, 14));
    cfg.k_b = int'($urandom_range(12, 3));
    cfg.k_v = int'($urandom_range(12, 3));
  endtask

  initial begin
    int seed;
    logic [45:0] data;
    ctx_t word;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("retrainer testbench, seed %0d", seed);

    start = 1'b0;
    n = '0;
    start_set = '0;
    result_set = '0;
    g0 = '0;
    g1 = '0;
    k_p = 5'd16;
    k_b = 5'd6;
    k_v = 5'd6;
    host_rd_en = 1'b0;
    host_rd_addr = '0;
    host_wr_en = 1'b0;
    host_wr_addr = '0;
    host_wr_data = '0;
    host_wr_mask = '0;
    for (int i = 1; i <= 4; i++) begin
      smp_pipe_valid[i] = 1'b0;
      dec_pipe_valid[i] = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || smp_req !== 1'b0 || dec_req !== 1'b0) begin
      fail("control outputs after reset");
    end

    // Host port with masks
    $display("host port: masked writes");
    fill_memory(0);
    word = image[5];
    host_write(5, 46'h3FFF_FFFF_FFFF, 46'h0000_3FF0_03FF);
    word = (word & ~46'h0000_3FF0_03FF) | 46'h0000_3FF0_03FF;
    image[5] = word;
    host_read(5, data);
    checks++;
    if (data !== word) begin
      fail($sformatf("masked write gives %012h, expected %012h", data, word));
    end

    // Random sectors
    random_config();
    make_sector(256, 0, 0);
    run_case("short random", 256, 0, 1);

    random_config();
    smp_latency = 1;
    dec_latency = 3;
    deny_percent = 30;
    make_sector(3001, 1, 0);
    run_case("denied grants", 3001, 1, 1);

    random_config();
    smp_latency = 2;
    dec_latency = 1;
    deny_percent = 10;
    make_sector(2050, 0, 3);
    run_case("sparse ones", 2050, 2, 3);

    // Stall the walk with mostly denied grants
    random_config();
    smp_latency = 3;
    dec_latency = 2;
    deny_percent = 85;
    make_sector(2000, 0, 0);
    run_case("stalled walk", 2000, 1, 0);
    if (last_cycles <= 2019) begin
      fail("stalled walk did not stall");
    end

    // Repeating contexts
    smp_latency = 4;
    dec_latency = 4;
    deny_percent = 0;
    random_config();
    make_sector(1024, 1, 1);
    run_case("all zero decisions", 1024, 3, 0);

    random_config();
    make_sector(1027, 0, 2);
    run_case("all one decisions", 1027, 0, 0);

    // Variance at its floor and ceiling
    fill_memory(2);
    random_config();
    cfg.k_v = 3;
    make_sector(800, 3, 0);
    run_case("variance floor", 800, 1, 2);

    fill_memory(3);
    random_config();
    cfg.k_v = 3;
    make_sector(800, 2, 0);
    run_case("variance ceiling", 800, 2, 3);

    // Saturation of every field, steps at both ends
    fill_memory(1);
    cfg.g0 = -128;
    cfg.g1 = 127;
    cfg.k_p = 14;
    cfg.k_b = 3;
    cfg.k_v = 3;
    make_sector(1500, 2, 0);
    run_case("saturation, short steps", 1500, 0, 1);

    cfg.g0 = 127;
    cfg.g1 = -128;
    cfg.k_p = 20;
    cfg.k_b = 12;
    cfg.k_v = 12;
    make_sector(1500, 2, 3);
    run_case("saturation, long steps", 1500, 1, 1);

    fill_memory(1);
    cfg.g0 = 0;
    cfg.g1 = 0;
    cfg.k_p = 14;
    cfg.k_b = 3;
    cfg.k_v = 12;
    make_sector(600, 2, 1);
    run_case("saturation, one context", 600, 3, 2);

    // Longest sector
    fill_memory(0);
    random_config();
    deny_percent = 5;
    make_sector(MAX_SAMPLES, 0, 0);
    run_case("longest sector", MAX_SAMPLES, 2, 0);
    $display("FIGURE retrain_cycles_40960 %0d", last_cycles);

    random_config();
    deny_percent = 0;
    make_sector(256, 0, 0);
    run_case("back to back", 256, 0, 0);
    $display("FIGURE retrain_cycles_256 %0d", last_cycles);

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
