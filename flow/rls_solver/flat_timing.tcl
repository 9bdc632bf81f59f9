set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# both levels' netlists, linked as one hierarchy
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rls_solver

# the top's parasitics, then the tile's under each instance
read_spef $::env(FLAT_TOP_SPEF)
set tiles {}
foreach cell [get_cells u_tile_*] {
  if {[get_property $cell ref_name] eq "rls_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# drivers left without parasitics, those with loads apart
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set cell [file dirname $name]
  foreach pin [get_fanout -from [get_pins $name] -pin_levels 1] {
    if {[file dirname [get_full_name $pin]] ne $cell} {
      lappend loaded $name
      break
    }
  }
}

# behind the tree, with the mode's case analysis
# The layout flow's variable frees scan_en and scan_mode, so it must not reach this session.
unset -nocomplain ::env(RLS_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "tiles [llength $tiles]"
puts $summary "unannotated_drivers $unannotated"
puts $summary "unannotated_loaded_drivers [llength $loaded]"
foreach name [lrange $loaded 0 9] {
  puts $summary "unannotated_loaded_driver $name"
}

# the port delays' reference, whose mean now counts the tiles' registers too
foreach clock {clk axi_clk} {
  puts $summary "mean_arrival $clock [format %.1f [mean_clock_arrival $clock]]"
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  puts $summary "reference $clock [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]"
}

# endpoints with negative slack on one side, in all and by kind of path: across a tile's
# boundary, from or to a port of the top, and the others
proc level {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
}

proc violations {side} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    set from [level [get_property $path startpoint]]
    set to [level [get_property $path endpoint]]
    if {"port" in [list $from $to]} {
      set kind ports
    } elseif {$from ne $to} {
      set kind boundary
    } else {
      set kind internal
    }
    dict set ends [get_full_name [get_property $path endpoint]] $kind
  }
  set counts [dict create all [dict size $ends] boundary 0 ports 0 internal 0]
  foreach kind [dict values $ends] {
    dict incr counts $kind
  }
  return $counts
}

# worst slack of the paths through some pins, or none
proc worst_through {side pins} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}

# whole design
foreach {side name} {max setup min hold} {
  puts $summary "${name}_wns [format %.1f [worst_slack -$side]]"
  puts $summary "${name}_tns [format %.1f [total_negative_slack -$side]]"
  dict for {kind count} [violations $side] {
    puts $summary "${name}_violations $kind $count"
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $out_dir/hold_paths.txt

# paths across each tile's boundary, its clock pin left out
set all_ports {}
foreach tile $tiles {
  set ports {}
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend ports $pin
    }
  }
  dict set tile_ports $tile $ports
  lappend all_ports {*}$ports
  puts $summary "boundary_setup $tile [worst_through max $ports]"
  puts $summary "boundary_hold $tile [worst_through min $ports]"
}
report_checks -path_delay max -through $all_ports -group_path_count 10 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $out_dir/boundary_setup_paths.txt
report_checks -path_delay min -through $all_ports -group_path_count 10 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $out_dir/boundary_hold_paths.txt

# clock arrival at both ends of every tile interface path and every crossing
# Each arrival is the rising edge's, midway between early and late, as the port budgets take it.
# the cell of a pin, none for a port
proc pin_cell {pin} {
  if {[catch {get_cells -of_objects $pin} cells] || [llength $cells] == 0} {
    return ""
  }
  return [get_full_name [lindex $cells 0]]
}

set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock [pin_cell $pin] $pin
}

proc arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($name)]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      set arrivals($name) [list $clock [format %.1f [expr {($early + $late) / 2}]]]
    } else {
      set arrivals($name) {none none}
    }
  }
  return $arrivals($name)
}

# register clock pins of some start or end pins, with ports and other cells counted apart
proc clock_pins {pins} {
  global register_clock others
  set found {}
  foreach pin $pins {
    set cell [pin_cell $pin]
    if {[dict exists $register_clock $cell]} {
      dict set found [get_full_name [dict get $register_clock $cell]] [dict get $register_clock $cell]
    } else {
      incr others
    }
  }
  return $found
}

set pairs [open $out_dir/skew_pairs.tsv w]
set count 0
set others 0
proc pair {group launch capture} {
  global pairs count
  set row [list $group [get_full_name $launch] [get_full_name $capture]]
  puts $pairs [join [concat $row [arrival $launch] [arrival $capture]] \t]
  incr count
}

# tile interface, through each port
foreach tile $tiles {
  set seen {}
  foreach port [dict get $tile_ports $tile] {
    set captures [clock_pins [get_fanout -from $port -endpoints_only]]
    dict for {launch_name launch} [clock_pins [get_fanin -to $port -startpoints_only]] {
      dict for {capture_name capture} $captures {
        if {![dict exists $seen "$launch_name $capture_name"]} {
          dict set seen "$launch_name $capture_name" 1
          pair $tile $launch $capture
        }
      }
    }
  }
}
puts $summary "skew_other_ends $others"

# crossings, from each capturing register's data inputs back to the other clock's registers
foreach {from to} {clk axi_clk axi_clk clk} {
  set launching {}
  foreach pin [all_registers -rise_clock $from -clock_pins] {
    dict set launching [get_full_name $pin] 1
  }
  if {$to eq "axi_clk"} {
    set captures [all_registers -rise_clock $to -clock_pins]
  } else {
    # the clk registers are many, so those that the axi_clk registers reach are found forward
    set reached {}
    foreach pin [all_registers -rise_clock $from -output_pins] {
      set reached [dict merge $reached [clock_pins [get_fanout -from $pin -endpoints_only]]]
    }
    set captures [dict values $reached]
  }
  foreach capture $captures {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [pin_cell $capture]]] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $capture]} {
        lappend inputs $pin
      }
    }
    dict for {launch_name launch} [clock_pins [get_fanin -to $inputs -startpoints_only]] {
      if {[dict exists $launching $launch_name]} {
        pair "$from>$to" $launch $capture
      }
    }
  }
}
close $pairs
puts $summary "skew_pairs $count"

# what the session leaves untimed (flow/common/untimed_counts.tcl), listed in untimed.txt
source [file join [file dirname [file normalize [info script]]] .. common untimed_counts.tcl]
untimed_counts $summary $out_dir/untimed.txt

puts $summary "end"
close $summary
