# Spare cells

source flow/settings.tcl
source flow/common.tcl

read_stage 5_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Places of the standard cells whose names match, without macros and taps
proc logic_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

proc centroid {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
}

# Sample the standard-cell sites outside the memories
log_step "group places"
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / [dbu $row_height]) % $spare_sample_rows} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu $spare_sample_step]} {
    set inside 0
    foreach macro $macro_boxes {
      if {$x >= [lindex $macro 0] && $x <= [lindex $macro 2] && $y >= [lindex $macro 1] && $y <= [lindex $macro 3]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend sites [list $x $y]
    }
  }
}
puts "[llength $sites] sites sampled"

proc nearest_distance {site centres} {
  set best 1e18
  foreach centre $centres {
    set distance [expr {abs([lindex $site 0] - [lindex $centre 0]) + abs([lindex $site 1] - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Put a group at each control unit's centroid, for the fixes that the data flow makes likely there
set groups {}
foreach {unit pattern} $spare_control_groups {
  set unit_cells [logic_cells $pattern]
  if {![llength $unit_cells]} {
    fail_stage "no cells match $pattern for the $unit spare group"
  }
  lappend groups [list $unit [centroid $unit_cells]]
}
set fixed [llength $groups]

# Spread the other groups over the sites: each goes to the site farthest from
# every group so far, and then, in a few rounds, to the middle of the sites
# nearest to it, which shortens the longest reach
for {set n 0} {$n < $spare_free_groups} {incr n} {
  set centres {}
  foreach group $groups {
    lappend centres [lindex $group 1]
  }
  set farthest ""
  set farthest_distance -1
  foreach site $sites {
    set distance [nearest_distance $site $centres]
    if {$distance > $farthest_distance} {
      set farthest $site
      set farthest_distance $distance
    }
  }
  lappend groups [list "reach $n" $farthest]
}
for {set round 0} {$round < $spare_rounds} {incr round} {
  set bounds [dict create]
  foreach site $sites {
    set best 0
    set best_distance 1e18
    set index 0
    foreach group $groups {
      set centre [lindex $group 1]
      set distance [expr {abs([lindex $site 0] - [lindex $centre 0]) + abs([lindex $site 1] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < $fixed} {
      continue
    }
    set u [expr {[lindex $site 0] + [lindex $site 1]}]
    set v [expr {[lindex $site 0] - [lindex $site 1]}]
    if {![dict exists $bounds $best]} {
      dict set bounds $best [list $u $u $v $v]
    } else {
      foreach {u_min u_max v_min v_max} [dict get $bounds $best] {}
      dict set bounds $best [list [expr {min($u, $u_min)}] [expr {max($u, $u_max)}] \
        [expr {min($v, $v_min)}] [expr {max($v, $v_max)}]]
    }
  }
  dict for {index bound} $bounds {
    foreach {u_min u_max v_min v_max} $bound {}
    set u [expr {($u_min + $u_max) / 2.0}]
    set v [expr {($v_min + $v_max) / 2.0}]
    lset groups $index 1 [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
  }
}

# Move each spread group onto its nearest sampled site, off the memories and out of the pass-through strips,
# which their flops fill
set strip_west [expr {[$core xMin] + [dbu $west_strip_width]}]
set strip_east [expr {[$core xMax] - [dbu $east_strip_width]}]
for {set index $fixed} {$index < [llength $groups]} {incr index} {
  set centre [lindex $groups $index 1]
  set best ""
  set best_distance 1e18
  foreach site $sites {
    if {[lindex $site 0] < $strip_west || [lindex $site 0] > $strip_east} {
      continue
    }
    set distance [expr {abs([lindex $site 0] - [lindex $centre 0]) + abs([lindex $site 1] - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  lset groups $index 1 $best
}
set centres {}
foreach group $groups {
  lappend centres [lindex $group 1]
}
set reach 0
foreach site $sites {
  set reach [expr {max($reach, [nearest_distance $site $centres])}]
}
puts [format "longest reach from a sampled site to its nearest group %.1f um" [um $reach]]

# Create the groups
# Each kind is laid out in rows from the centre, and detailed placement then
# legalizes the group where it stands. Every input is tied low through a tie
# cell of the group, at most spare_tie_fanout inputs to a tie.
log_step "create spare groups"
set tie_master [$db findMaster $spare_tie]
set reset_master [$db findMaster $spare_reset_gate]
set index 0
set spare_area 0.0
set spare_count [dict create]
foreach group $groups {
  foreach {label center} $group {}
  set prefix [format "spare_g%02d" $index]
  set inputs {}
  set members {}
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail_stage "no spare master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      lappend members $inst
      dict incr spare_count $kind
      if {$kind eq "rdff"} {
        set gate [odb::dbInst_create $block $reset_master ${prefix}_rnor_$n]
        lappend members $gate
        set net [odb::dbNet_create $block ${prefix}_rnor_${n}_Y]
        [$gate findITerm Y] connect $net
        [$inst findITerm D] connect $net
        foreach pin {A B} {
          lappend inputs [$gate findITerm $pin]
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
    set net [odb::dbNet_create $block ${prefix}_tie_${ties}_L]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
    incr ties
  }
  dict incr spare_count tie $ties

  # Lay the group out around its centre
  set row_width [dbu $spare_row_width]
  set x [expr {[lindex $center 0] - $row_width / 2}]
  set y [lindex $center 1]
  set offset 0
  set rows_used 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$offset + $width > $row_width} {
      set offset 0
      incr rows_used
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y + $rows_used * [dbu [expr {2 * $row_height}]]}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width + [dbu $spare_gap]}]
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    # Flops stay free, because a flop held against change stops the tree builder
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "%s %-14s at %7.1f %7.1f um, %d cells, %d tie cells" $prefix $label \
    [um [lindex $center 0]] [um [lindex $center 1]] [llength $members] $ties]
  incr index
}

# Report the spare cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts "spare cells by kind:"
dict for {kind count} $spare_count {
  puts [format "  %-6s %5d" $kind $count]
}
puts [format "spare area %.1f um2, %.2f %% of %.1f um2 of other standard cells" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area > 0.01 * $cell_area} {
  fail_stage "spare cells take more than 1 % of the standard-cell area"
}

global_connect
check_supplies unplaced
save_stage 5b_spare_cells
exit
