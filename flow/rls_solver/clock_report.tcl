set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $::env(REPORT_TILE_LIB)
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(REPORT_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# latency of a rising edge at a clock pin, midway between early and late
proc latency {clock pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# registers at the lane ports, found through buffers and inverters from the pins
proc port_registers {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set io [$iterm getIoType]
          if {[string match SDFH* $master] && (($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT"))} {
            lappend found [string map {\\ ""} [$inst getName]]
          } elseif {[regexp {^(BUF|INV|HB)} $master] && (($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT"))} {
            foreach other [$inst getITerms] {
              if {[$other getIoType] eq ($direction eq "in" ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set port_index [dict create]
foreach name [concat [port_registers lane_cap_* in] [port_registers lane_tap_* out]] {
  dict set port_index $name 1
}
set groups [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  if {$master eq "rls_tile"} {
    dict lappend groups "tile clock pins" $pin
  } elseif {$master eq "fakeram_256x64"} {
    dict lappend groups "sram clock pins" $pin
  } elseif {[dict exists $port_index [string map {\\ ""} [get_full_name $cell]]]} {
    dict lappend groups "lane port registers" $pin
  } else {
    dict lappend groups "other clk registers" $pin
  }
}
foreach pin [all_registers -clock_pins -clock axi_clk] {
  dict lappend groups "axi_clk registers" $pin
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-22s %6s %8s %8s %8s" group sinks min mean max]
dict for {group pins} $groups {
  set values {}
  foreach pin $pins {
    set clock [expr {$group eq "axi_clk registers" ? "axi_clk" : "clk"}]
    set value [latency $clock $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
close $out
