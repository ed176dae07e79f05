# Proof ties of the SRAM 4 write select proof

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

# Bring out SRAM 4's input registers
connect -set real_ce4 u_real.g_bank[4].u_sram.ce_q
connect -set real_we4 u_real.g_bank[4].u_sram.we_q
connect -set real_addr4 u_real.g_bank[4].u_sram.addr_q
connect -set real_wdata4 u_real.g_bank[4].u_sram.wdata_q
connect -set mutant_ce4 u_mutant.g_bank[4].u_sram.ce_q
connect -set mutant_we4 u_mutant.g_bank[4].u_sram.we_q
connect -set mutant_addr4 u_mutant.g_bank[4].u_sram.addr_q
connect -set mutant_wdata4 u_mutant.g_bank[4].u_sram.wdata_q
