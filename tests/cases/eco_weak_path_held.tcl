# Weakened worst paths that repair may not touch, an ECO stage test

source [file join [file dirname [info script]] eco_weak_path.tcl]

# Hold every cell and signal net, so the stage must end with the violation
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
puts "held every cell and signal net"
