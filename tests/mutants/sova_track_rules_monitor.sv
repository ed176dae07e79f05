// Lane flush rule checked on the block

module sova_track_rules_monitor (
  input logic clk,
  input logic rst,
  input logic start,
  input logic first_flush,
  input logic first_flush_step,
  input logic second_flush,
  input logic second_flush_step
);

  int starts = 0;
  int first_flushing_starts = 0;
  int second_flushing_starts = 0;
  int first_steps = 0;
  int second_steps = 0;
  int violations = 0;

  always @(posedge clk) begin
    if (!rst) begin

      // Start lane 0 only with its flush bit low
      if (start) begin
        starts++;
        if (first_flush) begin
          first_flushing_starts++;
          violations++;
          $error("proof rule: lane 0 started with its flush bit set");
        end
        if (second_flush) begin
          second_flushing_starts++;
        end
      end

      // Count the flush steps of both lanes
      if (first_flush_step) begin
        first_steps++;
        if (first_steps == 1) begin
          violations++;
          $error("proof rule: lane 0 flushes");
        end
      end
      if (second_flush_step) begin
        second_steps++;
      end
    end
  end

  final begin
    $display("SOVA TRACK RULES %0d lane starts, lane 0: %0d with the flush bit and %0d flush steps, lane 1: %0d with the flush bit and %0d flush steps, %0d broken",
             starts, first_flushing_starts, first_steps, second_flushing_starts, second_steps, violations);
  end

endmodule

// Watch the flush bits and flush steps of both lanes
bind vardar_ddnp sova_track_rules_monitor u_sova_track_rules (
  .clk               (clk),
  .rst               (rst),
  .start             (lane_start),
  .first_flush       (g_lane[0].u_lane.flush),
  .first_flush_step  (g_lane[0].u_lane.flush_step),
  .second_flush      (g_lane[1].u_lane.flush),
  .second_flush_step (g_lane[1].u_lane.flush_step)
);
