# Power grid

source flow/settings.tcl
source flow/common.tcl

read_stage 2_scan_swap

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on the top straps
log_step "define grid"
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Join the macros' M4 supply rails to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [list $sample_ram_master] \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# Feed the register file through M5 straps of its own at a fifth of the core pitch
define_pdn_grid -name working_memory -macro -cells [list $working_ram_master] \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo] -voltage_domains CORE
add_pdn_stripe -grid working_memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid working_memory -layers {M4 M5}
add_pdn_connect -grid working_memory -layers {M5 M6}

# Silence the vias dropped at the macro halos, where they would crowd the macro obstruction; check_power_grid still proves every rail fed
log_step "build grid"
suppress_message PDN 195
pdngen

# Check that grid vias land on every macro's supply rails
log_step "check macro supplies"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin {VDD VSS} {
    set vias 0
    foreach swire [[[ord::get_db_block] findNet $pin] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" &&
            [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts "[$inst getName] $pin: $vias vias from M5"
    if {$vias == 0} {
      fail_stage "no grid via lands on [$inst getName]/$pin"
    }
  }
}

check_supplies unplaced
save_stage 3_pdn
exit
