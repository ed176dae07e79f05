# Clock tree report

proc clock_tree_walk {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  set cells {}
  set flops {}
  set macros {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $iterm
        continue
      }
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $iterm
        }
        continue
      }
      # Follow buffers, inverters and clock gates from their clock input only
      if {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return [list $cells $flops $macros]
}

# Late rising arrival of the clock at a pin, in ps, for one scene
proc clock_pin_latency {pin scene clock} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    return $late
  }
  return ""
}

proc write_clock_report {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]

  set lines {}
  lappend lines [format "%-8s %-6s %6s %6s %6s %6s %9s %7s %8s %8s %8s %8s %9s" \
    clock scene flops macros bufs gates tree_um2 tree_% lat_min lat_mean lat_max spread macro_off]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]
    foreach {cells flops macros} [clock_tree_walk $port] {}
    set buffers 0
    set gates 0
    set tree_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        incr gates
      } else {
        incr buffers
      }
      set tree_area [expr {$tree_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach scene $scenes {
      puts "clock_report: $clock_name at $scene, [llength $flops] flops"
      set latencies {}
      foreach iterm $flops {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        set late [clock_pin_latency $pin $scene $clock_name]
        if {$late ne ""} {
          lappend latencies $late
        }
      }
      if {![llength $latencies]} {
        error "clock_report: no latency found for $clock_name at $scene"
      }
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
      # Largest distance of a memory clock pin from the flops' mean
      set macro_offset 0.0
      foreach iterm $macros {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set late [clock_pin_latency $pin $scene $clock_name]
        if {$late ne "" && abs($late - $mean) > abs($macro_offset)} {
          set macro_offset [expr {$late - $mean}]
        }
      }
      lappend lines [format "%-8s %-6s %6d %6d %6d %6d %9.1f %7.2f %8.1f %8.1f %8.1f %8.1f %9.1f" \
        $clock_name $scene [llength $flops] [llength $macros] $buffers $gates $tree_area \
        [expr {100.0 * $tree_area / $core_area}] $low $mean $high [expr {$high - $low}] $macro_offset]
    }
  }
  lappend lines [format "utilization %.2f %% (cells, taps and macros over the core, fill left out)" [expr {100.0 * $cell_area / $core_area}]]

  with_output_to_variable skew {
    report_clock_skew -digits 1
  }
  set report [open $file w]
  puts $report [join $lines \n]
  puts $report ""
  puts $report $skew
  close $report
  puts [join $lines \n]
  puts $skew
}
