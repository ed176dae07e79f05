# Flow hold held inside the repair's aim, an ECO stage test

# Land the flow's worst hold between zero and the repair's aim (ps) unless the
# case that sources this file has set another band
if {![info exists hold_band]} {
  set hold_band [list 0.0 $::eco_hold_margin]
}

# Longest signal net (um) of a cell that may be swapped
set hold_net_limit 15.0

proc flow_hold_slack {} {
  return [expr {min([corner_slack slow min], [corner_slack fast min])}]
}

proc worst_hold_end {} {
  set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  return [get_full_name [$path_end pin]]
}

proc end_hold_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  return [get_property $path_end slack]
}

# Cells of a path that drive no clock net and whose signal nets are all short.
# The stage routes a swapped cell's nets again, and a long net comes back with another wire
# and another delay. A buffer between a scan input and its flop, with 89 um of wire on
# either side, moved its end by -3.0 ps that way.
proc hold_path_cells {path_end} {
  set block [ord::get_db_block]
  set limit [expr {$::hold_net_limit * [$block getDbUnitsPerMicron]}]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || $inst in $cells} {
      continue
    }
    set usable 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" || [[$net getWire] getLength] > $limit} {
        set usable 0
      }
    }
    if {$usable} {
      lappend cells $inst
    }
  }
  return $cells
}

# Other masters of a cell's function that the flow may use, at every threshold voltage and drive
proc alternative_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> function]} {
    return {}
  }
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {$name eq [$master getName] || ![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_(R|L|SL)\$" $name]} {
        continue
      }
      set usable 1
      foreach dont_use $::dont_use_cells {
        if {[string match $dont_use $name]} {
          set usable 0
        }
      }
      if {$usable} {
        lappend names $name
      }
    }
  }
  set masters {}
  foreach name [lsort -unique $names] {
    lappend masters [[ord::get_db] findMaster $name]
  }
  return $masters
}

# Lower one hold path at a time, swapping its cells one by one and timing each master of a
# cell. A cell takes the master that lands the flow hold nearest the middle of the band, or
# else the one that lowers the path's end most while the flow hold stays above the band.
# A path that cannot land gets its masters back.
proc land_flow_hold {low high} {
  # Land half a picosecond inside the band, for the new wires of the swapped cells' nets
  set guard 0.5
  set aim [expr {($low + $high) / 2.0}]
  puts [format "hold band %.1f to %.1f ps, flow hold %.1f ps at %s" $low $high [flow_hold_slack] [worst_hold_end]]
  set path_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set end_pin [$path_end pin]
    set end_slack [end_hold_slack $end_pin]
    set swaps {}
    set swap_lines {}
    foreach inst [hold_path_cells $path_end] {
      set original [$inst getMaster]
      set landing ""
      set step ""
      set step_slack $end_slack
      foreach master [alternative_masters $original] {
        if {![$inst swapMaster $master]} {
          continue
        }
        set trial [flow_hold_slack]
        set trial_end [end_hold_slack $end_pin]
        $inst swapMaster $original
        if {$trial >= $low + $guard && $trial <= $high - $guard} {
          if {$landing eq "" || abs($trial - $aim) < abs($landing_slack - $aim)} {
            set landing $master
            set landing_slack $trial
          }
        } elseif {$trial > $high - $guard && $trial_end < $step_slack} {
          set step $master
          set step_slack $trial_end
        }
      }
      set chosen [expr {$landing ne "" ? $landing : $step}]
      if {$chosen eq ""} {
        continue
      }
      $inst swapMaster $chosen
      lappend swaps [list $inst $original]
      set end_slack [end_hold_slack $end_pin]
      lappend swap_lines [format "swapped %s from %s to %s, end at %.1f ps, flow hold %.1f ps" \
        [$inst getName] [$original getName] [$chosen getName] $end_slack [flow_hold_slack]]
      if {$landing ne ""} {
        puts [join $swap_lines \n]
        puts [format "landed the flow hold at %.1f ps at %s" [flow_hold_slack] [worst_hold_end]]
        return
      }
    }
    foreach swap [lreverse $swaps] {
      lassign $swap inst original
      $inst swapMaster $original
    }
  }
  error [format "no swap on the %d worst hold paths lands the flow hold between %.1f and %.1f ps" \
    [llength $path_ends] [expr {$low + $guard}] [expr {$high - $guard}]]
}

land_flow_hold {*}$hold_band

# Hold every cell and signal net, so the repair cannot lift the landed end
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
puts "held every cell and signal net"
