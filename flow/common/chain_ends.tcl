# The first and last register of each scan chain of a level, in one timer and one set of
# constraints: whether the clock's rising edge reaches the register's clock pin, the clock gate on
# its clock path with the constant that case analysis puts on each of the gate's pins, which of the
# gate's arcs from CLK to GCLK the timer keeps and which it disables, and the worst setup and hold
# path of the chain's scan port.
#   CHAIN_LEVEL CHAIN_CORNER CHAIN_SDC CHAIN_NETLIST CHAIN_SPEF CHAIN_OUT FLOW_HOME
set level $::env(CHAIN_LEVEL)
set corner $::env(CHAIN_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_verilog $::env(CHAIN_NETLIST)
link_design $level
read_spef $::env(CHAIN_SPEF)
unset -nocomplain ::env(RLS_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CHAIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHAIN_SPEF)

set out [open $::env(CHAIN_OUT) w]
puts $out "level $level, corner $corner, constraints $::env(CHAIN_SDC)"

proc value {pin} {
  set logic [sta::pin_sim_logic_value $pin]
  return [expr {$logic in {0 1} ? $logic : "free"}]
}

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return "rising edge at $early to $late ps"
  }
  return "no rising clock edge ([string trim $text])"
}

proc describe {out role register} {
  set clock_pin [get_pins [get_full_name $register]/CLK]
  puts $out "  $role [get_full_name $register] ([get_property $register ref_name]): [rising_arrival $clock_pin]"
  # the clock path, walked back by net and driver through the tree's buffers and inverters
  set gates {}
  set pin $clock_pin
  for {set step 0} {$step < 64} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      dict set gates [get_full_name $cell] $cell
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
  }
  if {![dict size $gates]} {
    puts $out "    no clock gate on its clock path"
  }
  dict for {name gate} $gates {
    set constants [lmap pin {CLK ENA SE GCLK} { string cat $pin= [value [get_pins $name/$pin]] }]
    puts $out "    clock gate $name ([get_property $gate ref_name]), pins [join $constants {, }]"
    with_output_to_variable text [list report_edges -from [get_pins $name/CLK] -to [get_pins $name/GCLK]]
    foreach line [split [string trim $text] \n] {
      puts $out "      $line"
    }
  }
}

foreach port [lsort -dictionary [lmap p [get_ports scan_in*] { get_full_name $p }]] {
  set chain [string map {scan_in scan_out} $port]
  puts $out "chain $port to $chain"
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    describe $out first [get_cells -of_objects $pin]
  }
  foreach pin [get_fanin -to [get_ports $chain] -startpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $pin is_port] && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      describe $out last $cell
    }
  }
  foreach {side name} {max setup min hold} {
    foreach {from to} [list [get_ports $port] {} {} [get_ports $chain]] {
      set filter [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
      set paths [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1]
      set what [expr {$from ne "" ? "from $port" : "to $chain"}]
      if {![llength $paths]} {
        puts $out "  $name $what: no path"
      } else {
        set path [lindex $paths 0]
        puts $out "  $name $what: slack [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
      }
    }
  }
}
puts $out "end"
close $out
