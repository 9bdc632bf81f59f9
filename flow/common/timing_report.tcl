set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib [expr {[info exists ::env(REPORT_MACRO_LIBS)] ? $::env(REPORT_MACRO_LIBS) : ""}] {
  read_liberty $lib
}

# the hand-off netlist, linked on the kit's and the macros' LEFs so that the session has a database
# for the net fanouts below
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(REPORT_MACRO_LEFS)] ? $::env(REPORT_MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_verilog $::env(REPORT_NETLIST)
link_design $level

# parasitics first, so that the port delays count from the clock arrival with wires
read_spef $::env(REPORT_SPEF)

# behind the tree, with the mode's case analysis
# The layout flow's variable frees scan_en and scan_mode, so it must not reach this session.
unset -nocomplain ::env(RLS_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set out_dir $::env(REPORT_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "mode $::env(REPORT_MODE)"
puts $summary "corner $corner"
puts $summary "netlist $::env(REPORT_NETLIST)"
puts $summary "spef $::env(REPORT_SPEF)"
puts $summary "sdc $::env(REPORT_SDC)"

# scan flops and the tiles' pins
set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
set tiles [get_cells -quiet -filter "ref_name == rls_tile"]
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -quiet -of_objects $tiles] {
  if {[get_property $pin direction] eq "output"} {
    lappend tile_outputs $pin
  } elseif {[get_property $pin lib_pin_name] ne "clk"} {
    lappend tile_inputs $pin
  }
}

# path groups, each a filter of find_timing_paths and report_checks
# The library checks a scan flop's SI pin whatever scan_en holds, so the scan chains show paths
# in the functional and capture modes as well.
if {$level eq "rls_solver"} {
  set groups [list \
    lane_inputs [list -from [get_ports {lane_cap_data* lane_cap_valid*}]] \
    lane_outputs [list -to [get_ports lane_tap_*]] \
    axi_inputs [list -from [get_ports s_axi_* -filter "direction == input"]] \
    axi_outputs [list -to [get_ports s_axi_* -filter "direction == output"]] \
    irq [list -to [get_ports irq]] \
    tile_inputs [list -to $tile_inputs] \
    tile_outputs [list -through $tile_outputs] \
    clk_to_axi_clk [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
    axi_clk_to_clk [list -from [get_clocks axi_clk] -to [get_clocks clk]] \
    scan_chains [list -through $scan_inputs] \
    scan_outputs [list -to [get_ports scan_out*]] \
    resets [list -from [get_ports {rst_n axi_rst_n}]] \
    all {}]
} else {
  set interface_inputs [get_ports * -filter "direction == input"]
  set interface_inputs [delete_from_list $interface_inputs [get_ports {clk scan_en scan_in*}]]
  set interface_outputs [get_ports * -filter "direction == output"]
  set interface_outputs [delete_from_list $interface_outputs [get_ports scan_out*]]
  set groups [list \
    interface_inputs [list -from $interface_inputs] \
    interface_outputs [list -to $interface_outputs] \
    scan_chains [list -through $scan_inputs] \
    scan_outputs [list -to [get_ports scan_out*]] \
    all {}]
}

# worst slack and failing endpoints of a group on one side, "none" where no path matches
proc group_slack {side filter} {
  set worst none
  foreach path [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing {}
  foreach path [find_timing_paths -path_delay $side {*}$filter -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      dict set failing [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [list [expr {$worst eq "none" ? "none" : [format %.1f $worst]}] [dict size $failing]]
}

# whole design
foreach {side name} {max setup min hold} {
  lassign [group_slack $side {}] worst failing
  puts $summary "${name}_wns [format %.1f [worst_slack -$side]]"
  puts $summary "${name}_tns [format %.1f [total_negative_slack -$side]]"
  puts $summary "${name}_failing_endpoints $failing"
}

# worst paths by group
file mkdir $out_dir/paths
foreach {group filter} $groups {
  foreach {side name} {max setup min hold} {
    lassign [group_slack $side $filter] worst failing
    puts $summary "group $name $group $worst $failing"
  }
  set paths [open $out_dir/paths/$group.txt w]
  foreach side {max min} {
    puts $paths "$group, [expr {$side eq "max" ? "setup" : "hold"}]"
    if {[llength [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1]] == 0} {
      puts $paths "no path matches this group in this mode\n"
      continue
    }
    with_output_to_variable text {
      report_checks -path_delay $side {*}$filter -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    }
    puts $paths $text
  }
  close $paths
}

# clock latency by sink class, a rising edge midway between early and late
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc instance_names {pins} {
  set names {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

set classes {}
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {$level eq "rls_solver"} {
  set lane_ports [instance_names [concat \
    [get_fanout -from [get_ports {lane_cap_data* lane_cap_valid*}] -endpoints_only] \
    [get_fanin -to [get_ports lane_tap_*] -startpoints_only]]]
  foreach class {top_registers lane_port_registers tile_clock_pins sram_clock_pins axi_registers clock_gates} {
    dict set classes $class {}
  }
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "rls_tile"} {
      dict lappend classes tile_clock_pins $pin
    } elseif {$master eq "fakeram_256x64"} {
      dict lappend classes sram_clock_pins $pin
    } elseif {[dict exists $lane_ports [get_full_name $cell]]} {
      dict lappend classes lane_port_registers $pin
    } else {
      dict lappend classes top_registers $pin
    }
  }
  dict set classes axi_registers [all_registers -clock_pins -clock axi_clk]
} else {
  set interface [instance_names [concat \
    [get_fanout -from $interface_inputs -endpoints_only] [get_fanin -to $interface_outputs -startpoints_only]]]
  dict set classes all_registers [all_registers -clock_pins -clock clk]
  dict set classes interface_registers {}
  foreach pin [dict get $classes all_registers] {
    if {[dict exists $interface [get_full_name [get_cells -of_objects $pin]]]} {
      dict lappend classes interface_registers $pin
    }
  }
}
dict set classes clock_gates [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]

set clock_file [open $out_dir/clock.txt w]
puts $clock_file [format "%-20s %7s %8s %8s %8s %8s" class sinks min mean max skew]
dict for {class pins} $classes {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts $summary "latency $class none"
    puts $clock_file [format "%-20s %7d %8s %8s %8s %8s" $class 0 - - - -]
    continue
  }
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set row [list [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
  puts $summary "latency $class $row"
  puts $clock_file [format "%-20s %7d %8s %8s %8s %8s" $class {*}$row]
}
puts $clock_file ""
with_output_to_variable text {report_clock_skew -setup -digits 1}
puts $clock_file $text
with_output_to_variable text {report_clock_skew -hold -digits 1}
puts $clock_file $text
close $clock_file

# slew, capacitance and fanout against their limits
with_output_to_variable worst_checks {report_check_types -max_slew -max_capacitance -max_fanout}
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set checks_file [open $out_dir/checks.txt w]
puts $checks_file "worst pin of each check\n$worst_checks\nviolations\n$violators"
foreach {check heading count} [list \
    slew "max slew" [sta::max_slew_violation_count] \
    capacitance "max capacitance" [sta::max_capacitance_violation_count] \
    fanout "max fanout" [sta::max_fanout_violation_count]] {
  set worst none
  set at [string first $heading $worst_checks]
  if {$at >= 0 && [regexp {\n(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} \
      [string range $worst_checks $at end] -> pin limit value slack]} {
    set worst [format %.2f $slack]
  }
  puts $summary "check $check $count $worst"
}

# largest fanout of a signal net and of a clock net; a clock net is one that loads a register's or a
# clock gate's clock pin (a database linked from a netlist carries no net types)
set clock_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]] {
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set clock_nets [get_full_name $net] 1
  }
}
foreach kind {SIGNAL CLOCK} {
  set largest 0
  set widest none
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]] != ($kind eq "CLOCK")} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $largest} {
      set largest $loads
      set widest [$net getName]
    }
  }
  puts $summary "fanout [string tolower $kind] $largest $widest"
  puts $checks_file "largest fanout of a [string tolower $kind] net: $largest ($widest)"
}
close $checks_file

# what the session leaves untimed (flow/common/untimed_counts.tcl), listed in untimed.txt
source [file join [file dirname [file normalize [info script]]] untimed_counts.tcl]
untimed_counts $summary $out_dir/untimed.txt

puts $summary "end"
close $summary
