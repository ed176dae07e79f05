# route_read of client 0 (the retrainer) not cleared by reset, in a copy renamed ddnp_sample_memory_mutant
s/^module ddnp_sample_memory #(/module ddnp_sample_memory_mutant #(/
s/^\( *\)route_read\[c\] <= '0;$/\1if (c != 0) route_read[c] <= '0;/
