# Layout flow constraints

# Leave scan_en free with its input delay. The timer passes no clock edge
# through a clock gate whose test enable is held at 1, so only a free scan_en
# times the shift paths behind the gates and gives them hold repair.
set ::sdc_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] vardar_ddnp.sdc]

# A free scan_en carries an input delay on both clocks, so the timer also
# launches it on one clock into scan enables of the other, where the edges
# come within 1 ps. Sign-off times each mode with scan_en held, so cut only
# the paths through scan_en that cross from clk to fab_clk.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
# The same cut from fab_clk to clk
set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks clk]
