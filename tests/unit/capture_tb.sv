// Capture framing test

`timescale 1ns/1ps

module capture_tb;

  logic        clk = 0;
  logic        rst = 1;
  logic [31:0] eq_sample = '0;
  logic        eq_valid = 0;
  logic        eq_sector_start = 0;
  logic        eq_sector_end = 0;
  logic        arm = 0;
  logic        disarm = 0;
  logic [6:0]  sample_mask = '0;
  logic        armed;
  logic        running;
  logic        sector_valid;
  logic [13:0] word_count;
  logic        overflow;
  logic        capture_start;
  logic        start_pending;
  logic        wr_en;
  logic [13:0] wr_addr;
  logic [38:0] wr_code;

  ddnp_capture u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sector_start (eq_sector_start),
    .eq_sector_end   (eq_sector_end),
    .arm             (arm),
    .disarm          (disarm),
    .sample_mask     (sample_mask),
    .armed           (armed),
    .running         (running),
    .sector_valid    (sector_valid),
    .word_count      (word_count),
    .overflow        (overflow),
    .capture_start   (capture_start),
    .start_pending   (start_pending),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_code         (wr_code)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int writes_seen = 0;
  int starts_seen = 0;
  int starts_expected = 0;

  // Expected state, kept word by word
  bit          m_armed;
  bit          m_running;
  bit          m_valid;
  bit          m_overflow;
  int          m_count;
  logic [13:0] expected_addr [$];
  logic [38:0] expected_code [$];

  function automatic logic [38:0] encode(logic [31:0] word, logic [6:0] mask);
    logic [6:0] check = mask;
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

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Collect the writes and compare them in order
  always @(negedge clk) begin
    if (!rst && wr_en) begin
      writes_seen++;
      if (expected_addr.size() == 0) begin
        fail($sformatf("unexpected write of %h at %0d", wr_code, wr_addr));
      end else begin
        logic [13:0] addr;
        logic [38:0] value;
        addr = expected_addr.pop_front();
        value = expected_code.pop_front();
        if (wr_addr !== addr || wr_code !== value) begin
          fail($sformatf("write %h at %0d, expected %h at %0d", wr_code, wr_addr, value, addr));
        end
      end
    end
    if (!rst && capture_start) begin
      starts_seen++;
    end
  end

  task automatic model_word(logic [31:0] value, bit start, bit finish);
    int index;
    if (!m_running && !(m_armed && start)) begin
      return;
    end
    if (start) begin
      starts_expected++;
      if (!m_running) begin
        m_armed = 0;
      end
      m_running = 1;
      m_valid = 0;
      m_overflow = 0;
      index = 0;
    end else begin
      index = m_count;
    end
    expected_addr.push_back(14'(index));
    expected_code.push_back(encode(value, sample_mask));
    m_count = index + 1;
    if (finish) begin
      m_running = 0;
      m_valid = 1;
    end else if (m_count == 10240) begin
      m_running = 0;
      m_overflow = 1;
    end
  endtask

  // Send back to back where the pattern allows, with random gaps otherwise
  task automatic send_stream(int length, bit first_start, bit last_end, bit gaps);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      eq_sample = $urandom();
      eq_valid = 1;
      eq_sector_start = first_start && i == 0;
      eq_sector_end = last_end && i == length - 1;
      model_word(eq_sample, eq_sector_start, eq_sector_end);
      if (gaps && $urandom_range(0, 3) == 0) begin
        @(negedge clk);
        eq_valid = 0;
        eq_sector_start = $urandom_range(0, 1);
        eq_sector_end = $urandom_range(0, 1);
      end
    end
    @(negedge clk);
    eq_valid = 0;
    eq_sector_start = 0;
    eq_sector_end = 0;
  endtask

  task automatic command(string name);
    @(negedge clk);
    if (name == "arm") begin
      arm = 1;
      m_armed = m_armed || !m_running;
    end else begin
      disarm = 1;
      m_armed = 0;
    end
    @(negedge clk);
    arm = 0;
    disarm = 0;
    repeat (2) @(negedge clk);
  endtask

  task automatic settle_and_check(string step);
    repeat (4) @(negedge clk);
    if (expected_addr.size() != 0) begin
      fail($sformatf("%s: %0d writes missing", step, expected_addr.size()));
      expected_addr.delete();
      expected_code.delete();
    end
    if (armed !== m_armed || running !== m_running || sector_valid !== m_valid || overflow !== m_overflow) begin
      fail($sformatf("%s: armed %b running %b valid %b overflow %b, expected %b %b %b %b", step,
                     armed, running, sector_valid, overflow, m_armed, m_running, m_valid, m_overflow));
    end
    if (word_count !== 14'(m_count)) begin
      fail($sformatf("%s: word count %0d, expected %0d", step, word_count, m_count));
    end
    if (starts_seen != starts_expected) begin
      fail($sformatf("%s: %0d capture starts, expected %0d", step, starts_seen, starts_expected));
    end
    $display("capture: %-28s writes %0d, count %0d, errors %0d", step, writes_seen, word_count, errors);
  endtask

  task automatic reset_model();
    m_armed = 0;
    m_running = 0;
    m_valid = 0;
    m_overflow = 0;
    m_count = 0;
  endtask

  initial begin
    reset_model();
    repeat (4) @(negedge clk);
    rst = 0;
    settle_and_check("after reset");

    // Drop a sector that arrives with nothing armed
    send_stream(20, 1, 1, 1);
    settle_and_check("not armed");

    // Capture a sector with junk ahead of it and gaps inside
    command("arm");
    send_stream(5, 0, 0, 0);
    send_stream(300, 1, 1, 1);
    settle_and_check("armed sector");

    // Check that the arm is used up
    send_stream(10, 1, 1, 0);
    settle_and_check("arm used up");

    // Cancel an arm before its sector starts
    command("arm");
    command("disarm");
    send_stream(10, 1, 1, 0);
    settle_and_check("disarmed");

    // Report a start mark that waits in the input register
    command("arm");
    @(negedge clk);
    eq_valid = 1;
    eq_sector_start = 1;
    eq_sample = $urandom();
    model_word(eq_sample, 1, 0);
    @(negedge clk);
    if (start_pending !== 1'b1) fail("no pending start with the mark in the input register");
    eq_sector_start = 0;
    eq_sector_end = 1;
    eq_sample = $urandom();
    model_word(eq_sample, 0, 1);
    @(negedge clk);
    if (start_pending !== 1'b0) fail("a pending start once the capture runs");
    eq_valid = 0;
    eq_sector_end = 0;
    settle_and_check("pending start mark");

    // Drop a start mark that meets the disarm pulse in the input register
    command("arm");
    @(negedge clk);
    eq_valid = 1;
    eq_sector_start = 1;
    eq_sample = $urandom();
    @(negedge clk);
    disarm = 1;
    m_armed = 0;
    eq_sector_start = 0;
    eq_sector_end = 1;
    @(negedge clk);
    disarm = 0;
    eq_valid = 0;
    eq_sector_end = 0;
    settle_and_check("start mark meets the disarm");

    // Restart on a start mark inside a capture
    command("arm");
    send_stream(50, 1, 0, 1);
    send_stream(40, 1, 1, 1);
    settle_and_check("restart");

    // Capture a one-word sector
    command("arm");
    send_stream(1, 1, 1, 0);
    settle_and_check("one word");

    // Apply a diagnostic mask to the check bits
    sample_mask = 7'b0010010;
    command("arm");
    send_stream(64, 1, 1, 0);
    settle_and_check("mask");
    sample_mask = 7'd0;

    // Fill to the limit with the end mark on the last word
    command("arm");
    send_stream(10240, 1, 1, 0);
    settle_and_check("end at 10,240 words");

    // Overflow without an end mark and write nothing past the limit
    command("arm");
    send_stream(10250, 1, 0, 0);
    settle_and_check("overflow");

    // Check that the next start clears the overflow
    command("arm");
    send_stream(8, 1, 1, 0);
    settle_and_check("after overflow");

    // Ignore an arm during a capture, so the following sector is dropped
    command("arm");
    send_stream(30, 1, 0, 0);
    command("arm");
    send_stream(10, 0, 1, 0);
    send_stream(12, 1, 1, 0);
    settle_and_check("arm while running");

    // Reset in the middle of a capture and send a word in the first cycle after it
    command("arm");
    send_stream(100, 1, 0, 0);
    @(negedge clk);
    eq_valid = 1;
    eq_sector_start = 0;
    rst = 1;
    repeat (4) @(negedge clk);
    rst = 0;
    eq_sector_start = 1;
    eq_sector_end = 1;
    @(negedge clk);
    eq_valid = 0;
    reset_model();
    expected_addr.delete();
    expected_code.delete();
    settle_and_check("reset mid capture");

    if (errors == 0) begin
      $display("PASS capture (%0d writes)", writes_seen);
    end else begin
      $fatal(1, "FAIL capture: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "FAIL capture: watchdog");
  end

endmodule
