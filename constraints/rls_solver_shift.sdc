# clocks
create_clock -name clk -period 10000 [get_ports clk]
# in shift the tester drives both clock pins at 10 ns in phase, with the outside divider bypassed
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# domain crossings
# the outside divider and its wiring leave up to 40 ps of skew either way between the two clock pins,
# which paths between the domains carry on top of the uncertainty (a source latency would replace
# the latency that timing measures on a generated clock)
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]

# test controls
# shift: reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift: scan enable held high at the scan flops' select pins, the tiles' flops among them in the
# flat timing of both levels, and not at the port, since the tiles' clock gates must keep their
# clock in OpenROAD's timer and OpenSTA (the tile's shift constraints give the reason)
set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view alone, so they carry 10% at the slow and fast corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# every port at 40% of the shift period
set core_inputs [get_ports {lane_cap_* scan_en scan_mode rst_n}]
set core_outputs [get_ports {lane_tap_*}]
set axi_inputs [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
set axi_outputs [concat [get_ports {s_axi_*} -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports
# chains 0 to 34 run on clk, chain 35 on axi_clk
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set axi_scan_in [get_ports {scan_in[35]}]
set axi_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core -max 4000 [delete_from_list $core_scan_in $axi_scan_in]
set_input_delay {*}$core -min 0 [delete_from_list $core_scan_in $axi_scan_in]
set_output_delay {*}$core -max 4000 [delete_from_list $core_scan_out $axi_scan_out]
set_output_delay {*}$core -min 0 [delete_from_list $core_scan_out $axi_scan_out]
set_input_delay {*}$axi -max 4000 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max 4000 $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out
