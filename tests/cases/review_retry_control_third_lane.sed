# Start every later lane where the first lane ends, which only a third lane shows
s/assign segment_first = segment_end\[i - 1\];/assign segment_first = segment_end[0];/
