# Netlist from a database

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of [file tail $::env(SCAN_DB)] in [file tail $::env(SCAN_NETLIST)]"
