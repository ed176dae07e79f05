// Sequencer packet decoder

module ddnp_packet_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // command and response ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] seq_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        seq_cmd_valid,
  output logic        seq_cmd_ready,
  output logic [31:0] seq_rsp_data,
  output logic        seq_rsp_valid,
  input  logic        seq_rsp_ready,

  // configuration
  output logic [7:0]  cfg_g0,
  output logic [7:0]  cfg_g1,
  output logic [2:0]  cfg_metric_shift,
  output logic [2:0]  cfg_rel_shift,
  output logic [4:0]  cfg_k_p,
  output logic [4:0]  cfg_k_b,
  output logic [4:0]  cfg_k_v,
  output logic [6:0]  sample_ecc_mask,
  output logic [6:0]  decision_ecc_mask,

  // capture
  output logic        arm,
  output logic        disarm,
  input  logic        capture_armed,
  input  logic        capture_running,
  input  logic        capture_start_pending,
  input  logic        sector_valid,
  input  logic [13:0] word_count,
  input  logic        capture_overflow,

  // decision write-back
  output logic        wb_open_start,
  output logic [10:0] wb_count,
  input  logic        wb_open,
  input  logic [10:0] wb_words,
  input  logic        decisions_valid,

  // retry control
  output logic        retry_start,
  output logic [15:0] retry_n,
  output logic [1:0]  retry_start_set,
  output logic [1:0]  retry_result_set,
  input  logic        retry_busy,
  input  logic        retry_rsp_valid,
  input  logic [31:0] retry_rsp_data,
  output logic        retry_rsp_ack,
  output logic        abort,
  input  logic [15:0] status_corrections,
  input  logic        status_double_error,
  input  logic [16:0] status_cycles,
  input  logic [15:0] status_retrained,
  input  logic [1:0]  status_end_phase,

  // working-memory host port
  output logic        host_rd_en,
  output logic [4:0]  host_rd_addr,
  input  logic [45:0] host_rd_data,
  output logic        host_wr_en,
  output logic [4:0]  host_wr_addr,
  output logic [45:0] host_wr_data,
  output logic [45:0] host_wr_mask
);

  localparam logic [3:0] OP_TARGET     = 4'd1;
  localparam logic [3:0] OP_STEPS      = 4'd2;
  localparam logic [3:0] OP_PARAM_TAPS = 4'd3;
  localparam logic [3:0] OP_PARAM_BIAS = 4'd4;
  localparam logic [3:0] OP_PARAM_VAR  = 4'd5;
  localparam logic [3:0] OP_PARAM_READ = 4'd6;
  localparam logic [3:0] OP_ARM        = 4'd7;
  localparam logic [3:0] OP_DISARM     = 4'd8;
  localparam logic [3:0] OP_WRITEBACK  = 4'd9;
  localparam logic [3:0] OP_RETRY      = 4'd10;
  localparam logic [3:0] OP_STATUS     = 4'd11;
  localparam logic [3:0] OP_ECC_DIAG   = 4'd12;
  localparam logic [3:0] OP_ABORT      = 4'd13;

  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_UNKNOWN   = 4'd1;
  localparam logic [3:0] ST_RANGE     = 4'd3;
  localparam logic [3:0] ST_BUSY      = 4'd4;
  localparam logic [3:0] ST_LENGTH    = 4'd5;
  localparam logic [3:0] ST_DECISIONS = 4'd6;

  logic        cmd_ready_q;
  logic        cmd_full_q;
  logic [3:0]  opcode;
  logic [24:0] cmd_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_q;
  logic        saw_retry_q;
  logic        read_issue_q;
  logic        read_return_q;
  logic        retry_start_q;

  logic        accept;
  logic        execute;
  logic        load_retry;
  logic        load_command;
  logic        load_read;
  logic        rsp_taken;
  logic        abort_waits;

  // Hold an ABORT in the command register while a retry runs. The decode reads
  // registers only, which keeps it off the long paths into the enables behind execute.
  assign abort_waits = (opcode == OP_ABORT) & (retry_busy | retry_start_q);
  assign abort = cmd_full_q & abort_waits;

  // Decode the handshakes
  assign accept = seq_cmd_valid & cmd_ready_q;
  assign rsp_taken = rsp_valid_q & seq_rsp_ready;
  assign load_retry = retry_rsp_valid & ~rsp_valid_q & ~read_issue_q & ~read_return_q;
  assign execute = cmd_full_q & ~abort_waits & ~rsp_valid_q & ~retry_rsp_valid & ~read_issue_q & ~read_return_q;
  assign load_read = read_return_q;

  assign seq_cmd_ready = cmd_ready_q & ~rst;
  assign seq_rsp_valid = rsp_valid_q & ~rst;
  assign seq_rsp_data = rsp_q;
  assign retry_rsp_ack = load_retry;

  // Hold the command word
  logic cmd_clk;

  ddnp_clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  // Drop bits 27:25, which hold no field of any command
  always_ff @(posedge cmd_clk) begin
    opcode <= seq_cmd_data[31:28];
    cmd_q <= seq_cmd_data[24:0];
  end

  // Split the fields
  logic [4:0]  word_addr;
  logic [15:0] field_variance;
  logic [1:0]  field_part;
  logic [4:0]  field_k_p;
  logic [4:0]  field_k_b;
  logic [4:0]  field_k_v;
  logic [10:0] field_count;
  logic [15:0] field_n;
  logic [2:0]  field_register;

  assign word_addr = cmd_q[4:0];
  assign field_variance = cmd_q[20:5];
  assign field_part = cmd_q[6:5];
  assign field_k_p = cmd_q[4:0];
  assign field_k_b = cmd_q[9:5];
  assign field_k_v = cmd_q[14:10];
  assign field_count = cmd_q[10:0];
  assign field_n = cmd_q[15:0];
  assign field_register = cmd_q[2:0];

  // Gather the present state
  logic retry_running;
  logic capture_busy;

  // Treat a command that waited behind the retry response as taken during the retry, because it was accepted before that response left.
  assign retry_running = retry_busy | retry_start_q | saw_retry_q;
  assign capture_busy = capture_armed | capture_running;

  // Check the ranges
  logic steps_bad;
  logic count_bad;
  logic length_bad;
  logic decisions_short;
  logic [10:0] words_needed;
  logic [16:0] captured_samples;

  assign steps_bad = (field_k_p < 5'd14) | (field_k_p > 5'd20) |
                     (field_k_b < 5'd3) | (field_k_b > 5'd12) |
                     (field_k_v < 5'd3) | (field_k_v > 5'd12);
  assign count_bad = (field_count == 11'd0) | (field_count > 11'd1280);
  assign captured_samples = {1'b0, word_count, 2'b00};
  assign length_bad = ~sector_valid | (field_n < 16'd256) | (field_n > 16'd40960) |
                      ({1'b0, field_n} > captured_samples);
  assign words_needed = field_n[15:5] + {10'd0, |field_n[4:0]};
  assign decisions_short = ~decisions_valid | (wb_words < words_needed);

  // Select a status register. Register 2 reads as cleared while the retry start pulse is out, the cycle
  // before retry control clears it.
  logic [23:0] status_data;

  always_comb begin
    status_data = 24'd0;
    case (field_register)
      3'd0: status_data = {4'd0, retry_running, wb_open, capture_overflow, sector_valid,
                           capture_running, capture_armed, word_count};
      3'd1: status_data = {12'd0, decisions_valid, wb_words};
      3'd2: status_data = {7'd0, status_double_error & ~retry_start_q, status_corrections & ~{16{retry_start_q}}};
      3'd3: status_data = {7'd0, status_cycles};
      3'd4: status_data = {10'd0, decision_ecc_mask, sample_ecc_mask};
      3'd5: status_data = {6'd0, status_end_phase, status_retrained};
      default: status_data = 24'd0;
    endcase
  end

  // Judge the held command
  logic [3:0]  outcome;
  logic [23:0] outcome_data;
  logic        do_target;
  logic        do_steps;
  logic        do_param_write;
  logic        do_param_read;
  logic        do_arm;
  logic        do_disarm;
  logic        do_writeback;
  logic        do_retry;
  logic        do_ecc_diag;

  always_comb begin
    outcome = ST_OK;
    outcome_data = 24'd0;
    do_target = 1'b0;
    do_steps = 1'b0;
    do_param_write = 1'b0;
    do_param_read = 1'b0;
    do_arm = 1'b0;
    do_disarm = 1'b0;
    do_writeback = 1'b0;
    do_retry = 1'b0;
    do_ecc_diag = 1'b0;
    case (opcode)
      OP_TARGET: begin
        if (retry_running) outcome = ST_BUSY;
        else do_target = 1'b1;
      end
      OP_STEPS: begin
        if (retry_running) outcome = ST_BUSY;
        else if (steps_bad) outcome = ST_RANGE;
        else do_steps = 1'b1;
      end
      OP_PARAM_TAPS, OP_PARAM_BIAS: begin
        if (retry_running) outcome = ST_BUSY;
        else do_param_write = 1'b1;
      end
      OP_PARAM_VAR: begin
        if (retry_running) outcome = ST_BUSY;
        else if (field_variance == 16'd0) outcome = ST_RANGE;
        else do_param_write = 1'b1;
      end
      OP_PARAM_READ: begin
        if (retry_running) outcome = ST_BUSY;
        else if (field_part == 2'd3) outcome = ST_RANGE;
        else do_param_read = 1'b1;
      end
      OP_ARM: begin
        if (capture_busy) outcome = ST_OK;
        else if (wb_open | retry_running) outcome = ST_BUSY;
        else do_arm = 1'b1;
      end
      OP_DISARM: begin
        if (capture_running | capture_start_pending) outcome = ST_BUSY;
        else do_disarm = capture_armed;
      end
      OP_WRITEBACK: begin
        if (capture_busy | retry_running) outcome = ST_BUSY;
        else if (count_bad) outcome = ST_RANGE;
        else do_writeback = 1'b1;
      end
      OP_RETRY: begin
        if (capture_busy | wb_open | retry_running) outcome = ST_BUSY;
        else if (length_bad) outcome = ST_LENGTH;
        else if (decisions_short) outcome = ST_DECISIONS;
        else do_retry = 1'b1;
      end
      OP_STATUS: begin
        if (field_register > 3'd5) outcome = ST_RANGE;
        else outcome_data = status_data;
      end
      OP_ECC_DIAG: begin
        do_ecc_diag = 1'b1;
      end
      OP_ABORT: begin
        outcome = ST_OK;
      end
      default: begin
        outcome = ST_UNKNOWN;
      end
    endcase
  end

  assign load_command = execute & ~do_retry & ~do_param_read;

  // Pick one part of a read word
  logic [23:0] read_data;

  always_comb begin
    case (cmd_q[6:5])
      2'd0: read_data = {4'd0, host_rd_data[19:0]};
      2'd1: read_data = {14'd0, host_rd_data[29:20]};
      default: read_data = {8'd0, host_rd_data[45:30]};
    endcase
  end

  // Load the response register
  logic rsp_clk;

  ddnp_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (load_retry | load_command | load_read),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (rst) rsp_q <= 32'd0;
    else if (load_retry) rsp_q <= retry_rsp_data;
    else if (load_read) rsp_q <= {OP_PARAM_READ, ST_OK, read_data};
    else rsp_q <= {opcode, outcome, outcome_data};
  end

  // Track the handshakes
  logic cmd_full_next;
  logic rsp_valid_next;
  logic read_pending_next;

  assign cmd_full_next = accept | (cmd_full_q & ~execute);
  assign rsp_valid_next = load_retry | load_command | load_read | (rsp_valid_q & ~rsp_taken);
  assign read_pending_next = (execute & do_param_read) | read_issue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_q <= 1'b0;
      cmd_full_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      saw_retry_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_return_q <= 1'b0;
    end else begin
      cmd_ready_q <= ~cmd_full_next & ~rsp_valid_next & ~read_pending_next;
      cmd_full_q <= cmd_full_next;
      rsp_valid_q <= rsp_valid_next;
      if (execute) saw_retry_q <= 1'b0;
      else if (load_retry & (cmd_full_q | accept)) saw_retry_q <= 1'b1;
      read_issue_q <= execute & do_param_read;
      read_return_q <= read_issue_q;
    end
  end

  // Issue dispatch pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      arm <= 1'b0;
      disarm <= 1'b0;
      wb_open_start <= 1'b0;
      retry_start_q <= 1'b0;
      host_rd_en <= 1'b0;
      host_wr_en <= 1'b0;
    end else begin
      arm <= execute & do_arm;
      disarm <= execute & do_disarm;
      wb_open_start <= execute & do_writeback;
      retry_start_q <= execute & do_retry;
      host_rd_en <= execute & do_param_read;
      host_wr_en <= execute & do_param_write;
    end
  end

  assign retry_start = retry_start_q;

  // Latch dispatch arguments
  logic argument_clk;

  ddnp_clock_gate u_argument_gate (
    .clk       (clk),
    .enable    (execute),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (argument_clk)
  );

  // Keep one word address, the argument bits 24:5 and the written group (taps, bias or variance), and spread
  // them over the working memory's word, since every field of a write is a slice of those bits
  logic [4:0]  host_addr;
  logic [19:0] write_field;
  logic [2:0]  write_group;

  always_ff @(posedge argument_clk) begin
    wb_count <= field_count;
    retry_n <= field_n;
    retry_start_set <= cmd_q[17:16];
    retry_result_set <= cmd_q[19:18];
    host_addr <= word_addr;
    write_field <= cmd_q[24:5];
    write_group[0] <= opcode == OP_PARAM_TAPS;
    write_group[1] <= opcode == OP_PARAM_BIAS;
    write_group[2] <= (opcode != OP_PARAM_TAPS) && (opcode != OP_PARAM_BIAS);
  end

  assign host_rd_addr = host_addr;
  assign host_wr_addr = host_addr;
  assign host_wr_data = {{16{write_group[2]}} & write_field[15:0], {10{write_group[1]}} & write_field[9:0],
                         {20{write_group[0]}} & write_field[19:0]};
  assign host_wr_mask = {{16{write_group[2]}}, {10{write_group[1]}}, {20{write_group[0]}}};

  // Update the configuration
  logic config_clk;

  ddnp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (execute & (do_target | do_steps | do_ecc_diag)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_g0 <= 8'd32;
      cfg_g1 <= 8'd16;
      cfg_metric_shift <= 3'd6;
      cfg_rel_shift <= 3'd2;
      cfg_k_p <= 5'd16;
      cfg_k_b <= 5'd6;
      cfg_k_v <= 5'd6;
      sample_ecc_mask <= 7'd0;
      decision_ecc_mask <= 7'd0;
    end else begin
      if (do_target) begin
        cfg_g0 <= cmd_q[7:0];
        cfg_g1 <= cmd_q[15:8];
        cfg_metric_shift <= cmd_q[18:16];
        cfg_rel_shift <= cmd_q[21:19];
      end
      if (do_steps) begin
        cfg_k_p <= field_k_p;
        cfg_k_b <= field_k_b;
        cfg_k_v <= field_k_v;
      end
      if (do_ecc_diag) begin
        sample_ecc_mask <= cmd_q[6:0];
        decision_ecc_mask <= cmd_q[13:7];
      end
    end
  end

endmodule
