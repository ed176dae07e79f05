# Core outline
# Written by scripts/derive_outline.py (make outline) from the synthesized netlists of both grades
# die 279.072 x 214.650 um, core 274.752 x 210.330 um; starting utilization 1ghz 52.01 %, 900mhz 52.01 %
set core_rows 779
set core_sites 5088
