# Synthesis onto the spare cell masters

# Read the arguments
lassign $argv lanes threads masters out_dir
set sources [lrange $argv 4 end]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source tools/synth_common.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow RVT libraries, the only threshold voltage of the spare cells
set cell_libs [synth_cell_libs $kit_lib RVT]

# Bar every cell but the spare masters, the flop whose scan twin the spare flops are, the
# instantiated clock gate and the tie cells
read_liberty {*}$cell_libs
set allowed [concat $masters DFFHQNx1_ASAP7_75t_R ICGx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R]
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $allowed} {
    lappend barred [get_name $cell]
  }
}
puts "synth_spares: [llength $barred] cells barred, [llength $allowed] allowed: $allowed"
set_dont_use $barred
synth_read_macros $kit_lib

# Read the RTL, keeping every register as written so that registers pair by
# name with the layout's, and the constraints
synth_read_rtl synth_spares $lanes $sources
synth_read_constraints synth_spares
set_clock_gating -off

# Build the netlist and count its cells
puts "synth_spares: synthesizing on $threads threads"
synthesize -effort medium
write_netlist $out_dir/vardar_ddnp.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
