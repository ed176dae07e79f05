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
  set faults {}
  foreach line [split $messages \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name] || $name in $unused} {
      continue
    }
    lappend faults $line
  }
  puts -nonewline $messages
  if {[llength $faults]} {
    fail_stage "check_setup found unconstrained or unclocked points"
  }
  puts "constraints checked, unused inputs left out: [join $unused]"
}
