# Timing at sign-off's worst endpoints

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl
source flow/eco_common.tcl

# Inputs
set database $::env(CORRELATION_DB)
set parasitics $::env(CORRELATION_SPEF)
set ends_file $::env(CORRELATION_ENDS)
set out_file $::env(CORRELATION_OUT)
set session $::env(CORRELATION_SESSION)
set liberty_dir ""
if {[info exists ::env(CORRELATION_LIBERTY_DIR)]} {
  set liberty_dir $::env(CORRELATION_LIBERTY_DIR)
}
set derates on
if {[info exists ::env(CORRELATION_DERATES)]} {
  set derates $::env(CORRELATION_DERATES)
}
if {[info exists ::env(CORRELATION_THREADS)]} {
  set_thread_count $::env(CORRELATION_THREADS)
}
if {$session ni {flow slow fast}} {
  fail_stage "unknown session $session: give flow, slow or fast"
}
foreach input [list $database $parasitics $ends_file] {
  if {![file exists $input]} {
    fail_stage "no file $input"
  }
}

# Read the endpoint list
set ends {}
set list_file [open $ends_file]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] check pin_name
  if {$check ni {setup hold} || $pin_name eq ""} {
    fail_stage "cannot read the endpoint line '$line'"
  }
  lappend ends $check $pin_name
}
close $list_file
if {[llength $ends] == 0} {
  fail_stage "no endpoints in $ends_file"
}

# A library of the same name in liberty_dir replaces the kit's own
proc library_path {path} {
  global liberty_dir
  set name [file tail $path]
  if {$liberty_dir ne "" && [file exists [file join $liberty_dir $name]]} {
    return [file join $liberty_dir $name]
  }
  return $path
}

# Read the libraries and the layout. The flow's session reads them as the
# flow's stages do, both corners at once; a sign-off session holds one corner.
if {$session eq "flow"} {
  if {$liberty_dir ne ""} {
    fail_stage "the flow's session reads the kit's libraries, not those of $liberty_dir"
  }
  set layout_dir [file dirname $database]
  read_corners [file rootname [file tail $database]]
} else {
  log_step "read $database at the $session corner alone"
  set libs [expr {$session eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib $libs {
    read_liberty [library_path $lib]
  }
  read_db $database

  # Time the design once before the constraints are read, as read_corners does
  report_checks -path_delay max -group_path_count 1 -format end
}
set ::clock_tree_built 1

# Constrain and annotate as the flow's final stage does: flow constraints,
# parasitics per corner, then the function mode read over them
if {$session eq "flow"} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  foreach corner {slow fast} {
    log_step "read parasitics $parasitics for $corner"
    read_spef -corner $corner $parasitics
  }
  # The layout review times the flow's constraints alone, as read before the parasitics
  if {![info exists ::env(CORRELATION_FLOW_SDC_ONLY)]} {
    read_mode func
  }
}

# Constrain and annotate as a sign-off session does: parasitics, the function
# mode alone, clocks propagated, and the parasitics read again because nets
# reduced before set_load keep their old load
if {$session ne "flow"} {
  log_step "read parasitics $parasitics"
  read_spef $parasitics
  set ::SIGNOFF_MODE func
  log_step "read constraints constraints/vardar_ddnp.sdc"
  read_sdc constraints/vardar_ddnp.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  log_step "read parasitics again"
  read_spef $parasitics
}

# Remove the derates for the session that measures their share
if {$derates eq "off"} {
  log_step "remove every derate"
  unset_timing_derate
}

# Pick the corner of each check
set corner_options {setup {} hold {}}
if {$session eq "flow"} {
  set corner_options {setup {-scenes slow} hold {-scenes fast}}
}
set side {setup max hold min}

# Whether this session's corner judges a check: setup at SS, hold at FF
proc judged {check} {
  global session
  return [expr {$session eq "flow" || ($session eq "slow" && $check eq "setup") || ($session eq "fast" && $check eq "hold")}]
}

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Clock arrival at the register or memory that launches a path. At a port it
# is the arrival there, which adds the external delay to the reference's clock.
proc launch_clock {startpoint check start_arrival} {
  if {[get_property $startpoint is_port]} {
    return $start_arrival
  }
  set cell [get_cells -of_objects $startpoint]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set kind [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
      return [format %.3f [get_property $pin $kind]]
    }
  }
  return ""
}

