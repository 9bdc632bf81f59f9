read_db $::env(IR_DATABASE)
foreach vt {LVT SLVT RVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $library
  }
}
read_spef $::env(IR_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# activity
# Without the workload's activity the timer's defaults stand in (0.1 on inputs, propagated through
# the logic), or one activity on every net where IR_ACTIVITY is given. The propagated defaults grow
# through the multipliers' adder trees and give several times the power of 0.25 on every net.
create_clock -name clk -period 952 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  set_power_activity -input -activity $::env(IR_ACTIVITY)
}
report_power
set power_file [open $::env(IR_OUT)/power_mw.txt w]
puts $power_file [format %.1f [expr {1000 * [lindex [sta::design_power [sta::cmd_corner]] 3]}]]
close $power_file

# landing-fed drop
# The tile is fed only where the top's V6 stacks land on its M6 straps.
foreach net {VDD VSS} volts [list $::env(IR_SUPPLY) 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/rls_tile.$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
