# Layout database to DEF

set database $::env(GRADE_PATHS_ODB)
set def_file $::env(GRADE_PATHS_DEF)

puts "grade paths: reading $database"
read_db $database

puts "grade paths: writing $def_file"
write_def $def_file
