# libraries of one corner, SS unless REPORT_CORNER names another
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib [split [expr {[info exists ::env(REPORT_MACRO_LIBS)] ? $::env(REPORT_MACRO_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(REPORT_DATABASE)

# behind a clock tree the port delays count from the mean clock arrival
set propagated [expr {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_FILE) w]
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"

# cells by threshold, fill and taps left out
set counts {L 0 SL 0 R 0}
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]"
puts $out "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
dict for {vt count} $counts {
  puts $out "vt_${vt}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
}
close $out

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $::env(REPORT_FILE).paths
report_checks -path_delay min_max -slack_max 0 -group_path_count 100 -digits 1 > $::env(REPORT_FILE).failing
if {$propagated} {
  report_clock_skew -digits 1 > $::env(REPORT_FILE).skew
  report_clock_latency -digits 1 > $::env(REPORT_FILE).latency
}
