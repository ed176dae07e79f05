# Weakened worst paths, an ECO stage test

# Swap the last six data cells before each of the 20 worst setup ends to RVT at the same drive.
# Flops and cells on clock nets are left alone.
set weakened 0
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set data_cells {}
  foreach pin [[$path_end path] pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || $inst in $data_cells} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend data_cells $inst
    }
  }
  foreach inst [lrange $data_cells end-5 end] {
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fast vt]} {
      continue
    }
    set weak [[ord::get_db] findMaster ${function}x${drive}${fast}_ASAP7_75t_R]
    if {$weak ne "NULL" && [$weak getName] ne $master} {
      $inst swapMaster $weak
      incr weakened
    }
  }
}
puts "weakened $weakened cells on the worst setup paths"
report_worst_slack -max -digits 1
