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

# srams against the registers that they exchange data with
# Hold buffers are counted back from each sram input through buffers that drive that input alone,
# where the repair named them hold. The slacks are those of the typical-only sram view with its derate.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc worst_slack_of {filter delay} {
  set path [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1]
  expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}
}

set out [open $::env(REPORT_FILE) a]
puts $out ""
puts $out [format "%-20s %8s %9s %6s %-20s %5s %6s %6s %11s %8s %8s %8s %8s" sram latency registers lead \
  "hung from" ram "leaf" tree "hold bufs" "w setup" "r setup" "w hold" "r hold"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins $name/* -filter "direction == input && lib_pin_name != clk"]

  # registers on both sides
  set partners {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      foreach register_clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        dict set partners [get_full_name $register_clock] $register_clock
      }
    }
  }
  set values {}
  foreach pin [dict values $partners] {
    set value [latency clk $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set partner_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set value [latency clk $clock_pin]

  # branch from the clock root
  set hung ""
  set counts [dict create ram 0 leaf 0 tree 0]
  set net [[$inst findITerm clk] getNet]
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set cell_name [[$driver getInst] getName]
    if {$hung eq "" && [string match clknet_* [$net getName]]} {
      set hung [$net getName]
    }
    if {[string match ram_clock* $cell_name]} {
      dict incr counts ram
    } elseif {[string match leaf_clock_delay* $cell_name]} {
      dict incr counts leaf
    } else {
      dict incr counts tree
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # hold buffers on the inputs
  set holds 0
  set held_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set found 0
    while {[set driver [driver_iterm $net]] ne "NULL" && [llength [$net getITerms]] == 2} {
      set buffer [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        break
      }
      if {[string match hold* [$buffer getName]]} {
        incr found
      }
      set net [[$buffer findITerm A] getNet]
    }
    incr holds $found
    if {$found} {
      incr held_pins
    }
  }

  puts $out [format "%-20s %8.1f %9.1f %6.1f %-20s %5d %6d %6d %11s %8s %8s %8s %8s" $name $value $partner_mean \
    [expr {$partner_mean - $value}] $hung [dict get $counts ram] [dict get $counts leaf] [dict get $counts tree] "$holds/$held_pins" \
    [worst_slack_of [list -to $inputs] max] [worst_slack_of [list -from $clock_pin] max] \
    [worst_slack_of [list -to $inputs] min] [worst_slack_of [list -from $clock_pin] min]]
}
close $out
