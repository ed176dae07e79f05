# Metal-only ECO on spare cells

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl
source flow/eco_common.tcl

read_corners start
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

log_step "read parasitics"
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/start.spef
}

# Violations against the flow's constraints, which the stage must not add
proc count_design_violations {label} {
  global eco_figures
  dict set eco_figures $label "slew violations" [sta::max_slew_violation_count]
  dict set eco_figures $label "capacitance violations" [sta::max_capacitance_violation_count]
  dict set eco_figures $label "fanout violations" [sta::max_fanout_violation_count]
}

# Master, place, orientation and status of every instance, fill and taps included
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

# Fail on the cells that differ from the base layers, naming the first few
proc check_base_layers {before what} {
  set after [base_layers]
  if {$after eq $before} {
    return
  }
  foreach cell $before {
    set old([lindex $cell 0]) $cell
  }
  set changes {}
  foreach cell $after {
    set name [lindex $cell 0]
    if {![info exists old($name)]} {
      lappend changes "added $cell"
    } elseif {$old($name) ne $cell} {
      lappend changes "was $old($name), now $cell"
    }
    unset -nocomplain old($name)
  }
  foreach name [array names old] {
    lappend changes "removed $old($name)"
  }
  foreach change [lrange $changes 0 4] {
    puts "base layers: $change"
  }
  fail_stage "$what added, removed, moved or resized a cell"
}

# Spare cells whose output drives a net, by name
proc used_spares {} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind in {tie rnor}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set used [$inst getName] [list $kind $group]
      }
    }
  }
  return $used
}

# Routed length of nets in um; a net without wires counts zero
proc wire_length {names} {
  set length 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return [um $length]
}

log_step "time the start layout"
set eco_figures [dict create]
time_modes before
count_design_violations before
set layers_before [base_layers]
set spares_before [used_spares]

# Apply the edits, which connect spare cells and rewire pins and list every net they touch in eco_nets
global_route -start_incremental
set eco_nets {}
log_step "apply the edits in $::env(ECO_EDITS)"
source $::env(ECO_EDITS)
if {![llength $eco_nets]} {
  fail_stage "the edits touch no net"
}
check_base_layers $layers_before "the edits"

# Route the touched nets again
set wire_before [wire_length $eco_nets]
set touched_nets [dict create]
foreach name $eco_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail_stage "the edits name the net $name, which the design lacks"
  }
  dict set touched_nets $name $net
}
route_nets $touched_nets
set wire_after [wire_length $eco_nets]

# Check that only metal changed
set drc_count [count_router_violations $report_dir/eco_metal_drc_final.rpt]
check_base_layers $layers_before routing
check_routed_constraints

write_final_views
log_step "time the final layout"
time_modes after
count_design_violations after

# Report the spares taken, the wire and the slack
set taken [dict create]
dict for {name place} [used_spares] {
  if {![dict exists $spares_before $name]} {
    dict incr taken $place
  }
}
puts "spares used by kind and group:"
if {![dict size $taken]} {
  puts "  none"
}
foreach place [lsort [dict keys $taken]] {
  lassign $place kind group
  puts [format "  %-6s g%s %3d" $kind $group [dict get $taken $place]]
}
puts [format "wire of the %d rerouted nets: %.1f um before, %.1f um after, %+.1f um" \
  [llength $eco_nets] $wire_before $wire_after [expr {$wire_after - $wire_before}]]
puts [format "%-24s %10s %10s" figure before after]
set missed {}
foreach key [dict keys [dict get $eco_figures before]] {
  set before [dict get $eco_figures before $key]
  set after [dict get $eco_figures after $key]
  if {[string match "* violations" $key]} {
    puts [format "%-24s %10d %10d" $key $before $after]
    if {$after > $before} {
      lappend missed "$key $after"
    }
  } else {
    puts [format "%-24s %10.1f %10.1f" $key $before $after]
    if {$after < 0} {
      lappend missed "$key [format %.1f $after] ps"
    }
  }
}
if {$drc_count > 0} {
  fail_stage "$drc_count router violations are left"
}
if {[llength $missed]} {
  fail_stage "the ECO misses: [join $missed {, }]"
}
exit
