# LAST tag inverted in the load of track, in a copy renamed ddnp_lane_sova_mutant
s/^module ddnp_lane_sova (/module ddnp_lane_sova_mutant (/
s/^\( *\)if (level2_valid && level2_tag\[LAST\]) begin$/\1if (level2_valid \&\& !level2_tag[LAST]) begin/
