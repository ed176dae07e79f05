// Sample memory arbitration and read test

`timescale 1ns/1ps

module sample_memory_tb;

  localparam int LANES = 2;
  localparam int CLIENTS = LANES + 1;
  localparam int WORDS = 10240;

  logic                    clk = 0;
  logic                    rst = 1;
  logic                    wr_en = 0;
  logic [13:0]             wr_addr = '0;
  logic [38:0]             wr_code = '0;
  logic [LANES:0]          rd_req = '0;
  logic [14*CLIENTS-1:0]   rd_addr = '0;
  logic [LANES:0]          rd_gnt;
  logic [LANES:0]          rd_valid;
  logic [32*CLIENTS-1:0]   rd_data;
  logic                    rd_single;
  logic                    rd_double;

  ddnp_sample_memory #(.LANES(LANES)) u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_code   (wr_code),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_gnt    (rd_gnt),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_single (rd_single),
    .rd_double (rd_double)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int reads [CLIENTS];
  int lane_collisions = 0;
  int retrainer_wins = 0;
  int write_blocks = 0;
  int parallel_grants = 0;
  int singles = 0;
  int doubles = 0;
  bit writing_phase = 0;

  // Outstanding reads per client, kept in plain ring buffers
  int pending_cycle [CLIENTS][16];
  int pending_addr [CLIENTS][16];
  int pending_head [CLIENTS];
  int pending_tail [CLIENTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [38:0] encode(logic [31:0] word);
    logic [6:0] check = '0;
    int count = 0;
    for (int value = 0; value < 128 && count < 32; value++) begin
      if ($countones(value[6:0]) == 3) begin
        if (word[count]) begin
          check = check ^ value[6:0];
        end
        count++;
      end
    end
    return {check, word};
  endfunction

  function automatic logic [31:0] pattern(int index);
    return 32'(index) * 32'h9E37_79B1 ^ 32'h5A5A_0000;
  endfunction

  // Stored word of each index, some with injected errors
  function automatic int kind(int index);
    if (index % 97 == 5) return 1;
    if (index % 89 == 7) return 2;
    if (index % 101 == 3) return 3;
    return 0;
  endfunction

  function automatic logic [38:0] stored(int index);
    logic [38:0] code = encode(pattern(index));
    case (kind(index))
      1: code[index % 32] = ~code[index % 32];
      2: code[32 + index % 7] = ~code[32 + index % 7];
      3: code = code ^ (39'd1 << (index % 32)) ^ (39'd1 << ((index + 5) % 32));
      default: ;
    endcase
    return code;
  endfunction

  function automatic logic [31:0] expected_data(int index);
    return kind(index) == 3 ? stored(index)[31:0] : pattern(index);
  endfunction

  // Check the grants against the priority rule every cycle
  always @(negedge clk) begin
    #0.2;
    if (!rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [2:0] bank;
        bit want;
        bit blocked_by_lane;
        bit expect_grant;
        bank = rd_addr[14*c+11 +: 3];
        want = rd_req[c];
        blocked_by_lane = 0;
        expect_grant = want;
        if (wr_en && wr_addr[13:11] == bank) begin
          expect_grant = 0;
          if (want) write_blocks++;
        end
        for (int lower = 0; lower < c; lower++) begin
          if (rd_req[lower] && rd_addr[14*lower+11 +: 3] == bank) begin
            expect_grant = 0;
            if (want && lower > 0) blocked_by_lane = 1;
            if (want && lower == 0) retrainer_wins++;
          end
        end
        if (blocked_by_lane) lane_collisions++;
        if (rd_gnt[c] !== expect_grant) begin
          fail($sformatf("client %0d grant %b, expected %b (req %b)", c, rd_gnt[c], expect_grant, rd_req));
        end
      end
      if ($countones(rd_gnt) > 1) parallel_grants++;
    end
  end

  // Check every returned word, its order and its latency
  always @(negedge clk) begin
    #0.2;
    if (!rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (rd_valid[c]) begin
          if (pending_head[c] == pending_tail[c]) begin
            fail($sformatf("client %0d got an unrequested word", c));
          end else begin
            int granted;
            int addr;
            logic [31:0] want;
            bit want_single;
            bit want_double;
            granted = pending_cycle[c][pending_head[c] % 16];
            addr = pending_addr[c][pending_head[c] % 16];
            pending_head[c]++;
            want = expected_data(addr);
            want_single = c == 0 && (kind(addr) == 1 || kind(addr) == 2);
            want_double = c == 0 && kind(addr) == 3;
            reads[c]++;
            if (cycle - granted != 4) begin
              fail($sformatf("client %0d word %0d came %0d cycles after the grant", c, addr, cycle - granted));
            end
            if (rd_data[32*c +: 32] !== want) begin
              fail($sformatf("client %0d word %0d read %h, expected %h", c, addr, rd_data[32*c +: 32], want));
            end
            if (c == 0 && (rd_single !== want_single || rd_double !== want_double)) begin
              fail($sformatf("word %0d flags %b %b, expected %b %b", addr, rd_single, rd_double,
                             want_single, want_double));
            end
            if (c == 0 && rd_single) singles++;
            if (c == 0 && rd_double) doubles++;
          end
        end
      end
      if (!rd_valid[0] && (rd_single || rd_double)) begin
        fail("error flag without valid");
      end
    end
  end

  // Hold each request until its grant, then pick the next word
  task automatic client(int c, int count, int bank_span, int idle_max);
    for (int n = 0; n < count; n++) begin
      int addr;
      if (bank_span == 0) begin
        addr = $urandom_range(0, WORDS - 1);
      end else begin
        addr = $urandom_range(0, 2047) + 2048 * $urandom_range(0, bank_span - 1);
      end
      @(negedge clk);
      rd_req[c] = 1;
      rd_addr[14*c +: 14] = 14'(addr);
      #0.1;
      while (!rd_gnt[c]) begin
        @(negedge clk);
        #0.1;
      end
      pending_cycle[c][pending_tail[c] % 16] = cycle;
      pending_addr[c][pending_tail[c] % 16] = addr;
      pending_tail[c]++;
      if ($urandom_range(0, idle_max) != 0) begin
        @(negedge clk);
        rd_req[c] = 0;
        repeat ($urandom_range(0, idle_max)) @(negedge clk);
      end
    end
    @(negedge clk);
    rd_req[c] = 0;
  endtask

  task automatic fill(int first, int last);
    for (int i = first; i <= last; i++) begin
      @(negedge clk);
      wr_en = 1;
      wr_addr = 14'(i);
      wr_code = stored(i);
    end
    @(negedge clk);
    wr_en = 0;
  endtask

  task automatic drain(string step);
    repeat (8) @(negedge clk);
    for (int c = 0; c < CLIENTS; c++) begin
      if (pending_head[c] != pending_tail[c]) begin
        fail($sformatf("client %0d: %0d words never returned", c, pending_tail[c] - pending_head[c]));
        pending_head[c] = pending_tail[c];
      end
    end
    $display("sample: %-26s reads %0d/%0d/%0d, lane collisions %0d, retrainer wins %0d, write blocks %0d, errors %0d",
             step, reads[0], reads[1], reads[2], lane_collisions, retrainer_wins, write_blocks, errors);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 0;

    fill(0, WORDS - 1);
    $display("sample: filled %0d words", WORDS);

    // Read back to back from every SRAM, one client at a time
    client(0, 400, 0, 0);
    client(1, 400, 0, 0);
    client(2, 400, 0, 0);
    drain("one client at a time");

    // Let both lanes meet in SRAM 0
    fork
      client(1, 300, 1, 0);
      client(2, 300, 1, 0);
    join
    drain("two lanes on one SRAM");

    // Run all clients over two SRAMs with idle gaps
    fork
      client(0, 500, 2, 2);
      client(1, 500, 2, 1);
      client(2, 500, 2, 1);
    join
    drain("three clients, two SRAMs");

    // Run all clients over the whole memory
    fork
      client(0, 1000, 0, 1);
      client(1, 1000, 0, 0);
      client(2, 1000, 0, 0);
    join
    drain("three clients, five SRAMs");

    // Rewrite SRAMs 0 and 1 while the lanes read them
    fork
      fill(0, 4095);
      client(1, 600, 2, 0);
      client(2, 600, 2, 0);
    join
    drain("writes during reads");

    if (lane_collisions == 0 || retrainer_wins == 0 || write_blocks == 0 || parallel_grants == 0) begin
      fail($sformatf("a case was never reached: lanes %0d retrainer %0d writes %0d parallel %0d",
                     lane_collisions, retrainer_wins, write_blocks, parallel_grants));
    end
    if (singles == 0 || doubles == 0) begin
      fail("the error flags were never seen");
    end

    if (errors == 0) begin
      $display("PASS sample memory (%0d reads, %0d single and %0d double flags)",
               reads[0] + reads[1] + reads[2], singles, doubles);
    end else begin
      $fatal(1, "FAIL sample memory: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL sample memory: watchdog");
  end

endmodule
