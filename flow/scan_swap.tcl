# Scan flop swap

source flow/settings.tcl
source flow/common.tcl

read_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL"} {
  fail_stage "no port $scan_enable_port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable connect $scan_enable_net
}

# Swap every plain flop for its scan twin
log_step "swap flops for scan flops"
set swapped 0
set inverted 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]

  # Keep the old output polarity where the plain flop drives Q: the twin drives QN, so an inverter restores Q
  set q_net NULL
  set q_term [$inst findITerm Q]
  if {$q_term ne "NULL"} {
    set q_net [$q_term getNet]
    $q_term disconnect
  }

  # Rebuild the flop on the twin, because the masters differ in pin count
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set box [$inst getBBox]
  set location [list [$box xMin] [$box yMin]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  if {[dict exists $nets D]} {
    [$inst findITerm SI] connect [dict get $nets D]
  }

  if {$q_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "[$inst getName]_q_inverter"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
  incr swapped
}
puts "$swapped flops swapped for scan flops, $inverted of them behind an inverter"
if {[llength $skipped]} {
  puts "flops without a scan twin:"
  puts [join $skipped \n]
  fail_stage "[llength $skipped] flops have no scan twin"
}

# Report the area that the floorplan was sized for
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "scan netlist: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_scan_swap
exit
