# Shift-mode constraints as the timer reads them

set netlist $::env(SCAN_NETLIST)
set constraints $::env(SCAN_SDC)
set resolved $::env(SCAN_TIMING_OUT)
foreach path [list $netlist $constraints] {
  if {![file exists $path]} {
    puts "SCAN FAIL no file $path"
    exit 1
  }
}

# Read the typical libraries of every threshold voltage and the memory views
source scripts/tt_libraries.tcl

# Link the netlist and apply the shift-mode constraints
read_verilog $netlist
link_design vardar_ddnp
set ::SIGNOFF_MODE shift
read_sdc $constraints
puts "read $constraints in shift mode"

# Write them back with every value resolved
write_sdc -no_timestamp -digits 1 $resolved
puts "wrote $resolved"
