# Memory clock pins at TT

source flow/settings.tcl
source flow/common.tcl
set_thread_count [expr {[info exists ::env(REVIEW_THREADS)] ? $::env(REVIEW_THREADS) : 2}]
set limit_ps 60.0

# Read the routed layout at the typical corner, with its extracted parasitics
source scripts/tt_libraries.tcl
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

# Slew and arrival at every memory clock pin, against the register clock pins' limit
set memories [get_cells -filter "ref_name =~ fake*" *]
if {[llength $memories] != 7} {
  puts "REVIEW FAIL: found [llength $memories] memories, not 7"
  exit 1
}
set worst 0
set worst_pin ""
foreach memory $memories {
  foreach pin_name $macro_clock_pins {
    set pin [get_pins -quiet [get_full_name $memory]/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
    puts [format "%-46s arrival %6.1f ps, slew %6.1f ps at TT" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  puts "REVIEW FAIL: no memory clock pin found"
  exit 1
}
puts [format "worst memory clock slew at TT: %.1f ps at %s (limit %.0f ps)" $worst $worst_pin $limit_ps]
if {$worst > $limit_ps} {
  puts "REVIEW FAIL: a memory clock pin is slower than the register clock pins' limit"
  exit 1
}
puts "REVIEW PASS"
exit
