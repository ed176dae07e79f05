# Abstract view

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set lef_file $handoff_dir/$design.lef

log_step "read the routed layout"
read_db $layout_dir/final.odb

# Write the abstract with every used layer blocked over the whole outline
log_step "write the abstract"
set raw_file $handoff_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_file

# Keep the obstruction on M1 to M8 only. M9 is left open so that the chip's own
# M9 straps can land on the supply pins, and the threshold-voltage layers are
# no routing layers.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $raw_file]
set output [open $lef_file w]
set in_obstruction 0
set keep_layer 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep_layer 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep_layer [expr {$layer in $blocked_layers}]
  }
  if {$keep_layer} {
    puts $output $line
  }
}
close $input
close $output
file delete $raw_file

# Report what the abstract holds
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "abstract %s: %.3f x %.3f um, %d pins, obstruction on %s" $lef_file \
  [um [$die dx]] [um [$die dy]] [llength [$block getBTerms]] [join $blocked_layers]]
exit
