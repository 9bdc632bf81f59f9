set corner $::env(COMPARE_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# A timer with a physical database links the netlist over the kit's abstracts, OpenSTA without them.
foreach lef [expr {[info exists ::env(COMPARE_LEFS)] ? $::env(COMPARE_LEFS) : ""}] {
  read_lef $lef
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(COMPARE_SPEF)

# behind the tree, with the mode's case analysis
# The layout flow's variable frees scan_en and scan_mode, so it must not reach this session.
unset -nocomplain ::env(RLS_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# settings of the timer under comparison
if {[info exists ::env(COMPARE_SETUP)] && $::env(COMPARE_SETUP) ne ""} {
  source $::env(COMPARE_SETUP)
}

set out_dir $::env(COMPARE_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "netlist $::env(COMPARE_NETLIST)"
puts $summary "spef $::env(COMPARE_SPEF)"
puts $summary "sdc $::env(COMPARE_SDC)"

# worst setup path over every path group
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  error "no setup path in the design"
}
set worst_from [get_full_name [get_property $worst startpoint]]
set worst_to [get_full_name [get_property $worst endpoint]]
puts $summary "worst_setup [format %.4f [get_property $worst slack]]"
puts $summary "worst_path $worst_from $worst_to"
set named [open $out_dir/worst_path.txt w]
puts $named [list $::env(COMPARE_NAME) $worst_from $worst_to]
close $named

# the worst path and the paths named by the other sessions, each between its two pins
proc escaped {name} { string map {[ \\[ ] \\]} $name }
set paths [list worst $worst_from $worst_to]
if {[info exists ::env(COMPARE_PATHS)] && $::env(COMPARE_PATHS) ne ""} {
  set named [open $::env(COMPARE_PATHS)]
  foreach line [split [read $named] \n] {
    if {[llength $line] == 3} {
      lappend paths {*}$line
    } elseif {[string trim $line] ne ""} {
      error "unparsed path line: $line"
    }
  }
  close $named
}
set report [open $out_dir/paths.txt w]
foreach {name from to} $paths {
  set found [find_timing_paths -path_delay max -from [get_pins [escaped $from]] -to [get_pins [escaped $to]]]
  if {![llength $found]} {
    puts $summary "path $name none"
    continue
  }
  puts $summary "path $name [format %.4f [get_property [lindex $found 0] slack]] $from $to"
  # OpenSTA evaluates the body in a scope of its own, so the pins go in by value
  with_output_to_variable text [list report_checks -path_delay max -from [get_pins [escaped $from]] \
    -to [get_pins [escaped $to]] -format full_clock_expanded -fields {slew cap input_pins} -digits 4]
  puts $report "== path $name $from $to\n$text"
}
close $report

# setup slack of every endpoint
set endpoints [open $out_dir/endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $endpoints "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $endpoints

puts $summary "end"
close $summary
