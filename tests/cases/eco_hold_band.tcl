# Flow hold held inside the repair's aim, an ECO stage test

# Land the flow's worst hold between zero and the repair's aim (ps) unless the
# case that sources this file has set another band
if {![info exists hold_band]} {
  set hold_band [list 0.0 $::eco_hold_margin]
}

# Longest signal net (um) of a cell that may be swapped, and of the joined net of a bypassed buffer
set hold_net_limit 15.0

source [file join [file dirname [info script]] eco_hold_common.tcl]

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

# A hold buffer may be taken off a path when the net that joins its input and output
# stays within the net limit, since the stage routes that net again
proc bypass_allowed {inst} {
  if {![hold_buffer $inst]} {
    return 0
  }
  set length 0
  foreach terminal {A Y} {
    set wire [[[$inst findITerm $terminal] getNet] getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    incr length [$wire getLength]
  }
  return [expr {$length <= $::hold_net_limit * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc restore_buffer {inst loads} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Swap a cell to another master or bypass it, and return what undoes the change
proc change_cell {inst option} {
  if {$option eq "bypass"} {
    return [list $inst bypass [bypass_buffer $inst]]
  }
  set original [$inst getMaster]
  if {![$inst swapMaster $option]} {
    return ""
  }
  return [list $inst swap $original]
}

proc undo_change {change} {
  lassign $change inst kind previous
  if {$kind eq "bypass"} {
    restore_buffer $inst $previous
  } else {
    $inst swapMaster $previous
  }
}

# Lower one hold path at a time, changing its cells one by one. A cell may take another master
# of its function, and a hold buffer may also be bypassed. Each change is timed and undone, and
# the cell keeps the change that lands the flow hold nearest the middle of the band, or else the
# one that lowers the path's end most while the flow hold stays above the band. A path that
# cannot land gets its cells and nets back.
proc land_flow_hold {low high} {
  # Land half a picosecond inside the band, for the new wires of the changed cells' nets
  set guard 0.5
  set aim [expr {($low + $high) / 2.0}]
  puts [format "hold band %.1f to %.1f ps, flow hold %.1f ps at %s" $low $high [flow_hold_slack] [worst_hold_end]]

  # Take the ends first, since each path is timed again after the edits of the paths before it
  set end_pins {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end pin] ni $end_pins} {
      lappend end_pins [$path_end pin]
    }
  }

  foreach end_pin $end_pins {
    set path_end [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
    set end_slack [get_property $path_end slack]
    set changes {}
    set change_lines {}
    foreach inst [hold_path_cells $path_end] {
      set original [$inst getMaster]
      set options [alternative_masters $original]
      if {[bypass_allowed $inst]} {
        lappend options bypass
      }
      set landing ""
      set step ""
      set step_slack $end_slack
      foreach option $options {
        set change [change_cell $inst $option]
        if {$change eq ""} {
          continue
        }
        set trial [flow_hold_slack]
        set trial_end [end_hold_slack $end_pin]
        undo_change $change
        if {$trial >= $low + $guard && $trial <= $high - $guard} {
          if {$landing eq "" || abs($trial - $aim) < abs($landing_slack - $aim)} {
            set landing $option
            set landing_slack $trial
          }
        } elseif {$trial > $high - $guard && $trial_end < $step_slack} {
          set step $option
          set step_slack $trial_end
        }
      }
      set chosen [expr {$landing ne "" ? $landing : $step}]
      if {$chosen eq ""} {
        continue
      }

      lappend changes [change_cell $inst $chosen]
      set end_slack [end_hold_slack $end_pin]
      if {$chosen eq "bypass"} {
        lappend change_lines [format "bypassed %s, end at %.1f ps, flow hold %.1f ps" \
          [$inst getName] $end_slack [flow_hold_slack]]
      } else {
        lappend change_lines [format "swapped %s from %s to %s, end at %.1f ps, flow hold %.1f ps" \
          [$inst getName] [$original getName] [$chosen getName] $end_slack [flow_hold_slack]]
      }

      # Keep the path's changes once the flow hold lands, and have the stage route the bypassed nets again
      if {$landing ne ""} {
        foreach change $changes {
          lassign $change changed kind
          if {$kind eq "bypass"} {
            route_bypassed $changed
          }
        }
        puts [join $change_lines \n]
        puts [format "landed the flow hold at %.1f ps at %s" [flow_hold_slack] [worst_hold_end]]
        return
      }
    }

    # Give the path back its cells and nets
    foreach change [lreverse $changes] {
      undo_change $change
    }
  }
  error [format "no swap or bypass on the %d worst hold ends lands the flow hold between %.1f and %.1f ps" \
    [llength $end_pins] [expr {$low + $guard}] [expr {$high - $guard}]]
}

land_flow_hold {*}$hold_band
hold_everything
