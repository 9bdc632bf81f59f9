read_db $::env(SPEF_DATABASE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

# the netlist from the same database, so that its net names match the parasitics
write_verilog $::env(SPEF_NETLIST)
