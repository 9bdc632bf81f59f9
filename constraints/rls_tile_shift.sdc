# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# Shift runs at the tester's 100 MHz with scan enable high. It is held at the scan flops' select
# pins, where it picks the scan input, and not at the port: held there, it would also reach the
# clock gates' test enables, and the kit's clock gate model then leaves OpenROAD's timer and OpenSTA
# no rising edge through the gate (its one arc that rises is disabled by a condition that the
# constant makes true), so that every gated register would go unclocked in those timers. At the
# gates the enable is timed as a signal instead, which the gates' own checks judge.
set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# the same 60% share as at speed
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 6000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
