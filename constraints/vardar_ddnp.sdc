# Vardar-DDNP constraints

# Pick the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "vardar_ddnp.sdc: unknown mode $sdc_mode"
}

# The layout flow sets sdc_scan_en_free through constraints/flow.sdc
set scan_en_free [expr {[info exists ::sdc_scan_en_free] && $::sdc_scan_en_free}]

# Speed grade
source [file join [file dirname [file normalize [info script]]] grades.tcl]
set grade [speed_grade]

# Periods in ps
if {$sdc_mode eq "func"} {
    set clk_period [grade_value clk_period]
    set fab_period 1667
} else {
    set clk_period 10000
    set fab_period 10000
}

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# The clocks are asynchronous, but no path runs between clk and fab_clk, so
# they need no clock groups. A path that appears between them is timed and
# shows as a failure rather than going unchecked.

# Scan enable
if {!$scan_en_free && $sdc_mode eq "func"} {
    # Hold scan_en low: function mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}
if {!$scan_en_free && $sdc_mode eq "shift"} {
    # Hold scan_en high: shift mode only shifts
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views exist at the typical corner only. Derate
# their delays by 10% to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port groups
set eq_inputs [get_ports {eq_sample[*] eq_valid eq_sector_start eq_sector_end}]
set seq_inputs [get_ports {seq_cmd_data[*] seq_cmd_valid seq_rsp_ready}]
set seq_outputs [get_ports {seq_cmd_ready seq_rsp_data[*] seq_rsp_valid}]
set dec_inputs [get_ports {dec_data[*] dec_start dec_valid}]
set dec_outputs [get_ports {dec_ready}]
set llr_inputs [get_ports {llr_ready}]
set llr_outputs [get_ports {llr_valid[*] llr_value0[*] llr_index0[*] llr_value1[*] llr_index1[*]}]
set bm_inputs [get_ports {bm_in[*]}]
set bm_outputs [get_ports {bm_out[*]}]

# Chains 14 and 15 hold the pass-through flops
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_fab_inputs [get_ports {scan_in[14] scan_in[15]}]
set scan_fab_outputs [get_ports {scan_out[14] scan_out[15]}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set fab_outside [at_mean_arrival fab_clk]

# Port budgets in ps, the same in and out
if {$sdc_mode eq "func"} {
    set eq_budget [grade_value eq_budget]
    set seq_budget [grade_value seq_budget]
    set dec_budget [grade_value dec_budget]
    set llr_budget [grade_value llr_budget]
    set bm_budget 833
    set scan_budget [grade_value scan_budget]
} else {
    set eq_budget 5000
    set seq_budget 5000
    set dec_budget 5000
    set llr_budget 5000
    set bm_budget 5000
    set scan_budget 5000
}

# Equalizer
set_input_delay {*}$clk_outside -max $eq_budget $eq_inputs
set_input_delay {*}$clk_outside -min 0 $eq_inputs

# Channel sequencer
set_input_delay {*}$clk_outside -max $seq_budget $seq_inputs
set_input_delay {*}$clk_outside -min 0 $seq_inputs
set_output_delay {*}$clk_outside -max $seq_budget $seq_outputs
set_output_delay {*}$clk_outside -min 0 $seq_outputs

# LDPC decisions
set_input_delay {*}$clk_outside -max $dec_budget $dec_inputs
set_input_delay {*}$clk_outside -min 0 $dec_inputs
set_output_delay {*}$clk_outside -max $dec_budget $dec_outputs
set_output_delay {*}$clk_outside -min 0 $dec_outputs

# LDPC LLRs
set_input_delay {*}$clk_outside -max $llr_budget $llr_inputs
set_input_delay {*}$clk_outside -min 0 $llr_inputs
set_output_delay {*}$clk_outside -max $llr_budget $llr_outputs
set_output_delay {*}$clk_outside -min 0 $llr_outputs

# Buffer-manager bus
set_input_delay {*}$fab_outside -max $bm_budget $bm_inputs
set_input_delay {*}$fab_outside -min 0 $bm_inputs
set_output_delay {*}$fab_outside -max $bm_budget $bm_outputs
set_output_delay {*}$fab_outside -min 0 $bm_outputs

# Scan ports of the compute chains
set_input_delay {*}$clk_outside -max $scan_budget $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs

# Scan ports of the pass-through chains
set_input_delay {*}$fab_outside -max $scan_budget $scan_fab_inputs
set_input_delay {*}$fab_outside -min 0 $scan_fab_inputs
set_output_delay {*}$fab_outside -max $scan_budget $scan_fab_outputs
set_output_delay {*}$fab_outside -min 0 $scan_fab_outputs

# Scan enable reaches flops of both domains
set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# Resets
# rst_n is asynchronous and feeds only the first flop of its synchronizer. It
# is clocked from the mean register arrival like the other ports, so that hold
# is checked there without the tree's latency, and its setup is replaced by a
# bound of one period.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# fab_rst_n is asynchronous and feeds only the first flop of its synchronizer.
# It is clocked from the mean register arrival like the other ports, so that
# hold is checked there without the tree's latency, and its setup is replaced
# by a bound of one period.
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
