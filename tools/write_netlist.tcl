# Netlist of a layout database

# Read the database named by the environment
set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
puts "write_netlist: reading $database"
read_db $database

# Write the logic netlist without supplies
puts "write_netlist: writing $netlist"
write_verilog $netlist
