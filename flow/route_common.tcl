# Clock tree and routing helpers

# Read the slow and fast libraries, then a stage's database
proc read_corners {name} {
  log_step "read $name at the slow and fast corners"
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::layout_dir/$name.odb

  # Time the design once before the constraints are read. The fast XOR and XNOR views lack some arcs, and the
  # timer's notes on them would otherwise land in the constraint check.
  report_checks -path_delay max -group_path_count 1 -format end
}

# Run the router's checker on the routed design and return the number of violations in its report
proc count_router_violations {report_file} {
  log_step "check routing"
  file delete -force $report_file
  drt::check_drc -output_file $report_file
  if {![file exists $report_file]} {
    fail_stage "the router's checker wrote no report"
  }
  set report [open $report_file]
  set drc_text [read $report]
  close $report
  set drc_count [regexp -all -nocase -line {^\s*violation type} $drc_text]
  if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    fail_stage "the router's violation report could not be read"
  }
  puts "router violations: $drc_count"
  return $drc_count
}

# Check the constraints as check_constraints does, but pass input ports that drive nothing.
# Once the clocks are propagated such ports count as unconstrained ends, although no path starts there.
proc check_routed_constraints {} {
  log_step "check constraints"
  set unused {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unused [$bterm getName]
    }
  }
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set faults [setup_faults $messages $unused]
  puts -nonewline $messages
  if {[llength $faults]} {
    fail_stage "check_setup found unconstrained or unclocked points"
  }
  puts "constraints checked, unused inputs left out: [join $unused]"
}

# Report slack, the worst paths of each clock and the clock tree after a stage
proc report_stage {stage} {
  global compute_clock fabric_clock report_path_count report_dir
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {slow fast} {
    puts "worst setup and hold ends at the $corner corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
  foreach clock [list $compute_clock $fabric_clock] {
    report_checks -path_delay max -path_group $clock -group_path_count $report_path_count \
      -scenes slow -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_${clock}_setup.rpt
    report_checks -path_delay min -path_group $clock -group_path_count $report_path_count \
      -scenes fast -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_${clock}_hold.rpt
  }
  source scripts/clock_report.tcl
  write_clock_report $report_dir/${stage}_clocks.rpt
}
