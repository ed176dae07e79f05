# Retry control that sets every lane's flush bit, so that lane 0 flushes at the end of its segment
s/^\( *\)lane_flush\[i\] <= (run_end >= {1'b0, last_sample});$/\1lane_flush[i] <= 1'b1;/
