// Packet decoder against release 1.3

`timescale 1ns/1ps

module packet_decoder_compare_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic [31:0] seq_cmd_data;
  logic        seq_cmd_valid;
  logic        seq_rsp_ready;
  logic        capture_armed;
  logic        capture_running;
  logic        sector_valid;
  logic [13:0] word_count;
  logic        capture_overflow;
  logic        wb_open;
  logic [10:0] wb_words;
  logic        decisions_valid;
  logic        retry_busy;
  logic        retry_rsp_valid;
  logic [31:0] retry_rsp_data;
  logic [15:0] status_corrections;
  logic        status_double_error;
  logic [16:0] status_cycles;
  logic [15:0] status_retrained;
  logic [1:0]  status_end_phase;
  logic [45:0] host_rd_data;

  // Every output of one unit
  typedef struct packed {
    logic        seq_cmd_ready;
    logic [31:0] seq_rsp_data;
    logic        seq_rsp_valid;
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
    logic        wb_open_start;
    logic [10:0] wb_count;
    logic        retry_start;
    logic [15:0] retry_n;
    logic [1:0]  retry_start_set;
    logic [1:0]  retry_result_set;
    logic        retry_rsp_ack;
    logic        abort;
    logic        host_rd_en;
    logic [4:0]  host_rd_addr;
    logic        host_wr_en;
    logic [4:0]  host_wr_addr;
    logic [45:0] host_wr_data;
    logic [45:0] host_wr_mask;
  } outputs_t;

  outputs_t released;
  outputs_t changed;

  ddnp_packet_decoder_r13 u_released (
    .clk, .rst, .scan_en, .seq_cmd_data, .seq_cmd_valid, .seq_cmd_ready(released.seq_cmd_ready),
    .seq_rsp_data(released.seq_rsp_data), .seq_rsp_valid(released.seq_rsp_valid), .seq_rsp_ready,
    .cfg_g0(released.cfg_g0), .cfg_g1(released.cfg_g1), .cfg_metric_shift(released.cfg_metric_shift),
    .cfg_rel_shift(released.cfg_rel_shift), .cfg_k_p(released.cfg_k_p), .cfg_k_b(released.cfg_k_b),
    .cfg_k_v(released.cfg_k_v), .sample_ecc_mask(released.sample_ecc_mask),
    .decision_ecc_mask(released.decision_ecc_mask), .arm(released.arm), .disarm(released.disarm),
    .capture_armed, .capture_running, .sector_valid, .word_count, .capture_overflow,
    .wb_open_start(released.wb_open_start), .wb_count(released.wb_count), .wb_open, .wb_words, .decisions_valid,
    .retry_start(released.retry_start), .retry_n(released.retry_n), .retry_start_set(released.retry_start_set),
    .retry_result_set(released.retry_result_set), .retry_busy, .retry_rsp_valid, .retry_rsp_data,
    .retry_rsp_ack(released.retry_rsp_ack), .abort(released.abort), .status_corrections, .status_double_error,
    .status_cycles, .status_retrained, .status_end_phase, .host_rd_en(released.host_rd_en),
    .host_rd_addr(released.host_rd_addr), .host_rd_data, .host_wr_en(released.host_wr_en),
    .host_wr_addr(released.host_wr_addr), .host_wr_data(released.host_wr_data),
    .host_wr_mask(released.host_wr_mask)
  );

  ddnp_packet_decoder u_changed (
    .clk, .rst, .scan_en, .seq_cmd_data, .seq_cmd_valid, .seq_cmd_ready(changed.seq_cmd_ready),
    .seq_rsp_data(changed.seq_rsp_data), .seq_rsp_valid(changed.seq_rsp_valid), .seq_rsp_ready,
    .cfg_g0(changed.cfg_g0), .cfg_g1(changed.cfg_g1), .cfg_metric_shift(changed.cfg_metric_shift),
    .cfg_rel_shift(changed.cfg_rel_shift), .cfg_k_p(changed.cfg_k_p), .cfg_k_b(changed.cfg_k_b),
    .cfg_k_v(changed.cfg_k_v), .sample_ecc_mask(changed.sample_ecc_mask),
    .decision_ecc_mask(changed.decision_ecc_mask), .arm(changed.arm), .disarm(changed.disarm),
    .capture_armed, .capture_running, .sector_valid, .word_count, .capture_overflow,
    .wb_open_start(changed.wb_open_start), .wb_count(changed.wb_count), .wb_open, .wb_words, .decisions_valid,
    .retry_start(changed.retry_start), .retry_n(changed.retry_n), .retry_start_set(changed.retry_start_set),
    .retry_result_set(changed.retry_result_set), .retry_busy, .retry_rsp_valid, .retry_rsp_data,
    .retry_rsp_ack(changed.retry_rsp_ack), .abort(changed.abort), .status_corrections, .status_double_error,
    .status_cycles, .status_retrained, .status_end_phase, .host_rd_en(changed.host_rd_en),
    .host_rd_addr(changed.host_rd_addr), .host_rd_data, .host_wr_en(changed.host_wr_en),
    .host_wr_addr(changed.host_wr_addr), .host_wr_data(changed.host_wr_data),
    .host_wr_mask(changed.host_wr_mask)
  );

  always #0.5 clk = ~clk;

  // Compare every output at every edge from the end of the power-on reset
  // The argument registers have no reset, but their gate is open in reset, so two
  // edges of reset give both units the same contents.
  int    mismatches = 0;
  int    edges = 0;
  bit    powered = 1'b0;
  string phase = "power-on";

  always @(posedge clk) begin
    #0.1;
    if (powered) begin
      edges++;
      if (released !== changed) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH %s at %0t:", phase, $time);
          $display("  release 1.3 %p", released);
          $display("  release 2.0 %p", changed);
        end
      end
    end
  end

  // Count what the stimulus reached
  int accepted [16];
  int writes [3];
  int write_top = 0;
  int reads = 0;
  int aborts_held = 0;
  int abort_phase [4];
  int retry_responses = 0;
  int reset_offers = 0;
  int scan_cycles = 0;
  bit reset_before = 1'b0;

  always @(posedge clk) begin
    if (!rst && seq_cmd_valid && released.seq_cmd_ready) begin
      accepted[seq_cmd_data[31:28]]++;
      if (seq_cmd_data[31:28] == 4'd13) begin
        if (released.retry_start) abort_phase[1]++;
        else if (retry_rsp_valid) abort_phase[3]++;
        else if (retry_busy) abort_phase[2]++;
        else abort_phase[0]++;
      end
    end
    if (!rst && reset_before && seq_cmd_valid) reset_offers++;
    if (released.host_wr_en) begin
      if (released.host_wr_mask[19:0] != 0) writes[0]++;
      if (released.host_wr_mask[29:20] != 0) writes[1]++;
      if (released.host_wr_mask[45:30] != 0) writes[2]++;
      if ((released.host_wr_data & released.host_wr_mask) == released.host_wr_mask) write_top++;
    end
    if (released.host_rd_en) reads++;
    if (released.abort) aborts_held++;
    if (released.retry_rsp_ack) retry_responses++;
    if (scan_en) scan_cycles++;
    reset_before = rst;
  end

  // Retry control as the decoder sees it: busy after the start, then a response until it is taken
  int retry_left = 0;

  always @(posedge clk) begin
    if (rst) begin
      retry_busy <= 1'b0;
      retry_rsp_valid <= 1'b0;
      retry_left <= 0;
    end else if (released.retry_start) begin
      retry_busy <= 1'b1;
      retry_left <= $urandom_range(1, 40);
    end else if (retry_busy && !retry_rsp_valid) begin
      if (released.abort && retry_left > 3) retry_left <= 3;
      else if (retry_left > 0) retry_left <= retry_left - 1;
      else begin
        retry_rsp_valid <= 1'b1;
        retry_rsp_data <= $urandom;
      end
    end else if (retry_rsp_valid && released.retry_rsp_ack) begin
      retry_rsp_valid <= 1'b0;
      retry_busy <= 1'b0;
    end
  end

  // Pick a command word, often with its fields at their ends
  localparam logic [3:0] OPCODES [14] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11,
                                          4'd12, 4'd13};

  function automatic logic [31:0] command(input logic [3:0] opcode);
    logic [27:0] argument;
    case ($urandom_range(4))
      0: argument = '1;
      1: argument = '0;
      2: argument = 28'($urandom) & 28'h01f_ffe0 | 28'h000_001f;
      default: argument = 28'($urandom);
    endcase
    return {opcode, argument};
  endfunction

  function automatic logic [3:0] random_opcode();
    case ($urandom_range(9))
      0, 1: return 4'd3 + 4'($urandom_range(2));
      2: return 4'd6;
      3: return 4'd10;
      4: return 4'd13;
      5: return 4'd11;
      6: return 4'($urandom);
      default: return OPCODES[$urandom_range(13)];
    endcase
  endfunction

  // Offer one command and wait until it is taken or the wait runs out
  task automatic offer(input logic [31:0] word);
    int waited = 0;
    @(negedge clk);
    seq_cmd_valid = 1'b1;
    seq_cmd_data = word;
    do begin
      @(posedge clk);
      #0.2;
      waited++;
    end while (!(released.seq_cmd_ready && !rst) && waited < 100);
    @(negedge clk);
    seq_cmd_valid = $urandom_range(3) == 0;
    seq_cmd_data = $urandom;
  endtask

  // Change the other units' state now and then
  task automatic shuffle_inputs();
    capture_armed = $urandom_range(3) == 0;
    capture_running = $urandom_range(3) == 0;
    sector_valid = $urandom_range(3) != 0;
    word_count = $urandom_range(1) ? 14'($urandom) : 14'h3fff;
    capture_overflow = $urandom_range(5) == 0;
    wb_open = $urandom_range(3) == 0;
    wb_words = 11'($urandom);
    decisions_valid = $urandom_range(3) != 0;
    status_corrections = $urandom;
    status_double_error = $urandom;
    status_cycles = $urandom;
    status_retrained = $urandom;
    status_end_phase = $urandom;
    host_rd_data = {$urandom, $urandom};
  endtask

  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("compare: packet decoder, seed %0d", seed);

    // Power-on with random register contents, then the power-on reset
    rst = 1'b1;
    scan_en = 1'b0;
    seq_cmd_valid = 1'b0;
    seq_cmd_data = $urandom;
    seq_rsp_ready = 1'b1;
    shuffle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    powered = 1'b1;

    // Every working-memory write and read at the ends of its fields
    phase = "parameter writes";
    $display("compare: %s", phase);
    capture_armed = 1'b0;
    capture_running = 1'b0;
    for (int opcode = 3; opcode <= 6; opcode++) begin
      offer({4'(opcode), 28'h0ff_ffff});
      offer({4'(opcode), 28'h000_0000});
      offer({4'(opcode), 28'h0aa_aaa0});
      offer({4'(opcode), 28'h055_5541});
      offer({4'(opcode), 28'h010_0000});
      offer({4'(opcode), 28'hfe0_001f});
    end
    repeat (4) @(negedge clk);

    // ABORT while idle, with the retry's start, during the retry and while its response waits
    phase = "abort";
    $display("compare: %s", phase);
    sector_valid = 1'b1;
    word_count = 14'h3fff;
    wb_open = 1'b0;
    wb_words = 11'h7ff;
    decisions_valid = 1'b1;
    offer({4'd13, 28'd0});
    for (int delay = 0; delay < 48; delay++) begin
      fork
        offer({4'd10, 12'd0, 16'd1000});
        begin
          @(negedge clk);
          repeat (delay) @(negedge clk);
          seq_rsp_ready = delay % 3 != 0;
        end
      join
      offer({4'd13, 28'($urandom)});
      seq_rsp_ready = 1'b1;
      repeat ($urandom_range(0, 50)) @(negedge clk);
    end

    // Compute reset in mid-command and a command in the first cycle after it
    phase = "reset";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 200; trial++) begin
      fork
        offer(command(random_opcode()));
        begin
          repeat ($urandom_range(0, 6)) @(negedge clk);
          rst = 1'b1;
          repeat ($urandom_range(1, 5)) @(negedge clk);
          seq_cmd_valid = 1'b1;
          seq_cmd_data = command(random_opcode());
          rst = 1'b0;
        end
      join
    end

    // Random traffic with a slow response port, resets and scan enable
    phase = "random traffic";
    $display("compare: %s", phase);
    for (int trial = 0; trial < 20000; trial++) begin
      if ($urandom_range(7) == 0) shuffle_inputs();
      seq_rsp_ready = $urandom_range(4) != 0;
      case ($urandom_range(40))
        0: pulse_reset($urandom_range(1, 5));
        1: begin
          fork
            offer(command(random_opcode()));
            begin
              repeat ($urandom_range(0, 4)) @(negedge clk);
              scan_en = 1'b1;
              repeat ($urandom_range(1, 3)) @(negedge clk);
              scan_en = 1'b0;
            end
          join
        end
        2: repeat ($urandom_range(1, 20)) @(negedge clk);
        default: offer(command(random_opcode()));
      endcase
    end
    seq_rsp_ready = 1'b1;
    repeat (60) @(negedge clk);

    $display("compare: %0d edges compared", edges);
    $display("compare: accepted by opcode %p", accepted);
    $display("compare: writes of taps, bias, variance %0d %0d %0d, %0d with every field bit set, %0d reads",
             writes[0], writes[1], writes[2], write_top, reads);
    $display("compare: ABORT taken while idle, with the start, during the retry, with its response: %0d %0d %0d %0d",
             abort_phase[0], abort_phase[1], abort_phase[2], abort_phase[3]);
    $display("compare: %0d cycles of a held ABORT, %0d retry responses, %0d commands offered in the first cycle after a reset, %0d cycles with scan enable",
             aborts_held, retry_responses, reset_offers, scan_cycles);
    if (mismatches != 0) begin
      $display("COMPARE FAIL: %0d mismatches", mismatches);
    end else if (edges < 50000 || writes[0] == 0 || writes[1] == 0 || writes[2] == 0 || write_top == 0 || reads == 0
                 || aborts_held == 0 || retry_responses < 20 || reset_offers < 50 || scan_cycles < 100
                 || accepted[13] < 50 || accepted[10] < 50 || abort_phase[0] == 0 || abort_phase[1] == 0
                 || abort_phase[2] == 0 || abort_phase[3] == 0) begin
      $display("COMPARE FAIL: the stimulus missed a case it must reach");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
