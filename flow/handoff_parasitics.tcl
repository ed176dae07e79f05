# Hand-off parasitics

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(HANDOFF_THREADS)
set spef_file $::env(HANDOFF_SPEF)

log_step "read the routed layout"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

# Give each cut layer the platform's via resistance. The technology LEF has
# none, and the value that set_layer_rc gives reaches placement estimates
# only, so the extractor would otherwise count every via as a short.
log_step "set via resistances"
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set via_count 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  puts [format "%s %.1f ohm" $layer [expr {$kilohms * 1000.0}]]
  incr via_count
}
if {$via_count == 0} {
  fail_stage "no via resistance found in $platform_dir/setRC.tcl"
}

log_step "extract parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
puts "parasitics: $spef_file, $via_count via layers"
exit
