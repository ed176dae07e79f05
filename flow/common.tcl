# Layout stage helpers

proc log_step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc fail_stage {text} {
  puts "STAGE FAILED: $text"
  exit 1
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Give repair the router's own settings from the tool settings, if any
proc apply_repair_settings {} {
  if {[info exists ::env(REPAIR_OPT_CONFIG)] && $::env(REPAIR_OPT_CONFIG) ne ""} {
    puts "repair settings: $::env(REPAIR_OPT_CONFIG)"
    set_opt_config {*}$::env(REPAIR_OPT_CONFIG)
  }
}

proc read_stage {name} {
  log_step "read $name"
  read_libraries
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  log_step "write $name"
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc find_macros_by_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Read the SDC and fail on any warning, so that a pattern that matches nothing stops the stage
proc read_constraints {files} {
  foreach file $files {
    log_step "read constraints $file"
    with_output_to_variable messages {
      read_sdc $file
    }
    puts -nonewline $messages
    if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
      fail_stage "constraint warning in $file: $line"
    }
  }
}

# A pin of a spare flop whose clock is still tied off, which check_setup lists as unclocked and unconstrained
proc idle_spare_pin {name} {
  if {![regexp {^(spare_g\d+_r?dff_\d+)/[A-Z]+$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Faults of check_setup, by warning: a warning whose every item is an idle spare
# flop's pin or a name in the list passed is no fault
proc setup_faults {messages passed} {
  set faults {}
  set header ""
  set items {}
  foreach line [concat [split $messages \n] [list "Warning: end"]] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "Warning:*" $name] || [string match "Error:*" $name]} {
      if {$header ne ""} {
        set own {}
        foreach item $items {
          if {![idle_spare_pin $item] && $item ni $passed} {
            lappend own $item
          }
        }
        if {[llength $own] || (![llength $items] && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $header])} {
          lappend faults $header {*}$own
        }
      }
      set header $name
      set items {}
    } elseif {$header eq ""} {
      lappend faults $name
    } else {
      lappend items $name
    }
  }
  return $faults
}

proc check_constraints {} {
  log_step "check constraints"
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  puts -nonewline $messages
  if {[llength [setup_faults $messages {}]]} {
    fail_stage "check_setup found unconstrained or unclocked points"
  }
}

proc check_macros {} {
  log_step "check macros"
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail_stage "macro $name is not fixed"
    }
    set box [$inst getBBox]
    foreach {x0 y0 x1 y1} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {}
    if {$x0 % $grid || $y0 % $grid} {
      fail_stage "macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail_stage "macro $name lies outside the core"
    }
    foreach other $boxes {
      foreach {other_name a0 b0 a1 b1} $other {}
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail_stage "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "[llength $boxes] macros fixed, on grid, inside the core, apart"
}

# Cells stand off the rails until detailed placement, so earlier stages check the grid alone
proc check_supplies {{stage placed}} {
  log_step "check supply connections"
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail_stage "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    set options {}
    if {$stage ne "placed"} {
      set options -floorplanning
    }
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      fail_stage "power grid check of $net: $result"
    }
  }
  puts "every supply pin connected, grid checked"
}

# Scan twin of a kit flop, or nothing for any other cell
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFHQx4_(ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    return SDFHx4_$suffix
  }
  return ""
}
