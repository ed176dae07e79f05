# Global placement

source flow/settings.tcl
source flow/common.tcl

read_stage 3_pdn
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
apply_repair_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place for timing with the flow constraints
log_step "global placement"
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

check_macros
check_supplies unplaced
check_constraints
save_stage 4_global_place
exit
