# clocks
create_clock -name clk -period 952 [get_ports clk]
# axi_clk is clk divided by two outside the block, with rising edges aligned
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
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
# The layout flow sets RLS_SCAN_EN_FREE and leaves scan_mode and scan_en free, so that the shift
# paths and the resets' paths past their synchronizers get hold repair too.
if {![info exists ::env(RLS_SCAN_EN_FREE)]} {
  # functional mode: reset synchronizers in use, scan enable held low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_mode is static and scan_en changes only in shift mode, whose 10 ns period the shift
  # constraints time, so the flow repairs their hold alone and spends no setup repair on them
  set_false_path -setup -from [get_ports {scan_mode scan_en}]
}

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

# lane interfaces, registered at their pins
set_input_delay {*}$core -max 620 [get_ports {lane_cap_data* lane_cap_valid*}]
set_input_delay {*}$core -min 0 [get_ports {lane_cap_data* lane_cap_valid*}]
set_output_delay {*}$core -max 620 [get_ports {lane_tap_value* lane_tap_index* lane_tap_valid*}]
set_output_delay {*}$core -min 0 [get_ports {lane_tap_value* lane_tap_index* lane_tap_valid*}]

# AXI4-Lite slave and interrupt
set_input_delay {*}$axi -max 860 [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi -min 0 [get_ports {s_axi_*} -filter "direction == input"]
set_output_delay {*}$axi -max 860 [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi -max 761.6 [get_ports irq]
set_output_delay {*}$axi -min 0 [get_ports irq]

# scan ports, 40% of their chain's period
# chains 0 to 34 run on clk, chain 35 on axi_clk
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set axi_scan_in [get_ports {scan_in[35]}]
set axi_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core -max 380.8 [delete_from_list $core_scan_in $axi_scan_in]
set_input_delay {*}$core -min 0 [delete_from_list $core_scan_in $axi_scan_in]
set_output_delay {*}$core -max 380.8 [delete_from_list $core_scan_out $axi_scan_out]
set_output_delay {*}$core -min 0 [delete_from_list $core_scan_out $axi_scan_out]
set_input_delay {*}$axi -max 761.6 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max 761.6 $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out
set_input_delay {*}$core -max 380.8 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# resets
# both resets are asynchronous at the pins and enter plain synchronizer flops, so only their
# wire to the first stage is bounded, by half a core period, and hold is not checked
set_max_delay 476 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
if {![info exists ::env(RLS_SCAN_EN_FREE)]} {
  # asynchronous reset pins have no hold relation to either clock
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
} else {
  # the test modes drive both resets as inputs of their domain, so the flow repairs their hold too
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]
}
