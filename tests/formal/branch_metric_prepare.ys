# Branch metric proof preparation

# Flatten both units and turn their arrays into flops
proc
memory_map
flatten
opt_expr -mux_undef
opt_muxtree
opt_clean

# Turn the stage clock gates into flop enables
formalff -declockgate
opt_clean

# Stop on a latch or a flop that is still on a gated clock, which the single-clock proof would get wrong
select -assert-none t:$dlatch
select -assert-none t:$*dff* w:clk %co:+[CLK] %d

# Keep every flop, because a merge of two flops that take the same input would give them one start value
setattr -set keep 1 t:$*dff*

# Drop the other branches' registers, which no property of this branch reads
select -set cone t:$check t:$assert t:$assume %ci*
setattr -unset keep t:$*dff* @cone %d
opt_clean
