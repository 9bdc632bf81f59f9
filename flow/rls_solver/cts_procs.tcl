# latency of a rising edge at a clock pin, at the slow corner unless named, midway between early and late
proc latency {clock pin {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# mean latency of the top's own registers on a clock, from every fourth one
proc mean_latency {clock} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[incr index] % 4 || ![string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set value [latency $clock $pin]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# leaf nets of the tree below a root net, through buffers and an even count of inverters
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set registers [expr {!$inverted}]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend queue [list [[output_iterm $inst] getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc tile_pin_latencies {pins} {
  set result {}
  foreach pin $pins {
    dict set result [[$pin getInst] getName] [latency clk [sta_pin $pin]]
  }
  return $result
}
