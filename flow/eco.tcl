# Post-route repair and ECO

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl
source flow/eco_common.tcl

read_corners 9_detail_route
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Time the routed wires that detailed routing extracted
log_step "read parasitics"
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/9_detail_route.spef
}

# Violations against the flow's constraints at both corners, which the repair must mend. Hold is judged against
# the repair's aim unless a bound is given.
proc count_violations {label {hold_bound ""}} {
  global eco_figures
  if {$hold_bound eq ""} {
    set hold_bound $::eco_hold_margin
  }
  dict set eco_figures $label "flow setup" [expr {min([corner_slack slow max], [corner_slack fast max])}]
  dict set eco_figures $label "flow hold" [expr {min([corner_slack slow min], [corner_slack fast min])}]
  dict set eco_figures $label "slew" [sta::max_slew_violation_count]
  dict set eco_figures $label "capacitance" [sta::max_capacitance_violation_count]
  dict set eco_figures $label "fanout" [sta::max_fanout_violation_count]
  set figures [dict get $eco_figures $label]
  return [expr {[dict get $figures "flow setup"] < 0 || [dict get $figures "flow hold"] < $hold_bound
                || [dict get $figures slew] || [dict get $figures capacitance] || [dict get $figures fanout]}]
}


# Class of a cell for the change report
proc cell_class {master} {
  switch -glob $master {
    BUF* { return buffer }
    HB* { return delay }
    INV* { return inverter }
    DECAP* - FILLER* - TAPCELL* { return fill }
    default { return logic }
  }
}

# Master and origin of every instance but fill, to tell later what changed
proc snapshot_instances {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[cell_class $master] ne "fill"} {
      dict set cells [$inst getName] [list $master {*}[$inst getOrigin]]
    }
  }
  return $cells
}

