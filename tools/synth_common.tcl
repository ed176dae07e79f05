# Steps that the design's synthesis and the synthesis onto the spare cells share

# Slow libraries of the kit's cells, one set for each threshold voltage
proc synth_cell_libs {kit_lib vt_list} {
    set libs {}
    foreach vt $vt_list {
        lappend libs $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        lappend libs $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        lappend libs $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        lappend libs $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        lappend libs $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    return $libs
}

# The memories' libraries, read last, since the first library sets the units
proc synth_read_macros {kit_lib} {
    read_liberty $kit_lib/fakeram7_2048x39.lib $kit_lib/fakeregfile_32x46.lib
}

# Read the RTL and keep every register as written
# The sign-off RTL check pairs registers by name and cannot follow registers
# that are joined or stored inverted, even where they are constant from reset.
proc synth_read_rtl {tag lanes sources} {
    puts "$tag: reading [llength $sources] RTL files with LANES=$lanes"
    read_rtl -top vardar_ddnp -parameter LANES=$lanes {*}$sources
    set_register_policy keep
    set_keep_registers
    set_design_rules -same_polarity
}

# Read the function-mode constraints of the speed grade and keep the instantiated clock gates
# The constraints' reader only warns on a command that fails, so a missing
# grade would leave the design without clocks: stop here instead. The
# constraints are read at the top level, as a script of their own.
proc synth_read_constraints {tag} {
    if {![info exists ::env(GRADE)]} {
        error "$tag: no speed grade, set GRADE"
    }
    puts "$tag: speed grade $::env(GRADE)"
    set ::SIGNOFF_MODE func
    uplevel #0 {read_sdc -read_dir /opt/signoff constraints/vardar_ddnp.sdc}
    set_dont_touch [get_cells -hierarchical *u_icg]
}
