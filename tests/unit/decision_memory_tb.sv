// Decision write-back and read test

`timescale 1ns/1ps

module decision_memory_tb;

  logic        clk = 0;
  logic        rst = 1;
  logic [31:0] dec_data = '0;
  logic        dec_start = 0;
  logic        dec_valid = 0;
  logic        dec_ready;
  logic        wb_request = 0;
  logic [10:0] wb_count = '0;
  logic [6:0]  decision_mask = '0;
  logic        capture_start = 0;
  logic        wb_open;
  logic [10:0] wb_words;
  logic        decisions_valid;
  logic        rd_req = 0;
  logic [10:0] rd_addr = '0;
  logic        rd_gnt;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_single;
  logic        rd_double;

  ddnp_decision_memory u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .wb_request      (wb_request),
    .wb_count        (wb_count),
    .decision_mask   (decision_mask),
    .capture_start   (capture_start),
    .wb_open         (wb_open),
    .wb_words        (wb_words),
    .decisions_valid (decisions_valid),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_gnt          (rd_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_single       (rd_single),
    .rd_double       (rd_double)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int transfers = 0;
  int reads = 0;
  int grants_withheld = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected write-back state
  bit          m_open;
  bit          m_started;
  bit          m_valid;
  int          m_expected;
  int          m_words;
  logic [31:0] m_memory [2048];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic model_transfer(logic [31:0] value, bit start);
    transfers++;
    if (start) begin
      m_started = 1;
      m_words = 0;
    end
    if (!m_started) begin
      return;
    end
    m_memory[m_words] = value;
    m_words++;
    if (m_words == m_expected) begin
      m_open = 0;
    end
  endtask

  // Compare the handshake and the counters just after every edge, before the driver moves
  always @(posedge clk) begin
    #0.05;
    if (!rst) begin
      if (dec_ready !== m_open || wb_open !== m_open) begin
        fail($sformatf("dec_ready %b wb_open %b, expected %b", dec_ready, wb_open, m_open));
      end
      if (wb_words !== 11'(m_words) || decisions_valid !== m_valid) begin
        fail($sformatf("words %0d valid %b, expected %0d %b", wb_words, decisions_valid, m_words, m_valid));
      end
    end
  end

  task automatic open_writeback(int count);
    @(negedge clk);
    wb_request = 1;
    wb_count = 11'(count);
    m_open = 1;
    m_valid = 1;
    m_started = 0;
    m_expected = count;
    m_words = 0;
    @(negedge clk);
    wb_request = 0;
  endtask

  // Restart with a start word that moves at the edge of the request
  int restart_counts[2] = '{40, 1};

  task automatic restart_with_start(int count);
    @(negedge clk);
    wb_request = 1;
    wb_count = 11'(count);
    dec_valid = 1;
    dec_start = 1;
    dec_data = $urandom();
    m_open = 1;
    m_valid = 1;
    m_started = 0;
    m_expected = count;
    m_words = 0;
    #0.1;
    if (!dec_ready) fail("the open write-back refused the word at its restart");
    model_transfer(dec_data, 1'b1);
    @(negedge clk);
    wb_request = 0;
    dec_valid = 0;
    dec_start = 0;
  endtask

  // Offer words until the write-back closes, with junk first and optional gaps
  task automatic stream(int junk, bit gaps, int restart_at);
    int sent = 0;
    while (m_open) begin
      @(negedge clk);
      dec_valid = !(gaps && $urandom_range(0, 2) == 0);
      dec_data = $urandom();
      dec_start = dec_valid && (sent == junk || sent == restart_at);
      #0.1;
      if (dec_valid && dec_ready) begin
        model_transfer(dec_data, dec_start);
        sent++;
      end
    end
    @(negedge clk);
    dec_valid = 0;
    dec_start = 0;
  endtask

  task automatic read_word(int addr, bit want_single, bit want_double);
    int granted;
    @(negedge clk);
    rd_req = 1;
    rd_addr = 11'(addr);
    #0.1;
    while (!rd_gnt) begin
      grants_withheld++;
      @(negedge clk);
      #0.1;
    end
    granted = cycle;
    @(negedge clk);
    rd_req = 0;
    while (!rd_valid) begin
      @(negedge clk);
      if (cycle - granted > 10) begin
        fail($sformatf("no data for word %0d", addr));
        return;
      end
    end
    reads++;
    if (cycle - granted != 4) begin
      fail($sformatf("word %0d came %0d cycles after the grant", addr, cycle - granted));
    end
    if (rd_data !== m_memory[addr] || rd_single !== want_single || rd_double !== want_double) begin
      fail($sformatf("word %0d read %h single %b double %b, expected %h %b %b", addr, rd_data,
                     rd_single, rd_double, m_memory[addr], want_single, want_double));
    end
  endtask

  task automatic read_back(int count, bit want_single, bit want_double);
    for (int i = 0; i < count; i++) begin
      read_word(i, want_single, want_double);
    end
  endtask

  task automatic report(string step);
    repeat (3) @(negedge clk);
    $display("decision: %-30s transfers %0d, reads %0d, errors %0d", step, transfers, reads, errors);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 0;
    report("after reset");

    // Write five words after junk, offered back to back
    open_writeback(5);
    stream(3, 0, -1);
    read_back(5, 0, 0);
    report("five words");

    // Write a long write-back with gaps and read it back
    open_writeback(1157);
    stream(2, 1, -1);
    read_back(1157, 0, 0);
    report("1,157 words with gaps");

    // Restart at word 0 on a start mark inside the write-back
    open_writeback(40);
    stream(0, 1, 25);
    read_back(40, 0, 0);
    report("restart on start mark");

    // Restart with a second request while open
    open_writeback(30);
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      dec_valid = 1;
      dec_data = $urandom();
      dec_start = i == 0;
      #0.1;
      model_transfer(dec_data, dec_start);
    end
    @(negedge clk);
    dec_valid = 0;
    open_writeback(12);
    stream(1, 0, -1);
    read_back(12, 0, 0);
    report("second request");

    // Take a start word at the edge of a restart as word 0, also as the only word
    foreach (restart_counts[k]) begin
      open_writeback(40);
      for (int i = 0; i < 6; i++) begin
        @(negedge clk);
        dec_valid = 1;
        dec_data = $urandom();
        dec_start = i == 0;
        #0.1;
        model_transfer(dec_data, dec_start);
      end
      restart_with_start(restart_counts[k]);
      stream(-1, 0, -1);
      read_back(restart_counts[k], 0, 0);
    end
    report("start word at the restart");

    // Write a one-word write-back
    open_writeback(1);
    stream(0, 0, -1);
    read_back(1, 0, 0);
    report("one word");

    // Flag single and double errors from the diagnostic mask
    decision_mask = 7'b0000100;
    open_writeback(20);
    stream(0, 1, -1);
    read_back(20, 1, 0);
    decision_mask = 7'b1000001;
    open_writeback(20);
    stream(0, 1, -1);
    read_back(20, 0, 1);
    decision_mask = 7'd0;
    report("mask single and double");

    // Invalidate the decisions at a capture start
    @(negedge clk);
    capture_start = 1;
    m_valid = 0;
    @(negedge clk);
    capture_start = 0;
    report("capture start");

    // Read while a write-back is being written
    open_writeback(200);
    fork
      stream(0, 0, -1);
      begin
        repeat (5) @(negedge clk);
        for (int i = 0; i < 20; i++) begin
          read_word(i, 0, 0);
        end
      end
    join
    if (grants_withheld == 0) begin
      fail("no read was ever held back by a write");
    end
    report("read during write-back");

    // Reset in the middle of a write-back, then offer a word in the first cycle after it
    open_writeback(300);
    fork
      stream(0, 0, -1);
      begin
        repeat (50) @(negedge clk);
        rst = 1;
        @(negedge clk);
        #0.1;
        if (dec_ready !== 1'b0) begin
          fail("dec_ready high in reset");
        end
        m_open = 0;
        m_started = 0;
        m_valid = 0;
        m_words = 0;
        repeat (4) @(negedge clk);
        rst = 0;
      end
    join
    dec_valid = 1;
    dec_start = 1;
    @(negedge clk);
    #0.1;
    if (dec_ready !== 1'b0 || wb_open !== 1'b0) begin
      fail("write-back open after reset");
    end
    dec_valid = 0;
    dec_start = 0;
    report("reset mid write-back");

    if (errors == 0) begin
      $display("PASS decision memory (%0d transfers, %0d reads)", transfers, reads);
    end else begin
      $fatal(1, "FAIL decision memory: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL decision memory: watchdog");
  end

endmodule
