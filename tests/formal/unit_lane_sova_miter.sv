// Survivor unit equivalence miter

module unit_lane_sova_miter #(
  parameter bit MATCHED = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_tag,
  input  logic [7:0][15:0] path_metric,
  input  logic [7:0]       decision,
  input  logic [7:0][4:0]  delta,
  input  logic             flush_step,
  input  logic             flush_emit
);

  logic       previous_valid;
  logic       previous_emit;
  logic       previous_last;
  logic [5:0] previous_value;
  logic       current_valid;
  logic       current_emit;
  logic       current_last;
  logic [5:0] current_value;

  ddnp_lane_sova_r13 u_previous (
    .*,
    .out_valid (previous_valid),
    .out_emit  (previous_emit),
    .out_last  (previous_last),
    .out_value (previous_value)
  );

  ddnp_lane_sova u_current (
    .*,
    .out_valid (current_valid),
    .out_emit  (current_emit),
    .out_last  (current_last),
    .out_value (current_value)
  );

  // Count the survivor steps after reset, up to 31
  logic       started = 1'b0;
  logic [4:0] steps = 5'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) steps <= 5'd0;
    else if ((in_valid || flush_step || scan_en) && steps != 5'd31) steps <= steps + 5'd1;
  end

  // Reset both units in the first cycle
  always_comb begin
    if (!started) assume (rst);
  end

  // Compare the rows position by position
  logic [31:3] hard_equal;
  logic [31:3] rel_equal;

  always_comb begin
    for (int i = 3; i < 32; i++) begin
      hard_equal[i] = 1'b1;
      rel_equal[i] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        hard_equal[i] &= u_previous.hard_held[s][i] == u_current.hard_held[s][i];
        rel_equal[i] &= u_previous.rel_held[s][i] == u_current.rel_held[s][i];
      end
    end
  end

  // Check the run of 31s that each count of release 1.3 stands for
  logic [7:0] count_holds;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      count_holds[s] = u_previous.clean[s] <= 5'd29;
      for (int i = 3; i < 32; i++) begin
        if (i - 3 < int'(u_previous.clean[s])) count_holds[s] &= u_previous.rel_held[s][i] == 5'd31;
      end
    end
  end

  // Registers that both units keep alike
  logic control_equal;
  logic level1_equal;
  logic level2_equal;
  logic oldest_equal;

  assign control_equal = u_previous.level1_valid == u_current.level1_valid &&
                         u_previous.level2_valid == u_current.level2_valid &&
                         u_previous.flush_read == u_current.flush_read &&
                         u_previous.flush_read_emit == u_current.flush_read_emit &&
                         u_previous.out_valid == u_current.out_valid &&
                         u_previous.out_emit == u_current.out_emit &&
                         u_previous.out_last == u_current.out_last &&
                         u_previous.track == u_current.track;
  assign level1_equal = u_previous.level1_index == u_current.level1_index &&
                        u_previous.level1_metric == u_current.level1_metric &&
                        u_previous.level1_tag == u_current.level1_tag;
  assign level2_equal = u_previous.level2_metric == u_current.level2_metric &&
                        u_previous.level2_index == u_current.level2_index &&
                        u_previous.level2_tag == u_current.level2_tag;
  assign oldest_equal = u_previous.oldest_hard == u_current.oldest_hard &&
                        u_previous.oldest_rel == u_current.oldest_rel;

  if (MATCHED) begin : g_matched

    // Start both units from the same content of every register they share
    always_comb begin
      if (!started) begin
        assume (&hard_equal);
        assume (&rel_equal);
        assume (control_equal);
        assume (level1_equal);
        assume (level2_equal);
        assume (oldest_equal);
        assume (previous_value == current_value);
      end
    end

    // Compare every output in every cycle
    always_comb begin
      assert (previous_valid == current_valid);
      assert (previous_emit == current_emit);
      assert (previous_last == current_last);
      assert (previous_value == current_value);
    end

    // Hold the rows and registers equal, and each count to its run of 31s
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        assert (&hard_equal);
        assert (&rel_equal);
        assert (control_equal);
        assert (level1_equal);
        assert (level2_equal);
        assert (oldest_equal);
        if (started) assert (&count_holds);
      end
    end

  end else begin : g_any_start

    // Compare the flags from the first edge, and the value once 31 steps have replaced every row position
    always_comb begin
      if (started) begin
        assert (previous_valid == current_valid);
        assert (previous_emit == current_emit);
        assert (previous_last == current_last);
        if (current_valid && steps == 5'd31) assert (previous_value == current_value);
      end
    end

    // Reach a value that differs while power-up content is still in the rows
    always_comb begin
      cover (started && current_valid && steps != 5'd31 && previous_value != current_value);
    end

    // Hold each row position equal once the steps since reset have replaced it
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        if (started) begin
          assert (control_equal);
          assert (level1_equal);
          assert (!u_previous.level2_valid || level2_equal);
          assert (&count_holds);
          for (int s = 0; s < 8; s++) begin
            assert (u_previous.clean[s] <= steps);
          end
          for (int i = 3; i < 32; i++) begin
            if (int'(steps) >= i - 2) begin
              assert (hard_equal[i]);
              assert (rel_equal[i]);
            end
          end
        end
      end
    end

  end

endmodule
