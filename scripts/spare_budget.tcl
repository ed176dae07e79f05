# Setup slack of the control units at SS

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(SPARE_BUDGET_THREADS)
set def_file $::env(SPARE_BUDGET_DEF)
set spef_file $::env(SPARE_BUDGET_SPEF)
set out_file $::env(SPARE_BUDGET_OUT)
foreach input [list $def_file $spef_file] {
  if {![file exists $input]} {
    fail_stage "no file $input"
  }
}

# Read the routed layout at the slow corner
log_step "read $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1

# Read the function mode of the grade
set ::SIGNOFF_MODE func
log_step "read constraints/vardar_ddnp.sdc, grade $::env(GRADE), mode func"
sta::redirect_string_begin
set failed [catch {read_sdc constraints/vardar_ddnp.sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  fail_stage "constraints/vardar_ddnp.sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# Slack of every register input of each control unit
set_cmd_units -time ps
set report [open $out_file w]
puts $report [format "%-10s %8s %10s %10s %10s %10s" unit ends worst p1 p5 p50]
foreach {unit pattern} $spare_control_groups {
  set pins [get_pins -of_objects [get_cells -filter "is_sequential == true" $pattern] -filter "name == D"]
  if {![llength $pins]} {
    fail_stage "no register inputs match $pattern"
  }
  set slacks {}
  foreach pin $pins {
    set slack [sta::time_sta_ui [$pin slack max]]
    if {$slack < 1e9} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    fail_stage "no timed register input in $pattern"
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  set line [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $unit $count [lindex $slacks 0] \
    [lindex $slacks [expr {$count / 100}]] [lindex $slacks [expr {$count / 20}]] [lindex $slacks [expr {$count / 2}]]]
  puts $line
  puts $report $line
}
close $report
log_step "wrote $out_file"
exit
