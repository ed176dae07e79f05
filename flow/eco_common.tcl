# ECO stage helpers

# Worst slack of one corner in ps
proc corner_slack {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}

# Hold at the memory inputs, whose timing rests on typical-only views
proc memory_hold {label} {
  global eco_figures
  set memories [get_cells -filter "ref_name == $::sample_ram_master || ref_name == $::working_ram_master" *]
  set inputs [get_pins -of_objects $memories -filter "direction == input"]
  if {[llength $memories] != 7 || [llength $inputs] == 0} {
    fail_stage "found [llength $memories] memories and [llength $inputs] memory inputs, not 7 memories"
  }
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -scenes $corner -to $inputs -group_path_count 1] 0]
    if {$worst eq ""} {
      fail_stage "no hold path into the memory inputs at $corner"
    }
    # The property is in the command time unit, ps for this kit
    dict set eco_figures $label "func $corner memory hold" [get_property $worst slack]
  }
  report_checks -path_delay min -scenes fast -to $inputs -group_path_count 5 -endpoint_path_count 1 \
    -format summary > $::report_dir/eco_${label}_memory_hold_ff.rpt
}

# Read one sign-off mode over the flow's constraints
proc read_mode {mode} {
  # flow.sdc sets sdc_scan_en_free, and the mode would then leave scan_en free as well. Clear it
  # before the read, and let the flow's constraints set it again when they are read back.
  unset -nocomplain ::sdc_scan_en_free
  set ::SIGNOFF_MODE $mode
  with_output_to_variable messages {
    read_sdc constraints/vardar_ddnp.sdc
  }
  set_propagated_clock [all_clocks]

  # Check the mode's case analysis on scan_en
  set expected [dict get {func 0 shift 1} $mode]
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $::scan_enable_port]]]
  if {$value ne $expected} {
    fail_stage "$mode mode leaves $::scan_enable_port at $value, not $expected: its case analysis is missing"
  }
}

# Time each sign-off mode at both corners, then return to the flow's constraints
proc time_modes {label} {
  global eco_figures
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {slow fast} {
      dict set eco_figures $label "$mode $corner setup" [corner_slack $corner max]
      dict set eco_figures $label "$mode $corner hold" [corner_slack $corner min]
    }

    # List the worst register ends of the function mode: setup at SS, hold at FF
    if {$mode eq "func"} {
      memory_hold $label
      report_checks -path_delay max -scenes slow -path_group $::compute_clock -group_path_count 20 \
        -endpoint_path_count 1 -format summary > $::report_dir/eco_${label}_worst_setup_ss.rpt
      report_checks -path_delay min -scenes fast -path_group $::compute_clock -group_path_count 20 \
        -endpoint_path_count 1 -format summary > $::report_dir/eco_${label}_worst_hold_ff.rpt
    }
  }
  unset ::SIGNOFF_MODE
  unset_case_analysis [get_ports $::scan_enable_port]
  with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Route nets again: incremental global routing is open
proc route_nets {nets} {
  global report_dir min_routing_layer max_routing_layer route_end_iteration
  log_step "route [dict size $nets] changed nets"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_end_iteration -verbose 1
}

# Write the final views, then extract them. The views are written before extraction, which drops the router's patches.
proc write_final_views {} {
  global layout_dir extraction_rules
  log_step "final views"
  write_db $layout_dir/final.odb
  write_def $layout_dir/final.def
  write_verilog $layout_dir/final.v

  log_step "extract parasitics"
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $layout_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final.spef
  }
}
