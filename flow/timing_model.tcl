# Timing view of one corner

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set view_name $::env(HANDOFF_VIEW)
set lib_file $::env(HANDOFF_DIR)/$view_name.lib

# Load this corner's libraries alone. With a second corner loaded, the written
# view takes the slow clock-to-output delays at every corner.
log_step "read the $corner libraries"
switch -- $corner {
  slow {set corner_libs $slow_libs}
  fast {set corner_libs $fast_libs}
  default {fail_stage "unknown corner $corner"}
}
foreach lib $corner_libs {
  read_liberty $lib
}

log_step "read the routed layout"
read_db $layout_dir/final.odb

# Read the constraints without set_driving_cell, because the model writer can
# count the driver's delay into every arc of the view.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

log_step "read parasitics"
# Read the hand-off parasitics, which sign-off's extraction gives too
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

log_step "write $lib_file"
write_timing_model -library_name $view_name -cell_name $design $lib_file
exit
