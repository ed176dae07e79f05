# Retry control starting each later lane at its own end instead of the end of the lane before it
s/assign segment_first = segment_end\[i - 1\];/assign segment_first = segment_end[i];/
