# inputs
foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_ACTIVITY POWER_OUT POWER_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ERROR: $name is not set"
    exit 1
  }
}
set out $::env(POWER_OUT)
file mkdir $out

foreach lib $::env(POWER_LIBS) {
  if {![file readable $lib]} {
    puts "POWER ERROR: no library $lib"
    exit 1
  }
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file readable $::env(POWER_SPEF)]} {
    puts "POWER ERROR: no parasitics $::env(POWER_SPEF)"
    exit 1
  }
  read_spef $::env(POWER_SPEF)
}
set_cmd_units -time ns -capacitance pF

# port environment of the sign-off power run
foreach {clock period} $::env(POWER_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load -pin_load 0.005 [all_outputs]

# workload activity by pin name
# names in the activity file drop the escapes and join instance and pin with a dot
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file
puts "POWER activity entries [dict size $activity]"

set annotated 0
set missing 0
set missing_file [open $out/missing.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
    incr annotated
  }
}
foreach cell [get_cells *] {
  set instance [string map {\\ {}} [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set name "$instance.[get_property $pin lib_pin_name]"
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } elseif {[get_property $pin direction] ne "internal" && [get_nets -quiet -of_objects $pin] ne ""} {
      puts $missing_file $name
      incr missing
    }
  }
}
close $missing_file
puts "POWER annotated $annotated missing $missing"

# whole design
report_power -digits 6 > $out/total.txt

# every leaf instance
report_power -instances [get_cells *] -digits 9 > $out/instances.txt
if {[info exists ::env(POWER_LEAKAGE_ONLY)]} {
  puts "POWER FINISHED"
  exit 0
}

# registers with the clock alone
# holding every other pin of a register shows what its clock pin and internal clocking cost
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set registers [all_registers -cells -edge_triggered]
foreach cell $registers {
  set instance [string map {\\ {}} [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set name "$instance.[get_property $pin lib_pin_name]"
    if {[dict exists $clock_pins [get_full_name $pin]] || ![dict exists $activity $name]} continue
    set_power_activity -pins $pin -density 0 -duty [lindex [dict get $activity $name] 1]
  }
}
report_power -instances $registers -digits 9 > $out/registers_clock_only.txt

# clock gates and the registers behind each
set gates [open $out/clock_gates.tsv w]
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set gate [string map {\\ {}} [get_full_name $cell]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach sink [get_fanout -from $output -flat -endpoints_only] {
    if {[dict exists $clock_pins [get_full_name $sink]]} {
      puts $gates "$gate\t[string map {\\ {}} [get_full_name [get_cells -of_objects $sink]]]"
    }
  }
}
close $gates

# clock network cells and the sinks they feed
set tree [open $out/clock_tree.tsv w]
foreach cell [get_cells *] {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1 || [llength [get_property $output clocks]] == 0} continue
  set driver [string map {\\ {}} [get_full_name $cell]]
  foreach sink [get_fanout -from $output -flat -endpoints_only] {
    set load [get_cells -of_objects $sink]
    puts $tree "$driver\t[get_property $cell ref_name]\t[string map {\\ {}} [get_full_name $load]]\t[get_property $sink lib_pin_name]"
  }
}
close $tree
puts "POWER FINISHED"
