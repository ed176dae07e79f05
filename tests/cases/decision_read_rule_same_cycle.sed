# Decision read grant proof with a reader that waits only while the write-back is open, not in the cycle after the last word
s/if (wb_open_before) begin/if (real_wb_open) begin/
