# One timer's view of the gate and register under one set of constraints:
#   CASE_SDC=FILE CASE_OUT=FILE {sta|openroad} session.tcl
# Prints the gate's clock arcs with what disables them, the clock's arrival at the register, the
# register's paths and the untimed counts of flow/common/untimed_counts.tcl.
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow common untimed_counts.tcl]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info commands read_lef] ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog [file join $here gate_and_register.v]
link_design gate_and_register
read_sdc $::env(CASE_SDC)
set out [open $::env(CASE_OUT) w]
puts $out "constraints [file tail $::env(CASE_SDC)]"
with_output_to_variable text {report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]}
puts $out "gate arcs CLK to GCLK:\n$text"
with_output_to_variable text {report_disabled_edges}
puts $out "disabled edges:\n$text"
with_output_to_variable text {report_arrival u_register/CLK}
puts $out "clock arrival at u_register/CLK: $text"
with_output_to_variable text {report_checks -to [get_pins u_register/SI] -format full_clock_expanded}
puts $out "setup to u_register/SI:\n$text"
with_output_to_variable text {report_checks -to [get_ports qn] -format full_clock_expanded}
puts $out "setup to qn:\n$text"
untimed_counts $out $::env(CASE_OUT).list
puts $out "end"
close $out
