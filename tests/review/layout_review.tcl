# Memory clocking and hold margins of a routed layout

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl
set_thread_count [expr {[info exists ::env(REVIEW_THREADS)] ? $::env(REVIEW_THREADS) : 2}]

read_corners final
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}

# Print one path end with its capture clock arrival, in ps, and count it if it fails
set failures 0

proc show_end {label ends} {
  set end [lindex $ends 0]
  if {$end eq ""} {
    puts "REVIEW FAIL: no path for $label"
    exit 1
  }
  if {[get_property $end slack] < 0} {
    incr ::failures
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  puts [format "%-46s %7.1f ps, capture clock %6.1f ps, %s -> %s" $label [get_property $end slack] $capture \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Find the memories and their pins
set memories [get_cells -filter "ref_name == $sample_ram_master || ref_name == $working_ram_master" *]
if {[llength $memories] != 7} {
  puts "REVIEW FAIL: found [llength $memories] memories, not 7"
  exit 1
}
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]

# Clock arrival and slew at each memory, and the worst write into it
log_step "memory clock pins"
foreach memory $memories {
  set name [get_full_name $memory]
  foreach pin_name $macro_clock_pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    puts [format "%-46s arrival %6.1f ps, slew %6.1f ps at SS" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {[$vertex slew rise max] * 1e12}]]
  }
  show_end "write setup SS $name" [find_timing_paths -path_delay max -scenes slow \
    -to [get_pins -of_objects $memory -filter "direction == input"] -group_path_count 1 -sort_by_slack]
}

# Timing into and out of the memories at both corners
log_step "memory paths"
show_end "memory input setup SS" [find_timing_paths -path_delay max -scenes slow -to $memory_inputs -group_path_count 1 -sort_by_slack]
show_end "memory input hold FF" [find_timing_paths -path_delay min -scenes fast -to $memory_inputs -group_path_count 1 -sort_by_slack]
show_end "memory input hold SS" [find_timing_paths -path_delay min -scenes slow -to $memory_inputs -group_path_count 1 -sort_by_slack]
show_end "memory output setup SS" [find_timing_paths -path_delay max -scenes slow -through $memory_outputs -group_path_count 1 -sort_by_slack]
show_end "memory output hold FF" [find_timing_paths -path_delay min -scenes fast -through $memory_outputs -group_path_count 1 -sort_by_slack]

# Show both clock paths of the memory's worst write hold and read hold
report_checks -path_delay min -scenes fast -to $memory_inputs -format full_clock_expanded
report_checks -path_delay min -scenes fast -through $memory_outputs -format full_clock_expanded

# Branch prediction registers, which the full product now reaches in one stage
log_step "prediction registers"
set prediction_pins {}
foreach cell [get_cells *] {
  if {[regexp {u_branch_metric\.pred\[} [get_full_name $cell]]} {
    lappend prediction_pins [get_pins [get_full_name $cell]/D]
  }
}
puts "[llength $prediction_pins] prediction register inputs"
show_end "prediction setup SS" [find_timing_paths -path_delay max -scenes slow -to $prediction_pins -group_path_count 1 -sort_by_slack]
show_end "whole design setup SS" [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]

# Hold ends below the ECO stage's aim, and below the 4.9 ps by which the flow's timer
# read hold above sign-off's in the timing correlation
log_step "hold ends below the aim"
foreach corner {slow fast} {
  foreach aim [list $eco_hold_margin 5] {
    set close [find_timing_paths -path_delay min -scenes $corner -slack_max $aim -group_path_count 10000 \
      -endpoint_path_count 1 -sort_by_slack]
    puts [format "hold ends below %.0f ps at %s: %d" $aim $corner [llength $close]]
    foreach end [lrange $close 0 4] {
      puts [format "  %7.1f ps %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  show_end "worst hold $corner" [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
}

# Worst clock-pin slew of the registers, without the memories
log_step "register clock slew"
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_mterm [$pin liberty_port]] getMaster] isBlock]} {
    continue
  }
  set slew [[lindex [$pin vertices] 0] slew rise max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst register clock slew at SS: %.1f ps at %s" [expr {$worst_slew * 1e12}] $worst_pin]

# Clock slew against sign-off's 60 ps limit, which holds at TT, so these two corners bracket it
log_step "clock slew"
set_max_transition 60 -clock_path [all_clocks]
foreach corner {slow fast} {
  puts "worst clock slew at $corner:"
  report_check_types -max_slew -scenes $corner
}

# Clock skew as the flow reads it
log_step "clock skew"
report_clock_skew
report_clock_latency

if {$failures > 0} {
  puts "REVIEW FAIL: $failures of the path ends above have negative slack"
  exit 1
}
puts "REVIEW PASS"
exit
