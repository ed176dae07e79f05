# Floorplan

source flow/settings.tcl
source flow/common.tcl

# Read the netlist
log_step "read netlist $::env(SYNTH_NETLIST)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the area that the scan-swapped netlist will have
log_step "measure netlist area"
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "standard cells %.1f um2 (%d flops as scan flops), macros %.1f um2" \
  $cell_area $flop_count $macro_area]

# Take the outline of release 2.0, which every speed grade keeps so that the grades are pin-compatible
set margin2 [expr {2.0 * $core_margin}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + $margin2}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + $margin2}]
set rows $core_rows
set sites $core_sites

log_step "initialize floorplan"
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, width/height %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core %.3f x %.3f um = %.1f um2, %d rows of %d sites" $core_width $core_height $core_area $rows $sites]
puts [format "utilization (cells + macros) / core %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Place the memory wall
log_step "place memory wall"
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set sample_rams {}
set decision_rams {}
foreach inst [find_macros_by_master $sample_ram_master] {
  if {[string match $decision_ram_pattern [$inst getName]]} {
    lappend decision_rams $inst
  } else {
    lappend sample_rams $inst
  }
}
if {[llength $decision_rams] != 1 || [llength $sample_rams] != 5} {
  fail_stage "expected 5 sample and 1 decision $sample_ram_master, found [llength $sample_rams] and [llength $decision_rams]"
}

set ram_master [$db findMaster $sample_ram_master]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set wall_y [snap [expr {$core_margin + ($core_height - $ram_height) * $wall_south_share}] $macro_grid_y]
set column_x [expr {$core_margin + $west_strip_width}]
set wall_west [snap $column_x $macro_grid_x]

# The decision memory stands last, so it is the one nearest the logic
foreach inst [concat $sample_rams $decision_rams] {
  set x [snap $column_x $macro_grid_x]
  place_macro -macro_name [$inst getName] -location [list $x $wall_y] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "%-50s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
  set column_x [expr {$x + $ram_width + $ram_channel_width}]
}
set wall_east $column_x

# Place the working memory beside the retrainer in the middle band
set logic_width [expr {$core_margin + $core_width - $wall_east}]
foreach inst [find_macros_by_master $working_ram_master] {
  set master [$inst getMaster]
  set x [snap [expr {$wall_east + $logic_width * $working_ram_x_share}] $macro_grid_x]
  set y [snap [expr {$core_margin + $core_height * $working_ram_y_share - [um [$master getHeight]] / 2.0}] $macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "%-50s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] $x $y]
}

# Keep cells off the macro edges
log_step "macro halos"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $ram_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $inst
}

# Fence the two bus stages into strips at the west and east edges
log_step "bus stage fences"
proc fence {name x0 x1 pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [$core yMin] [dbu $x1] [$core yMax]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    fail_stage "no cell matches $pattern"
  }
  puts [format "%s: %d cells between x = %.2f and %.2f um" $name $count $x0 $x1]
}
fence bus_stage_1 $core_margin [expr {$wall_west - $ram_halo}] $bus_stage_1_cells
fence bus_stage_2 [expr {$core_margin + $core_width - $east_strip_width}] [expr {$core_margin + $core_width}] $bus_stage_2_cells

# Add tap cells
log_step "tap cells"
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# Place the pins by interface edge
log_step "place pins"
proc port_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return 0
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

set placed_ports {}
foreach group $pin_groups {
  foreach {edge first last patterns} $group {}
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed_ports $name] < 0} {
        lappend matched $name
        lappend placed_ports $name
      }
    }
    if {$matched eq ""} {
      fail_stage "pin pattern $pattern matches no port"
    }
    set ports [concat $ports [lsort -command port_order $matched]]
  }

  if {$edge in {north south}} {
    set layer $vertical_pin_layer
    set length $die_width
  } else {
    set layer $horizontal_pin_layer
    set length $die_height
  }
  set count [llength $ports]
  set step [expr {$length * ($last - $first) / max(1, $count - 1)}]
  set index 0
  foreach name $ports {
    set along [expr {$length * $first + $step * $index}]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west  {set location [list 0 $along]}
      east  {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "%-5s %3d pins on %s from %.1f to %.1f um" $edge $count $layer \
    [expr {$length * $first}] [expr {$length * $last}]]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    fail_stage "port [$bterm getName] belongs to no pin group"
  }
}

save_stage 1_floorplan
exit
