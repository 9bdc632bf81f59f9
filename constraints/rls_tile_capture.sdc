# clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# at-speed capture with scan enable held low (the tile has no scan_mode pin)
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# every tile input is registered right inside the tile and every output leaves a flop, so 60% of
# the period (571 ps) goes to the channel crossing at the top and 381 ps stays inside the tile
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 571 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 571 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
