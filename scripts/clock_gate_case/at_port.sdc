# scan enable held at the port, as release 1.1's shift constraints held it
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 1000 -clock clk [get_ports {enable scan_en d si}]
set_output_delay 1000 -clock clk [get_ports qn]
set_case_analysis 1 [get_ports scan_en]
