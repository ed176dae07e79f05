# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so a chain hops
# between flops of different leaves, and hold repair then pads those hops in
# shift mode. Each chain keeps its flops, its scan input and its scan output,
# and takes the flops of one leaf net in a row.

# Follow a net through buffers and inverters to the scan inputs that it reaches
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follow a scan output port back through buffers and inverters to the flop that drives it
proc scan_tail {net} {
  set last_input NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL NULL]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      if {$last_input eq "NULL"} {
        return [list NULL NULL]
      }
      return [list $inst $last_input]
    }
    set last_input [$inst findITerm A]
    if {$last_input eq "NULL" || [$last_input getNet] eq "NULL"} {
      return [list NULL NULL]
    }
    set net [$last_input getNet]
  }
  return [list NULL NULL]
}

set block [ord::get_db_block]
set chain_count [expr {$compute_chains + $fabric_chains}]
set reordered_total 0
set old_nets {}
set crossings_before 0
set crossings_after 0

for {set index 0} {$index < $chain_count} {incr index} {
  # Walk the chain from its scan input
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [scan_loads $head]
  if {[llength $loads] != 1} {
    fail_stage "scan_in\[$index\] reaches [llength $loads] scan inputs"
  }
  set head_net [[lindex $loads 0] getNet]
  set chain {}
  set seen {}
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      fail_stage "chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    fail_stage "[[lindex $chain end] getName] of chain $index reaches [llength $loads] scan inputs"
  }
  lassign [scan_tail [[$block findBTerm "scan_out\[$index\]"] getNet]] last tail_input
  if {$last ne [lindex $chain end]} {
    fail_stage "chain $index does not end at scan_out\[$index\]"
  }

  # Group the flops by leaf net, in the order of each group's mean place in the chain
  set groups {}
  set position 0
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # Keep a reset synchronizer's first stage off the end of the chain
  set last [lindex $order end]
  if {[llength $order] > 1 && [source_port [[$last findITerm D] getNet]] in $reset_ports} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  # Count the hops between leaves before and after
  foreach list [list $chain $order] counter {crossings_before crossings_after} {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Stitch the new order, and hang the scan output on its last flop
  set previous $head_net
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne $previous} {
      lappend old_nets [[$scan_in getNet] getName]
      $scan_in disconnect
      $scan_in connect $previous
      incr reordered_total
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail_input getNet] ne $previous} {
    lappend old_nets [[$tail_input getNet] getName]
    $tail_input disconnect
    $tail_input connect $previous
  }
}
puts "scan chains ordered by leaf: $reordered_total scan inputs moved, hops between leaves $crossings_before before, $crossings_after after"

# Remove the buffers that served only the old order
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        remove_dead_cell $driver
        incr removed
      }
    }
  }
}
puts "removed $removed buffers that served only the old order, with the cells that fed only them"
