run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
layout_01_first_placement,6_detail_place,0.034,0.000,-0.005,0,,31670
layout_02_scan_enable_across_clocks,6_detail_place,-1.028,-9813.363,-0.004,0,,31633
layout_03_upper_grid,6_detail_place,-1.029,-9812.554,-0.004,0,,31633
layout_04_repair_margin,6_detail_place,-1.021,-9761.560,-0.005,0,,31631
