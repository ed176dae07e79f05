# Scan chain case with the scan enable of one flop tied low, so that it loads D instead of SI
/\\g_lane\[0\]\.u_lane\.busy\$_DFFE_PP_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
