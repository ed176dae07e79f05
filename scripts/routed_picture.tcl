# Routed layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

# Hide the supply grid, the fill, M1 and the vias, so that the cells and the signal routing show and the picture stays small
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
# Frame the picture on the die, so that the spare groups can be marked on it
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -width 800 -area $area {*}$options $::env(PICTURE)
