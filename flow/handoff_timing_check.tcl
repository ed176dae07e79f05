# Hand-off constraints read back

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set spef_file $::env(HANDOFF_SPEF)
set liberty_dir $::env(HANDOFF_LIBERTY_DIR)
set result_file $::env(HANDOFF_RESULT)

switch -- $corner {
  ss {set corner_libs $slow_libs}
  ff {set corner_libs $fast_libs}
  default {fail_stage "unknown corner $corner"}
}

# Load this corner's libraries alone, with the sequential ones from the
# run-time copies whose clock gates pass every edge
log_step "read the $corner libraries"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $liberty_dir/[file tail $lib]
  }
  read_liberty $lib
}

log_step "read the netlist $netlist"
read_verilog $netlist
link_design $design

# Read the constraints at the top level and fail on any warning. The
# layout's read_constraints loses errors here, because this timer's output
# capture runs its body in a scope of its own.
log_step "read constraints $sdc_file"
set ::vardar_ddnp_corner $corner
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail_stage "$sdc_file: $message"
}
if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
  fail_stage "constraint warning in $sdc_file: $line"
}

log_step "read parasitics $spef_file"
read_spef $spef_file

# Time recovery, removal and clock gating checks as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slacks, in ns as sign-off records them
set_cmd_units -time ns
proc worst_of {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail_stage "no $side path found for the worst_of $side query"
  }
  return $worst
}

log_step "report slacks"
set figures [list \
  setup_slack [worst_slack -max] \
  hold_slack [worst_slack -min] \
  output_setup_slack [worst_of max -to [all_outputs]] \
  output_hold_slack [worst_of min -to [all_outputs]]]
set output [open $result_file w]
foreach {name value} $figures {
  puts $output [format "%s\t%.6f" $name $value]
  puts [format "%s %.6f ns" $name $value]
}
close $output
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
exit
