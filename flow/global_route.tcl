# Global routing

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl

read_corners 7_clock_tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
apply_repair_settings

# Route signals on M2 to M7 and the tree on M4 to M7
log_step "global route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

log_step "timing on global routes"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair what the routes cost, then route the changed nets again
log_step "repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt
if {[catch {check_placement -verbose -report_file_name $report_dir/global_route_placement.rpt} result]} {
  fail_stage "illegal placement: $result"
}

# Check and repair antennas
# The platform's LEF has no antenna rules, so this finds nothing until a platform with rules is used.
log_step "antennas"
set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas
  set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.rpt]
  puts "antenna violations after repair: $antenna_violations"
  if {$antenna_violations > 0} {
    fail_stage "$antenna_violations antenna violations are left"
  }
}

# Write the reports
log_step "reports"
estimate_parasitics -global_routing
report_stage global_route

check_macros
check_supplies
check_routed_constraints
save_stage 8_global_route
exit
