// Decision reader rule checked on the block

module decision_read_rules_monitor (
  input logic clk,
  input logic rst,
  input logic wb_open,
  input logic write_q,
  input logic rd_req,
  input logic rd_gnt
);

  int requests = 0;
  int grants = 0;
  int write_backs = 0;
  int writes = 0;
  int held_requests = 0;
  int nearest = -1;
  int since_close = -1;
  int violations = 0;
  logic wb_open_before = 1'b0;

  always @(posedge clk) begin

    // Request no decision word in the cycle after one with the write-back open
    if (rd_req && wb_open_before) begin
      violations++;
      $error("proof rule: decision word requested in the cycle after an open write-back");
    end

    // Count what the rule guards, and the mutant's condition itself
    if (rd_req) begin
      requests++;
    end
    if (rd_gnt) begin
      grants++;
    end
    if (write_q) begin
      writes++;
    end
    if (rd_req && write_q) begin
      held_requests++;
    end

    // Measure the nearest request after a write-back closes
    if (wb_open && !wb_open_before && !rst) begin
      write_backs++;
    end
    if (wb_open || rst) begin
      since_close = -1;
    end else if (wb_open_before) begin
      since_close = 1;
    end else if (since_close > 0) begin
      since_close++;
    end
    if (rd_req && since_close > 0 && (nearest < 0 || since_close < nearest)) begin
      nearest = since_close;
    end

    wb_open_before <= wb_open && !rst;
  end

  final begin
    $display("DECISION READ RULES %0d write-backs, %0d registered writes, %0d read requests, %0d grants, %0d requests beside a registered write, %0s, %0d broken",
             write_backs, writes, requests, grants, held_requests,
             nearest < 0 ? "no request after a write-back closed" : $sformatf("nearest request %0d cycles after a write-back closed", nearest),
             violations);
  end

endmodule

// Watch the decision memory's write-back and the retrainer's requests
bind vardar_ddnp decision_read_rules_monitor u_decision_read_rules (
  .clk     (clk),
  .rst     (rst),
  .wb_open (wb_open),
  .write_q (u_decisions.write_q),
  .rd_req  (decision_rd_req),
  .rd_gnt  (decision_rd_gnt)
);
