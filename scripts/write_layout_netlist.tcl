# Netlist of a layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

# Write it without the cells that carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
