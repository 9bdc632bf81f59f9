# SLVT cells with room become LVT, on the extracted wires of the routed tile
set ::clock_tree_built 1
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_vt.spef
read_spef $::env(RESULTS_DIR)/5_2_route_vt.spef
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] .. common vt_recover.tcl]
report_worst_slack -max
report_worst_slack -min
