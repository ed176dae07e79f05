# Flow hold held below zero, an ECO stage test

# Take hold buffers off the worst hold paths, one at a time, by joining each buffer's loads to its input
# net, until the flow hold falls below zero. Swaps alone could not reach below zero on every layout.
source [file join [file dirname [info script]] eco_hold_common.tcl]

# Last hold buffer of a path, or nothing
proc path_hold_buffer {path_end} {
  set block [ord::get_db_block]
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [hold_buffer $inst]} {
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

  bypass_buffer $found
  route_bypassed $found
  puts [format "bypassed %s on the way to %s, flow hold %.1f ps" [$found getName] $end_name [flow_hold_slack]]
}
puts [format "landed the flow hold at %.1f ps" [flow_hold_slack]]
hold_everything
