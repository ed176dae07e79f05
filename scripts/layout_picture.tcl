# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

# Hide the power grid and the routing layers, so that the cells and macros show
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options $::env(PICTURE)
