# Layout settings

set design vardar_ddnp
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

set_thread_count 8

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeregfile_32x46.lef]

# Setup corner only: slow, 0.63 V, 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram7_2048x39.lib \
  $platform_dir/lib/NLDM/fakeregfile_32x46.lib

set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
# Both grades share one outline, so that one grade can replace the other. Its
# rows and sites come from both grades' synthesized netlists (make outline).
source flow/outline.tcl
set target_utilization 0.52
set aspect_ratio 1.3
set core_margin 2.16
set row_height 0.27
set site_width 0.054

set sample_ram_master fakeram7_2048x39
set working_ram_master fakeregfile_32x46
set decision_ram_pattern *u_decisions*

set west_strip_width 10.0
set east_strip_width 6.0
set bus_stage_1_cells *u_passthrough*stage1*
set bus_stage_2_cells *u_passthrough*stage2*
set ram_channel_width 10.0
set ram_halo 1.0
set wall_south_share 0.5
# Macro corners sit on this grid so that the M4 pins land on tracks and the rows cut cleanly
set macro_grid_x 0.432
set macro_grid_y 2.16

# Position of the working memory within the logic east of the wall, as shares of its width and the core height
set working_ram_x_share 0.2
set working_ram_y_share 0.5

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins: edge, first and last share of the edge, port patterns in order
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_groups {
  {north 0.04 0.40 {eq_sample* eq_valid eq_sector_start eq_sector_end}}
  {north 0.45 0.50 {clk rst_n}}
  {north 0.54 0.96 {seq_cmd_data* seq_cmd_valid seq_cmd_ready seq_rsp_data* seq_rsp_valid seq_rsp_ready}}
  {south 0.04 0.36 {scan_en scan_in* scan_out*}}
  {south 0.40 0.62 {dec_data* dec_start dec_valid dec_ready}}
  {south 0.66 0.96 {llr_valid* llr_ready llr_value0* llr_index0* llr_value1* llr_index1*}}
  {west  0.02 0.98 {fab_clk fab_rst_n bm_in*}}
  {east  0.02 0.98 {bm_out*}}
}

# Power grid
set power_pin_layer M9
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps stay at 0.544 um, below the kit's largest M7 width of 0.64 um, and carry
# the current from M6 up to M8: a direct M6 to M9 stack left 1.6 um wide M7 pads
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 4.5}
set m8_strap {width 1.6 spacing 9.2 pitch 21.6 offset 2.749}
set m9_strap {width 1.6 spacing 9.2 pitch 21.6 offset 4.0}
# Cut pitches above M6 keep the kit's 45 nm cut spacing, which the default via arrays break
set m6_cut_pitch 0.078
set upper_cut_pitch 0.114

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.60
# Repair aims this far past zero (ps), for the skew that the clock tree will add
set setup_repair_margin 50

# Spare cells
# Each group holds the ECO budget of one unit, about 40 gates and 8 flops. One
# group sits at each control unit, and nine more are spread to keep the reach
# from any site short (doc/specification.rst, Spare cells). The kit has no
# two-input mux, so AOI22 and OAI22 with an inverter stand in for one.
set spare_free_groups 9
set spare_rounds 20
set spare_sample_rows 4
set spare_sample_step 2.0
set spare_control_groups {
  decoder u_decoder.*
  capture u_capture.*
  retry u_retry.*
  status u_retry.status_*
}
set spare_kinds {
  inv   INVx1_ASAP7_75t_R   8
  buf   BUFx2_ASAP7_75t_R   4
  nand2 NAND2x1_ASAP7_75t_R 8
  nor2  NOR2x1_ASAP7_75t_R  8
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  xor2  XOR2x2_ASAP7_75t_R  2
  xnor2 XNOR2x2_ASAP7_75t_R 2
  dff   SDFHx1_ASAP7_75t_R  4
  rdff  SDFHx1_ASAP7_75t_R  4
}
# The design's reset is synchronous, so a flop with reset is a spare flop with a NOR2 of its own on D
set spare_reset_gate NOR2x1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_row_width 12.0
set spare_gap 0.216

# Scan
set compute_clock clk
set fabric_clock fab_clk
set compute_chains 14
set fabric_chains 2
set reset_ports {rst_n fab_rst_n}
set scan_enable_port scan_en
set scan_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Timing reports
set report_path_count 10

# Hold corner: fast, 0.77 V, 0 C. The memories have a typical view only, which serves both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz
                 OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz
                 SEQ_${vt}_FF_nldm_220123.lib} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeram7_2048x39.lib \
  $platform_dir/lib/NLDM/fakeregfile_32x46.lib

# Clock tree
set port_buffer BUFx2_ASAP7_75t_R
# The platform's clock wire estimate (51 ohm/um) is far above M5's 19, where the trunks run
set clock_wire_layer M5
# Options of the tree builder beyond OpenROAD's own, such as a bound on skew, come from the tool settings
set clock_tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set clock_tree_args $::env(CTS_ARGS)
}
# Root buffer of both trees. The memories join the compute clock's root net only after the tree is built, so the root
# drives them as well as the tree. Left to the builder, the root is sized for its one child, and its slow edge delays
# every register's clock, by up to 90 ps at SS.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_R
# A memory clock pin further than this from its root buffer (um, Manhattan) gets a buffer beside the root, and a
# repeater every leg on the way
set macro_clock_reach 40.0
set macro_clock_leg 150.0
set macro_clock_root_buffer BUFx12f_ASAP7_75t_R
set macro_clock_pin_offset 1.5
set clock_setup_margin 20
set hold_repair_margin 15

# Global routing
# The platform takes a quarter of every layer's capacity off for detailed routing
set global_route_adjustment 0.25
set route_setup_margin 10

# Detailed routing
# Routing starts only within this much of setup (ps) on the global routes
set route_setup_limit -20
set route_end_iteration 64
# Every row takes fill of the threshold voltage beside it, so each flavour needs its own fill cells
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# ECO stage
# Pad hold to 3 ps of the flow's slack: on a release 2.0 layout the flow read hold up to 2.0 ps better than sign-off
# at the bus inputs (runs/timing_correlation.rst)
set eco_hold_margin 3
