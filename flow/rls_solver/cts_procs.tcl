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

set ::delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}

# Delay buffers ahead of a load pin until the measured arrival reaches the target. Each buffer takes
# the flavor whose delay lands nearest the target, which gives steps of about 6 ps where one
# buffer alone adds 20 to 30 ps.
proc pad_to {load_pin location measure target name {most 4}} {
  set count 0
  while {[{*}$measure] < $target - 3 && $count < $most} {
    set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [get_pins $load_pin] \
      -location $location -buffer_name $name -net_name $name]
    set best ""
    foreach cell $::delay_cells {
      replace_cell $buffer $cell
      set miss [expr {abs([{*}$measure] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    incr count
  }
  return $count
}

# a tile's clock tree delay from its timing view, at the slew that reaches its clock pin
proc view_insertion {lib_file timing_type transition} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set arc [string first "timing_type : $timing_type;" $text $pin]
  set next_pin [string first "pin(" $text [expr {$pin + 1}]]
  if {$pin < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin)
      || ![regexp -start $arc {cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)} $text -> template values]
      || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index]} {
    error "clock tree: no $timing_type rise table on clk in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $transition > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}

proc pin_slew {pin} {
  get_property $pin slew_max
}
