# Standard-cell power of one load at TT

set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set excluded_list $::env(POWER_EXCLUDE)
set result $::env(POWER_RESULT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach path [list $netlist $activity $excluded_list] {
  if {![file exists $path]} {
    puts "POWER FAIL no file $path"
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

# Link the netlist under the function-mode constraints
read_verilog $netlist
link_design vardar_ddnp
set ::SIGNOFF_MODE func
source constraints/vardar_ddnp.sdc
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
  puts "read $spef, clocks propagated through the tree"
} else {
  puts "no parasitics: pin loads only, and ideal clocks"
}

# Annotate the activity of the window
read_saif -scope $scope $activity
report_activity_annotation

report_power

# Sum the power of the excluded cells
set handle [open $excluded_list]
set excluded_names [split [string trim [read $handle]] \n]
close $handle
set corner [sta::cmd_scene]
set excluded_mw 0.0
set found 0
foreach name $excluded_names {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    puts "POWER FAIL excluded instance $name is not in the netlist"
    exit 1
  }
  set values [sta::instance_power $instance $corner]
  set excluded_mw [expr {$excluded_mw + 1e3 * [lindex $values 3]}]
  incr found
}

# Take the memories, pads and excluded cells off the total
set groups [sta::design_power $corner]
set total_mw [expr {1e3 * [lindex $groups 3]}]
set sequential_mw [expr {1e3 * [lindex $groups 7]}]
set combinational_mw [expr {1e3 * [lindex $groups 11]}]
set clock_mw [expr {1e3 * [lindex $groups 15]}]
set macro_mw [expr {1e3 * [lindex $groups 19]}]
set pad_mw [expr {1e3 * [lindex $groups 23]}]
set leakage_mw [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}]
set cells_mw [expr {$total_mw - $macro_mw - $pad_mw - $excluded_mw}]

set out [open $result w]
foreach {key value} [list total_mw $total_mw sequential_mw $sequential_mw combinational_mw $combinational_mw \
                       clock_mw $clock_mw macro_mw $macro_mw pad_mw $pad_mw leakage_mw $leakage_mw \
                       excluded_mw $excluded_mw excluded_cells $found standard_cell_mw $cells_mw] {
  puts $out "$key $value"
  puts [format "POWER %-18s %s" $key $value]
}
close $out
