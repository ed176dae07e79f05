// Parameter store unit testbench

`timescale 1ns/1ps

module ddnp_parameter_store_tb;

  import ddnp_model_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  logic        load;
  logic [1:0]  load_set;
  logic [7:0]  cfg_g0;
  logic [7:0]  cfg_g1;
  logic [2:0]  cfg_metric_shift;
  logic [2:0]  cfg_rel_shift;
  logic        busy;
  logic        loaded;
  logic        host_rd_en;
  logic [4:0]  host_rd_addr;
  logic [45:0] host_rd_data;
  logic [7:0]  par_g0;
  logic [7:0]  par_g1;
  logic [2:0]  par_metric_shift;
  logic [2:0]  par_rel_shift;
  logic [79:0] par_p1;
  logic [79:0] par_p2;
  logic [79:0] par_bias;
  logic [79:0] par_weight;
  logic [79:0] par_logvar;

  ddnp_parameter_store dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .load             (load),
    .load_set         (load_set),
    .cfg_g0           (cfg_g0),
    .cfg_g1           (cfg_g1),
    .cfg_metric_shift (cfg_metric_shift),
    .cfg_rel_shift    (cfg_rel_shift),
    .busy             (busy),
    .loaded           (loaded),
    .host_rd_en       (host_rd_en),
    .host_rd_addr     (host_rd_addr),
    .host_rd_data     (host_rd_data),
    .par_g0           (par_g0),
    .par_g1           (par_g1),
    .par_metric_shift (par_metric_shift),
    .par_rel_shift    (par_rel_shift),
    .par_p1           (par_p1),
    .par_p2           (par_p2),
    .par_bias         (par_bias),
    .par_weight       (par_weight),
    .par_logvar       (par_logvar)
  );

  // Working memory stand-in with one cycle of read latency
  ctx_t memory [32];

  always @(posedge clk) begin
    if (host_rd_en) begin
      host_rd_data <= memory[host_rd_addr];
    end
  end

  int failures = 0;
  int checks = 0;

  task automatic fail(string what);
    failures++;
    $display("BENCH FAIL %s", what);
  endtask

  function automatic int signed_field(logic [79:0] bus, int c);
    logic signed [9:0] value;
    value = bus[10 * c +: 10];
    return int'(value);
  endfunction

  // Load one set and compare every output with the model
  task automatic load_and_check(string name, int set_index);
    ctx_t set [8];
    cfg_t cfg;
    store_t expected;
    int cycles;

    for (int c = 0; c < 8; c++) begin
      set[c] = memory[8 * set_index + c];
    end
    cfg.g0 = int'($signed(cfg_g0));
    cfg.g1 = int'($signed(cfg_g1));
    cfg.metric_shift = int'(cfg_metric_shift);
    cfg.rel_shift = int'(cfg_rel_shift);
    cfg.k_p = 16;
    cfg.k_b = 6;
    cfg.k_v = 6;
    expected = load_store(set, cfg);

    @(negedge clk);
    load = 1'b1;
    load_set = 2'(set_index);
    @(negedge clk);
    load = 1'b0;
    cycles = 1;
    if (loaded) begin
      fail($sformatf("%s: loaded stays high during a load", name));
    end
    // Change the configuration; the store must keep the values of the load
    cfg_g0 = ~cfg_g0;
    cfg_metric_shift = ~cfg_metric_shift;
    while (busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("%s: store still busy", name));
        return;
      end
    end

    checks++;
    if (!loaded) begin
      fail($sformatf("%s: loaded is low", name));
    end
    if (par_g0 != ~cfg_g0 || par_g1 != cfg_g1 || par_metric_shift != ~cfg_metric_shift
        || par_rel_shift != cfg_rel_shift) begin
      fail($sformatf("%s: configuration copies wrong", name));
    end
    cfg_g0 = ~cfg_g0;
    cfg_metric_shift = ~cfg_metric_shift;
    for (int c = 0; c < 8; c++) begin
      checks++;
      if (signed_field(par_p1, c) != expected.p1[c] || signed_field(par_p2, c) != expected.p2[c]
          || signed_field(par_bias, c) != expected.bias[c]
          || int'(par_weight[10 * c +: 10]) != expected.weight[c]
          || int'(par_logvar[10 * c +: 10]) != expected.logvar[c]) begin
        fail($sformatf("%s: context %0d variance %0d gives w %0d l %0d, model w %0d l %0d (p1 %0d/%0d)",
                       name, c, set[c].variance, par_weight[10 * c +: 10], par_logvar[10 * c +: 10],
                       expected.weight[c], expected.logvar[c], signed_field(par_p1, c), expected.p1[c]));
      end
    end
    $display("load %s: set %0d, %0d cycles from load to not busy", name, set_index, cycles);
    $display("FIGURE store_load_cycles %0d", cycles);
  endtask

  initial begin
    int seed;
    int corner_variances [] = '{0, 1, 2, 3, 15, 16, 17, 18, 31, 32, 255, 256, 1000, 16383,
                                16384, 32767, 32768, 65534, 65535};
    int corner_index;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("parameter store testbench, seed %0d", seed);

    load = 1'b0;
    load_set = '0;
    cfg_g0 = 8'd32;
    cfg_g1 = 8'd16;
    cfg_metric_shift = 3'd6;
    cfg_rel_shift = 3'd2;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || loaded !== 1'b0 || host_rd_en !== 1'b0) begin
      fail("control outputs after reset");
    end

    corner_index = 0;
    for (int round = 0; round < 12; round++) begin
      for (int a = 0; a < 32; a++) begin
        memory[a].p1 = 10'($urandom_range(1023));
        memory[a].p2 = 10'($urandom_range(1023));
        memory[a].bias = 10'($urandom_range(1023));
        if (round < 4) begin
          memory[a].variance = 16'(corner_variances[corner_index % corner_variances.size()]);
          corner_index++;
        end else if (round < 8) begin
          memory[a].variance = 16'(1 << $urandom_range(15)) + 16'($urandom_range(3)) - 16'd1;
        end else begin
          memory[a].variance = 16'($urandom_range(65535, 1));
        end
      end
      cfg_g0 = 8'($urandom_range(255));
      cfg_g1 = 8'($urandom_range(255));
      cfg_metric_shift = 3'($urandom_range(7));
      cfg_rel_shift = 3'($urandom_range(7));
      load_and_check($sformatf("round %0d", round), round % 4);
    end

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
