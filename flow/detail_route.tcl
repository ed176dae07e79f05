# Detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl

read_corners 8_global_route
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Start only from routes without overflow and with setup nearly met
log_step "check global routes"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -congestion_report_file $report_dir/detail_route_congestion.rpt
estimate_parasitics -global_routing
with_output_to_variable slack_text {
  report_worst_slack -max -digits 3
}
if {![regexp {worst slack max (\S+)} $slack_text -> setup_slack]} {
  fail_stage "no setup slack reported"
}
puts [format "setup slack on global routes %.1f ps" $setup_slack]
if {$setup_slack < $route_setup_limit} {
  fail_stage "setup slack [format %.1f $setup_slack] ps is below $route_setup_limit ps"
}

log_step "detailed route"
detailed_route -output_drc $report_dir/detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_end_iteration -verbose 1

# Fill the rows and join the new cells to the supplies
log_step "fill"
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/detail_route_placement.rpt} result]} {
  fail_stage "illegal placement: $result"
}

# Count the violations left, fill included
set drc_count [count_router_violations $report_dir/detail_route_drc_final.rpt]

check_macros
check_supplies
check_routed_constraints
save_stage 9_detail_route

# Extract the routed wires for the ECO stage. The database is saved first,
# because extraction drops the router's patches.
log_step "extract parasitics"
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/9_detail_route.spef
read_spef $layout_dir/9_detail_route.spef

# Write the reports on extracted wires
log_step "reports"
report_stage detail_route

if {$drc_count > 0} {
  fail_stage "$drc_count router violations are left"
}
exit
