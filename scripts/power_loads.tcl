# Power of one load at TT

set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set excluded_list $::env(POWER_EXCLUDE)
set result $::env(POWER_RESULT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set simulated_period $::env(POWER_PERIOD_PS)
foreach path [list $netlist $activity $excluded_list] {
  if {![file exists $path]} {
    puts "POWER FAIL no file $path"
    exit 1
  }
}

# Read the typical libraries of every threshold voltage and the memory views
source scripts/tt_libraries.tcl

# Link the netlist under the function-mode constraints
read_verilog $netlist
link_design vardar_ddnp
set ::SIGNOFF_MODE func
source constraints/vardar_ddnp.sdc

# Check that the grade's constraints give clk the period the testbench ran at,
# because pins without activity are counted at the clock's rate
set period [get_property [get_clocks clk] period]
if {abs($period - $simulated_period) > 0.5} {
  puts "POWER FAIL grade [speed_grade] gives clk a period of [format %g $period] ps, the simulation ran at $simulated_period ps"
  exit 1
}
puts "grade [speed_grade], clk period [format %g $period] ps"
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
  puts "read $spef, clocks propagated through the tree"
} else {
  puts "no parasitics: pin loads only, and ideal clocks"
}

# Annotate the activity of the window
read_saif -scope $scope $activity
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

report_power

# Sum the power of the excluded cells
set handle [open $excluded_list]
set excluded_names [split [string trim [read $handle]] \n]
close $handle
set corner [sta::cmd_scene]
set excluded [list 0.0 0.0 0.0 0.0]
set found 0
foreach name $excluded_names {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    puts "POWER FAIL excluded instance $name is not in the netlist"
    exit 1
  }
  set values [sta::instance_power $instance $corner]
  set sums {}
  foreach sum $excluded value $values {
    lappend sums [expr {$sum + 1e3 * $value}]
  }
  set excluded $sums
  incr found
}

# Write the groups of the whole design in mW
set groups [sta::design_power $corner]
set out [open $result w]
set index 0
foreach group {total sequential combinational clock macro pad} {
  foreach part {internal switching leakage} {
    if {$group in {total macro pad}} {
      puts $out "${group}_${part}_mw [expr {1e3 * [lindex $groups $index]}]"
    }
    incr index
  }
  set key [expr {$group eq "total" ? "total_mw" : "${group}_mw"}]
  puts $out "$key [expr {1e3 * [lindex $groups $index]}]"
  incr index
}
foreach part {internal switching leakage} value [lrange $excluded 0 2] {
  puts $out "excluded_${part}_mw $value"
}
puts $out "excluded_mw [lindex $excluded 3]"
puts $out "excluded_cells $found"

# Write the annotation counts
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    puts $out "activity $origin $count"
  }
}

# Write each memory instance
foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set values [sta::instance_power $instance $corner]
  puts $out [format "macro %s %s %s %s %s" [get_full_name $instance] [get_property $instance ref_name] \
               [expr {1e3 * [lindex $values 0]}] [expr {1e3 * [lindex $values 1]}] [expr {1e3 * [lindex $values 2]}]]
}
close $out
puts "wrote $result"

# Write each cell's power in mW, where the breakdown by unit and kind asks for it
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set out [open $::env(POWER_INSTANCES) w]
  set count 0
  foreach instance [get_cells -hierarchical *] {
    set values [sta::instance_power $instance $corner]
    puts $out [format "%s %s %.6g %.6g %.6g" [get_full_name $instance] [get_property $instance ref_name] \
                 [expr {1e3 * [lindex $values 0]}] [expr {1e3 * [lindex $values 1]}] [expr {1e3 * [lindex $values 2]}]]
    incr count
  }
  close $out
  puts "wrote the power of $count cells to $::env(POWER_INSTANCES)"
}
