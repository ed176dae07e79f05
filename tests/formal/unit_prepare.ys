# Unit proof preparation

# Flatten both units
proc
memory_map
flatten
opt_clean

# Turn the clock gates into flop enables
formalff -declockgate
opt_expr -mux_undef
opt_clean

# Keep every flop, because an optimization may merge two registers that take the same input and so give them one start value
setattr -set keep 1 t:$*dff*

# Stop on a latch or a flop that is still on a gated clock, which the single-clock proof would get wrong
select -assert-none t:$dlatch
select -assert-none t:$*dff* w:clk %co:+[CLK] %d
