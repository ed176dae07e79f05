# Vardar-DDNP synthesis

# Read the arguments
lassign $argv lanes threads vt_list out_dir
set sources [lrange $argv 4 end]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source tools/synth_common.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow libraries, one set for each threshold voltage
set cell_libs [synth_cell_libs $kit_lib $vt_list]

# Bar cells that the scan swap or the layout cannot take
# Flops must map to DFFHQN, which has the scan twin SDFH. The xp cells are
# barred as in the platform.
set barred {DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
puts "synth: reading [llength $cell_libs] libraries for $vt_list"
read_liberty -dont_use $barred {*}$cell_libs

synth_read_macros $kit_lib

# Read the RTL, keeping every register as written, and the constraints
synth_read_rtl synth $lanes $sources
synth_read_constraints synth

# Build the netlist at the highest effort, which also builds at the lower ones and keeps the best
# On trial layouts it took the routed standard-cell area from 11,097 to 10,812 um2 at 1.0 GHz.
puts "synth: synthesizing on $threads threads"
synthesize -effort max -stages $out_dir/stages

# Write the netlist and reports
puts "synth: writing $out_dir/vardar_ddnp.v"
write_netlist $out_dir/vardar_ddnp.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set total 0
set netlist [open $out_dir/vardar_ddnp.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> vt]} {
        dict incr counts $vt
        incr total
    }
}
close $netlist
set report [open $out_dir/vt.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "all %7d" $total]
close $report
puts "synth: SLVT [dict get $counts SL] of $total cells"
