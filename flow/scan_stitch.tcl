# Scan chain stitching

source flow/settings.tcl
source flow/common.tcl
source flow/scan_common.tcl

read_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock domain
log_step "collect scan flops"
set compute_flops {}
set fabric_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq $compute_clock} {
    lappend compute_flops $inst
  } elseif {$clock eq $fabric_clock} {
    lappend fabric_flops $inst
  } else {
    fail_stage "scan flop [$inst getName] is clocked from '$clock'"
  }
  if {[source_port [[$inst findITerm D] getNet]] in $reset_ports} {
    lappend first_stages $inst
  }
}
puts "[llength $compute_flops] $compute_clock flops, [llength $fabric_flops] $fabric_clock flops, [llength $first_stages] reset synchronizer first stages"

# Cut a domain into vertical stripes of equal count; each chain climbs the west half of its stripe and comes down the east half, so both ends face the south pins
proc location_chains {flops count} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set stripe [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

log_step "order chains by location"
set chains [concat \
  [location_chains $compute_flops $compute_chains] \
  [location_chains $fabric_flops $fabric_chains]]

# Keep a reset synchronizer's first stage off the end of a chain, where its metastable output would reach scan_out directly
set reordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && $last in $first_stages} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    puts "moved first stage [$last getName] off the chain end"
  }
  lappend reordered $chain
}
set chains $reordered

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_stage "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Take the constant drivers off a scan output
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_dead_cell $inst
    } else {
      fail_stage "$name also feeds [$inst getName]"
    }
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
log_step "stitch chains"
set buffer_master [$db findMaster $scan_buffer]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst]
  }

  set out_net [free_output_port "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $chain end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  set first_box [[lindex $chain 0] getBBox]
  puts [format "chain %2d: %4d flops, from (%.1f, %.1f) to (%.1f, %.1f) um" $index [llength $chain] \
    [um [$first_box xMin]] [um [$first_box yMin]] [um [$last_box xMin]] [um [$last_box yMin]]]
  incr index
}

# Split a net's loads into groups by location, each behind a new buffer, until the net's own fanout is small
proc buffer_tree {net fanout master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set stripes [expr {int(ceil(sqrt($groups)))}]
    set per_stripe [expr {int(ceil([llength $loads] / double($stripes)))}]
    set sorted [lsort -integer -index 1 $loads]
    set next_loads {}
    for {set start 0} {$start < [llength $sorted]} {incr start $per_stripe} {
      set stripe [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_stripe - 1}]]]
      for {set first 0} {$first < [llength $stripe]} {incr first $fanout} {
        set group [lrange $stripe $first [expr {$first + $fanout - 1}]]
        set index [llength $next_loads]
        set name "[$net getName]_tree_${level}_$index"
        set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
        set branch [odb::dbNet_create [ord::get_db_block] $name]
        [$buffer findITerm Y] connect $branch
        set x 0
        set y 0
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $branch
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $net
        lappend next_loads [list $input $x $y]
      }
    }
    puts "[$net getName] level $level: [llength $next_loads] buffers"
    set loads $next_loads
    incr level
  }
  puts "[$net getName] drives [llength $loads] pins directly"
}

# Buffer scan enable, which reaches every scan flop and clock gate, where placement has not yet done so
log_step "scan enable tree"
buffer_tree [[$block findBTerm $scan_enable_port] getNet] $scan_enable_fanout [$db findMaster $scan_enable_buffer]

global_connect
save_stage 5_scan_stitch
exit
