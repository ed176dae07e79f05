// Packet decoder testbench

`timescale 1ns/1ps

module ddnp_packet_decoder_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] seq_cmd_data = '0;
  logic        seq_cmd_valid = 1'b0;
  logic        seq_cmd_ready;
  logic [31:0] seq_rsp_data;
  logic        seq_rsp_valid;
  logic        seq_rsp_ready = 1'b1;
  logic [7:0]  cfg_g0;
  logic [7:0]  cfg_g1;
  logic [2:0]  cfg_metric_shift;
  logic [2:0]  cfg_rel_shift;
  logic [4:0]  cfg_k_p;
  logic [4:0]  cfg_k_b;
  logic [4:0]  cfg_k_v;
  logic [6:0]  sample_ecc_mask;
  logic [6:0]  decision_ecc_mask;
  logic        arm;
  logic        disarm;
  logic        capture_armed = 1'b0;
  logic        capture_running = 1'b0;
  logic        capture_start_pending = 1'b0;
  logic        sector_valid = 1'b0;
  logic [13:0] word_count = '0;
  logic        capture_overflow = 1'b0;
  logic        wb_open_start;
  logic [10:0] wb_count;
  logic        wb_open = 1'b0;
  logic [10:0] wb_words = '0;
  logic        decisions_valid = 1'b0;
  logic        retry_start;
  logic [15:0] retry_n;
  logic [1:0]  retry_start_set;
  logic [1:0]  retry_result_set;
  logic        retry_busy = 1'b0;
  logic        retry_rsp_valid = 1'b0;
  logic [31:0] retry_rsp_data = '0;
  logic        retry_rsp_ack;
  logic [15:0] status_corrections = 16'h1234;
  logic        status_double_error = 1'b1;
  logic [16:0] status_cycles = 17'h1ABCD;
  logic        host_rd_en;
  logic [4:0]  host_rd_addr;
  logic [45:0] host_rd_data;
  logic        host_wr_en;
  logic [4:0]  host_wr_addr;
  logic [45:0] host_wr_data;
  logic [45:0] host_wr_mask;

  ddnp_packet_decoder dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .seq_cmd_data        (seq_cmd_data),
    .seq_cmd_valid       (seq_cmd_valid),
    .seq_cmd_ready       (seq_cmd_ready),
    .seq_rsp_data        (seq_rsp_data),
    .seq_rsp_valid       (seq_rsp_valid),
    .seq_rsp_ready       (seq_rsp_ready),
    .cfg_g0              (cfg_g0),
    .cfg_g1              (cfg_g1),
    .cfg_metric_shift    (cfg_metric_shift),
    .cfg_rel_shift       (cfg_rel_shift),
    .cfg_k_p             (cfg_k_p),
    .cfg_k_b             (cfg_k_b),
    .cfg_k_v             (cfg_k_v),
    .sample_ecc_mask     (sample_ecc_mask),
    .decision_ecc_mask   (decision_ecc_mask),
    .arm                 (arm),
    .disarm              (disarm),
    .capture_armed       (capture_armed),
    .capture_running     (capture_running),
    .capture_start_pending (capture_start_pending),
    .sector_valid        (sector_valid),
    .word_count          (word_count),
    .capture_overflow    (capture_overflow),
    .wb_open_start       (wb_open_start),
    .wb_count            (wb_count),
    .wb_open             (wb_open),
    .wb_words            (wb_words),
    .decisions_valid     (decisions_valid),
    .retry_start         (retry_start),
    .retry_n             (retry_n),
    .retry_start_set     (retry_start_set),
    .retry_result_set    (retry_result_set),
    .retry_busy          (retry_busy),
    .retry_rsp_valid     (retry_rsp_valid),
    .retry_rsp_data      (retry_rsp_data),
    .retry_rsp_ack       (retry_rsp_ack),
    .status_corrections  (status_corrections),
    .status_double_error (status_double_error),
    .status_cycles       (status_cycles),
    .host_rd_en          (host_rd_en),
    .host_rd_addr        (host_rd_addr),
    .host_rd_data        (host_rd_data),
    .host_wr_en          (host_wr_en),
    .host_wr_addr        (host_wr_addr),
    .host_wr_data        (host_wr_data),
    .host_wr_mask        (host_wr_mask)
  );

  always #0.5555 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // Working-memory stand-in, one cycle of read latency
  logic [45:0] work_memory [32];

  always_ff @(posedge clk) begin
    if (host_rd_en) host_rd_data <= work_memory[host_rd_addr];
    if (host_wr_en) work_memory[host_wr_addr] <= (work_memory[host_wr_addr] & ~host_wr_mask) | (host_wr_data & host_wr_mask);
  end

  // Dispatch pulse counters, sampled at the falling edge to stay clear of the flops
  int arm_pulses = 0;
  int disarm_pulses = 0;
  int wb_pulses = 0;
  int retry_pulses = 0;
  logic [10:0] last_wb_count;
  logic [15:0] last_n;
  logic [1:0]  last_start_set;
  logic [1:0]  last_result_set;

  always @(negedge clk) begin
    if (!rst) begin
      if (arm) arm_pulses++;
      if (disarm) disarm_pulses++;
      if (wb_open_start) begin
        wb_pulses++;
        last_wb_count = wb_count;
      end
      if (retry_start) begin
        retry_pulses++;
        last_n = retry_n;
        last_start_set = retry_start_set;
        last_result_set = retry_result_set;
        retry_busy = 1'b1;
      end
    end
  end

  // Response collector
  logic [31:0] responses [$];
  bit          random_ready = 0;

  always @(negedge clk) begin
    if (seq_rsp_valid && seq_rsp_ready) responses.push_back(seq_rsp_data);
    if (seq_rsp_valid && seq_cmd_ready) begin
      $display("ERROR: seq_cmd_ready high while the response register is full");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (random_ready) seq_rsp_ready <= ($urandom_range(0, 2) != 0);
  end

  function automatic void check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endfunction

  task automatic send(logic [31:0] word);
    bit taken;
    @(negedge clk);
    seq_cmd_data = word;
    seq_cmd_valid = 1'b1;
    do begin
      taken = seq_cmd_ready;
      @(negedge clk);
    end while (!taken);
    seq_cmd_valid = 1'b0;
    seq_cmd_data = 32'hDEAD_BEEF;
  endtask

  task automatic expect_response(string what, logic [31:0] want);
    int waited = 0;
    while (responses.size() == 0 && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $display("ERROR: %s: no response", what);
      errors++;
    end else begin
      check(what, responses.pop_front(), want);
    end
  endtask

  task automatic command(string what, logic [31:0] word, logic [31:0] want);
    send(word);
    expect_response(what, want);
  endtask

  task automatic expect_silence(string what);
    repeat (10) @(posedge clk);
    checks++;
    if (responses.size() != 0) begin
      $display("ERROR: %s: unexpected response %h", what, responses[0]);
      errors++;
      responses.delete();
    end
  endtask

  function automatic logic [31:0] rsp(logic [3:0] opcode, logic [3:0] status, logic [23:0] data);
    return {opcode, status, data};
  endfunction

  function automatic logic [31:0] status0();
    return {12'd0, retry_busy, wb_open, capture_overflow, sector_valid, capture_running, capture_armed, word_count};
  endfunction

  task automatic finish_retry(logic [31:0] word);
    bit taken;
    @(negedge clk);
    retry_rsp_data = word;
    retry_rsp_valid = 1'b1;
    do begin
      #0.1;
      taken = retry_rsp_ack;
      @(negedge clk);
    end while (!taken);
    retry_rsp_valid = 1'b0;
    retry_busy = 1'b0;
  endtask

  task automatic clear_state();
    capture_armed = 0;
    capture_running = 0;
    capture_start_pending = 0;
    wb_open = 0;
    sector_valid = 0;
    decisions_valid = 0;
    word_count = 0;
    wb_words = 0;
  endtask

  localparam logic [3:0] OK = 0;
  localparam logic [3:0] UNKNOWN = 1;
  localparam logic [3:0] RANGE = 3;
  localparam logic [3:0] BUSY = 4;
  localparam logic [3:0] LENGTH = 5;
  localparam logic [3:0] DECISIONS = 6;

  initial begin
    int pulses_before;
    logic [31:0] word;

    for (int i = 0; i < 32; i++) work_memory[i] = {$urandom(), $urandom()};

    // Reset
    $display("reset");
    repeat (4) @(posedge clk);
    check("ready in reset", {31'd0, seq_cmd_ready}, 0);
    check("rsp valid in reset", {31'd0, seq_rsp_valid}, 0);
    @(negedge clk);
    rst = 1'b0;
    #0.1;
    check("ready before the first edge after reset", {31'd0, seq_cmd_ready}, 0);
    @(negedge clk);
    check("ready after reset", {31'd0, seq_cmd_ready}, 1);

    // Reset values
    $display("status registers and reset values");
    check("reset g0", {24'd0, cfg_g0}, 32);
    check("reset g1", {24'd0, cfg_g1}, 16);
    check("reset shifts", {26'd0, cfg_metric_shift, cfg_rel_shift}, {26'd0, 3'd6, 3'd2});
    check("reset steps", {17'd0, cfg_k_p, cfg_k_b, cfg_k_v}, {17'd0, 5'd16, 5'd6, 5'd6});
    command("status 0 idle", {4'd11, 28'd0}, rsp(11, OK, 24'd0));
    word_count = 14'd1234;
    sector_valid = 1;
    capture_overflow = 1;
    command("status 0", {4'd11, 28'd0}, rsp(11, OK, status0()));
    capture_overflow = 0;
    capture_armed = 1;
    command("status 0 armed", {4'd11, 28'd0}, rsp(11, OK, status0()));
    capture_armed = 0;
    capture_running = 1;
    command("status 0 running", {4'd11, 28'd0}, rsp(11, OK, status0()));
    capture_running = 0;
    wb_open = 1;
    command("status 0 write-back", {4'd11, 28'd0}, rsp(11, OK, status0()));
    wb_open = 0;
    wb_words = 11'd777;
    decisions_valid = 1;
    command("status 1", {4'd11, 25'd0, 3'd1}, rsp(11, OK, {12'd0, 1'b1, 11'd777}));
    command("status 2", {4'd11, 25'd0, 3'd2}, rsp(11, OK, {7'd0, 1'b1, 16'h1234}));
    command("status 3", {4'd11, 25'd0, 3'd3}, rsp(11, OK, {7'd0, 17'h1ABCD}));
    command("status 4 reset", {4'd11, 25'd0, 3'd4}, rsp(11, OK, 24'd0));
    for (int r = 6; r < 8; r++) command("status out of range", {4'd11, 25'h1FFFFF8, 3'(r)}, rsp(11, RANGE, 24'd0));
    clear_state();

    // Unknown opcodes
    $display("unknown opcodes");
    for (int op = 0; op < 16; op++) begin
      if (op == 0 || op > 13) command("unknown opcode", {4'(op), 28'h5A5A5A5}, rsp(4'(op), UNKNOWN, 24'd0));
    end

    // Configuration
    $display("TARGET, STEPS, ECC_DIAG");
    command("target", {4'd1, 6'd0, 3'd5, 3'd3, 8'hF0, 8'h7F}, rsp(1, OK, 24'd0));
    check("g0", {24'd0, cfg_g0}, 32'h7F);
    check("g1", {24'd0, cfg_g1}, 32'hF0);
    check("target shifts", {26'd0, cfg_metric_shift, cfg_rel_shift}, {26'd0, 3'd3, 3'd5});
    command("steps low bounds", {4'd2, 13'd0, 5'd3, 5'd3, 5'd14}, rsp(2, OK, 24'd0));
    check("steps low", {17'd0, cfg_k_p, cfg_k_b, cfg_k_v}, {17'd0, 5'd14, 5'd3, 5'd3});
    command("steps high bounds", {4'd2, 13'd0, 5'd12, 5'd12, 5'd20}, rsp(2, OK, 24'd0));
    check("steps high", {17'd0, cfg_k_p, cfg_k_b, cfg_k_v}, {17'd0, 5'd20, 5'd12, 5'd12});
    command("k_p 13", {4'd2, 13'd0, 5'd6, 5'd6, 5'd13}, rsp(2, RANGE, 24'd0));
    command("k_p 21", {4'd2, 13'd0, 5'd6, 5'd6, 5'd21}, rsp(2, RANGE, 24'd0));
    command("k_b 2", {4'd2, 13'd0, 5'd6, 5'd2, 5'd16}, rsp(2, RANGE, 24'd0));
    command("k_b 13", {4'd2, 13'd0, 5'd6, 5'd13, 5'd16}, rsp(2, RANGE, 24'd0));
    command("k_v 2", {4'd2, 13'd0, 5'd2, 5'd6, 5'd16}, rsp(2, RANGE, 24'd0));
    command("k_v 13", {4'd2, 13'd0, 5'd13, 5'd6, 5'd16}, rsp(2, RANGE, 24'd0));
    check("steps unchanged", {17'd0, cfg_k_p, cfg_k_b, cfg_k_v}, {17'd0, 5'd20, 5'd12, 5'd12});
    command("ecc diag", {4'd12, 14'd0, 7'h55, 7'h2A}, rsp(12, OK, 24'd0));
    check("masks", {18'd0, decision_ecc_mask, sample_ecc_mask}, {18'd0, 7'h55, 7'h2A});
    command("status 4", {4'd11, 25'd0, 3'd4}, rsp(11, OK, {10'd0, 7'h55, 7'h2A}));

    // Working memory
    $display("PARAM writes and PARAM_READ");
    work_memory[9] = 46'h0;
    command("param taps", {4'd3, 3'd0, 10'h2AB, 10'h155, 5'd9}, rsp(3, OK, 24'd0));
    command("param bias", {4'd4, 13'd0, 10'h3C3, 5'd9}, rsp(4, OK, 24'd0));
    command("param var", {4'd5, 7'd0, 16'hBEEF, 5'd9}, rsp(5, OK, 24'd0));
    command("param var 0", {4'd5, 7'd0, 16'h0, 5'd9}, rsp(5, RANGE, 24'd0));
    check("memory word", work_memory[9][31:0], {2'b11, 10'h3C3, 10'h2AB, 10'h155});
    check("memory word variance", {16'd0, work_memory[9][45:30]}, 32'hBEEF);
    command("read taps", {4'd6, 21'd0, 2'd0, 5'd9}, rsp(6, OK, {4'd0, 10'h2AB, 10'h155}));
    command("read bias", {4'd6, 21'd0, 2'd1, 5'd9}, rsp(6, OK, {14'd0, 10'h3C3}));
    command("read variance", {4'd6, 21'd0, 2'd2, 5'd9}, rsp(6, OK, {8'd0, 16'hBEEF}));
    command("read part 3", {4'd6, 21'd0, 2'd3, 5'd9}, rsp(6, RANGE, 24'd0));
    word = {4'd3, 3'd0, 10'h001, 10'h3FF, 5'd31};
    command("param taps 31", word, rsp(3, OK, 24'd0));
    command("read taps 31", {4'd6, 21'd0, 2'd0, 5'd31}, rsp(6, OK, {4'd0, 10'h001, 10'h3FF}));

    // ARM and DISARM
    $display("ARM and DISARM in every state");
    pulses_before = arm_pulses;
    command("arm idle", {4'd7, 28'd0}, rsp(7, OK, 24'd0));
    check("arm pulse", arm_pulses - pulses_before, 1);
    capture_armed = 1;
    command("arm armed", {4'd7, 28'd0}, rsp(7, OK, 24'd0));
    capture_armed = 0;
    capture_running = 1;
    command("arm running", {4'd7, 28'd0}, rsp(7, OK, 24'd0));
    capture_running = 0;
    wb_open = 1;
    command("arm write-back", {4'd7, 28'd0}, rsp(7, BUSY, 24'd0));
    wb_open = 0;
    check("arm pulses", arm_pulses - pulses_before, 1);
    pulses_before = disarm_pulses;
    command("disarm idle", {4'd8, 28'd0}, rsp(8, OK, 24'd0));
    check("no disarm pulse idle", disarm_pulses - pulses_before, 0);
    capture_armed = 1;
    command("disarm armed", {4'd8, 28'd0}, rsp(8, OK, 24'd0));
    check("disarm pulse", disarm_pulses - pulses_before, 1);
    capture_running = 1;
    command("disarm running", {4'd8, 28'd0}, rsp(8, BUSY, 24'd0));
    check("no disarm pulse running", disarm_pulses - pulses_before, 1);
    capture_running = 0;
    capture_start_pending = 1;
    command("disarm with a start mark pending", {4'd8, 28'd0}, rsp(8, BUSY, 24'd0));
    check("no disarm pulse with a start mark pending", disarm_pulses - pulses_before, 1);
    clear_state();
    wb_open = 1;
    command("disarm write-back", {4'd8, 28'd0}, rsp(8, OK, 24'd0));
    clear_state();

    // WRITEBACK
    $display("WRITEBACK");
    pulses_before = wb_pulses;
    command("writeback 0", {4'd9, 28'd0}, rsp(9, RANGE, 24'd0));
    command("writeback 1281", {4'd9, 17'd0, 11'd1281}, rsp(9, RANGE, 24'd0));
    check("no writeback pulse", wb_pulses - pulses_before, 0);
    command("writeback 1", {4'd9, 17'h1FFFF, 11'd1}, rsp(9, OK, 24'd0));
    check("writeback count 1", {21'd0, last_wb_count}, 1);
    command("writeback 1280", {4'd9, 17'd0, 11'd1280}, rsp(9, OK, 24'd0));
    check("writeback count 1280", {21'd0, last_wb_count}, 1280);
    wb_open = 1;
    command("writeback restart", {4'd9, 17'd0, 11'd99}, rsp(9, OK, 24'd0));
    check("writeback restart count", {21'd0, last_wb_count}, 99);
    wb_open = 0;
    capture_armed = 1;
    command("writeback armed", {4'd9, 17'd0, 11'd5}, rsp(9, BUSY, 24'd0));
    capture_armed = 0;
    capture_running = 1;
    command("writeback running", {4'd9, 17'd0, 11'd0}, rsp(9, BUSY, 24'd0));
    capture_running = 0;
    check("writeback pulses", wb_pulses - pulses_before, 3);

    // RETRY refusals in check order
    $display("RETRY refusals");
    pulses_before = retry_pulses;
    capture_armed = 1;
    command("retry armed", {4'd10, 28'd1000}, rsp(10, BUSY, 24'd0));
    clear_state();
    capture_running = 1;
    command("retry running", {4'd10, 28'd1000}, rsp(10, BUSY, 24'd0));
    clear_state();
    wb_open = 1;
    command("retry write-back", {4'd10, 28'd1000}, rsp(10, BUSY, 24'd0));
    clear_state();
    command("retry no sector", {4'd10, 28'd1000}, rsp(10, LENGTH, 24'd0));
    sector_valid = 1;
    word_count = 14'd250;
    command("retry N = 4 x words + 1", {4'd10, 12'd0, 16'd1001}, rsp(10, LENGTH, 24'd0));
    word_count = 14'd10240;
    command("retry N = 255", {4'd10, 12'd0, 16'd255}, rsp(10, LENGTH, 24'd0));
    command("retry N = 40961", {4'd10, 12'd0, 16'd40961}, rsp(10, LENGTH, 24'd0));
    word_count = 14'd16383;
    command("retry N = 65535", {4'd10, 12'd0, 16'd65535}, rsp(10, LENGTH, 24'd0));
    word_count = 14'd250;
    command("retry no decisions", {4'd10, 12'd0, 16'd1000}, rsp(10, DECISIONS, 24'd0));
    decisions_valid = 1;
    wb_words = 11'd31;
    command("retry 31 words for N = 1000", {4'd10, 12'd0, 16'd1000}, rsp(10, DECISIONS, 24'd0));
    wb_words = 11'd7;
    command("retry 7 words for N = 256", {4'd10, 12'd0, 16'd256}, rsp(10, DECISIONS, 24'd0));
    decisions_valid = 0;
    wb_open = 1;
    sector_valid = 0;
    command("retry busy pulses_before length", {4'd10, 12'd0, 16'd1000}, rsp(10, BUSY, 24'd0));
    wb_open = 0;
    command("retry length pulses_before decisions", {4'd10, 12'd0, 16'd1000}, rsp(10, LENGTH, 24'd0));
    check("no retry pulse", retry_pulses - pulses_before, 0);

    // RETRY accepted
    $display("RETRY accepted and commands during a retry");
    sector_valid = 1;
    word_count = 14'd250;
    decisions_valid = 1;
    wb_words = 11'd32;
    send({4'd10, 8'd0, 2'd3, 2'd1, 16'd1000});
    expect_silence("accepted retry");
    check("retry pulse", retry_pulses - pulses_before, 1);
    check("retry n", {16'd0, last_n}, 1000);
    check("retry sets", {28'd0, last_start_set, last_result_set}, {28'd0, 2'd1, 2'd3});
    command("status during retry", {4'd11, 28'd0}, rsp(11, OK, {4'd0, 1'b1, 5'b00100, 14'd250}));
    command("target during retry", {4'd1, 28'd0}, rsp(1, BUSY, 24'd0));
    command("steps during retry", {4'd2, 13'd0, 5'd6, 5'd6, 5'd16}, rsp(2, BUSY, 24'd0));
    command("steps bad during retry", {4'd2, 28'd0}, rsp(2, BUSY, 24'd0));
    command("taps during retry", {4'd3, 28'd0}, rsp(3, BUSY, 24'd0));
    command("bias during retry", {4'd4, 28'd0}, rsp(4, BUSY, 24'd0));
    command("var during retry", {4'd5, 28'd0}, rsp(5, BUSY, 24'd0));
    command("read during retry", {4'd6, 28'd0}, rsp(6, BUSY, 24'd0));
    command("arm during retry", {4'd7, 28'd0}, rsp(7, BUSY, 24'd0));
    command("disarm during retry", {4'd8, 28'd0}, rsp(8, OK, 24'd0));
    command("writeback during retry", {4'd9, 28'd5}, rsp(9, BUSY, 24'd0));
    command("retry during retry", {4'd10, 28'd1000}, rsp(10, BUSY, 24'd0));
    command("ecc diag during retry", {4'd12, 14'd0, 7'h55, 7'h2A}, rsp(12, OK, 24'd0));
    command("unknown during retry", {4'd14, 28'd0}, rsp(14, UNKNOWN, 24'd0));
    check("g0 kept", {24'd0, cfg_g0}, 32'h7F);

    // Retry response alone
    finish_retry(32'hA0FE_DCBA);
    expect_response("retry response", 32'hA0FE_DCBA);
    command("target after retry", {4'd1, 6'd0, 3'd2, 3'd6, 8'd16, 8'd32}, rsp(1, OK, 24'd0));

    // Priority: a command taken before the retry response waits behind it
    $display("response priority");
    send({4'd10, 8'd0, 2'd0, 2'd0, 16'd1000});
    expect_silence("second retry");
    @(negedge clk);
    seq_rsp_ready = 1'b0;
    fork
      send({4'd1, 28'd0});
      finish_retry(32'hA012_3456);
    join
    repeat (5) @(negedge clk);
    check("no response while ready low", responses.size(), 0);
    seq_rsp_ready = 1'b1;
    expect_response("retry response first", 32'hA012_3456);
    expect_response("command that waited sees the retry", rsp(1, BUSY, 24'd0));

    // Retry response ready in the cycle that a command would respond
    send({4'd10, 8'd0, 2'd0, 2'd0, 16'd1000});
    expect_silence("third retry");
    @(negedge clk);
    seq_rsp_ready = 1'b0;
    fork
      send({4'd11, 25'd0, 3'd4});
      begin
        @(negedge clk);
        finish_retry(32'hA0AB_CDEF);
      end
    join
    repeat (3) @(negedge clk);
    seq_rsp_ready = 1'b1;
    expect_response("retry response ahead of a status", 32'hA0AB_CDEF);
    expect_response("status after the retry response", rsp(11, OK, {10'd0, 7'h55, 7'h2A}));

    // Stalled responses and random ready
    $display("stalled responses");
    random_ready = 1;
    for (int k = 0; k < 40; k++) command("status under random ready", {4'd11, 25'd0, 3'd4}, rsp(11, OK, {10'd0, 7'h55, 7'h2A}));
    random_ready = 0;
    @(negedge clk);
    seq_rsp_ready = 1'b1;

    // Reset in mid-command
    $display("reset in mid-traffic");
    seq_rsp_ready = 1'b0;
    send({4'd12, 14'd0, 7'h11, 7'h22});
    repeat (3) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    check("rsp valid in reset", {31'd0, seq_rsp_valid}, 0);
    rst = 1'b0;
    seq_rsp_ready = 1'b1;
    repeat (2) @(negedge clk);
    responses.delete();
    check("g0 after reset", {24'd0, cfg_g0}, 32);
    command("status 4 after reset", {4'd11, 25'd0, 3'd4}, rsp(11, OK, 24'd0));

    $display("packet decoder: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
