# Hold test case helpers

# Worst hold of the flow's two corners (ps)
proc flow_hold_slack {} {
  return [expr {min([corner_slack slow min], [corner_slack fast min])}]
}

# Hold buffers that the hold repair inserted
proc hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Join a buffer's loads to its input net, and return them to give them back later
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
      lappend loads $iterm
    }
  }
  return $loads
}

# Have the stage route a bypassed buffer's nets again
proc route_bypassed {inst} {
  lappend ::eco_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}

# Hold every cell and signal net, so the repair cannot lift the landed end
proc hold_everything {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets {VDD VSS}]
  puts "held every cell and signal net"
}
