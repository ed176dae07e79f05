# Repair and detailed placement

source flow/settings.tcl
source flow/common.tcl

read_stage 5b_spare_cells
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
apply_repair_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repair slew, load and fanout
log_step "repair design"
estimate_parasitics -placement
repair_design

log_step "detailed placement"
detailed_placement

log_step "repair setup"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
detailed_placement
improve_placement
estimate_parasitics -placement

log_step "check placement"
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail_stage "illegal placement: $result"
}
puts "placement is legal"

# Write the reports
log_step "reports"
report_design_area
report_design_area > $report_dir/detail_place_area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach clock [list $compute_clock $fabric_clock] {
  report_checks -path_delay max -path_group $clock -group_path_count $report_path_count \
    -format end > $report_dir/detail_place_${clock}_ends.rpt
  report_checks -path_delay max -path_group $clock -group_path_count $report_path_count \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/detail_place_${clock}_paths.rpt
  report_checks -path_delay max -path_group $clock -format end
}

# Check that scan enable reaches its loads through buffers
set scan_enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
puts "$scan_enable_port drives $scan_enable_loads pins directly"
if {$scan_enable_loads > $scan_enable_fanout} {
  fail_stage "$scan_enable_port has no buffer tree"
}

check_macros
check_supplies
check_constraints
save_stage 6_detail_place

# Probe congestion with a global route that is not kept
log_step "global route probe"
with_output_to_variable routing {
  global_route -allow_congestion -verbose
}
puts $routing
set report [open $report_dir/detail_place_congestion.rpt w]
puts $report $routing
close $report
exit
