# Flow hold held below zero, an ECO stage test

# Take hold buffers off the worst hold path, one at a time, by joining each buffer's loads to its input net, until
# the flow hold falls below zero. Swaps alone could not reach below zero on every layout.
proc flow_hold_slack {} {
  return [expr {min([corner_slack slow min], [corner_slack fast min])}]
}

set block [ord::get_db_block]
set bypassed 0
for {set attempt 0} {$attempt < 12 && [flow_hold_slack] >= -0.5} {incr attempt} {
  set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  set found ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    error "the worst hold path to [get_full_name [$path_end pin]] holds no hold buffer"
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
  incr bypassed
  puts [format "bypassed %s on the way to %s, flow hold %.1f ps" [$found getName] \
    [get_full_name [$path_end pin]] [flow_hold_slack]]
}
if {[flow_hold_slack] >= -0.5} {
  error [format "%d hold buffers bypassed, and the flow hold is still %.1f ps" $bypassed [flow_hold_slack]]
}
puts [format "landed the flow hold at %.1f ps" [flow_hold_slack]]

# Hold every cell and signal net, so the repair cannot lift the landed end
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
puts "held every cell and signal net"
