// SEC-DED code test

`timescale 1ns/1ps

module secded_tb;

  logic [31:0] data;
  logic [6:0]  mask;
  logic [38:0] code;
  logic [38:0] received;
  logic [31:0] corrected;
  logic        single_error;
  logic        double_error;

  int errors = 0;
  int checks = 0;
  logic [6:0] column [32];

  ddnp_secded_encode u_encode (
    .data (data),
    .mask (mask),
    .code (code)
  );

  ddnp_secded_decode u_decode (
    .code         (received),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Build the columns from their definition: weight-3 values in increasing order
  task automatic build_columns();
    int count = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) == 3 && count < 32) begin
        column[count] = value[6:0];
        count++;
      end
    end
  endtask

  function automatic logic [6:0] reference_check(logic [31:0] word);
    logic [6:0] check = '0;
    for (int j = 0; j < 32; j++) begin
      if (word[j]) begin
        check = check ^ column[j];
      end
    end
    return check;
  endfunction

  // Decode by table lookup, the plain way
  task automatic reference_decode(input logic [38:0] word, output logic [31:0] fixed,
                                  output bit single, output bit double_err);
    logic [6:0] syndrome = word[38:32] ^ reference_check(word[31:0]);
    fixed = word[31:0];
    single = 0;
    double_err = 0;
    if (syndrome == 0) begin
      return;
    end
    for (int j = 0; j < 32; j++) begin
      if (syndrome == column[j]) begin
        fixed[j] = ~fixed[j];
        single = 1;
        return;
      end
    end
    if ($countones(syndrome) == 1) begin
      single = 1;
    end else begin
      double_err = 1;
    end
  endtask

  task automatic expect_decode(string what, logic [31:0] want_data, bit want_single, bit want_double);
    #1;
    checks++;
    if (corrected !== want_data || single_error !== want_single || double_error !== want_double) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s: code %h gave data %h single %b double %b, expected %h %b %b",
                 what, received, corrected, single_error, double_error, want_data, want_single, want_double);
      end
    end
  endtask

  task automatic check_word(logic [31:0] word, bit all_pairs);
    logic [38:0] clean;
    data = word;
    mask = 7'd0;
    #1;
    checks++;
    if (code !== {reference_check(word), word}) begin
      errors++;
      $display("FAIL encode %h: %h, expected %h", word, code, {reference_check(word), word});
    end
    clean = code;

    received = clean;
    expect_decode("clean", word, 0, 0);

    for (int i = 0; i < 39; i++) begin
      received = clean ^ (39'd1 << i);
      expect_decode("single", word, 1, 0);
    end

    for (int i = 0; i < 39; i++) begin
      for (int k = i + 1; k < 39; k++) begin
        if (all_pairs || $urandom_range(0, 15) == 0) begin
          received = clean ^ (39'd1 << i) ^ (39'd1 << k);
          expect_decode("double", received[31:0], 0, 1);
        end
      end
    end
  endtask

  initial begin
    logic [31:0] fixed;
    bit single;
    bit double_err;

    build_columns();
    $display("secded: columns %0d %0d %0d ... %0d", column[0], column[1], column[2], column[31]);

    // Check every single and every double error on edge words
    check_word(32'h0000_0000, 1);
    check_word(32'hFFFF_FFFF, 1);
    check_word(32'hA5A5_5A5A, 1);
    $display("secded: edge words done, %0d checks", checks);

    // Check random words with all single errors and a share of the doubles
    for (int n = 0; n < 300; n++) begin
      check_word($urandom(), 0);
    end
    $display("secded: random words done, %0d checks", checks);

    // Check that the mask lands on the check bits only
    for (int n = 0; n < 200; n++) begin
      data = $urandom();
      mask = 7'($urandom());
      #1;
      checks++;
      if (code !== {reference_check(data) ^ mask, data}) begin
        errors++;
        $display("FAIL mask %h on %h: %h", mask, data, code);
      end
    end
    $display("secded: masks done, %0d checks", checks);

    // Compare arbitrary words, three errors included, with the lookup decoder
    for (int n = 0; n < 20000; n++) begin
      received = {7'($urandom()), 32'($urandom())};
      reference_decode(received, fixed, single, double_err);
      expect_decode("arbitrary", fixed, single, double_err);
    end
    $display("secded: arbitrary words done, %0d checks", checks);

    if (errors == 0) begin
      $display("PASS secded (%0d checks)", checks);
    end else begin
      $fatal(1, "FAIL secded: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
