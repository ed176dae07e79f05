# Failing setup paths of a speed grade

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(GRADE_PATHS_THREADS)
set def_file $::env(GRADE_PATHS_DEF)
set spef_file $::env(GRADE_PATHS_SPEF)
set out_dir $::env(GRADE_PATHS_OUT)
file mkdir $out_dir

foreach input [concat [list $def_file] $spef_file] {
  if {![file exists $input]} {
    fail_stage "no file $input"
  }
}

# Read the layout at the slow corner
log_step "read $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file

# A routed layout has its clock tree, so the port budgets count from the
# mean register arrival, which the parasitics must be read for. A placed one
# is timed with ideal clocks.
set routed [expr {$spef_file ne ""}]
if {$routed} {
  log_step "read parasitics $spef_file"
  read_spef $spef_file
  set ::clock_tree_built 1
} else {
  source $platform_dir/setRC.tcl
}

# Read the function mode of the grade and stop on any warning
set ::SIGNOFF_MODE func
log_step "read constraints/vardar_ddnp.sdc, grade $::env(GRADE), mode func"
sta::redirect_string_begin
set failed [catch {read_sdc constraints/vardar_ddnp.sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail_stage "constraints/vardar_ddnp.sdc: $message"
}
if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
  fail_stage "constraint warning: $line"
}

# Time the routed layout on its extraction and the placed one on estimates
if {$routed} {
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  # Read the parasitics again, because nets reduced before set_load keep their old load
  log_step "read parasitics again"
  read_spef $spef_file
  set parasitics "extracted, [file tail $spef_file]"
  set clocks propagated
} else {
  log_step "estimate placement parasitics"
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  set clocks ideal
}

# Time the design
log_step "time setup"
set_cmd_units -time ps
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
puts [format "worst setup slack %.1f ps, total %.1f ps, %d failing endpoints" $worst $total $failing]

# Write the figures that the classifier checks the paths against
set summary [open $out_dir/summary.rpt w]
puts $summary "layout $def_file"
puts $summary "grade $::env(GRADE)"
puts $summary "mode func"
puts $summary "corner slow"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks"
puts $summary [format "clk_period_ps %.1f" $period]
puts $summary [format "worst_slack_ps %.2f" $worst]
puts $summary [format "total_negative_slack_ps %.2f" $total]
puts $summary "failing_endpoints $failing"
close $summary

# Write the worst path of every failing endpoint. The count bounds each
# path group, and no group can hold more failing ends than there are.
log_step "report $failing failing endpoints"
set path_count [expr {max($failing, 1)}]
report_checks -path_delay max -slack_max 0 -group_path_count $path_count -endpoint_path_count 1 \
  -fields {} -digits 2 > $out_dir/paths.rpt

# Write the worst path into the registers of both single-cycle loops, the
# clock-gate enables, the memories and the ports, failing or not
set path_metrics [get_pins -of_objects [get_cells *u_acs.path_metric*] -filter "name == D"]
set final_adds [get_pins -of_objects [get_cells u_retrainer.u_update.history_data*] -filter "name == D"]
set gates [get_cells -filter "ref_name =~ ICGx*" *]
set memories [get_cells -filter "ref_name =~ fake*" *]
set gate_enables [get_pins -of_objects $gates -filter "name == ENA"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
log_step "report [llength $path_metrics] path-metric and [llength $final_adds] final-add registers,\
  [llength $gate_enables] clock-gate enables and [llength $memories] memories"
file delete $out_dir/near.rpt
foreach options [list [list -to $path_metrics] [list -to $final_adds] [list -to $gate_enables] \
                     [list -to $memory_inputs] [list -from $memories] \
                     [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {} -digits 2 {*}$options \
    >> $out_dir/near.rpt
}

# Write the worst path of each clock in full, with fanout and slew
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 2 \
  > $out_dir/worst.rpt

log_step "reports in $out_dir"
exit
