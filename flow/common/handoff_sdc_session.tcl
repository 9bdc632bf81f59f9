set level $::env(SESSION_LEVEL)
set corner $::env(SESSION_CORNER)
set out_dir $::env(SESSION_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# cells and macros, by LEF where the timer links through a layout database
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(SESSION_MACRO_LEFS) {
    read_lef $lef
  }
}

foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(SESSION_MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(SESSION_NETLIST)
link_design $level
read_spef $::env(SESSION_SPEF)

# behind the tree, as sign-off reads the constraints
# The layout flow's variable frees scan_en and scan_mode, so it must not reach this session.
unset -nocomplain ::env(RLS_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SESSION_SDC)
set_propagated_clock [all_clocks]

# An SDC that asked for an arrival leaves each net's reduced model behind its later set_load,
# so the parasitics are read again.
read_spef $::env(SESSION_SPEF)

# the summary is renamed into place at the end, so that a session that stops leaves none
set summary [open $out_dir/summary.partial w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "sdc $::env(SESSION_SDC)"

set handle [open $::env(SESSION_SDC)]
set text [read $handle]
close $handle

# the register that the mean-arrival procedure picks for each clock it is asked for, with the
# mean it counts from
set clocks [lsort -unique [lmap call [regexp -all -inline {at_mean_arrival \w+} $text] { lindex $call 1 }]]
foreach clock $clocks {
  puts $summary "mean $clock [format %.6f [mean_clock_arrival $clock]]"
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  puts $summary "chosen $clock [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]"
}

# port groups, each a filter of find_timing_paths
proc ports_except {direction patterns} {
  set ports [get_ports * -filter "direction == $direction"]
  foreach pattern $patterns {
    set ports [delete_from_list $ports [get_ports $pattern]]
  }
  return $ports
}
if {$level eq "rls_solver"} {
  set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[35]}]]
  set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[35]}]]
  set groups [list \
    lane_capture [list -from [get_ports {lane_cap_data* lane_cap_valid*}]] \
    lane_taps [list -to [get_ports {lane_tap_value* lane_tap_index* lane_tap_valid*}]] \
    axi_inputs [list -from [get_ports s_axi_* -filter "direction == input"]] \
    axi_outputs [list -to [get_ports s_axi_* -filter "direction == output"]] \
    irq [list -to [get_ports irq]] \
    scan_in_core [list -from $core_scan_in] \
    scan_in_axi [list -from [get_ports {scan_in[35]}]] \
    scan_out_core [list -to $core_scan_out] \
    scan_out_axi [list -to [get_ports {scan_out[35]}]] \
    scan_controls [list -from [get_ports {scan_en scan_mode}]] \
    resets [list -from [get_ports {rst_n axi_rst_n}]]]
} else {
  set groups [list \
    inputs [list -from [ports_except input {clk scan_en scan_in*}]] \
    outputs [list -to [ports_except output {scan_out*}]] \
    scan_in [list -from [get_ports scan_in*]] \
    scan_out [list -to [get_ports scan_out*]] \
    scan_en [list -from [get_ports scan_en]]]
}

# worst slack of a group on one side and its endpoint, "none" where no path is timed
foreach {group filter} $groups {
  foreach {side name} {max setup min hold} {
    set worst none
    set endpoint -
    foreach path [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts $summary "group $group $name [expr {$worst eq "none" ? "none" : [format %.4f $worst]}] $endpoint"
  }
}

# Clock arrival, early and late, at every register of a clock that the mean-arrival procedure is
# asked for and at each reference pin named in the constraints, once the groups have timed the
# design (an arrival asked for before that stops the timer). Macros and clock gates are no
# registers here, as in the procedure.
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $master] && ![string match ICG* $master]} {
      puts $summary "register $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
}
set pins {}
foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set pins $pin $clock
}
dict for {pin clock} $pins {
  set object [get_pins $pin]
  puts $summary "arrival $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]"
}

# what the session leaves untimed (flow/common/untimed_counts.tcl), listed in untimed.txt
source [file join [file dirname [file normalize [info script]]] untimed_counts.tcl]
untimed_counts $summary $out_dir/untimed.txt

write_sdc -no_timestamp -digits 4 $out_dir/constraints.sdc
puts $summary "end"
close $summary
file rename -force $out_dir/summary.partial $out_dir/summary.txt
