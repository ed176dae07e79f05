# Read grant that ignores a registered write, in a copy renamed ddnp_decision_memory_mutant
s/^module ddnp_decision_memory (/module ddnp_decision_memory_mutant (/
s/^\( *\)assign rd_gnt = rd_req & ~write_q;$/\1assign rd_gnt = rd_req \& 1'b1;/
