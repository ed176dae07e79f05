# Proof ties of the decision read grant proof

# Share the watched address and the word of all other addresses
connect -set u_real.u_sram.u_macro.watch watch
connect -set u_real.u_sram.u_macro.other other_word
connect -set u_mutant.u_sram.u_macro.watch watch
connect -set u_mutant.u_sram.u_macro.other other_word

# Bring out the registered write
connect -set real_write_q u_real.write_q
connect -set mutant_write_q u_mutant.write_q

# Bring out the framing, read tracking, SRAM input and macro registers
connect -set real_state[10:0] u_real.expected
connect -set real_state[11] u_real.started
connect -set real_state[22:12] u_real.write_addr_q
connect -set real_state[54:23] u_real.write_data_q
connect -set real_state[55] u_real.read_macro
connect -set real_state[56] u_real.read_sram
connect -set real_state[57] u_real.read_decode
connect -set real_state[96:58] u_real.read_code
connect -set real_state[97] u_real.u_sram.ce_q
connect -set real_state[98] u_real.u_sram.we_q
connect -set real_state[109:99] u_real.u_sram.addr_q
connect -set real_state[148:110] u_real.u_sram.wdata_q
connect -set real_state[187:149] u_real.u_sram.u_macro.word
connect -set real_state[226:188] u_real.u_sram.u_macro.rd_out
connect -set mutant_state[10:0] u_mutant.expected
connect -set mutant_state[11] u_mutant.started
connect -set mutant_state[22:12] u_mutant.write_addr_q
connect -set mutant_state[54:23] u_mutant.write_data_q
connect -set mutant_state[55] u_mutant.read_macro
connect -set mutant_state[56] u_mutant.read_sram
connect -set mutant_state[57] u_mutant.read_decode
connect -set mutant_state[96:58] u_mutant.read_code
connect -set mutant_state[97] u_mutant.u_sram.ce_q
connect -set mutant_state[98] u_mutant.u_sram.we_q
connect -set mutant_state[109:99] u_mutant.u_sram.addr_q
connect -set mutant_state[148:110] u_mutant.u_sram.wdata_q
connect -set mutant_state[187:149] u_mutant.u_sram.u_macro.word
connect -set mutant_state[226:188] u_mutant.u_sram.u_macro.rd_out
