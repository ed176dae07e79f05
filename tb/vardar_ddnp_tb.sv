// Vardar-DDNP top-level testbench

module vardar_ddnp_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import ddnp_tb_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [31:0]  eq_sample;
  logic         eq_valid;
  logic         eq_sector_start;
  logic         eq_sector_end;
  logic [31:0]  seq_cmd_data;
  logic         seq_cmd_valid;
  logic         seq_cmd_ready;
  logic [31:0]  seq_rsp_data;
  logic         seq_rsp_valid;
  logic         seq_rsp_ready;
  logic [31:0]  dec_data;
  logic         dec_start;
  logic         dec_valid;
  logic         dec_ready;
  logic [1:0]   llr_valid;
  logic         llr_ready;
  logic [5:0]   llr_value0;
  logic [15:0]  llr_index0;
  logic [5:0]   llr_value1;
  logic [15:0]  llr_index1;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [287:0] bm_in;
  logic [287:0] bm_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vardar_ddnp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sector_start (eq_sector_start),
    .eq_sector_end   (eq_sector_end),
    .seq_cmd_data    (seq_cmd_data),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_cmd_ready   (seq_cmd_ready),
    .seq_rsp_data    (seq_rsp_data),
    .seq_rsp_valid   (seq_rsp_valid),
    .seq_rsp_ready   (seq_rsp_ready),
    .dec_data        (dec_data),
    .dec_start       (dec_start),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_value0      (llr_value0),
    .llr_index0      (llr_index0),
    .llr_value1      (llr_value1),
    .llr_index1      (llr_index1),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .bm_in           (bm_in),
    .bm_out          (bm_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Fabric side
  logic fab_reset_request;
  logic shift_hold;
  int   bus_mark_edge;
  int   bus_errors;
  int   bus_checked;
  int   bus_marks_checked;

  ddnp_tb_bus bus (
    .fab_clk       (fab_clk),
    .reset_request (fab_reset_request),
    .hold_checks   (shift_hold),
    .mark_edge     (bus_mark_edge),
    .fab_rst_n     (fab_rst_n),
    .bm_in         (bm_in),
    .bm_out        (bm_out),
    .errors        (bus_errors),
    .checked       (bus_checked),
    .marks_checked (bus_marks_checked)
  );

  // Run state
  ddnp_model_pkg::ddnp_model model;
  string     test_name;
  int        seed;
  int        errors;
  int        cycle;
  int        watchdog_cycles;
  real       period_ns;

  // Compute reset as seen by the block
  int        reset_request;
  bit        sync0;
  bit        sync1;
  bit        previous_reset_edge;
  bit        checks_on;
  int        normal_edges;
  int        reset_count;

  // Edges of a compute reset, counted from the first that samples rst_n low
  int          reset_low_edges;
  bit          lost_edge;
  int          lost_commands;
  int          lost_dec_words;
  int          lost_llrs;
  int          edge_offer;
  bit          edge_cmd_armed;
  logic [31:0] edge_cmd;
  bit          edge_dec_armed;
  logic [31:0] edge_dec;
  bit          edge_llr_armed;
  bit          edge_rsp_armed;
  bit          edge_eq_armed;
  logic [31:0] edge_eq;
  bit          edge_eq_start;
  bit          edge_eq_end;
  bit          first_access_pending;
  bit          held_access;
  int          lost_responses;

  // Port drivers
  typedef struct {
    logic [31:0] data;
    bit          valid;
    bit          start;
    bit          end_mark;
  } eq_item_t;

  typedef struct {
    logic [31:0] data;
    bit          start;
  } dec_item_t;

  eq_item_t    eq_queue[$];
  dec_item_t   dec_queue[$];
  logic [31:0] cmd_queue[$];
  logic [31:0] cmd_after_reset[$];
  int          cmd_gap_percent;
  int          dec_gap_percent;
  int          rsp_ready_percent;
  int          llr_ready_percent;
  bit          cmd_moved;
  bit          dec_moved;
  int          cmds_moved;
  int          dec_words_moved;

  // Scoreboard
  typedef struct {
    logic [31:0] command;
    logic [31:0] response;
    logic [31:0] mask;
    int          taken;
    bit          during_retry;
  } expected_t;

  expected_t   rsp_expected[$];
  logic [31:0] last_response;
  bit          retry_pending;
  int          retry_accept_cycle;
  int          retry_last_llr_cycle;
  int          last_retry_cycles;
  int          retries_done;
  int          llrs_moved[2];
  int          llrs_total;
  int          responses_checked;
  bit          writeback_confirmed;
  bit          rsp_waiting;
  logic [31:0] rsp_held;
  bit [1:0]    llr_waiting;
  logic [21:0] llr_held[2];
  int          retry_first_llr_cycle;

  // Abort. The expected end is -1 with no abort planned, 0 for a retry that must still end
  // whole, else the phase that the ABORTED response must give.
  string       case_label;
  int          abort_expect_phase;
  int          abort_bound;
  bit          abort_llr_high;
  int          abort_taken_cycle;
  int          retry_load_cycle;
  int          retry_end_status;
  logic [31:0] retry_end_word;
  bit          rsp_seen_valid;
  bit          rsp_moved_last;
  bit          llr_hold_last;
  int          llr_release_cycle;
  logic [23:0] last_status5;
  int          status2_checked;
  bit          status2_bound_failed;
  bit          status2_trace;
  logic [23:0] status2_values[$];
  int          status2_edges[$];

  // Command at a chosen edge
  int          command_at_cycle;
  logic [31:0] command_at_word;

  // Port order. While order_record is set, equalizer and decision words and commands are kept
  // with their edges instead of reaching the model, so that a test can try each order of them.
  typedef enum int {
    EVENT_EQ,
    EVENT_DEC,
    EVENT_COMMAND
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [31:0] data;
    bit          start;
    bit          end_mark;
    int          at_edge;
  } port_event_t;

  bit          order_record;
  port_event_t order_events[$];

  // Current sector
  bit          sector_bits[];
  logic [31:0] sector_words[];

  initial begin
    rst_n = 1'b0;
    eq_sample = '0;
    eq_valid = 1'b0;
    eq_sector_start = 1'b0;
    eq_sector_end = 1'b0;
    seq_cmd_data = '0;
    seq_cmd_valid = 1'b0;
    seq_rsp_ready = 1'b1;
    dec_data = '0;
    dec_start = 1'b0;
    dec_valid = 1'b0;
    llr_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    fab_reset_request = 1'b1;
    errors = 0;
    cycle = 0;
    watchdog_cycles = 100000;
    reset_request = 8;
    sync0 = 1'b0;
    sync1 = 1'b0;
    previous_reset_edge = 1'b1;
    checks_on = 1'b0;
    normal_edges = 0;
    reset_count = 0;
    reset_low_edges = 0;
    lost_edge = 1'b0;
    lost_commands = 0;
    lost_dec_words = 0;
    lost_llrs = 0;
    edge_offer = 0;
    edge_cmd_armed = 1'b0;
    edge_cmd = '0;
    edge_dec_armed = 1'b0;
    edge_dec = '0;
    edge_llr_armed = 1'b0;
    edge_rsp_armed = 1'b0;
    edge_eq_armed = 1'b0;
    edge_eq = '0;
    edge_eq_start = 1'b0;
    edge_eq_end = 1'b0;
    first_access_pending = 1'b0;
    held_access = 1'b0;
    lost_responses = 0;
    shift_hold = 1'b0;
    bus_mark_edge = 0;
    cmd_gap_percent = 0;
    dec_gap_percent = 0;
    rsp_ready_percent = 100;
    llr_ready_percent = 100;
    cmd_moved = 1'b0;
    dec_moved = 1'b0;
    cmds_moved = 0;
    dec_words_moved = 0;
    last_response = '0;
    retry_pending = 1'b0;
    retry_accept_cycle = 0;
    retry_last_llr_cycle = 0;
    last_retry_cycles = 0;
    retries_done = 0;
    llrs_moved = '{0, 0};
    llrs_total = 0;
    responses_checked = 0;
    writeback_confirmed = 1'b0;
    rsp_waiting = 1'b0;
    rsp_held = '0;
    llr_waiting = '0;
    llr_held = '{22'd0, 22'd0};
    retry_first_llr_cycle = -1;
    case_label = "";
    abort_expect_phase = -1;
    abort_bound = 0;
    abort_llr_high = 1'b0;
    command_at_cycle = -1;
    command_at_word = '0;
    abort_taken_cycle = -1;
    retry_load_cycle = -1;
    retry_end_status = -1;
    retry_end_word = '0;
    rsp_seen_valid = 1'b0;
    rsp_moved_last = 1'b0;
    llr_hold_last = 1'b0;
    llr_release_cycle = 0;
    last_status5 = '0;
    status2_checked = 0;
    status2_bound_failed = 1'b0;
    status2_trace = 1'b0;
    order_record = 1'b0;
  end

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Fabric clock, started off phase so that its edges drift against clk
  initial begin
    fab_clk = 1'b0;
    #0.293;
    forever begin
      #0.834 fab_clk = 1'b1;
      #0.833 fab_clk = 1'b0;
    end
  end

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (case_label != "") text = {case_label, ": ", text};
    if (errors <= 25) $error("[%0d] %s", cycle, text);
    if (errors == 25) $display("ERROR further messages suppressed");
  endfunction

  function automatic void finish_run();
    $display("[%0d] summary: %0d responses, %0d LLRs, %0d retries, %0d compute resets, %0d bus cycles checked",
             cycle, responses_checked, llrs_total, retries_done, reset_count, bus_checked);
    if (errors == 0 && bus_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d compute errors, %0d bus errors)", errors, bus_errors);
    $finish;
  endfunction

  function automatic string hex(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // Model reset at the first edge that the block spends in reset
  function automatic void reset_scoreboard();
    if (retry_pending) begin
      $display("[%0d] retry aborted by reset after %0d + %0d LLRs, %0d + %0d discarded", cycle,
               llrs_moved[0], llrs_moved[1], model.llr[0].size(), model.llr[1].size());
    end
    model.reset();
    model.llr[0].delete();
    model.llr[1].delete();
    retry_pending = 1'b0;
    rsp_expected.delete();
    writeback_confirmed = 1'b0;
    last_retry_cycles = 0;
    rsp_waiting = 1'b0;
    llr_waiting = '0;
    abort_taken_cycle = -1;
    command_at_cycle = -1;
    llr_hold_last = 1'b0;
  endfunction

  function automatic void issue_command(logic [31:0] word);
    logic [31:0] response;
    bit          immediate;
    bit          running;

    // Keep a command of an order case for the test to place among the words
    if (order_record) begin
      order_events.push_back('{kind: EVENT_COMMAND, data: word, start: 1'b0, end_mark: 1'b0, at_edge: cycle});
      rsp_expected.push_back('{command: word, response: '1, mask: '0, taken: cycle, during_retry: 1'b0});
      cmds_moved++;
      return;
    end

    // The decoder holds a taken ABORT, and takes nothing else, until the retry has answered
    if (retry_pending && abort_taken_cycle >= 0) begin
      fail($sformatf("command %s taken %0d edges after an ABORT that still waits for the retry's response",
                     hex(word), cycle - abort_taken_cycle));
    end
    if (retry_pending && word[31:28] == OP_ABORT && abort_taken_cycle < 0) begin
      abort_taken_cycle = cycle;
      $display("[%0d] ABORT taken %0d edges after the RETRY, %0d + %0d LLRs moved", cycle,
               cycle - retry_accept_cycle, llrs_moved[0], llrs_moved[1]);
    end
    if (word[31:28] == OP_RETRY && !model.retry_samples_known) begin
      fail("RETRY taken before K of the aborted retry was read, so the model cannot follow it");
    end
    running = model.retry_running;
    immediate = model.command(word, response);
    cmds_moved++;
    if (immediate) begin
      rsp_expected.push_back('{command: word, response: response, mask: model.response_mask, taken: cycle,
                               during_retry: running});
    end else if (word[31:28] == OP_RETRY) begin
      retry_pending = 1'b1;
      status2_bound_failed = 1'b0;
      retry_accept_cycle = cycle;
      retry_last_llr_cycle = cycle;
      retry_first_llr_cycle = -1;
      retry_load_cycle = -1;
      retry_end_status = -1;
      abort_taken_cycle = -1;
      llrs_moved = '{0, 0};
      $display("[%0d] retry accepted: N=%0d, set %0d to %0d, expecting %0d + %0d LLRs", cycle,
               word[15:0], word[17:16], word[19:18], model.llr[0].size(), model.llr[1].size());
    end else begin
      fail($sformatf("model gave no response to command %s", hex(word)));
    end
  endfunction

  function automatic void finish_retry(logic [31:0] data);
    logic [31:0] expected;
    int          measured;
    measured = retry_last_llr_cycle - retry_accept_cycle;
    expected = model.retry_response;
    retry_end_status = ST_OK;
    retry_end_word = data;
    if (model.llr[0].size() != 0 || model.llr[1].size() != 0) begin
      fail($sformatf("retry response with %0d + %0d LLRs still expected", model.llr[0].size(),
                     model.llr[1].size()));
    end
    if (data[31:17] !== expected[31:17]) begin
      fail($sformatf("retry response %s, expected %s in bits 31:17", hex(data), hex(expected)));
    end
    if (int'(data[16:0]) != ((measured > 131071) ? 131071 : measured)) begin
      fail($sformatf("retry response reports %0d cycles, measured %0d", data[16:0], measured));
    end
    last_retry_cycles = (measured > 131071) ? 131071 : measured;
    retries_done++;
    $display("[%0d] retry done: %0d + %0d LLRs, %0d cycles, single errors %0d, double %0d", cycle,
             llrs_moved[0], llrs_moved[1], measured, data[23:18], data[17]);
    model.retry_finished(last_retry_cycles);
    retry_pending = 1'b0;
  endfunction

  function automatic void check_response(logic [31:0] data);
    expected_t   entry;
    logic [31:0] expected;
    responses_checked++;
    last_response = data;
    if (retry_pending && data[31:28] == OP_RETRY && data[27:24] == ST_OK) begin
      finish_retry(data);
      return;
    end
    if (rsp_expected.size() == 0) begin
      fail($sformatf("response %s with none expected", hex(data)));
      return;
    end
    entry = rsp_expected.pop_front();
    expected = entry.response;

    // Compare only the bits that the model predicts, such as a counter read mid-retry
    if ((data & entry.mask) !== (expected & entry.mask)) begin
      fail($sformatf("response to %s is %s, expected %s under mask %s", hex(entry.command), hex(data),
                     hex(expected), hex(entry.mask)));
    end
    if (entry.command[31:28] == OP_WRITEBACK && expected[27:24] == ST_OK) writeback_confirmed = 1'b1;

    // Register 2 read while a retry runs counts that retry's pass alone
    if (entry.command[31:28] == OP_STATUS && entry.command[2:0] == 3'd2 && entry.during_retry &&
        data[27:24] == ST_OK) begin
      if (!model.status2_running_fits(data[23:0]) && !status2_bound_failed) begin
        fail($sformatf("status 2 taken %0d edges after the RETRY reads %06h: the running pass has %0d single errors and %s double error",
                       entry.taken - retry_accept_cycle, data[23:0], model.retry_singles, model.retry_double ? "a" : "no"));
        status2_bound_failed = 1'b1;
      end
      if (status2_trace) begin
        status2_values.push_back(data[23:0]);
        status2_edges.push_back(entry.taken - retry_accept_cycle);
      end
    end

    // K and the error count of a retry aborted in the copy or retrain phase come from the block,
    // within the limits that the model sets
    if (entry.command[31:28] == OP_STATUS && entry.command[2:0] == 3'd5 && data[27:24] == ST_OK) begin
      last_status5 = data[23:0];
      if (!model.retry_samples_known && !model.retry_running) begin
        if (data[17:16] != 2'd1 || int'(data[15:0]) > model.retry_n) begin
          fail($sformatf("status 5 reads %s after an abort in the copy or retrain phase: phase %0d, K = %0d of N = %0d",
                         hex(data), data[17:16], data[15:0], model.retry_n));
        end
        model.set_abort_samples(int'(data[15:0]));
      end
    end
    if (entry.command[31:28] == OP_STATUS && entry.command[2:0] == 3'd2 && data[27:24] == ST_OK &&
        entry.mask != 32'hFFFF_FFFF && !model.retry_running && model.retry_end == ddnp_model_pkg::END_RETRAIN) begin
      status2_checked++;
      if (!model.retry_samples_known) begin
        fail("status 2 answered before status 5 gave K");
      end else if (!model.status2_fits(data[23:0])) begin
        fail($sformatf("status 2 reads %0d single errors, double %0d, after an abort at K = %0d: expected %0d to %0d, double %0d to %0d",
                       data[15:0], data[16], model.retry_samples, model.retry_singles_low, model.retry_singles_high,
                       model.retry_double_low, model.retry_double_high));
      end
    end
  endfunction

  // A retry response has just been loaded into the response register. An ABORTED one ends the
  // retry here, so that the model holds the aborted state before the next command is taken.
  function automatic void retry_loaded(logic [31:0] data);
    int   measured;
    int   phase;
    retry_load_cycle = cycle - 1;
    if (data[27:24] == ST_OK) begin
      if (abort_expect_phase > 0) begin
        fail($sformatf("retry ended whole with %s, expected ABORTED in phase %0d (ABORT taken %0d edges after the RETRY)",
                       hex(data), abort_expect_phase, abort_taken_cycle - retry_accept_cycle));
      end
      return;
    end

    // Phase, count and bound
    measured = retry_load_cycle - 1 - retry_accept_cycle;
    phase = int'(data[18:17]);
    if (abort_taken_cycle < 0) fail($sformatf("retry answered %s with no ABORT taken", hex(data)));
    if (abort_expect_phase == 0) begin
      fail($sformatf("retry answered %s, expected OK with its full data for an ABORT taken at the edge of the last LLR or later",
                     hex(data)));
    end else if (abort_expect_phase > 0 && phase != abort_expect_phase) begin
      fail($sformatf("ABORTED response %s gives phase %0d, expected %0d", hex(data), phase, abort_expect_phase));
    end
    if (data[23:19] != 5'd0) fail($sformatf("ABORTED response %s has bits 23:19 set", hex(data)));
    if (int'(data[16:0]) != ((measured > 131071) ? 131071 : measured)) begin
      fail($sformatf("ABORTED response reports %0d cycles, the testbench counts %0d edges from the RETRY to the edge before the load",
                     data[16:0], measured));
    end
    if (abort_taken_cycle >= 0 && abort_bound > 0 && retry_load_cycle - abort_taken_cycle > abort_bound) begin
      fail($sformatf("ABORTED response loaded %0d edges after the ABORT, limit %0d", retry_load_cycle - abort_taken_cycle,
                     abort_bound));
    end
    $display("[%0d] retry aborted: phase %0d, %0d cycles, response loaded %0d edges after the ABORT, %0d + %0d LLRs moved",
             cycle, phase, measured, retry_load_cycle - abort_taken_cycle, llrs_moved[0], llrs_moved[1]);

    // LLRs: none before detection, and every one moved before the load
    if (phase != 3 && llrs_moved[0] + llrs_moved[1] != 0) begin
      fail($sformatf("%0d LLRs moved in a retry aborted in phase %0d", llrs_moved[0] + llrs_moved[1], phase));
    end
    if (llrs_moved[0] + llrs_moved[1] != 0 && retry_last_llr_cycle >= retry_load_cycle) begin
      fail($sformatf("LLR moved at edge %0d, not before the response was loaded at edge %0d", retry_last_llr_cycle,
                     retry_load_cycle));
    end
    if (llr_valid != 2'b00) fail($sformatf("LLRs still offered (llr_valid %b) when the ABORTED response was loaded", llr_valid));
    if (abort_llr_high && abort_taken_cycle >= 0 && llrs_moved[0] + llrs_moved[1] != 0 &&
        retry_last_llr_cycle > abort_taken_cycle + 4) begin
      fail($sformatf("last LLR moved %0d edges after the ABORT with llr_ready high, limit 4", retry_last_llr_cycle - abort_taken_cycle));
    end

    // Model and scoreboard
    if (phase < 1 || phase > 3) phase = (abort_expect_phase > 0) ? abort_expect_phase : 1;
    last_retry_cycles = (measured > 131071) ? 131071 : measured;
    model.retry_aborted(phase, int'(data[16:0]));
    retries_done++;
    retry_pending = 1'b0;
    retry_end_status = ST_ABORTED;
    retry_end_word = data;
    rsp_expected.push_front('{command: {OP_RETRY, 28'd0}, response: data, mask: 32'hFFFF_FFFF, taken: cycle,
                              during_retry: 1'b0});
  endfunction

  function automatic void check_llr(int slot);
    ddnp_model_pkg::llr_t expected;
    int   index;
    int   value;
    index = (slot == 0) ? int'(llr_index0) : int'(llr_index1);
    value = (slot == 0) ? int'($signed(llr_value0)) : int'($signed(llr_value1));
    llrs_total++;
    if (model.llr[slot].size() == 0) begin
      fail($sformatf("slot %0d moved LLR %0d at index %0d with none expected", slot, value, index));
      return;
    end
    expected = model.llr[slot].pop_front();
    llrs_moved[slot]++;
    if (retry_first_llr_cycle < 0) retry_first_llr_cycle = cycle;
    retry_last_llr_cycle = cycle;
    if (index != expected.index || value != expected.value) begin
      fail($sformatf("slot %0d LLR %0d: index %0d value %0d, expected index %0d value %0d (the model gives %0d for index %0d)",
                     slot, llrs_moved[slot] - 1, index, value, expected.index, expected.value, model.llr_at(index), index));
    end
  endfunction

  // Output checks on the values that the last edge left
  function automatic void check_outputs(bit reset_window);
    if ($isunknown({seq_cmd_ready, seq_rsp_valid, dec_ready, llr_valid, scan_out})) begin
      fail("control output unknown");
    end
    if (seq_rsp_valid === 1'b1 && $isunknown(seq_rsp_data)) fail("seq_rsp_data unknown while valid");
    if (llr_valid[0] === 1'b1 && $isunknown({llr_value0, llr_index0})) fail("slot 0 unknown while valid");
    if (llr_valid[1] === 1'b1 && $isunknown({llr_value1, llr_index1})) fail("slot 1 unknown while valid");

    // Ready and valid low while the synchronized reset is asserted
    if (reset_window && (seq_cmd_ready || seq_rsp_valid || dec_ready || llr_valid != 2'b00)) begin
      fail($sformatf("handshake output high in reset: cmd_ready %b rsp_valid %b dec_ready %b llr_valid %b",
                     seq_cmd_ready, seq_rsp_valid, dec_ready, llr_valid));
    end
    if (reset_window) return;

    // Hold every offered word until it moves
    if (rsp_waiting && (!seq_rsp_valid || seq_rsp_data !== rsp_held)) begin
      fail($sformatf("response %s withdrawn or changed before it moved", hex(rsp_held)));
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (llr_waiting[slot]) begin
        if (!llr_valid[slot] || (slot == 0 ? {llr_value0, llr_index0} : {llr_value1, llr_index1}) !== llr_held[slot]) begin
          fail($sformatf("slot %0d LLR withdrawn or changed before it moved", slot));
        end
      end
      if (llr_valid[slot] && model.llr[slot].size() == 0) begin
        fail($sformatf("slot %0d valid with no LLR expected", slot));
      end
    end
    if (seq_rsp_valid && rsp_expected.size() == 0 && !retry_pending) begin
      fail($sformatf("response %s offered with none expected", hex(seq_rsp_data)));
    end

    // Decision port open exactly while a write-back is open. The model knows that only once an
    // order case has been resolved.
    if (order_record) return;
    if (dec_ready && !model.dec_open()) fail("dec_ready high with no write-back open");
    if (!model.dec_open()) writeback_confirmed = 1'b0;
    if (writeback_confirmed && !dec_ready) fail("dec_ready low during an open write-back");
  endfunction

  // Cycle engine. Every port is driven and observed at the falling edge, between the
  // rising edges that sample it, so the bench never races the block's flops.
  always @(negedge clk) begin
    bit reset_edge;
    bit reset_window;
    cycle++;
    reset_edge = !sync1;
    reset_window = reset_edge || previous_reset_edge;
    if (cycle >= 4) checks_on = 1'b1;
    if (checks_on && !shift_hold) check_outputs(reset_window);

    // Note each retry response as it is loaded
    if (checks_on && !shift_hold && !reset_window && retry_pending && seq_rsp_valid === 1'b1 &&
        (!rsp_seen_valid || rsp_moved_last) && seq_rsp_data[31:28] == OP_RETRY &&
        (seq_rsp_data[27:24] == ST_OK || seq_rsp_data[27:24] == ST_ABORTED)) begin
      retry_loaded(seq_rsp_data);
    end

    // Enter reset
    if (checks_on && reset_edge && !previous_reset_edge) begin
      reset_count++;
      $display("[%0d] compute reset reaches the block", cycle);
      reset_scoreboard();
    end

    // Drive rst_n
    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_request--;
    end else begin
      rst_n = 1'b1;
    end

    // Number the next edge within the reset. Edges 1 and 2 still take transfers, which the
    // reset then loses.
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    lost_edge = checks_on && (reset_low_edges == 1 || reset_low_edges == 2);

    // A command held valid through the reset is the first access, at the same edge
    if (normal_edges == 1 && held_access && seq_cmd_valid) begin
      $display("[%0d] command %s held through the reset, first access after it", cycle, hex(seq_cmd_data));
      first_access_pending = 1'b1;
      held_access = 1'b0;
    end

    // Send the queued access in the cycle after edge 3 of the release
    if (normal_edges == 1 && cmd_after_reset.size() != 0 && !seq_cmd_valid) begin
      $display("[%0d] access in the first cycle after reset", cycle);
      while (cmd_after_reset.size() != 0) cmd_queue.push_front(cmd_after_reset.pop_back());
      seq_cmd_data = cmd_queue.pop_front();
      seq_cmd_valid = 1'b1;
      first_access_pending = 1'b1;
    end

    // Drive the equalizer
    if (eq_queue.size() != 0) begin
      eq_item_t item;
      item = eq_queue.pop_front();
      eq_sample = item.data;
      eq_valid = item.valid;
      eq_sector_start = item.start;
      eq_sector_end = item.end_mark;
    end else begin
      eq_valid = 1'b0;
      eq_sector_start = 1'b0;
      eq_sector_end = 1'b0;
    end

    // Drive the decoder
    if (dec_valid && dec_moved) dec_valid = 1'b0;
    dec_moved = 1'b0;
    if (!dec_valid && dec_queue.size() != 0 && int'($urandom_range(99)) >= dec_gap_percent) begin
      dec_item_t item;
      item = dec_queue.pop_front();
      dec_data = item.data;
      dec_start = item.start;
      dec_valid = 1'b1;
    end

    // Drive the sequencer
    if (seq_cmd_valid && cmd_moved) seq_cmd_valid = 1'b0;
    cmd_moved = 1'b0;
    if (!seq_cmd_valid && cmd_queue.size() != 0 && int'($urandom_range(99)) >= cmd_gap_percent) begin
      seq_cmd_data = cmd_queue.pop_front();
      seq_cmd_valid = 1'b1;
    end
    seq_rsp_ready = int'($urandom_range(99)) < rsp_ready_percent;
    llr_ready = int'($urandom_range(99)) < llr_ready_percent;

    // Command at a chosen edge
    if (command_at_cycle == cycle) begin
      if (seq_cmd_valid) begin
        fail($sformatf("sequencer busy with %s at the edge chosen for %s", hex(seq_cmd_data), hex(command_at_word)));
      end
      seq_cmd_data = command_at_word;
      seq_cmd_valid = 1'b1;
    end

    // Keep the retry's last LLRs in their slots until the chosen edge
    if (llr_hold_last && cycle < llr_release_cycle && model.llr[0].size() + model.llr[1].size() > 0 &&
        int'(llr_valid[0]) + int'(llr_valid[1]) >= model.llr[0].size() + model.llr[1].size()) begin
      llr_ready = 1'b0;
    end

    // Offer the armed transfers at the chosen edge of the reset, and hold the LLRs until then
    if (edge_offer != 0 && reset_low_edges == edge_offer) begin
      if (edge_cmd_armed) begin
        seq_cmd_data = edge_cmd;
        seq_cmd_valid = 1'b1;
        edge_cmd_armed = 1'b0;
      end
      if (edge_dec_armed) begin
        dec_data = edge_dec;
        dec_start = 1'b0;
        dec_valid = 1'b1;
        edge_dec_armed = 1'b0;
      end
    end
    if (edge_llr_armed) llr_ready = (edge_offer != 0 && reset_low_edges == edge_offer);
    if (edge_rsp_armed) begin
      seq_rsp_ready = (reset_low_edges == edge_offer);
      if (reset_low_edges > edge_offer) edge_rsp_armed = 1'b0;
    end
    if (edge_eq_armed && edge_offer != 0 && reset_low_edges == edge_offer) begin
      eq_sample = edge_eq;
      eq_valid = 1'b1;
      eq_sector_start = edge_eq_start;
      eq_sector_end = edge_eq_end;
      edge_eq_armed = 1'b0;
      $display("[%0d] equalizer word %s (start %0d, end %0d) at edge %0d of the reset", cycle, hex(edge_eq),
               edge_eq_start, edge_eq_end, reset_low_edges);
    end

    // In shift mode the netlist's outputs follow the chains, so no transfer may happen
    if (shift_hold) begin
      seq_rsp_ready = 1'b0;
      llr_ready = 1'b0;
      scan_in = 16'($urandom());
    end else begin
      scan_in = '0;
    end

    // Transfers at the next edge
    if (!reset_edge && checks_on && !shift_hold) begin
      if (first_access_pending) begin
        if (!(seq_cmd_valid && seq_cmd_ready)) fail("first command after the reset not taken at the first edge allowed");
        first_access_pending = 1'b0;
      end
      if (lost_edge) begin
        if (dec_valid && dec_ready) begin
          $display("[%0d] decision word %s taken at edge %0d of the reset, to be lost", cycle, hex(dec_data),
                   reset_low_edges);
          lost_dec_words++;
          dec_moved = 1'b1;
          dec_words_moved++;
        end
        if (seq_cmd_valid && seq_cmd_ready) begin
          $display("[%0d] command %s taken at edge %0d of the reset, to be lost", cycle, hex(seq_cmd_data),
                   reset_low_edges);
          lost_commands++;
          cmd_moved = 1'b1;
        end
        if (llr_valid != 2'b00 && llr_ready) begin
          $display("[%0d] %0d LLRs moved at edge %0d of the reset", cycle, int'(llr_valid[0]) + int'(llr_valid[1]),
                   reset_low_edges);
          lost_llrs += int'(llr_valid[0]) + int'(llr_valid[1]);
        end
        if (seq_rsp_valid && seq_rsp_ready) begin
          $display("[%0d] response %s moved at edge %0d of the reset", cycle, hex(seq_rsp_data), reset_low_edges);
          lost_responses++;
        end
      end else begin
        if (eq_valid && order_record) begin
          order_events.push_back('{kind: EVENT_EQ, data: eq_sample, start: eq_sector_start, end_mark: eq_sector_end,
                                   at_edge: cycle});
        end else if (eq_valid) begin
          model.eq_word(eq_sample, eq_sector_start, eq_sector_end);
        end
        if (dec_valid && dec_ready) begin
          if (order_record) begin
            order_events.push_back('{kind: EVENT_DEC, data: dec_data, start: dec_start, end_mark: 1'b0, at_edge: cycle});
          end else begin
            model.dec_word(dec_data, dec_start);
          end
          dec_moved = 1'b1;
          dec_words_moved++;
        end
        if (seq_cmd_valid && seq_cmd_ready) begin
          issue_command(seq_cmd_data);
          cmd_moved = 1'b1;
        end
      end
      if (command_at_cycle == cycle) begin
        if (!(seq_cmd_valid && seq_cmd_ready)) fail($sformatf("command %s not taken at the chosen edge %0d", hex(command_at_word), cycle));
        command_at_cycle = -1;
      end
      if (llr_valid[0] && llr_ready) check_llr(0);
      if (llr_valid[1] && llr_ready) check_llr(1);
      if (seq_rsp_valid && seq_rsp_ready) check_response(seq_rsp_data);
    end
    rsp_seen_valid = seq_rsp_valid === 1'b1 && !reset_window;
    rsp_moved_last = seq_rsp_valid === 1'b1 && seq_rsp_ready;
    rsp_waiting = seq_rsp_valid && !seq_rsp_ready && !reset_edge;
    rsp_held = seq_rsp_data;
    llr_waiting[0] = llr_valid[0] && !llr_ready && !reset_edge;
    llr_waiting[1] = llr_valid[1] && !llr_ready && !reset_edge;
    llr_held[0] = {llr_value0, llr_index0};
    llr_held[1] = {llr_value1, llr_index1};

    // Follow the reset synchronizer through the next edge
    sync1 = sync0;
    sync0 = rst_n;
    previous_reset_edge = reset_edge;
    normal_edges = reset_edge ? 0 : normal_edges + 1;

    if (errors >= 40 || bus_errors >= 10) finish_run();
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR [%0d] watchdog: run exceeded %0d cycles", cycle, watchdog_cycles);
      errors++;
      finish_run();
    end
  end

  // Sequence helpers
  task automatic step(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic settle(int cycles = 16);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_commands();
    while (cmd_queue.size() != 0 || (seq_cmd_valid && !cmd_moved) || rsp_expected.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic send(logic [31:0] word);
    cmd_queue.push_back(word);
    wait_commands();
  endtask

  task automatic send_expect(logic [31:0] word, logic [3:0] status);
    send(word);
    if (last_response[27:24] !== status) begin
      fail($sformatf("command %s answered %s, the case needs status %0d", hex(word), hex(last_response), status));
    end
  endtask

  task automatic wait_eq();
    while (eq_queue.size() != 0) @(posedge clk);
  endtask

  task automatic wait_dec();
    while (dec_queue.size() != 0 || (dec_valid && !dec_moved)) @(posedge clk);
  endtask

  task automatic wait_retry();
    while (retry_pending) @(posedge clk);
    settle(4);
  endtask

  // A pulse shorter than the synchronizer leaves sync1 high at first, so wait for the reset to
  // be counted before waiting for its end
  task automatic compute_reset(int cycles);
    int resets_before;
    resets_before = reset_count;
    reset_request = cycles;
    while (reset_request != 0 || reset_count == resets_before || !sync1 || normal_edges < 3) @(posedge clk);
  endtask

  task automatic fabric_reset(int cycles);
    $display("[%0d] fabric reset for %0d fab_clk cycles", cycle, cycles);
    @(posedge fab_clk);
    fab_reset_request = 1'b1;
    repeat (cycles) @(posedge fab_clk);
    fab_reset_request = 1'b0;
  endtask

  task automatic push_idle(int cycles);
    eq_item_t item;
    item = '{data: 32'd0, valid: 1'b0, start: 1'b0, end_mark: 1'b0};
    repeat (cycles) eq_queue.push_back(item);
  endtask

  // Queue sector words first to last, with idle cycles at random
  task automatic push_words(int first, int last, int gap_percent, bit mark_start, bit mark_end);
    eq_item_t item;
    for (int i = first; i <= last; i++) begin
      while (int'($urandom_range(99)) < gap_percent) push_idle(1);
      item.data = sector_words[i];
      item.valid = 1'b1;
      item.start = mark_start && i == first;
      item.end_mark = mark_end && i == last;
      eq_queue.push_back(item);
    end
  endtask

  task automatic push_junk_words(int count, bit marks);
    eq_item_t item;
    for (int i = 0; i < count; i++) begin
      item.data = $urandom();
      item.valid = 1'b1;
      item.start = marks && i == 0;
      item.end_mark = marks && i == count - 1;
      eq_queue.push_back(item);
    end
  endtask

  task automatic new_sector(int words, noise_kind_t kind = NOISE_GAUSS, int spread = 6, int g0 = 32, int g1 = 16);
    make_sector(words, g0, g1, kind, spread, sector_bits, sector_words);
  endtask

  task automatic capture(int words, int gap_percent = 0);
    step($sformatf("capture %0d words", words));
    send_expect(cmd_arm(), ST_OK);
    settle(4);
    push_words(0, words - 1, gap_percent, 1'b1, 1'b1);
    wait_eq();
    settle();
  endtask

  // Queue decision words first to first + count - 1, after some words without a start mark
  task automatic push_decisions(int n, int flips, int junk, int first = 0, int count = -1);
    logic [31:0] words[];
    dec_item_t   item;
    pack_decisions(sector_bits, n, flips, words);
    if (count < 0) count = words.size() - first;
    for (int i = 0; i < junk; i++) begin
      item = '{data: $urandom(), start: 1'b0};
      dec_queue.push_back(item);
    end
    for (int i = first; i < first + count; i++) begin
      item = '{data: words[i], start: i == 0};
      dec_queue.push_back(item);
    end
  endtask

  task automatic write_back(int n, int flips = 0, int junk = 0);
    int count;
    count = (n + 31) / 32;
    step($sformatf("write back %0d decision words", count));
    send_expect(cmd_writeback(count), ST_OK);
    push_decisions(n, flips, junk);
    wait_dec();
    settle();
  endtask

  task automatic retry(int n, int start_set = 0, int result_set = 1);
    send(cmd_retry(n, start_set, result_set));
    if (!retry_pending) fail($sformatf("retry of %0d refused: %s", n, hex(last_response)));
    wait_retry();
  endtask

  // Capture, write back and retry one sector
  task automatic sector_retry(int n, int words = 0, int flips = 8, noise_kind_t kind = NOISE_GAUSS,
                              int spread = 6, int start_set = 0, int result_set = 1);
    if (words == 0) words = (n + 3) / 4;
    new_sector(words, kind, spread);
    capture(words);
    write_back(n, flips);
    retry(n, start_set, result_set);
  endtask

  // Check-bit mask for one word group: a data column h_j in turn, or any 7-bit value
  function automatic logic [6:0] group_mask(int group, bit random_masks);
    return random_masks ? 7'($urandom()) : ddnp_model_pkg::secded_column(group % 32);
  endfunction

  // Capture the sector in groups of words, each written under its own sample mask
  task automatic capture_masked(int words, int group_words, bit random_masks);
    int groups;
    groups = (words + group_words - 1) / group_words;
    step($sformatf("capture %0d words under %0d sample masks", words, groups));
    send_expect(cmd_arm(), ST_OK);
    for (int g = 0; g < groups; g++) begin
      send_expect(cmd_ecc_diag(group_mask(g, random_masks), 0), ST_OK);
      push_words(g * group_words, ((g + 1) * group_words < words ? (g + 1) * group_words : words) - 1, 0,
                 g == 0, g == groups - 1);
      wait_eq();
      settle(4);
    end
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
  endtask

  // Write the decisions back one word at a time, each under its own decision mask
  task automatic write_back_masked(int n, int flips, bit random_masks);
    logic [31:0] words[];
    pack_decisions(sector_bits, n, flips, words);
    step($sformatf("write back %0d decision words under their own masks", words.size()));
    send_expect(cmd_writeback(words.size()), ST_OK);
    for (int i = 0; i < words.size(); i++) begin
      send_expect(cmd_ecc_diag(0, group_mask(words.size() - 1 - i, random_masks)), ST_OK);
      dec_queue.push_back('{data: words[i], start: i == 0});
      wait_dec();
      settle(4);
    end
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
  endtask

  // Draw a sector with a constant offset on every sample and long runs of equal decisions
  task automatic new_offset_sector(int words, int offset, int stay_percent);
    int symbol;
    int previous;
    sector_bits = new[4 * words];
    sector_words = new[words];
    previous = -1;
    for (int i = 0; i < 4 * words; i++) begin
      if (i == 0 || int'($urandom_range(99)) >= stay_percent) sector_bits[i] = 1'($urandom_range(1));
      else sector_bits[i] = sector_bits[i - 1];
      symbol = sector_bits[i] ? 1 : -1;
      sector_words[i / 4][8 * (i % 4) +: 8] = 8'(sat8(8 * symbol + 4 * previous + offset + draw_noise(NOISE_GAUSS, 3)));
      previous = symbol;
    end
  endtask

  task automatic load_context(int index, int p1, int p2, int bias, int variance);
    send_expect(cmd_param_taps(index, p1, p2), ST_OK);
    send_expect(cmd_param_bias(index, bias), ST_OK);
    send_expect(cmd_param_var(index, variance), ST_OK);
  endtask

  task automatic offset_retry(int offset, int stay_percent);
    new_offset_sector(256, offset, stay_percent);
    capture(256);
    write_back(1024);
    retry(1024, 3, 1);
  endtask

  task automatic init_set(int set, int p1 = 0, int p2 = 0, int bias = 0, int variance = 256);
    step($sformatf("load parameter set %0d", set));
    for (int c = 0; c < 8; c++) begin
      send(cmd_param_taps(8 * set + c, p1 + 3 * c, p2 - 2 * c));
      send(cmd_param_bias(8 * set + c, bias + c - 4));
      send(cmd_param_var(8 * set + c, variance + 16 * c));
    end
  endtask

  task automatic read_status();
    for (int r = 0; r < 5; r++) send(cmd_status(r));
  endtask

  task automatic wait_quiet();
    wait_commands();
    wait_eq();
    wait_dec();
    wait_retry();
    settle(8);
  endtask

  // Tests
  task automatic test_workload();
    // One lane detects the whole sector after retraining, about 37,000 cycles more
    watchdog_cycles = (LANES == 1) ? 130000 : 90000;
    init_set(0);
    sector_retry(37000, 0, 40);
    $display("FIGURE retry_cycles %0d", last_retry_cycles);

    // The limit holds for the planned two lanes, and other counts only report their figure
    if (LANES == 2 && last_retry_cycles > 56500) fail($sformatf("retry took %0d cycles, limit 56,500", last_retry_cycles));
  endtask

  task automatic test_idle();
    int quiet_start;
    watchdog_cycles = 12000;
    step("configure");
    send_expect(cmd_target(30, 14, 5, 3), ST_OK);
    send_expect(cmd_steps(16, 6, 6), ST_OK);
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    init_set(0);
    read_status();
    step("idle for 4000 cycles");
    quiet_start = responses_checked + llrs_total + dec_words_moved;
    settle(4000);
    if (responses_checked + llrs_total + dec_words_moved != quiet_start) fail("port activity while idle");
    $display("[%0d] no response, LLR or decision transfer while idle", cycle);
    read_status();
  endtask

  task automatic test_capture();
    watchdog_cycles = 40000;
    new_sector(600);

    step("words while not armed are dropped");
    push_words(0, 99, 0, 1'b1, 1'b1);
    wait_eq();
    settle();
    read_status();

    step("junk before the start mark, then a sector with gaps");
    send_expect(cmd_arm(), ST_OK);
    send(cmd_status(0));
    push_junk_words(20, 1'b0);
    push_words(0, 499, 20, 1'b1, 1'b1);
    wait_eq();
    settle();
    read_status();

    step("start mark inside a capture restarts it");
    send_expect(cmd_arm(), ST_OK);
    push_words(0, 149, 0, 1'b1, 1'b0);
    push_words(150, 449, 5, 1'b1, 1'b1);
    wait_eq();
    settle();
    send(cmd_status(0));

    step("one-word sector");
    send_expect(cmd_arm(), ST_OK);
    push_words(7, 7, 0, 1'b1, 1'b1);
    wait_eq();
    settle();
    send(cmd_status(0));

    step("disarm before the start, then an unarmed sector");
    send_expect(cmd_arm(), ST_OK);
    send_expect(cmd_disarm(), ST_OK);
    push_words(0, 63, 0, 1'b1, 1'b1);
    wait_eq();
    settle();
    send(cmd_status(0));

    step("status while running, disarm refused, arm again");
    send_expect(cmd_arm(), ST_OK);
    push_words(0, 299, 0, 1'b1, 1'b0);
    wait_eq();
    settle();
    send(cmd_status(0));
    send_expect(cmd_disarm(), ST_BUSY);
    send_expect(cmd_arm(), ST_OK);
    push_words(300, 599, 0, 1'b0, 1'b1);
    wait_eq();
    settle();
    read_status();

    step("overflow at 10240 words");
    new_sector(10300);
    send_expect(cmd_arm(), ST_OK);
    push_words(0, 10259, 0, 1'b1, 1'b0);
    push_words(10260, 10299, 0, 1'b0, 1'b1);
    wait_eq();
    settle();
    read_status();
    send_expect(cmd_retry(256, 0, 1), ST_LENGTH);

    step("capture after the overflow");
    new_sector(2000);
    capture(2000);
    read_status();
  endtask

  task automatic test_backpressure();
    int taken;
    watchdog_cycles = 60000;
    init_set(0);
    init_set(1, 5, -3, 2, 300);
    cmd_gap_percent = 30;
    dec_gap_percent = 30;
    rsp_ready_percent = 60;
    llr_ready_percent = 50;

    step("response port held off with a burst of commands");
    rsp_ready_percent = 0;
    taken = cmds_moved;
    for (int r = 0; r < 5; r++) cmd_queue.push_back(cmd_status(r));
    cmd_queue.push_back(cmd_param_read(3, 0));
    cmd_queue.push_back(cmd_param_read(9, 2));
    settle(60);
    $display("[%0d] %0d of 7 commands taken with the response port held", cycle, cmds_moved - taken);
    rsp_ready_percent = 60;
    wait_commands();

    step("retry of 3000 bits with random llr_ready");
    new_sector(750);
    capture(750, 10);
    write_back(3000, 12, 3);
    retry(3000, 0, 2);

    step("retry of 2100 bits with llr_ready stalls");
    new_sector(530);
    capture(530, 10);
    write_back(2100, 5, 0);
    send(cmd_retry(2100, 1, 3));
    fork
      begin
        while (retry_pending) begin
          llr_ready_percent = 0;
          settle(int'($urandom_range(40, 200)));
          llr_ready_percent = int'($urandom_range(20, 100));
          settle(int'($urandom_range(40, 300)));
        end
      end
    join
    llr_ready_percent = 100;
    wait_retry();
    for (int c = 0; c < 8; c++) send(cmd_param_read(24 + c, c % 3));
    read_status();

    step("retry response queued behind a held command response");
    new_sector(256);
    capture(256);
    write_back(1024);
    send(cmd_retry(1024, 0, 3));
    while (retry_pending && model.llr[0].size() + model.llr[1].size() > 30) @(posedge clk);
    rsp_ready_percent = 0;
    cmd_queue.push_back(cmd_status(4));
    cmd_queue.push_back(cmd_ecc_diag(0, 0));
    while (retry_pending && model.llr[0].size() + model.llr[1].size() > 0) @(posedge clk);
    settle(30);
    rsp_ready_percent = 100;
    wait_retry();
    wait_commands();

    step("LLR port held past the limit of the cycle count");
    new_sector(64);
    capture(64);
    write_back(256);
    watchdog_cycles = cycle + 140000;
    llr_ready_percent = 0;
    send(cmd_retry(256, 0, 1));
    while (cycle - retry_accept_cycle < 131200) @(posedge clk);
    llr_ready_percent = 100;
    wait_retry();
    send(cmd_status(3));
  endtask

  task automatic test_commands();
    int accepted;
    watchdog_cycles = 40000;
    init_set(0);

    step("unknown opcodes");
    send_expect(32'h0123_4567, ST_UNKNOWN);
    send_expect(32'hE000_0000, ST_UNKNOWN);
    send_expect(32'hE5A5_A5A5, ST_UNKNOWN);
    send_expect(32'hFFFF_FFFF, ST_UNKNOWN);

    step("field ranges");
    send_expect(cmd_steps(13, 6, 6), ST_RANGE);
    send_expect(cmd_steps(21, 6, 6), ST_RANGE);
    send_expect(cmd_steps(16, 2, 6), ST_RANGE);
    send_expect(cmd_steps(16, 13, 6), ST_RANGE);
    send_expect(cmd_steps(16, 6, 2), ST_RANGE);
    send_expect(cmd_steps(16, 6, 13), ST_RANGE);
    send_expect(cmd_steps(14, 3, 12), ST_OK);
    send_expect(cmd_steps(20, 12, 3), ST_OK);
    send_expect(cmd_param_var(5, 0), ST_RANGE);
    send_expect(cmd_param_var(31, 65535), ST_OK);
    send_expect(cmd_param_read(31, 2), ST_OK);
    send_expect(cmd_param_read(4, 3), ST_RANGE);
    send_expect(cmd_status(5), ST_OK);
    send_expect(cmd_status(6), ST_RANGE);
    send_expect(cmd_status(7), ST_RANGE);
    send_expect(cmd_writeback(0), ST_RANGE);
    send_expect(cmd_writeback(1281), ST_RANGE);
    send_expect(cmd_writeback(2047), ST_RANGE);
    send_expect(cmd_target(-20, 100, 7, 0), ST_OK);
    send_expect(cmd_ecc_diag(7'h7F, 7'h55), ST_OK);
    send(cmd_status(4));
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    send_expect(cmd_steps(16, 6, 6), ST_OK);
    send_expect(cmd_target(32, 16, 6, 2), ST_OK);
    send_expect(cmd_arm() | 32'h0ABC_DEF0, ST_OK);
    send_expect(cmd_disarm() | 32'h0000_0001, ST_OK);

    step("retry with no valid sector");
    send_expect(cmd_retry(256, 0, 1), ST_LENGTH);

    step("commands while capture is armed");
    send_expect(cmd_arm(), ST_OK);
    send_expect(cmd_arm(), ST_OK);
    send_expect(cmd_target(32, 16, 6, 2), ST_OK);
    send_expect(cmd_steps(16, 6, 6), ST_OK);
    send_expect(cmd_param_taps(9, 10, -10), ST_OK);
    send_expect(cmd_param_bias(9, -7), ST_OK);
    send_expect(cmd_param_var(9, 500), ST_OK);
    send_expect(cmd_param_read(9, 0), ST_OK);
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    send(cmd_status(0));
    send_expect(cmd_writeback(8), ST_BUSY);
    send_expect(cmd_retry(256, 0, 1), ST_BUSY);
    send_expect(cmd_disarm(), ST_OK);
    send_expect(cmd_arm(), ST_OK);

    step("commands while capture is running");
    new_sector(9250);
    push_words(0, 999, 0, 1'b1, 1'b0);
    wait_eq();
    settle();
    send(cmd_status(0));
    send_expect(cmd_disarm(), ST_BUSY);
    send_expect(cmd_arm(), ST_OK);
    send_expect(cmd_writeback(8), ST_BUSY);
    send_expect(cmd_retry(256, 0, 1), ST_BUSY);
    send_expect(cmd_param_bias(10, 3), ST_OK);
    send_expect(cmd_param_read(10, 1), ST_OK);
    push_words(1000, 9249, 0, 1'b0, 1'b1);
    wait_eq();
    settle();
    read_status();

    step("length checks against 9250 captured words");
    send_expect(cmd_retry(37000, 0, 1), ST_DECISIONS);
    send_expect(cmd_retry(255, 0, 1), ST_LENGTH);
    send_expect(cmd_retry(0, 0, 1), ST_LENGTH);
    send_expect(cmd_retry(37001, 0, 1), ST_LENGTH);
    send_expect(cmd_retry(40961, 0, 1), ST_LENGTH);
    send_expect(cmd_retry(65535, 0, 1), ST_LENGTH);

    step("commands while a write-back is open");
    send_expect(cmd_writeback(600), ST_OK);
    push_decisions(37000, 0, 2, 0, 300);
    wait_dec();
    settle();
    send(cmd_status(1));
    send_expect(cmd_arm(), ST_BUSY);
    send_expect(cmd_disarm(), ST_OK);
    send_expect(cmd_retry(37000, 0, 1), ST_BUSY);
    send_expect(cmd_target(32, 16, 6, 2), ST_OK);
    send_expect(cmd_param_var(10, 77), ST_OK);
    send_expect(cmd_param_read(10, 2), ST_OK);
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    read_status();

    step("write-back restarts by start mark and by command");
    push_decisions(37000, 0, 0, 0, 200);
    wait_dec();
    settle();
    send(cmd_status(1));
    send_expect(cmd_writeback(600), ST_OK);
    push_decisions(37000, 3, 1, 0, 600);
    wait_dec();
    settle();
    send(cmd_status(1));

    step("two write-backs of 600 words do not make 1157");
    send_expect(cmd_writeback(600), ST_OK);
    push_decisions(37000, 0, 0, 0, 600);
    wait_dec();
    settle();
    read_status();
    send_expect(cmd_retry(37000, 0, 1), ST_DECISIONS);
    send_expect(cmd_retry(36993, 0, 1), ST_DECISIONS);

    step("short sector for the retry-running column");
    new_sector(512);
    capture(512);
    write_back(2048, 10);
    send(cmd_retry(2048, 0, 1));
    if (!retry_pending) fail("retry of 2048 refused");
    accepted = cycle;

    step("commands while a retry runs");
    send_expect(cmd_target(32, 16, 6, 2), ST_BUSY);
    send_expect(cmd_steps(16, 6, 6), ST_BUSY);
    send_expect(cmd_param_taps(0, 1, 1), ST_BUSY);
    send_expect(cmd_param_bias(0, 1), ST_BUSY);
    send_expect(cmd_param_var(0, 1), ST_BUSY);
    send_expect(cmd_param_read(0, 0), ST_BUSY);
    send(cmd_status(0));
    send(cmd_status(1));
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    send_expect(cmd_arm(), ST_BUSY);
    send_expect(cmd_disarm(), ST_OK);
    send_expect(cmd_writeback(64), ST_BUSY);
    send_expect(cmd_retry(2048, 1, 2), ST_BUSY);
    send_expect(32'hE000_0000, ST_UNKNOWN);
    $display("[%0d] retry-running commands done %0d cycles after the retry was taken", cycle, cycle - accepted);

    step("sector marks during retraining");
    push_junk_words(40, 1'b1);
    wait_eq();
    while (retry_pending && llrs_moved[0] < 100) @(posedge clk);
    step("sector marks during detection");
    push_junk_words(40, 1'b1);
    push_idle(30);
    push_junk_words(1, 1'b1);
    wait_retry();
    read_status();
    send(cmd_param_read(9, 0));
    send(cmd_param_read(12, 2));
  endtask

  // Offer a parameter write and a decision word at one edge of a compute reset. Both may be
  // taken, and neither may change the working memory or the write-back count.
  task automatic reset_edge_writes(int edge_number);
    int          commands_before;
    int          words_before;
    logic [31:0] taps_before;
    step($sformatf("compute reset with a parameter write and a decision word at edge %0d", edge_number));
    send_expect(cmd_param_taps(30, 100 + edge_number, -100 - edge_number), ST_OK);
    send_expect(cmd_param_read(30, 0), ST_OK);
    taps_before = last_response;

    // Open a write-back and leave it waiting after five words
    new_sector(64);
    send_expect(cmd_writeback(20), ST_OK);
    push_decisions(640, 0, 0, 0, 5);
    wait_dec();
    settle(8);
    if (!dec_ready) fail("write-back not open before the reset");

    // Arm both transfers for the chosen edge and read the word back first after the reset
    edge_cmd = cmd_param_taps(30, -200, 200);
    edge_cmd_armed = 1'b1;
    edge_dec = 32'hC0DE_0000 | 32'(edge_number);
    edge_dec_armed = 1'b1;
    edge_offer = edge_number;
    commands_before = lost_commands;
    words_before = lost_dec_words;
    cmd_after_reset.push_back(cmd_param_read(30, 0));
    compute_reset(5);
    wait_commands();
    edge_offer = 0;

    // Judge what the reset kept
    if (lost_commands != commands_before + 1) fail($sformatf("parameter write not taken at edge %0d", edge_number));
    if (lost_dec_words != words_before + 1) fail($sformatf("decision word not taken at edge %0d", edge_number));
    if (last_response !== taps_before) begin
      fail($sformatf("PARAM_TAPS taken at edge %0d of the reset wrote working-memory word 30: read %s, before the reset %s",
                     edge_number, hex(last_response), hex(taps_before)));
    end
    send(cmd_status(1));
    if (last_response[11:0] !== 12'd0) begin
      fail($sformatf("write-back not cleared after a decision word at edge %0d: status 1 reads %s", edge_number,
                     hex(last_response)));
    end
  endtask

  // Offer a command and both LLR slots at one edge of a compute reset in mid-retry. Neither the
  // command nor the aborted retry may answer, and no LLR may follow the reset.
  task automatic reset_edge_llrs(int edge_number);
    int waited;
    int commands_before;
    int llrs_before;
    int llrs_after_reset;
    step($sformatf("compute reset with a status command and two LLRs at edge %0d", edge_number));
    new_sector(64);
    capture(64);
    write_back(256);

    // Hold the LLRs in both slots until the chosen edge
    edge_llr_armed = 1'b1;
    send(cmd_retry(256, 0, 1));
    if (!retry_pending) fail("retry of 256 refused");
    waited = 0;
    while (retry_pending && llr_valid != 2'b11 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    settle(4);
    if (llr_valid != 2'b11) fail($sformatf("LLRs not waiting in both slots before the reset at edge %0d", edge_number));

    // Reset with the command at the same edge
    edge_cmd = cmd_status(0);
    edge_cmd_armed = 1'b1;
    edge_offer = edge_number;
    commands_before = lost_commands;
    llrs_before = lost_llrs;
    cmd_after_reset.push_back(cmd_status(0));
    compute_reset(4);
    edge_llr_armed = 1'b0;
    edge_offer = 0;
    llrs_after_reset = llrs_total;
    wait_commands();

    // Wait long enough for a response or LLR of the aborted retry to show
    settle(300);
    if (lost_commands != commands_before + 1) fail($sformatf("status command not taken at edge %0d", edge_number));
    if (lost_llrs != llrs_before + 2) fail($sformatf("%0d LLRs moved at edge %0d, expected 2", lost_llrs - llrs_before, edge_number));
    if (llrs_total != llrs_after_reset) begin
      fail($sformatf("%0d LLRs of the aborted retry moved after the reset", llrs_total - llrs_after_reset));
    end
    if (last_response[31:24] !== {OP_STATUS, ST_OK} || last_response[19] !== 1'b0) begin
      fail($sformatf("first response after the reset at edge %0d is %s, expected a status 0 with no retry running",
                     edge_number, hex(last_response)));
    end
  endtask

  // Reset while a response waits behind seq_rsp_ready, then read the masks that the reset cleared
  task automatic reset_held_response();
    int waited;
    step("compute reset with a response held in the response register");
    send_expect(cmd_ecc_diag(7'h15, 7'h2A), ST_OK);
    rsp_ready_percent = 0;
    cmd_queue.push_back(cmd_status(4));
    waited = 0;
    while (!seq_rsp_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    settle(6);
    if (!seq_rsp_valid) fail("status response not waiting before the reset");
    cmd_after_reset.push_back(cmd_status(4));
    compute_reset(4);
    rsp_ready_percent = 100;
    wait_commands();
    if (last_response !== {OP_STATUS, ST_OK, 24'd0}) begin
      fail($sformatf("first response after the reset is %s, expected %s with the masks cleared", hex(last_response),
                     hex({OP_STATUS, ST_OK, 24'd0})));
    end
  endtask

  task automatic test_reset_compute();
    int moved_before;
    watchdog_cycles = 40000;
    init_set(0);

    step("compute reset in mid-capture");
    new_sector(2000);
    send_expect(cmd_arm(), ST_OK);
    settle(4);
    push_words(0, 1999, 0, 1'b1, 1'b1);
    settle(700);
    cmd_after_reset.push_back(cmd_status(0));
    compute_reset(5);
    wait_commands();
    read_status();
    wait_eq();
    settle();
    send_expect(cmd_retry(256, 0, 1), ST_LENGTH);

    step("compute reset in mid-write-back with a word held valid");
    new_sector(300);
    capture(300);
    send_expect(cmd_writeback(38), ST_OK);
    push_decisions(1200, 0, 0);
    moved_before = dec_words_moved;
    while (dec_words_moved < moved_before + 12) @(posedge clk);
    cmd_after_reset.push_back(cmd_status(1));
    compute_reset(6);
    wait_commands();
    if (!dec_valid) fail("the decoder word was not held through reset");
    read_status();
    send_expect(cmd_retry(1200, 0, 1), ST_LENGTH);

    step("compute reset in mid-retry with LLRs moving");
    new_sector(512);
    capture(512);
    write_back(2048, 6);
    send(cmd_retry(2048, 0, 1));
    while (retry_pending && llrs_moved[0] + llrs_moved[1] < 200) @(posedge clk);
    cmd_after_reset.push_back(cmd_status(0));
    compute_reset(4);
    wait_commands();
    read_status();

    // Reset at each phase of the retrainer's four-cycle read cadence, with a single error in
    // every stored word, and read the error count first after the reset
    for (int phase = 0; phase < 4; phase++) begin
      step($sformatf("compute reset in mid-retrain, phase %0d", phase));
      send_expect(cmd_ecc_diag(7'h04, 7'h10), ST_OK);
      new_sector(64);
      capture(64);
      write_back(256);
      send(cmd_retry(256, 0, 1));
      if (!retry_pending) fail("retry of 256 refused");
      settle(40 + phase);
      cmd_after_reset.push_back(cmd_status(2));
      compute_reset(4);
      wait_commands();
    end
    read_status();

    // Transfers at the two edges before the reset acts
    for (int edge_number = 1; edge_number <= 2; edge_number++) reset_edge_writes(edge_number);
    for (int edge_number = 1; edge_number <= 2; edge_number++) reset_edge_llrs(edge_number);
    reset_held_response();
    read_status();

    step("full retry after the resets, with stale decoder words first");
    new_sector(400);
    capture(400);
    dec_queue.push_back('{data: 32'hDEAD_BEEF, start: 1'b0});
    dec_queue.push_back('{data: 32'h0BAD_F00D, start: 1'b0});
    settle(8);
    if (!dec_valid) fail("stale decoder word not offered");
    write_back(1600, 4, 3);
    retry(1600, 0, 1);
    read_status();
  endtask

  task automatic test_reset_fabric();
    int marks_before;
    watchdog_cycles = 40000;
    init_set(0);
    fork
      begin
        settle(500);
        fabric_reset(4);
        settle(1500);
        fabric_reset(7);
        settle(2500);
        fabric_reset(5);
      end
      begin
        sector_retry(2600, 0, 6);
        sector_retry(1300, 0, 2, NOISE_GAUSS, 9, 0, 2);
      end
    join
    read_status();

    // One reset while the retrainer runs, one while the lanes send LLRs
    step("fabric resets with a marked bus word at edge 1, then at edge 2, in mid-retry");
    new_sector(1024);
    capture(1024);
    write_back(4096, 8);
    send(cmd_retry(4096, 0, 1));
    if (!retry_pending) fail("retry of 4096 refused");
    settle(1500);
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      if (edge_number == 2) while (retry_pending && llrs_moved[0] + llrs_moved[1] < 400) @(posedge clk);
      if (!retry_pending) fail($sformatf("retry over before the fabric reset with a word at edge %0d", edge_number));
      $display("[%0d] retry at %0d + %0d LLRs", cycle, llrs_moved[0], llrs_moved[1]);
      marks_before = bus_marks_checked;
      bus_mark_edge = edge_number;
      fabric_reset(5);
      repeat (12) @(posedge fab_clk);
      bus_mark_edge = 0;
      if (bus_marks_checked != marks_before + 1) fail($sformatf("marked bus word at edge %0d not checked", edge_number));
    end
    wait_retry();
    read_status();
  endtask

  task automatic test_ecc();
    watchdog_cycles = 40000;
    init_set(0);

    step("single error on every sample word");
    send_expect(cmd_ecc_diag(7'h08, 0), ST_OK);
    send(cmd_status(4));
    sector_retry(256);
    send(cmd_status(2));

    step("double error on every sample word");
    send_expect(cmd_ecc_diag(7'h21, 0), ST_OK);
    sector_retry(300);
    send(cmd_status(2));

    step("single error on every decision word");
    send_expect(cmd_ecc_diag(0, 7'h40), ST_OK);
    send(cmd_status(4));
    sector_retry(256);
    send(cmd_status(2));

    step("double error on every decision word");
    send_expect(cmd_ecc_diag(0, 7'h05), ST_OK);
    sector_retry(512);
    send(cmd_status(2));

    step("single errors on both memories");
    send_expect(cmd_ecc_diag(7'h10, 7'h02), ST_OK);
    sector_retry(1000);
    read_status();

    // A mask equal to a data column makes every reader invert that data bit back
    step("every data column corrected in samples and decisions");
    new_sector(256);
    capture_masked(256, 8, 1'b0);
    write_back_masked(1024, 6, 1'b0);
    retry(1024, 0, 1);
    send(cmd_status(2));

    step("random masks word by word");
    new_sector(160);
    capture_masked(160, 5, 1'b1);
    write_back_masked(640, 3, 1'b1);
    retry(640, 0, 2);
    send(cmd_status(2));

    step("clean retry clears the counts");
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    sector_retry(400);
    read_status();
  endtask

  task automatic test_lengths();
    watchdog_cycles = 110000;
    init_set(0);
    init_set(2, -4, 6, -3, 700);
    step("shortest sector");
    sector_retry(256);
    step("one bit past the shortest");
    sector_retry(257, 0, 3, NOISE_GAUSS, 6, 2, 3);
    step("longest sector");
    sector_retry(40960, 0, 30);
    read_status();
  endtask

  task automatic test_limits();
    watchdog_cycles = cycle + 40000;

    // Errors of 64 and more take the clamped square, which a weight this small keeps clear of
    // the metric's own clamp, and the reliability shift keeps the deltas below 31
    step("heavy noise with a small weight");
    send_expect(cmd_target(32, 16, 3, 4), ST_OK);
    init_set(0, 0, 0, 0, 1600);
    sector_retry(2048, 0, 8, NOISE_GAUSS, 40, 0, 1);

    // Alternate variances below and above 32, where the weight crosses 512. Small taps and the
    // largest reliability shift keep the LLRs clear of 31, so that they follow the weights.
    step("weights on both sides of 512, context by context");
    send_expect(cmd_target(8, 4, 6, 7), ST_OK);
    send_expect(cmd_steps(16, 6, 12), ST_OK);
    for (int c = 0; c < 8; c++) load_context(16 + c, 0, 0, 0, (c % 2 == 0) ? 8 + 2 * c : 300 + 20 * c);
    new_sector(256, NOISE_GAUSS, 3, 8, 4);
    capture(256);
    write_back(1024, 4);
    retry(1024, 2, 3);
    send_expect(cmd_target(32, 16, 6, 2), ST_OK);

    step("saturated metrics");
    send_expect(cmd_target(32, 16, 0, 0), ST_OK);
    send_expect(cmd_steps(16, 6, 6), ST_OK);
    init_set(0, 0, 0, 0, 4);
    sector_retry(1024, 0, 8, NOISE_GAUSS, 24, 0, 1);

    step("largest shifts");
    send_expect(cmd_target(32, 16, 7, 7), ST_OK);
    sector_retry(1024, 0, 8, NOISE_GAUSS, 10, 0, 1);

    // Start from the limits of every field, so that the error, its square and every final add clamp
    step("retrainer clamps with an offset of +60");
    send_expect(cmd_steps(14, 3, 3), ST_OK);
    send_expect(cmd_target(8, 4, 6, 2), ST_OK);
    load_context(24, -512, -512, -512, 1);
    load_context(25, 511, 511, -512, 300);
    load_context(26, -512, -512, 511, 300);
    load_context(27, 511, 511, 511, 300);
    load_context(28, 0, 0, 0, 65535);
    load_context(29, 100, -100, 50, 1000);
    load_context(30, -300, 300, -50, 2);
    load_context(31, 511, 511, -512, 1);
    offset_retry(60, 90);

    step("bias clamps with offsets of +120 and -120");
    for (int c = 0; c < 8; c++) load_context(24 + c, -512, -512, 511, 500);
    offset_retry(120, 50);
    for (int c = 0; c < 8; c++) load_context(24 + c, -512, -512, -512, 500);
    offset_retry(-120, 50);
    for (int c = 0; c < 8; c++) send(cmd_param_read(8 + c, c % 3));
  endtask

  // Read a result set back and hold it to the noise that made it
  task automatic check_convergence(int set, int bias_limit, int mean_bias_limit, int variance_low,
                                   int variance_high, int mean_low, int mean_high);
    int p1;
    int p2;
    int bias;
    int measured;
    int bias_sum;
    int variance_sum;
    bias_sum = 0;
    variance_sum = 0;
    for (int c = 0; c < 8; c++) begin
      send(cmd_param_read(8 * set + c, 0));
      p1 = int'($signed(last_response[9:0]));
      p2 = int'($signed(last_response[19:10]));
      send(cmd_param_read(8 * set + c, 1));
      bias = int'($signed(last_response[9:0]));
      send(cmd_param_read(8 * set + c, 2));
      measured = int'(last_response[15:0]);
      $display("[%0d] set %0d context %0d: p1 %0d p2 %0d bias %0d variance %0d", cycle, set, c, p1, p2,
               bias, measured);
      bias_sum += bias;
      variance_sum += measured;
      if (bias > bias_limit || bias < -bias_limit) fail($sformatf("context %0d bias %0d not near 0", c, bias));
      if (measured > variance_high || measured < variance_low) begin
        fail($sformatf("context %0d variance %0d outside %0d to %0d", c, measured, variance_low, variance_high));
      end
      if (p1 > 32 || p1 < -32 || p2 > 32 || p2 < -32) begin
        fail($sformatf("context %0d taps %0d, %0d not near 0 for white noise", c, p1, p2));
      end
    end

    // Truncation without dither would pull the mean bias down by several units and the
    // variance toward 1, while the floor in the prediction lifts the bias by about one unit
    $display("[%0d] set %0d: mean bias %0.2f, mean variance %0.1f", cycle, set, bias_sum / 8.0,
             variance_sum / 8.0);
    if (bias_sum > 8 * mean_bias_limit || bias_sum < -8 * mean_bias_limit) begin
      fail($sformatf("mean bias %0.2f not near 0", bias_sum / 8.0));
    end
    if (variance_sum > 8 * mean_high || variance_sum < 8 * mean_low) begin
      fail($sformatf("mean variance %0.1f outside %0d to %0d", variance_sum / 8.0, mean_low, mean_high));
    end
  endtask

  // The limits must hold for any noise draw. Over 2,000 random sectors in the model, each limit
  // lies at least six standard deviations from the mean result and at least 1.6 times as far as
  // the widest result. The variance estimate sits above the true value by the mean square of the
  // bias jitter, and its spread has a long upper tail.
  task automatic test_convergence();
    watchdog_cycles = 40000;
    send_expect(cmd_steps(16, 6, 6), ST_OK);
    send_expect(cmd_target(32, 16, 6, 2), ST_OK);
    step("start set 0: bias 40, variance 1000");
    for (int c = 0; c < 8; c++) begin
      send(cmd_param_taps(c, 0, 0));
      send(cmd_param_bias(c, 40));
      send(cmd_param_var(c, 1000));
    end

    step("noise of +20 or -20");
    sector_retry(4096, 0, 0, NOISE_PLUS_MINUS, 20, 0, 1);
    check_convergence(1, 25, 7, 250, 550, 360, 440);

    step("noise spread evenly over -8 to 8");
    sector_retry(4096, 0, 0, NOISE_UNIFORM, 8, 0, 2);
    check_convergence(2, 12, 4, 4, 75, 18, 38);
  endtask

  // Abort cases

  int abort_k[$];
  int abort_offset[$];

  function automatic int llrs_total_retry();
    return llrs_moved[0] + llrs_moved[1];
  endfunction

  function automatic int llrs_left();
    return model.llr[0].size() + model.llr[1].size();
  endfunction

  task automatic wait_abort_taken(int limit);
    int waited;
    waited = 0;
    while (abort_taken_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (abort_taken_cycle < 0) fail($sformatf("ABORT not taken within %0d edges", limit));
  endtask

  task automatic wait_retry_end(int limit);
    int waited;
    waited = 0;
    while (retry_pending && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (retry_pending) fail($sformatf("no response to the RETRY within %0d edges", limit));
  endtask

  // Read every part of every working-memory word and compare it with the model
  task automatic read_back_memory();
    int errors_before;
    errors_before = errors;
    for (int word = 0; word < 32; word++) begin
      for (int part = 0; part < 3; part++) cmd_queue.push_back(cmd_param_read(word, part));
    end
    wait_commands();
    $display("[%0d] working memory read back: %0d mismatches", cycle, errors - errors_before);
  endtask

  task automatic begin_case(string label);
    case_label = "";
    step(label);
    case_label = label;
  endtask

  // ABORT with no retry running, with capture armed, during a capture and during a write-back.
  // Statuses 0 to 5 must read the same before and after it.
  task automatic abort_without_retry();
    string       labels[4];
    logic [31:0] status_before[6];
    labels = '{"ABORT with no retry running", "ABORT with capture armed", "ABORT during a capture",
               "ABORT during a write-back"};
    new_sector(512, NOISE_GAUSS, 7);
    for (int index = 0; index < 4; index++) begin
      case (index)
        1: begin
          send_expect(cmd_ecc_diag(7'h08, 7'h40), ST_OK);
          send_expect(cmd_arm(), ST_OK);
        end
        2: begin
          push_words(0, 199, 0, 1'b1, 1'b0);
          wait_eq();
          settle(8);
        end
        3: begin
          push_words(200, 511, 5, 1'b0, 1'b1);
          wait_eq();
          settle();
          send_expect(cmd_writeback(64), ST_OK);
          push_decisions(2048, 10, 2, 0, 30);
          wait_dec();
          settle(8);
        end
        default: ;
      endcase
      begin_case(labels[index]);
      for (int r = 0; r < 6; r++) begin
        send(cmd_status(r));
        status_before[r] = last_response;
      end
      send(cmd_abort());
      if (last_response !== {OP_ABORT, ST_OK, 24'd0}) fail($sformatf("ABORT answered %s, expected %s", hex(last_response), hex({OP_ABORT, ST_OK, 24'd0})));
      for (int r = 0; r < 6; r++) begin
        send(cmd_status(r));
        if (last_response !== status_before[r]) begin
          fail($sformatf("status %0d reads %s after the ABORT, %s before it", r, hex(last_response), hex(status_before[r])));
        end
      end
      case_label = "";
    end

    // Finish the write-back
    push_decisions(2048, 0, 0, 30, 34);
    wait_dec();
    settle();
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    read_status();
  endtask

  // Each case runs a RETRY of n bits from one set to another and places an ABORT. The RETRY
  // must get one response, and the ABORT OK after it. Statuses 5, 2, 3 and 0 and the next
  // RETRY, from the aborted result set, queue behind the ABORT; the whole working memory is
  // read back once that RETRY has ended.
  task automatic abort_during_retry(int first_llr);
    string labels[12];
    int    phases[12];
    int    bounds[12];
    int    lengths[12];
    int    start_sets[12];
    int    result_sets[12];
    int    next_sets[12];
    int    n;
    int    offset;
    int    offered;
    int    moved_before;
    int    target;
    int    stable;
    int    outcome;
    int    samples;
    int    phase;
    int    start_cycle;
    bit [1:0] slot_offered;
    int    slot_before[2];
    labels = '{"ABORT in the copy phase", "ABORT in the copy phase, start set equal to result set",
               "ABORT in the retrain phase, 300 edges in", "ABORT in the retrain phase, 760 edges in, in place",
               "two ABORTs in a row, in the retrain phase", "ABORT in the store load",
               "ABORT in detection, 200 LLRs in", "ABORT in detection with llr_ready held low",
               "ABORT while the response register is full", "ABORT in the drain, three or four LLRs left",
               "ABORT at the edge that moves the last LLR", "ABORT an edge before the last LLR moves"};
    phases = '{1, 1, 1, 1, 1, 2, 3, 3, 3, 3, 0, 3};
    bounds = '{32, 32, 32, 32, 32, 200, 32, 0, 32, 32, 0, 32};
    lengths = '{1024, 1024, 1024, 1536, 1024, 1024, 2048, 1024, 1024, 1024, 1024, 1024};
    start_sets = '{1, 3, 0, 2, 1, 3, 2, 1, 2, 0, 3, 3};
    result_sets = '{2, 3, 3, 2, 0, 1, 0, 3, 1, 2, 0, 0};
    next_sets = '{3, 0, 2, 1, 3, 2, 1, 2, 0, 3, 1, 1};

    for (int index = 0; index < 12; index++) begin
      begin_case(labels[index]);
      command_at_word = cmd_abort();
      abort_expect_phase = phases[index];
      abort_bound = bounds[index];
      abort_llr_high = (index != 7);
      n = lengths[index];
      llr_hold_last = (index >= 10);
      llr_release_cycle = 1 << 30;

      // Start the retry, with the ABORT straight behind it in the copy cases
      start_cycle = cycle;
      cmd_queue.push_back(cmd_retry(n, start_sets[index], result_sets[index]));
      if (index <= 1) cmd_queue.push_back(cmd_abort());
      while (!retry_pending && (cmd_queue.size() != 0 || seq_cmd_valid || rsp_expected.size() != 0)) @(posedge clk);
      if (retry_accept_cycle <= start_cycle) fail($sformatf("RETRY refused: %s", hex(last_response)));

      // Place the ABORT
      case (index)
        0, 1: begin
          wait_abort_taken(100);
          if (abort_taken_cycle - retry_accept_cycle > 4) begin
            fail($sformatf("ABORT taken %0d edges after the RETRY, too late to be sure of the copy phase",
                           abort_taken_cycle - retry_accept_cycle));
          end
        end
        2: command_at_cycle = retry_accept_cycle + 300;
        3: command_at_cycle = retry_accept_cycle + 760;
        4: begin
          while (cycle < retry_accept_cycle + 500) @(posedge clk);
          cmd_queue.push_back(cmd_abort());
          cmd_queue.push_back(cmd_abort());
        end

        // Store load: halfway between the earliest end of the retrain and the latest start of
        // detection that the reference retry allows
        5: begin
          offset = (n + 8 + first_llr - 32) / 2;
          $display("[%0d] ABORT placed %0d edges after the RETRY, first LLR of the reference retry after %0d", cycle,
                   offset, first_llr);
          command_at_cycle = retry_accept_cycle + offset;
        end
        6: begin
          while (retry_pending && llrs_total_retry() < 200) @(posedge clk);
          command_at_cycle = cycle + 1;
        end

        // The offered LLR of each slot and at most one behind it move once llr_ready rises
        7: begin
          while (retry_pending && llrs_total_retry() < 300) @(posedge clk);
          llr_ready_percent = 0;
          settle(20);
          offered = int'(llr_valid[0]) + int'(llr_valid[1]);
          if (offered != ((LANES == 1) ? 1 : 2)) fail($sformatf("only %0d LLRs offered with llr_ready low", offered));
          slot_offered = llr_valid;
          slot_before = llrs_moved;
          moved_before = llrs_total;
          command_at_cycle = cycle + 1;
          settle(80);
          if (retry_end_status >= 0 || seq_rsp_valid) fail("retry answered while its offered LLRs could not move");
          if (llrs_total != moved_before) fail("LLRs moved with llr_ready low");
          llr_ready_percent = 100;
          wait_retry_end(100);
          for (int slot = 0; slot < 2; slot++) begin
            $display("[%0d] slot %0d: %0d LLRs moved after llr_ready rose, %0d offered at the ABORT", cycle, slot,
                     llrs_moved[slot] - slot_before[slot], slot_offered[slot]);
            if (llrs_moved[slot] - slot_before[slot] < int'(slot_offered[slot]) || llrs_moved[slot] - slot_before[slot] > 2) begin
              fail($sformatf("slot %0d moved %0d LLRs after llr_ready rose, expected the one offered and at most one behind it",
                             slot, llrs_moved[slot] - slot_before[slot]));
            end
          end
        end

        // The ABORT waits at the port while the retry goes on
        8: begin
          while (retry_pending && llrs_total_retry() < 300) @(posedge clk);
          rsp_ready_percent = 0;
          cmd_queue.push_back(cmd_status(0));
          while (!seq_rsp_valid) @(posedge clk);
          cmd_queue.push_back(cmd_abort());
          moved_before = llrs_total;
          settle(40);
          if (abort_taken_cycle >= 0) fail("ABORT taken while the response register was full");
          if (llrs_total - moved_before < 20) begin
            fail($sformatf("only %0d LLRs moved while the ABORT waited at the port", llrs_total - moved_before));
          end
          rsp_ready_percent = 100;
        end

        // At most two LLRs move an edge, so three or four left leave at least one after the ABORT
        9: begin
          while (retry_pending && (retry_first_llr_cycle < 0 || llrs_left() > 4)) @(posedge clk);
          $display("[%0d] %0d LLRs left", cycle, llrs_left());
          command_at_cycle = cycle + 1;
        end

        // The last LLRs wait in their slots until the chosen edge
        default: begin
          stable = 0;
          while (retry_pending && stable < 12) begin
            @(posedge clk);
            if (llrs_left() > 0 && int'(llr_valid[0]) + int'(llr_valid[1]) == llrs_left()) stable++;
            else stable = 0;
          end
          target = cycle + 3;
          llr_release_cycle = target;
          command_at_cycle = (index == 10) ? target : target - 1;
          $display("[%0d] last %0d LLRs held until edge %0d, ABORT at edge %0d", cycle, llrs_left(), target, command_at_cycle);
          wait_abort_taken(10);
          wait_retry_end(100);
          if (retry_last_llr_cycle != target) fail($sformatf("last LLR moved at edge %0d, expected %0d", retry_last_llr_cycle, target));
          if (index == 10 && retry_end_status == ST_OK && int'(retry_end_word[16:0]) != target - retry_accept_cycle) begin
            fail($sformatf("retry response reports %0d cycles, expected %0d", retry_end_word[16:0], target - retry_accept_cycle));
          end
        end
      endcase

      // Statuses and the next retry behind the ABORT
      wait_abort_taken(4000);
      offset = abort_taken_cycle - retry_accept_cycle;
      status2_checked = 0;
      cmd_queue.push_back(cmd_status(5));
      cmd_queue.push_back(cmd_status(2));
      cmd_queue.push_back(cmd_status(3));
      cmd_queue.push_back(cmd_status(0));
      cmd_queue.push_back(cmd_retry(1024, result_sets[index], next_sets[index]));
      wait_retry_end(2000);
      outcome = retry_end_status;
      llr_hold_last = 1'b0;
      wait_commands();
      if (outcome < 0) fail("the RETRY was never answered");
      if (last_status5 !== model.status_register(5)) begin
        fail($sformatf("status 5 reads %h, expected %h", last_status5, model.status_register(5)));
      end
      if (!retry_pending) fail($sformatf("RETRY after the abort refused: %s", hex(last_response)));

      // K and the end in status 5
      samples = int'(last_status5[15:0]);
      phase = int'(last_status5[17:16]);
      $display("[%0d] status 5: K = %0d, phase %0d; ABORT %0d edges after the RETRY", cycle, samples, phase, offset);
      if (index <= 1) begin
        if (samples != 0 || phase != 1) fail($sformatf("status 5 gives K = %0d, phase %0d; an abort in the copy gives K = 0, phase 1", samples, phase));
      end else if (index <= 4) begin
        if (phase != 1 || samples <= 0 || samples >= n) fail($sformatf("status 5 gives K = %0d, phase %0d; expected 0 < K < %0d, phase 1", samples, phase, n));
        if (samples > offset) fail($sformatf("status 5 gives K = %0d, more samples than the %0d edges from the RETRY to the ABORT", samples, offset));
        if (status2_checked != 1) fail("status 2 after the abort was not judged against K");
        abort_k.push_back(samples);
        abort_offset.push_back(offset);
      end else begin
        if (samples != n || phase != phases[index]) begin
          fail($sformatf("status 5 gives K = %0d, phase %0d; expected K = N = %0d, phase %0d", samples, phase, n, phases[index]));
        end
      end

      // The retry after the abort, then every word of the working memory
      abort_expect_phase = -1;
      wait_retry_end(4000);
      settle(4);
      read_back_memory();
      case_label = "";
    end

    // One sample a cycle: K moves with the edge of the ABORT
    for (int i = 1; i < abort_k.size(); i++) begin
      if (abort_k[i] - abort_k[0] != abort_offset[i] - abort_offset[0]) begin
        fail($sformatf("retrain aborts at %0d and %0d edges give K = %0d and %0d: one sample a cycle needs a difference of %0d",
                       abort_offset[0], abort_offset[i], abort_k[0], abort_k[i], abort_offset[i] - abort_offset[0]));
      end
    end
  endtask

  // ABORT at edge 1, 2 or 3 of a compute reset in mid-retrain, and as the first access after one
  task automatic abort_at_reset();
    int    lost_before;
    int    retries_before;
    int    llrs_before;
    int    edge_number;
    for (int index = 0; index < 4; index++) begin
      edge_number = (index + 1) % 4;
      new_sector(256);
      capture(256);
      write_back(1024, 5);
      begin_case((edge_number == 0) ? "ABORT in the first cycle after a compute reset" :
                 $sformatf("ABORT at edge %0d of a compute reset", edge_number));
      send(cmd_retry(1024, 1, 2));
      if (!retry_pending) fail($sformatf("RETRY refused: %s", hex(last_response)));
      settle(200);
      lost_before = lost_commands;
      retries_before = retries_done;
      if (edge_number == 0) begin
        cmd_after_reset.push_back(cmd_abort());
      end else begin
        edge_cmd = cmd_abort();
        edge_cmd_armed = 1'b1;
        edge_offer = edge_number;
        if (edge_number == 3) held_access = 1'b1;
        else cmd_after_reset.push_back(cmd_status(0));
      end
      compute_reset(5);
      wait_commands();
      edge_offer = 0;
      llrs_before = llrs_total;

      // Edges 1 and 2 take the ABORT and lose it, and edge 3 finds the port closed
      if (edge_number == 1 || edge_number == 2) begin
        if (lost_commands != lost_before + 1) fail($sformatf("ABORT not taken at edge %0d", edge_number));
        if (last_response[31:24] !== {OP_STATUS, ST_OK} || last_response[19] !== 1'b0) begin
          fail($sformatf("first response after the reset is %s, expected a status 0 with no retry running", hex(last_response)));
        end
      end else begin
        if (lost_commands != lost_before) fail($sformatf("ABORT taken at edge %0d, where seq_cmd_ready must be low", edge_number));
        if (last_response !== {OP_ABORT, ST_OK, 24'd0}) begin
          fail($sformatf("ABORT after the reset answered %s, expected %s", hex(last_response), hex({OP_ABORT, ST_OK, 24'd0})));
        end
      end

      // Nothing of the lost retry may follow
      settle(300);
      if (retries_done != retries_before) fail("the retry ended by the reset gave a response");
      if (llrs_total != llrs_before) fail($sformatf("%0d LLRs of the retry moved after the reset", llrs_total - llrs_before));
      send(cmd_status(5));
      if (last_response !== {OP_STATUS, ST_OK, 24'd0}) fail($sformatf("status 5 reads %s after the reset, expected 0", hex(last_response)));
      read_back_memory();
      case_label = "";
    end
  endtask

  task automatic test_abort();
    int first_llr;
    watchdog_cycles = 150000;
    init_set(0);
    init_set(1, 12, -7, 3, 400);
    init_set(2, -9, 4, -2, 180);
    init_set(3, 30, 20, 6, 900);

    // Sector of 512 words and 64 decision words, each with a single error
    abort_without_retry();

    begin_case("reference retry of 1024 bits");
    retry(1024, 0, 1);
    first_llr = retry_first_llr_cycle - retry_accept_cycle;
    $display("[%0d] first LLR %0d edges after the RETRY, last %0d", cycle, first_llr, last_retry_cycles);
    case_label = "";

    abort_during_retry(first_llr);
    abort_at_reset();

    step("retry after the resets");
    sector_retry(1024, 0, 6, NOISE_GAUSS, 6, 1, 3);
    read_back_memory();
    send(cmd_status(5));
  endtask

  // Reset edge cases

  // Equalizer word with an end or a start mark at edge 1 or 2
  task automatic reset_eq_words();
    int    edge_number;
    bit    end_mark;
    string mark;
    for (int index = 0; index < 4; index++) begin
      edge_number = 1 + index / 2;
      end_mark = (index % 2 == 0);
      if (end_mark) mark = "end";
      else mark = "start";
      begin_case($sformatf("equalizer %s mark at edge %0d of a compute reset", mark, edge_number));
      new_sector(200);
      send_expect(cmd_arm(), ST_OK);
      if (end_mark) begin
        push_words(0, 149, 0, 1'b1, 1'b0);
        wait_eq();
        settle(4);
        send(cmd_status(0));
        if (last_response[15] !== 1'b1) fail($sformatf("capture not running before the reset: status 0 reads %s", hex(last_response)));
      end
      edge_eq = sector_words[150];
      edge_eq_start = !end_mark;
      edge_eq_end = end_mark;
      edge_eq_armed = 1'b1;
      edge_offer = edge_number;
      cmd_after_reset.push_back(cmd_status(0));
      compute_reset(4);
      wait_commands();
      edge_offer = 0;
      if (edge_eq_armed) fail($sformatf("equalizer word not offered at edge %0d", edge_number));
      if (last_response !== {OP_STATUS, ST_OK, 24'd0}) begin
        fail($sformatf("first status 0 after the reset reads %s, expected no words, no arm, no capture and no valid sector",
                       hex(last_response)));
      end
      send_expect(cmd_retry(256, 0, 1), ST_LENGTH);
      case_label = "";
    end
  endtask

  // Response held by seq_rsp_ready low that moves at edge 1 or 2
  task automatic reset_response_edges();
    int          responses_before;
    logic [31:0] held;
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      begin_case($sformatf("held response moved at edge %0d of a compute reset", edge_number));
      send_expect(cmd_ecc_diag(7'h15 + edge_number, 7'h2A), ST_OK);
      rsp_ready_percent = 0;
      cmd_queue.push_back(cmd_status(4));
      while (!seq_rsp_valid) @(posedge clk);
      settle(6);
      held = seq_rsp_data;
      responses_before = lost_responses;
      rsp_ready_percent = 100;
      edge_rsp_armed = 1'b1;
      edge_offer = edge_number;
      cmd_after_reset.push_back(cmd_status(4));
      compute_reset(4);
      wait_commands();
      edge_offer = 0;
      if (lost_responses != responses_before + 1) begin
        fail($sformatf("%0d responses moved at edge %0d, expected the held one", lost_responses - responses_before, edge_number));
      end
      if (held !== {OP_STATUS, ST_OK, 10'd0, 7'h2A, 7'(7'h15 + edge_number)}) fail($sformatf("held response was %s", hex(held)));
      if (last_response !== {OP_STATUS, ST_OK, 24'd0}) begin
        fail($sformatf("first response after the reset is %s, expected %s with the masks cleared", hex(last_response),
                       hex({OP_STATUS, ST_OK, 24'd0})));
      end
      case_label = "";
    end
  endtask

  // Decision word at edge 1 or 2 into an open write-back, as word 5. A retry reads only words
  // that the latest write-back wrote, so the lost word can only show if it lands after the
  // reset, over the word 5 that the next write-back writes.
  task automatic reset_decision_words();
    logic [31:0] words[];
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      begin_case($sformatf("decision word at edge %0d of a compute reset", edge_number));
      new_sector(64);
      capture(64);
      pack_decisions(sector_bits, 256, 0, words);
      send_expect(cmd_writeback(8), ST_OK);
      push_decisions(256, 0, 0, 0, 5);
      wait_dec();
      settle(8);
      edge_dec = ~words[5];
      edge_dec_armed = 1'b1;
      edge_offer = edge_number;
      cmd_after_reset.push_back(cmd_status(1));
      compute_reset(4);
      wait_commands();
      edge_offer = 0;
      if (edge_dec_armed) fail($sformatf("decision word not offered at edge %0d", edge_number));
      if (last_response !== {OP_STATUS, ST_OK, 24'd0}) fail($sformatf("status 1 reads %s after the reset, expected 0", hex(last_response)));

      // Same sector and decisions again, so that word 5 must hold the new value
      capture(64);
      write_back(256, 0);
      retry(256, 0, 1);
      for (int c = 0; c < 8; c++) for (int part = 0; part < 3; part++) send(cmd_param_read(8 + c, part));
      case_label = "";
    end
  endtask

  // Short pulses on fab_rst_n, each with a marked word at its edge 1
  task automatic short_fabric_resets();
    int    marks_before;
    string labels[3];
    labels = '{"fab_rst_n low for 1 cycle", "fab_rst_n low for 2 cycles", "fab_rst_n low for 3 cycles"};
    for (int cycles = 1; cycles <= 3; cycles++) begin
      begin_case(labels[cycles - 1]);
      marks_before = bus_marks_checked;
      bus_mark_edge = 1;
      fabric_reset(cycles);
      repeat (12) @(posedge fab_clk);
      bus_mark_edge = 0;
      if (bus_marks_checked != marks_before + 1) fail("marked bus word at edge 1 not checked");
      case_label = "";
    end
  endtask

  // A pulse between two rising edges, which no edge samples, in mid-retry
  task automatic unsampled_pulse();
    int resets_before;
    begin_case("rst_n pulse between two edges");
    new_sector(128);
    capture(128);
    write_back(512, 2);
    send(cmd_retry(512, 0, 2));
    settle(300);
    resets_before = reset_count;
    @(negedge clk);
    #(period_ns / 8.0) rst_n = 1'b0;
    #(period_ns / 8.0) rst_n = 1'b1;
    wait_retry();
    if (reset_count != resets_before) fail("the pulse was taken as a reset");
    send(cmd_status(0));
    case_label = "";
  endtask

  // Resets that must leave the block as a long reset does: rst_n low for one, two or three
  // cycles, both resets at once, and a reset in shift mode. Each comes in mid-retry with the
  // configuration changed, and is followed by the reset values and a retry with them.
  task automatic resets_in_retry();
    string labels[5];
    int    retries_before;
    int    llrs_before;
    int    marks_before;
    labels = '{"rst_n low for 1 cycle", "rst_n low for 2 cycles", "rst_n low for 3 cycles",
               "compute and fabric reset together", "reset in shift mode"};
    for (int index = 0; index < 5; index++) begin
      begin_case(labels[index]);
      send_expect(cmd_target(28 + index, 12, 5, 3), ST_OK);
      send_expect(cmd_steps(15, 5, 7), ST_OK);
      new_sector(256);
      capture(256);
      write_back(1024, 4);
      send_expect(cmd_ecc_diag(7'h11, 7'h22), ST_OK);
      send(cmd_retry(1024, 0, 1));
      if (!retry_pending) fail("retry of 1024 refused");
      settle(index <= 2 ? 1100 + 150 * index : 500);
      if (index == 3) while (retry_pending && llrs_moved[0] + llrs_moved[1] < 100) @(posedge clk);
      retries_before = retries_done;
      marks_before = bus_marks_checked;
      cmd_after_reset.push_back(cmd_status(0));
      case (index)
        3: begin
          bus_mark_edge = 1;
          fork
            begin
              fab_reset_request = 1'b1;
              repeat (5) @(posedge fab_clk);
              fab_reset_request = 1'b0;
              repeat (12) @(posedge fab_clk);
            end
            compute_reset(5);
          join
          bus_mark_edge = 0;
          if (bus_marks_checked != marks_before + 1) fail("marked bus word at edge 1 of the fabric reset not checked");
        end

        // Shift for 20 cycles with rst_n low, then four cycles with scan_en low. The outputs are
        // judged again once the synchronizer, which also shifts, has taken the pin.
        4: begin
          @(posedge clk);
          shift_hold = 1'b1;
          scan_en = 1'b1;
          reset_request = 1000;
          repeat (20) @(posedge clk);
          scan_en = 1'b0;
          reset_request = 4;
          repeat (3) @(posedge clk);
          shift_hold = 1'b0;
          while (reset_request != 0 || !sync1 || normal_edges < 3) @(posedge clk);
        end
        default: compute_reset(index + 1);
      endcase
      llrs_before = llrs_total;
      wait_commands();
      if (last_response !== {OP_STATUS, ST_OK, 24'd0}) begin
        fail($sformatf("first status 0 after the reset reads %s, expected 0", hex(last_response)));
      end
      settle(200);
      if (retries_done != retries_before || llrs_total != llrs_before) fail("the retry went on after the reset");

      // Every status register at its reset value
      for (int r = 0; r < 6; r++) begin
        send(cmd_status(r));
        if (last_response !== {OP_STATUS, ST_OK, 24'd0}) begin
          fail($sformatf("status %0d reads %s after the reset, expected %s", r, hex(last_response), hex({OP_STATUS, ST_OK, 24'd0})));
        end
      end

      // Shift mode may have written the working memory, so set 0 is loaded again
      if (index == 4) begin
        model.forget_working_memory();
        init_set(0);
      end

      // TARGET and STEPS must be back at their reset values for this retry to match the model
      new_sector(64);
      capture(64);
      write_back(256, 3);
      retry(256, 0, 1);
      for (int c = 0; c < 8; c++) for (int part = 0; part < 3; part++) send(cmd_param_read(8 + c, part));
      case_label = "";
    end
  endtask

  task automatic test_reset_edges();
    watchdog_cycles = 60000;
    init_set(0);
    reset_eq_words();
    reset_response_edges();
    reset_decision_words();
    resets_in_retry();
    unsampled_pulse();
    short_fabric_resets();
    step("capture and retry after every reset");
    sector_retry(512, 0, 3);
    read_status();
  endtask

  // Port order cases

  // Try the recorded command at each place among the recorded words, in a copy of the model. A
  // command taken at edge A must follow the words of A - 2 and earlier and precede those after
  // A + 1, where its response is loaded. After a miss the model follows whichever order gives
  // the block's registers, so that later cases still run.
  function automatic void resolve_order(logic [31:0] response, logic [23:0] status0, logic [23:0] status1);
    port_event_t               words[$];
    logic [31:0]               placed;
    int                        placed_edge;
    int                        commands;
    ddnp_model_pkg::ddnp_model trial;
    ddnp_model_pkg::ddnp_model matched;
    ddnp_model_pkg::ddnp_model same_state;
    ddnp_model_pkg::ddnp_model first_allowed;
    logic [31:0]               trial_response;
    bit                        allowed;
    bit                        listed[string];
    string                     outcome;
    string                     outcomes;

    // Split the command from the words
    commands = 0;
    placed = '0;
    placed_edge = 0;
    foreach (order_events[i]) begin
      if (order_events[i].kind != EVENT_COMMAND) begin
        words.push_back(order_events[i]);
      end else if (commands == 0) begin
        placed = order_events[i].data;
        placed_edge = order_events[i].at_edge;
        commands++;
      end else if (order_events[i].data[31:28] != OP_STATUS) begin
        fail($sformatf("command %s recorded in an order case behind %s", hex(order_events[i].data), hex(placed)));
      end
    end
    order_events.delete();
    if (commands == 0) begin
      fail("no command recorded in an order case");
      return;
    end

    // Try every place
    matched = null;
    same_state = null;
    first_allowed = null;
    outcomes = "";
    for (int place = 0; place <= words.size(); place++) begin
      allowed = 1'b1;
      for (int i = 0; i < words.size(); i++) begin
        if (i < place && words[i].at_edge > placed_edge + 1) allowed = 1'b0;
        if (i >= place && words[i].at_edge < placed_edge - 1) allowed = 1'b0;
      end
      trial = new model;
      trial_response = '0;
      for (int i = 0; i <= words.size(); i++) begin
        if (i == place) void'(trial.command(placed, trial_response));
        if (i == words.size()) break;
        if (words[i].kind == EVENT_EQ) trial.eq_word(words[i].data, words[i].start, words[i].end_mark);
        else trial.dec_word(words[i].data, words[i].start);
      end
      if (trial.status_register(0) === status0 && trial.status_register(1) === status1) begin
        if (same_state == null) same_state = trial;
        if (allowed && trial_response === response && matched == null) matched = trial;
      end
      if (allowed) begin
        if (first_allowed == null) first_allowed = trial;
        outcome = $sformatf("%s with status 0 %06h and status 1 %06h", hex(trial_response), trial.status_register(0),
                            trial.status_register(1));
        if (!listed.exists(outcome)) begin
          listed[outcome] = 1'b1;
          outcomes = (outcomes == "") ? outcome : {outcomes, ", or ", outcome};
        end
      end
    end

    // Judge, and follow the block
    if (matched != null) begin
      $display("[%0d] %s taken at edge %0d answered %s with status 0 %06h and status 1 %06h, an allowed order", cycle,
               hex(placed), placed_edge, hex(response), status0, status1);
      model = matched;
      return;
    end
    fail($sformatf("%s taken at edge %0d answered %s with status 0 %06h and status 1 %06h, which no allowed order gives; allowed: %s",
                   hex(placed), placed_edge, hex(response), status0, status1, outcomes));
    model = (same_state != null) ? same_state : first_allowed;
  endfunction

  // Edge of the first recorded word with a start mark, or -1
  function automatic int first_start_edge();
    foreach (order_events[i]) begin
      if (order_events[i].kind != EVENT_COMMAND && order_events[i].start) return order_events[i].at_edge;
    end
    return -1;
  endfunction

  // Wait for the placed command's response, read statuses 0 and 1, and resolve the order
  task automatic finish_order_case(int start_edge);
    logic [31:0] response;
    logic [23:0] status0;
    while (command_at_cycle >= 0) @(posedge clk);
    wait_commands();
    response = last_response;
    settle(4);
    send(cmd_status(0));
    status0 = last_response[23:0];
    send(cmd_status(1));
    if (first_start_edge() != start_edge) begin
      fail($sformatf("start word moved at edge %0d, the case needs it at edge %0d", first_start_edge(), start_edge));
    end
    order_record = 1'b0;
    resolve_order(response, status0, last_response[23:0]);
  endtask

  // ARM, then DISARM at edge A, with an eight-word sector whose start mark moves at edge A + d
  task automatic order_disarm();
    int command_edge;
    for (int offset = -10; offset <= 8; offset++) begin
      begin_case($sformatf("DISARM against a start mark %0d edges after it", offset));

      // Hold a sector and its decisions
      new_sector(64);
      capture(64);
      write_back(256, 4);
      send_expect(cmd_arm(), ST_OK);

      // Place the DISARM and the sector
      order_record = 1'b1;
      command_edge = cycle + 16;
      command_at_word = cmd_disarm();
      command_at_cycle = command_edge;
      push_idle(command_edge + offset - cycle - 1);
      push_junk_words(8, 1'b1);
      wait_eq();
      finish_order_case(command_edge + offset);

      // A dropped sector must leave the held one whole
      if (model.sector_valid && model.captured_words == 64) retry(256, 0, 1);
      case_label = "";
    end
  endtask

  // WRITEBACK of C words at edge B into a write-back left open after six words, with the start
  // word of the new write-back at edge B + k and the rest on the edges that follow
  task automatic order_writeback();
    int          offsets[9];
    int          counts[9];
    int          command_edge;
    logic [31:0] words[];
    offsets = '{2, 3, -3, -2, -1, 0, 1, 4, 2};
    counts = '{40, 40, 40, 40, 40, 40, 40, 40, 1};
    new_sector(320);
    capture(320);
    for (int index = 0; index < 9; index++) begin
      begin_case($sformatf("WRITEBACK restart with C = %0d, start word %0d edges after it", counts[index],
                           offsets[index]));

      // Leave a write-back open after six words of other decisions
      pack_decisions(sector_bits, 1280, 0, words);
      send_expect(cmd_writeback(40), ST_OK);
      for (int i = 0; i < 6; i++) dec_queue.push_back('{data: ~words[i], start: i == 0});
      wait_dec();
      settle(8);

      // Place the WRITEBACK and the new write-back
      pack_decisions(sector_bits, 1280, 8 + index, words);
      order_record = 1'b1;
      command_edge = cycle + 16;
      command_at_word = cmd_writeback(counts[index]);
      command_at_cycle = command_edge;
      while (cycle < command_edge + offsets[index] - 1) @(posedge clk);
      for (int i = 0; i < counts[index]; i++) dec_queue.push_back('{data: words[i], start: i == 0});
      wait_dec();
      finish_order_case(command_edge + offsets[index]);

      // Write again where the order leaves the write-back waiting for a start word
      if (model.dec_open()) begin
        step("write-back waits for a start word, write it again");
        for (int i = 0; i < counts[index]; i++) dec_queue.push_back('{data: words[i], start: i == 0});
        wait_dec();
        settle(8);
      end

      // The retry must use the decisions written
      if (counts[index] == 40) begin
        retry(1280, 0, 1);
        for (int c = 0; c < 8; c++) for (int part = 0; part < 3; part++) send(cmd_param_read(8 + c, part));
      end else begin
        send(cmd_status(0));
        send_expect(cmd_retry(256, 0, 1), ST_DECISIONS);
      end
      case_label = "";
    end
  endtask

  // Register 2 read back to back through a retry whose pass finds a single error in every sample
  // word, after a retry whose pass found a double error
  task automatic order_status2();
    int          retries_before;
    int          final_count;
    int          count;
    int          previous;
    int          between;
    bit          double_seen;
    bit          fall_seen;
    bit          over_seen;
    begin_case("status 2 during a retry");
    step("retry with a double error on every word");
    send_expect(cmd_ecc_diag(3, 3), ST_OK);
    sector_retry(1024, 0, 4);
    if (retry_end_word[17] !== 1'b1) fail($sformatf("first retry answered %s without a double error", hex(retry_end_word)));

    step("retry with a single error on every sample word, status 2 read throughout");
    send_expect(cmd_ecc_diag(1, 0), ST_OK);
    new_sector(256);
    capture(256);
    write_back(1024, 4);
    status2_values.delete();
    status2_edges.delete();
    status2_trace = 1'b1;
    retries_before = retries_done;
    cmd_queue.push_back(cmd_retry(1024, 0, 1));
    while (retries_done == retries_before) begin
      if (cmd_queue.size() == 0) cmd_queue.push_back(cmd_status(2));
      @(posedge clk);
    end
    wait_commands();
    status2_trace = 1'b0;
    send(cmd_status(2));
    final_count = int'(last_response[15:0]);
    $display("[%0d] %0d reads of status 2 during the retry, %06h after it", cycle, status2_values.size(),
             last_response[23:0]);

    // Judge the reads in order
    if (final_count != 256) fail($sformatf("status 2 reads %06h after the retry, expected 256 single errors", last_response[23:0]));
    if (status2_values.size() < 100) fail($sformatf("only %0d reads of status 2 during the retry", status2_values.size()));
    if (status2_values.size() != 0 && status2_values[0] !== 24'd0) begin
      fail($sformatf("first status 2 after the RETRY, taken %0d edges after it, reads %06h, expected 0 once the retry is accepted",
                     status2_edges[0], status2_values[0]));
    end
    previous = 0;
    between = 0;
    double_seen = 1'b0;
    fall_seen = 1'b0;
    over_seen = 1'b0;
    foreach (status2_values[i]) begin
      count = int'(status2_values[i][15:0]);
      if (status2_values[i][16] && !double_seen) begin
        fail($sformatf("status 2 taken %0d edges after the RETRY reads %06h: the double error of the previous retry is still set",
                       status2_edges[i], status2_values[i]));
        double_seen = 1'b1;
      end
      if (count < previous && !fall_seen) begin
        fail($sformatf("status 2 falls from %0d to %0d at %0d edges after the RETRY", previous, count, status2_edges[i]));
        fall_seen = 1'b1;
      end
      if (count > final_count && !over_seen) begin
        fail($sformatf("status 2 reads %0d at %0d edges after the RETRY, above the final %0d", count, status2_edges[i],
                       final_count));
        over_seen = 1'b1;
      end
      if (count > 0 && count < final_count) between++;
      previous = count;
    end
    if (between == 0) fail($sformatf("no read of status 2 between 0 and %0d while the pass ran: the count does not rise during it",
                                     final_count));
    $display("[%0d] %0d reads between 0 and %0d", cycle, between, final_count);
    send_expect(cmd_ecc_diag(0, 0), ST_OK);
    case_label = "";
  endtask

  task automatic test_port_order();
    watchdog_cycles = 80000;
    init_set(0);
    order_disarm();
    order_writeback();
    order_status2();
    read_status();
  endtask

  // Run. Each test runs in a process of its own, because the simulator builds every process
  // as one function, and one function holding every test takes many minutes to compile.
  bit test_started;
  bit test_done;

  initial begin
    test_started = 1'b0;
    test_done = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new(LANES);
    $display("[0] test %s, seed %0d, %0d lanes", test_name, seed, LANES);

    // Release both resets
    repeat (6) @(posedge fab_clk);
    fab_reset_request = 1'b0;
    while (reset_request != 0 || normal_edges < 3) @(posedge clk);
    step("out of reset");

    if (!(test_name inside {"workload", "idle", "capture", "backpressure", "commands", "reset_compute", "reset_fabric",
                            "ecc", "lengths", "convergence", "abort", "reset_edges"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_started = 1'b1;
    wait (test_done);

    // Drain and confirm nothing is left
    wait_quiet();
    if (model.llr[0].size() != 0 || model.llr[1].size() != 0) fail("LLRs still expected at the end");
    if (rsp_expected.size() != 0) fail("responses still expected at the end");
    finish_run();
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "capture") begin
      test_capture();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commands") begin
      test_commands();
      test_port_order();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_compute") begin
      test_reset_compute();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lengths") begin
      test_lengths();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "convergence") begin
      test_convergence();
      test_limits();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "abort") begin
      test_abort();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_edges") begin
      test_reset_edges();
      test_done = 1'b1;
    end
  end

endmodule
