# Core outline
# Release 1.0's rows and sites, which every grade kept up to release 1.3
set core_rows 791
set core_sites 5166
