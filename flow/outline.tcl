# Core outline
# Written by scripts/derive_outline.py (make outline) from the synthesized netlists of both grades
# die 279.396 x 214.920 um, core 275.076 x 210.600 um; starting utilization 1ghz 52.01 %, 900mhz 52.01 %
set core_rows 780
set core_sites 5094
