file mkdir [file dirname $::env(NETLIST_FILE)]
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
