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
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
puts "read the TT libraries"

# Link the netlist and apply the shift-mode constraints
read_verilog $netlist
link_design vardar_ddnp
set ::SIGNOFF_MODE shift
read_sdc $constraints
puts "read $constraints in shift mode"

# Write them back with every value resolved
write_sdc -no_timestamp -digits 1 $resolved
puts "wrote $resolved"
