# Flow hold held below zero, an ECO stage test

# Take hold buffers off the worst hold paths, one at a time, by joining each buffer's loads to its input
# net, until the flow hold falls below zero. Swaps alone could not reach below zero on every layout.
proc flow_hold_slack {} {
  return [expr {min([corner_slack slow min], [corner_slack fast min])}]
}

# Last hold buffer of a path, or nothing
proc path_hold_buffer {path_end} {
  set block [ord::get_db_block]
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Walk the paths in slack order and bypass the first hold buffer found. The worst path often
# holds none, and a bypassed path can come to lead the order again with a buffer left on it.
while {[flow_hold_slack] >= -0.5} {
  set found ""
  set path_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set found [path_hold_buffer $path_end]
    if {$found ne ""} {
      set end_name [get_full_name [$path_end pin]]
      break
    }
  }
  if {$found eq ""} {
    error "none of the [llength $path_ends] worst hold paths holds a hold buffer"
  }

  set input [[$found findITerm A] getNet]
  set output [[$found findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $found} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend ::eco_nets [$input getName] [$output getName]
  puts [format "bypassed %s on the way to %s, flow hold %.1f ps" [$found getName] $end_name [flow_hold_slack]]
}
puts [format "landed the flow hold at %.1f ps" [flow_hold_slack]]

# Hold every cell and signal net, so the repair cannot lift the landed end
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
puts "held every cell and signal net"
