source [file join [file dirname [info script]] cts_procs.tcl]

# Every register pair across a tile boundary must see the clock within 30 ps at SS, and
# the port budgets count from the block's mean clock arrival, which the tiles' registers make. A
# tile's interface registers sit at its clock pin plus its own insertion delay (RLS_TILE_INSERTION,
# from the tile's routed clock tree), within a few ps of each other. The top's registers spread
# wider, so the tiles are delayed to RLS_ECO_SKEW_MARGIN below the latest top register, and every
# top leaf that leads the tiles then gets delay buffers ahead of its driver. Both steps only add
# delay, measured on the extracted wires of the routed tree.
set block [ord::get_db_block]
set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}

# Delay buffers ahead of a load pin until the measured arrival reaches the target. Each buffer takes
# the flavor whose delay lands nearest the target, which gives steps of about 6 ps where one
# buffer alone adds 20 to 30 ps.
proc pad_to {load_pin location measure target name} {
  set count 0
  while {[{*}$measure] < $target - 3 && $count < 4} {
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

proc leaf_span {leaf clock} {
  set values {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set value [latency $clock [sta_pin $iterm]]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc top_spans {} {
  global block
  set spans {}
  foreach clock {clk axi_clk} {
    foreach leaf [tree_leaves [$block findNet $clock]] {
      set span [leaf_span $leaf $clock]
      if {[llength $span]} {
        lappend spans [list $leaf $clock {*}$span]
      }
    }
  }
  return $spans
}

proc tile_arrivals {pins} {
  set result {}
  dict for {name value} [tile_pin_latencies $pins] {
    dict set result $name [expr {$value + $::env(RLS_TILE_INSERTION)}]
  }
  return $result
}

set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rls_tile"} {
    lappend tile_pins [$inst findITerm clk]
  }
}
set spans [top_spans]
set top_early [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
set top_late [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
set tiles [tile_arrivals $tile_pins]
puts [format "eco clock: top registers %.1f to %.1f ps, tile registers %.1f to %.1f ps, before" $top_early $top_late \
  [tcl::mathfunc::min {*}[dict values $tiles]] [tcl::mathfunc::max {*}[dict values $tiles]]]

# tiles up to the latest top register
proc tile_arrival {pin} {
  dict get [tile_arrivals [list $pin]] [[$pin getInst] getName]
}
set tile_target [expr {max($top_late, [tcl::mathfunc::max {*}[dict values $tiles]]) - $::env(RLS_ECO_SKEW_MARGIN)}]
set tile_buffers 0
foreach pin $tile_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 2}]]
  incr tile_buffers [pad_to $name/clk $location [list tile_arrival $pin] $tile_target tile_clock_delay]
}
set tiles [tile_arrivals $tile_pins]
set leaf_target [expr {[tcl::mathop::+ {*}[dict values $tiles]] / [dict size $tiles]}]

# top leaves up to the latest tile
proc leaf_early {leaf clock} {
  lindex [leaf_span $leaf $clock] 0
}
set leaf_buffers 0
set leaves_delayed 0
foreach span $spans {
  lassign $span leaf clock early late
  if {$early >= $leaf_target - 3} {
    continue
  }
  set driver [[driver_iterm $leaf] getInst]
  lassign [[$driver findITerm A] getAvgXY] found x y
  incr leaf_buffers [pad_to [$driver getName]/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    [list leaf_early $leaf $clock] $leaf_target leaf_clock_delay]
  incr leaves_delayed
}
# Inserting a buffer takes the wires off the net it splits, and the timing repair routes it again.
detailed_placement

set spans [top_spans]
set tiles [tile_arrivals $tile_pins]
puts [format "eco clock: %d buffers ahead of tile clock pins, %d ahead of %d top leaves" $tile_buffers $leaf_buffers \
  $leaves_delayed]
puts [format "eco clock: top registers %.1f to %.1f ps, tile registers %.1f to %.1f ps, without the new wires" \
  [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]] \
  [tcl::mathfunc::min {*}[dict values $tiles]] [tcl::mathfunc::max {*}[dict values $tiles]]]
