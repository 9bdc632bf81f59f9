# scan enable held at the scan flops' select pins only, as the shift constraints hold it now
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 1000 -clock clk [get_ports {enable scan_en d si}]
set_output_delay 1000 -clock clk [get_ports qn]
set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]
