# Packet decoder that opens the write-back on a RETRY too, so that the retrainer requests decision words while it is open
s/wb_open_start <= execute & do_writeback;/wb_open_start <= execute \& (do_writeback | do_retry);/