# Time each endpoint
log_step "time [expr {[llength $ends] / 2}] endpoints, session $session, derates $derates"
set_cmd_units -time ps
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out [join {check endpoint startpoint slack arrival required launch_clock capture_clock edge margin} \t]
foreach {check pin_name} $ends {
  if {![judged $check]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    fail_stage "no pin or port $pin_name"
  }
  set path_end [lindex [find_timing_paths -path_delay [dict get $side $check] \
    {*}[dict get $corner_options $check] -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    fail_stage "no $check path ends at $pin_name"
  }
  set startpoint [get_property $path_end startpoint]
  set edge 0.0
  if {$check eq "setup" && ![$path_end is_path_delay]} {
    set edge [picoseconds [[$path_end target_clk] period]]
  }
  set capture ""
  set target [$path_end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [picoseconds [$target arrival]]
  }
  set figures [list [picoseconds [$path_end slack]] [picoseconds [$path_end data_arrival_time]] \
    [picoseconds [$path_end data_required_time]]]
  set margin [picoseconds [$path_end margin]]
  set start_arrival [picoseconds [[[$path_end path] start_path] arrival]]

  # Ask for the launch clock last: a property query can free the path ends that the timer gave
  puts $out [join [list $check $pin_name [get_full_name $startpoint] {*}$figures \
    [launch_clock $startpoint $check $start_arrival] $capture $edge $margin] \t]
}
close $out

# List the session's own worst ends, to look them up in sign-off's figures
if {[info exists ::env(CORRELATION_WORST)]} {
  set worst_file [file rootname $out_file]_worst.tsv
  log_step "list the $::env(CORRELATION_WORST) worst ends of each check in $worst_file"
  set worst_out [open $worst_file w]
  puts $worst_out [join {check endpoint slack} \t]
  foreach check {setup hold} {
    if {![judged $check]} {
      continue
    }
    set found {}
    foreach path_end [find_timing_paths -path_delay [dict get $side $check] {*}[dict get $corner_options $check] \
                        -group_path_count $::env(CORRELATION_WORST) -endpoint_path_count 1] {
      lappend found [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
    foreach item [lrange [lsort -real -index 1 $found] 0 [expr {$::env(CORRELATION_WORST) - 1}]] {
      puts $worst_out [join [list $check [lindex $item 0] [picoseconds [lindex $item 1]]] \t]
    }
  }
  close $worst_out
}

# List the cell arcs of each endpoint's path, to compare timers arc by arc
proc path_arcs {check pin_name text} {
  set rows {}
  set previous {}
  foreach line [split $text \n] {
    if {![regexp {^\s*([-0-9.\s]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin cell]} {
      continue
    }
    set numbers [regexp -all -inline {\S+} $numbers]
    if {[llength $numbers] < 3} {
      continue
    }
    lassign [lrange $numbers end-2 end] slew delay arrival
    set load [expr {[llength $numbers] >= 4 ? [lindex $numbers end-3] : ""}]
    set instance [file dirname $pin]
    if {[llength $previous] && [lindex $previous 0] eq $instance && $load ne ""} {
      lassign $previous - from_pin from_edge from_slew
      lappend rows [list $check $pin_name $instance $cell [file tail $from_pin] [file tail $pin] \
        $from_edge $edge $from_slew $slew $load $delay]
    }
    set previous [list $instance $pin $edge $slew]
  }
  return $rows
}

# openroad gives with_output_to_variable no report text, so reports go through a file
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {[info exists ::env(CORRELATION_ARCS)]} {
  set scratch_file [file rootname $::env(CORRELATION_ARCS)]_scratch.txt
  set dcalc_arcs [dict create]
  log_step "list the cell arcs of each path in $::env(CORRELATION_ARCS)"
  set arcs_out [open $::env(CORRELATION_ARCS) w]
  puts $arcs_out [join {check endpoint instance cell from to from_edge to_edge input_slew output_slew load delay} \t]
  foreach {check pin_name} $ends {
    if {![judged $check]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports $pin_name]
    }
    report_checks -path_delay [dict get $side $check] {*}[dict get $corner_options $check] -to $pin \
      -group_path_count 1 -fields {input_pin slew cap} -digits 3 > $scratch_file
    set text [read_text $scratch_file]
    foreach row [path_arcs $check $pin_name $text] {
      puts $arcs_out [join $row \t]
      lassign $row - - instance cell from_pin to_pin
      if {[info exists ::env(CORRELATION_DCALC_CELLS)] && [regexp $::env(CORRELATION_DCALC_CELLS) $cell]} {
        dict set dcalc_arcs [list $instance $from_pin $to_pin] $check
      }
    }
  }
  close $arcs_out

  # Give the delay calculation of every arc set of the chosen cells, since these cells have
  # several conditional arcs per input pin and the path shows only the one taken
  if {[info exists ::env(CORRELATION_DCALC_CELLS)]} {
    set dcalc_file [file rootname $::env(CORRELATION_ARCS)]_dcalc.txt
    log_step "report the delay calculation of [dict size $dcalc_arcs] arcs in $dcalc_file"
    set dcalc_out [open $dcalc_file w]
    dict for {arc check} $dcalc_arcs {
      lassign $arc instance from_pin to_pin
      set from [get_pins -quiet $instance/$from_pin]
      set to [get_pins -quiet $instance/$to_pin]
      if {$from eq "" || $to eq ""} {
        puts "no pins $from_pin and $to_pin of $instance to report"
        continue
      }
      set side_option [expr {$check eq "setup" ? "-max" : "-min"}]
      set scene_options {}
      if {$session eq "flow"} {
        set scene_options [list -scene [expr {$check eq "setup" ? "slow" : "fast"}]]
      }
      report_dcalc -from $from -to $to $side_option {*}$scene_options -digits 4 > $scratch_file
      set text [read_text $scratch_file]
      puts $dcalc_out "arc $instance $from_pin $to_pin $check\n$text"
    }
    close $dcalc_out
  }
  file delete $scratch_file
}

# Hold from each listed input port, with the register that its input delay counts from
if {[info exists ::env(CORRELATION_PORTS)] && [judged hold]} {
  set ports_file [file rootname $out_file]_ports.tsv
  log_step "list hold from the ports $::env(CORRELATION_PORTS) in $ports_file"
  set constraints_file [file rootname $out_file]_constraints.sdc
  write_sdc $constraints_file
  set references [dict create]
  set sdc_file [open $constraints_file]
  foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_input_delay .*-min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> reference port]} {
      dict set references $port $reference
    }
  }
  close $sdc_file
  set ports_out [open $ports_file w]
  puts $ports_out [join {port endpoint slack reference reference_arrival} \t]
  foreach port [get_ports $::env(CORRELATION_PORTS)] {
    set name [get_full_name $port]
    set path_end [lindex [find_timing_paths -path_delay min {*}[dict get $corner_options hold] -from $port \
      -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set figures [list $name [get_full_name [$path_end pin]] [picoseconds [$path_end slack]]]

    # Ask for the reference arrival after the path end, as the query can free it
    set reference ""
    set arrival ""
    if {[dict exists $references $name]} {
      set reference [dict get $references $name]
      set arrival [format %.3f [get_property [get_pins $reference] arrival_min_rise]]
    }
    puts $ports_out [join [list {*}$figures $reference $arrival] \t]
  }
  close $ports_out
}

# Report the worst ends of the corner in full
set report_file [file rootname $out_file].rpt
file delete $report_file
foreach check {setup hold} {
  if {![judged $check]} {
    continue
  }
  report_checks -path_delay [dict get $side $check] {*}[dict get $corner_options $check] \
    -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file
  if {$session eq "flow"} {
    set corner [expr {$check eq "setup" ? "slow" : "fast"}]
    set worst [sta::worst_slack_scene [sta::find_scene $corner] [dict get $side $check]]
  } else {
    set worst [sta::worst_slack_cmd [dict get $side $check]]
  }
  puts "worst $check slack of the session: [picoseconds $worst] ps"
}
log_step "endpoints in $out_file, paths in $report_file"
exit
