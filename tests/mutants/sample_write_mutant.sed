# SRAM 4's bank select in write_hit stuck at 1, in a copy renamed ddnp_sample_memory_mutant
s/^module ddnp_sample_memory #(/module ddnp_sample_memory_mutant #(/
s/^\( *\)write_hit\[s\] = wr_en & (wr_addr\[13:11\] == 3'(s));$/\1write_hit[s] = wr_en \& ((wr_addr[13:11] == 3'(s)) | (s == 4));/
