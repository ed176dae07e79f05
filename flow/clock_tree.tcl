# Clock tree

source flow/settings.tcl
source flow/common.tcl
source flow/route_common.tcl

read_corners 6_detail_place
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
apply_repair_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Buffer every port that switches, so that no port meets logic directly
log_step "buffer ports"
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Take the memory clock pins off their nets
# The tree builder would give the memories a macro tree of their own, clocked well before the flops that talk to them.
# They are hung on the register tree after it is built instead.
log_step "detach memory clock pins"
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend pins $iterm
  }
  if {$pins eq ""} {
    continue
  }
  set flops {}
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
      lappend flops $sink
    }
  }
  if {$flops eq ""} {
    fail_stage "[$inst getName] shares its clock net [$net getName] with no flop"
  }
  lappend detached [list $inst $pins $flops]
  foreach iterm $pins {
    $iterm disconnect
  }
}
puts "[llength $detached] memories detached from their clock"

# Build the trees
log_step "clock tree synthesis"
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer {*}$clock_tree_args
report_cts

# Hang each memory just below the root buffer of its flops' tree
# Clocked that early, the memory inputs meet their 50 ps hold without padding, and the writes into them have hundreds of
# ps of setup to spare. A memory pin put straight on a tree net slowed the flops there by up to 170 ps. The walk up
# stops at the first driver that is not a buffer, so that a memory never leaves its clock gate.
# A buffer at the clock pin drives only the pin, so that the pin sees a short wire and a sharp edge. Where the root
# buffer is far, a buffer beside it takes the long wire off the root net, and repeaters split a wire longer than a leg.
log_step "attach memory clock pins"
set index 0
foreach entry $detached {
  foreach {inst pins flops} $entry {}
  foreach {found pin_x pin_y} [[lindex $pins 0] getAvgXY] {}
  set best ""
  set best_distance 1e12
  foreach flop $flops {
    set box [[$flop getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set net [$best getNet]
  for {set level 0} {$level < 64} {incr level} {
    set above ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set repeater [$driver getInst]
        set input [$repeater findITerm A]
        if {[regexp {^BUF} [[$repeater getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"
            && [llength [[$input getNet] getBTerms]] == 0} {
          set above [$input getNet]
        }
      }
    }
    if {$above eq ""} {
      break
    }
    set net $above
  }
  set root ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set root [$driver getInst]
    }
  }
  if {$root eq ""} {
    fail_stage "[$net getName] has no driving cell"
  }
  foreach iterm $pins {
    $iterm connect $net
  }

  # Give each clock pin a buffer of its own in the channel beside it, since two memory pins on one buffer slowed
  # its edge to 65 ps at TT
  set macro_box [$inst getBBox]
  set buffers {}
  foreach iterm $pins {
    foreach {found x y} [$iterm getAvgXY] {}
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set buffer_x [expr {[um [$macro_box xMin]] - $macro_clock_pin_offset}]
    } else {
      set buffer_x [expr {[um [$macro_box xMax]] + $macro_clock_pin_offset}]
    }
    set pin_name [[$iterm getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list $buffer_x [um $y]] \
      -buffer_name clkbuf_macro_${index}_$pin_name -net_name clknet_macro_${index}_$pin_name]
    lappend buffers [get_full_name $buffer]
  }
  set root_box [$root getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set reach [um [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]]

  # Drive a far pin buffer from beside the root, with repeaters along the way so that no wire is longer than a leg.
  # The way runs along x first, through the north strip, and then down the channel or the logic to the pin.
  set repeaters {}
  if {$reach > $macro_clock_reach} {
    set legs [expr {int(ceil($reach / $macro_clock_leg))}]
    set dx [expr {$pin_x - $root_x}]
    set dy [expr {$pin_y - $root_y}]
    set total [expr {abs($dx) + abs($dy)}]
    set load {}
    foreach buffer $buffers {
      lappend load [get_pins $buffer/A]
    }
    for {set step [expr {$legs - 1}]} {$step >= 0} {incr step -1} {
      set distance [expr {$total * $step / $legs}]
      if {$distance <= abs($dx)} {
        set x [expr {$root_x + ($dx < 0 ? -$distance : $distance)}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {$root_y + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
      }
      set repeater [insert_buffer -buffer_cell $macro_clock_root_buffer -load_pins $load \
        -location [list [um $x] [um $y]] \
        -buffer_name clkbuf_macro_${index}_$step -net_name clknet_macro_${index}_$step]
      lappend repeaters [get_full_name $repeater]
      set load [get_pins [get_full_name $repeater]/A]
    }
  }
  puts [format "%s on %s, %d buffers above the flops, root %.1f um away, through %s at the pins and %d more: %s" \
    [$inst getName] [$net getName] $level $reach $buffers [llength $repeaters] $repeaters]
  incr index
}
detailed_placement

# Order each scan chain by clock leaf, so that hold repair has few hops to pad
log_step "order scan chains by leaf"
source flow/scan_common.tcl
source flow/scan_reorder.tcl

# Time the tree with its port budgets
log_step "propagated clocks"
set ::clock_tree_built 1
# Read the constraints again without the warning check. They were checked at the first read, and a second read warns
# as it replaces the first input delay of scan_en before adding the second.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, then hold at both
log_step "repair setup"
repair_timing -setup -setup_margin $clock_setup_margin
log_step "repair hold"
repair_timing -hold -hold_margin $hold_repair_margin

log_step "detailed placement"
detailed_placement
estimate_parasitics -placement
if {[catch {check_placement -verbose -report_file_name $report_dir/clock_tree_placement.rpt} result]} {
  fail_stage "illegal placement: $result"
}
puts "placement is legal"

# Write the reports
log_step "reports"
report_stage clock_tree

check_macros
check_supplies
check_routed_constraints
save_stage 7_clock_tree
exit
