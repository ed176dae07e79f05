# Synthesis onto the spare cell masters

# Read the arguments
lassign $argv lanes threads masters out_dir
set sources [lrange $argv 4 end]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow RVT libraries, the only threshold voltage of the spare cells
set cell_libs [list \
  $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $kit_lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $kit_lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]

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
read_liberty $kit_lib/fakeram7_2048x39.lib $kit_lib/fakeregfile_32x46.lib

# Read the RTL
puts "synth_spares: reading [llength $sources] RTL files with LANES=$lanes"
read_rtl -top vardar_ddnp -parameter LANES=$lanes {*}$sources

# Keep every register as written, so that registers pair by name with the layout's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the function-mode constraints
if {![info exists ::env(GRADE)]} {
  error "synth_spares: no speed grade, set GRADE"
}
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/vardar_ddnp.sdc
set_dont_touch [get_cells -hierarchical *u_icg]
set_clock_gating -off

# Build the netlist and count its cells
puts "synth_spares: synthesizing on $threads threads"
synthesize -effort medium
write_netlist $out_dir/vardar_ddnp.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
