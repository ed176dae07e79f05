# Open the stage 4 gate one cycle late, so that stage 5 takes stale content
s/u_gate_s4 (.clk(clk), .enable(valid\[3\])/u_gate_s4 (.clk(clk), .enable(valid[4])/