# Lock the cells that are as a snapshot holds them, so that only new and resized cells move
proc lock_unchanged {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Free the locked cells that the repair resized, legalize, and free the rest
proc legalize_changes {locked snapshot} {
  foreach inst $locked {
    if {[lindex [dict get $snapshot [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_violations {} {
  # Options of the repair beyond OpenROAD's own, such as the price of area, come from the tool settings
  if {[info exists ::env(ECO_OPT_CONFIG)] && $::env(ECO_OPT_CONFIG) ne ""} {
    set_opt_config {*}$::env(ECO_OPT_CONFIG)
  }
  repair_design
  # Aim 10 ps past zero for the wires that routing changes again
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin $::eco_hold_margin
}

# Signal nets of every cell that differs from a snapshot
proc changed_nets {snapshot} {
  set nets [dict create]
  dict for {name cell} [snapshot_instances] {
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $cell} {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Fill, check and write the final views, then extract them. Returns the router's violations.
proc finish_layout {fill_removed} {
  global report_dir fill_cells
  if {$fill_removed} {
    log_step "fill"
    filler_placement $fill_cells
    global_connect
  }
  if {[catch {check_placement -verbose -report_file_name $report_dir/eco_placement.rpt} result]} {
    fail_stage "illegal placement: $result"
  }
  set drc_count [count_router_violations $report_dir/eco_drc_final.rpt]
  check_macros
  check_supplies
  check_routed_constraints
  save_stage 10_eco

  write_final_views
  return $drc_count
}

# Whether a setup or hold slack of the sign-off modes is negative
proc timing_missed {label} {
  global eco_figures
  dict for {key value} [dict get $eco_figures $label] {
    if {([string match "* setup" $key] || [string match "* hold" $key]) && $value < 0} {
      return 1
    }
  }
  return 0
}

log_step "time the routed design"
set eco_figures [dict create]
time_modes before
set violations [count_violations before]
set cells_before [snapshot_instances]
global_route -start_incremental

# A later timing, metal-only or functional ECO gives its edits as a Tcl file.
# Edits that rewire a net without changing a cell add its name to eco_nets.
set eco_edits ""
set eco_nets {}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set eco_edits $::env(ECO_EDITS)
  log_step "apply the edits in $eco_edits"
  source $eco_edits
  set violations [count_violations edited]
}

# Repair what is left, moving only new and resized cells. Unchanged cells are locked before
# the repair, because the repair's own legalization moves their neighbours otherwise. Cells that
# the edits added stand where the edits put them, so they are legalized even when nothing needs repair.
set fill_removed 0
set cells_edited [expr {[snapshot_instances] ne $cells_before}]
if {$violations || $cells_edited} {
  remove_fillers
  set fill_removed 1
  set locked [lock_unchanged $cells_before]

  # Legalize added cells before the repair, which otherwise times them where the edits put them
  if {$cells_edited} {
    log_step "legalize the added cells"
    detailed_placement
    set violations [count_violations edited]
  }
  if {$violations} {
    log_step "repair slew, capacitance, fanout and timing"
    repair_violations
  }
  log_step "legalize the new and resized cells"
  legalize_changes $locked $cells_before
} else {
  log_step "no violation to repair, no cell to legalize"
}

# Route the changed nets again
set touched_nets [changed_nets $cells_before]
foreach name $eco_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail_stage "the edits name the net $name, which the design lacks"
  }
  dict set touched_nets $name $net
}
if {[dict size $touched_nets] || $eco_edits ne ""} {
  route_nets $touched_nets
} else {
  log_step "nothing changed, the routes stand"
}
set drc_count [finish_layout $fill_removed]
log_step "time the final design"
time_modes after
set violations [count_violations after]

# Repair again on the extracted wires where the estimate of the new wires fell short,
# moving only the cells of this round
set repair_rounds 3
set round 1
while {$round < $repair_rounds && ($violations || [timing_missed after])} {
  incr round
  log_step "repair round $round on the extracted wires"
  set cells_round [snapshot_instances]
  global_route -start_incremental
  remove_fillers
  set fill_removed 1
  set locked [lock_unchanged $cells_round]
  repair_violations
  legalize_changes $locked $cells_round
  route_nets [changed_nets $cells_round]
  set drc_count [finish_layout $fill_removed]
  time_modes after
  set violations [count_violations after]
}
report_stage eco

# Sort the changes by class, and list each changed start cell for a later frozen check
set changes [dict create]
set cells_after [snapshot_instances]
set change_list [open $report_dir/eco_changes.txt w]
dict for {name cell} $cells_after {
  set class [cell_class [lindex $cell 0]]
  if {![dict exists $cells_before $name]} {
    set change added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    set change resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    set change moved
  } else {
    continue
  }
  dict incr changes "$class $change"
  puts $change_list "$change $class $name"
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr changes "[cell_class [lindex $cell 0]] removed"
    puts $change_list "removed [cell_class [lindex $cell 0]] $name"
  }
}
close $change_list

puts "repair rounds: $round"
puts "changes by class:"
if {[dict size $changes] == 0} {
  puts "  none"
}
foreach key [lsort [dict keys $changes]] {
  puts [format "  %-20s %6d" $key [dict get $changes $key]]
}
puts [format "%-22s %10s %10s" figure before after]
foreach key [dict keys [dict get $eco_figures before]] {
  set before [dict get $eco_figures before $key]
  set after [dict get $eco_figures after $key]
  if {[string is integer $before]} {
    puts [format "%-22s %10d %10d" $key $before $after]
  } else {
    puts [format "%-22s %10.1f %10.1f" $key $before $after]
  }
}
foreach key [dict keys [dict get $eco_figures after]] {
  if {[string match "* setup" $key] || [string match "* hold" $key]} {
    if {[dict get $eco_figures after $key] < 0} {
      fail_stage "$key slack is negative after the ECO"
    }
  }
}
# Judge the end against zero. The hold margin is the repair's aim, and a flow hold between zero and the margin is no violation.
if {[count_violations after 0]} {
  fail_stage "violations are left after the ECO"
}
if {$drc_count > 0} {
  fail_stage "$drc_count router violations are left"
}
exit
