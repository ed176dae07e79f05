# Outline derived from release 1.3's netlists, which release 2.0's no longer gives
set core_rows 794
set core_sites 5185
