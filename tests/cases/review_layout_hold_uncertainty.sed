# Ask for 80 ps of hold uncertainty on clk, more than the memories' write hold keeps
s/^set_clock_uncertainty -hold 8 \[get_clocks clk\]/set_clock_uncertainty -hold 80 [get_clocks clk]/
