# Proof ties of the read-route reset proof

# Share the watched address and the words of all other addresses
connect -set u_real.g_bank[0].u_sram.u_macro.watch watch
connect -set u_real.g_bank[0].u_sram.u_macro.other other_words[38:0]
connect -set u_real.g_bank[1].u_sram.u_macro.watch watch
connect -set u_real.g_bank[1].u_sram.u_macro.other other_words[77:39]
connect -set u_real.g_bank[2].u_sram.u_macro.watch watch
connect -set u_real.g_bank[2].u_sram.u_macro.other other_words[116:78]
connect -set u_real.g_bank[3].u_sram.u_macro.watch watch
connect -set u_real.g_bank[3].u_sram.u_macro.other other_words[155:117]
connect -set u_real.g_bank[4].u_sram.u_macro.watch watch
connect -set u_real.g_bank[4].u_sram.u_macro.other other_words[194:156]
connect -set u_mutant.g_bank[0].u_sram.u_macro.watch watch
connect -set u_mutant.g_bank[0].u_sram.u_macro.other other_words[38:0]
connect -set u_mutant.g_bank[1].u_sram.u_macro.watch watch
connect -set u_mutant.g_bank[1].u_sram.u_macro.other other_words[77:39]
connect -set u_mutant.g_bank[2].u_sram.u_macro.watch watch
connect -set u_mutant.g_bank[2].u_sram.u_macro.other other_words[116:78]
connect -set u_mutant.g_bank[3].u_sram.u_macro.watch watch
connect -set u_mutant.g_bank[3].u_sram.u_macro.other other_words[155:117]
connect -set u_mutant.g_bank[4].u_sram.u_macro.watch watch
connect -set u_mutant.g_bank[4].u_sram.u_macro.other other_words[194:156]

# Bring out the watched words
connect -set real_words[38:0] u_real.g_bank[0].u_sram.u_macro.word
connect -set real_words[77:39] u_real.g_bank[1].u_sram.u_macro.word
connect -set real_words[116:78] u_real.g_bank[2].u_sram.u_macro.word
connect -set real_words[155:117] u_real.g_bank[3].u_sram.u_macro.word
connect -set real_words[194:156] u_real.g_bank[4].u_sram.u_macro.word
connect -set mutant_words[38:0] u_mutant.g_bank[0].u_sram.u_macro.word
connect -set mutant_words[77:39] u_mutant.g_bank[1].u_sram.u_macro.word
connect -set mutant_words[116:78] u_mutant.g_bank[2].u_sram.u_macro.word
connect -set mutant_words[155:117] u_mutant.g_bank[3].u_sram.u_macro.word
connect -set mutant_words[194:156] u_mutant.g_bank[4].u_sram.u_macro.word

# Bring out the retrainer's read route and read register
connect -set real_route_macro u_real.route_macro[0]
connect -set real_route_read u_real.route_read[0]
connect -set real_route_decode u_real.route_decode[0]
connect -set real_read_code u_real.g_client[0].read_code
connect -set mutant_route_read u_mutant.route_read[0]
connect -set mutant_route_decode u_mutant.route_decode[0]
connect -set mutant_read_code u_mutant.g_client[0].read_code

# Bring out the fetch units' counters, pointers and buffers
connect -set real_smp_left u_real_fetch.smp_left
connect -set real_dec_left u_real_fetch.dec_left
connect -set real_feed_left u_real_fetch.feed_left
connect -set real_position u_real_fetch.position
connect -set real_smp_inflight u_real_fetch.smp_inflight
connect -set real_smp_count u_real_fetch.smp_count
connect -set real_smp_wr_ptr u_real_fetch.smp_wr_ptr
connect -set real_smp_rd_ptr u_real_fetch.smp_rd_ptr
connect -set real_dec_inflight u_real_fetch.dec_inflight
connect -set real_dec_count u_real_fetch.dec_count
connect -set real_dec_wr_ptr u_real_fetch.dec_wr_ptr
connect -set real_dec_rd_ptr u_real_fetch.dec_rd_ptr
connect -set real_smp_words[31:0] u_real_fetch.smp_words[0]
connect -set real_smp_words[63:32] u_real_fetch.smp_words[1]
connect -set real_smp_words[95:64] u_real_fetch.smp_words[2]
connect -set real_smp_words[127:96] u_real_fetch.smp_words[3]
connect -set real_dec_words[31:0] u_real_fetch.dec_words[0]
connect -set real_dec_words[63:32] u_real_fetch.dec_words[1]
connect -set mutant_smp_left u_mutant_fetch.smp_left
connect -set mutant_dec_left u_mutant_fetch.dec_left
connect -set mutant_feed_left u_mutant_fetch.feed_left
connect -set mutant_position u_mutant_fetch.position
connect -set mutant_smp_inflight u_mutant_fetch.smp_inflight
connect -set mutant_smp_count u_mutant_fetch.smp_count
connect -set mutant_smp_wr_ptr u_mutant_fetch.smp_wr_ptr
connect -set mutant_smp_rd_ptr u_mutant_fetch.smp_rd_ptr
connect -set mutant_dec_inflight u_mutant_fetch.dec_inflight
connect -set mutant_dec_count u_mutant_fetch.dec_count
connect -set mutant_dec_wr_ptr u_mutant_fetch.dec_wr_ptr
connect -set mutant_dec_rd_ptr u_mutant_fetch.dec_rd_ptr
connect -set mutant_smp_words[31:0] u_mutant_fetch.smp_words[0]
connect -set mutant_smp_words[63:32] u_mutant_fetch.smp_words[1]
connect -set mutant_smp_words[95:64] u_mutant_fetch.smp_words[2]
connect -set mutant_smp_words[127:96] u_mutant_fetch.smp_words[3]
connect -set mutant_dec_words[31:0] u_mutant_fetch.dec_words[0]
connect -set mutant_dec_words[63:32] u_mutant_fetch.dec_words[1]
