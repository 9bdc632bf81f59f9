source [file join [file dirname [info script]] cts_procs.tcl]

# Every register pair across a tile boundary must see the clock within 30 ps at SS, and
# the port budgets count from the block's mean clock arrival, which the tiles' registers make. A
# tile's interface registers sit at its clock pin plus its earliest clock tree delay, which its slow
# view gives at the pin's slew, within a few ps of each other. The tiles are delayed to
# RLS_ECO_SKEW_MARGIN below the latest tile, every top leaf that leads the tiles then gets delay
# buffers ahead of its driver, the leaves of each tile's partner registers follow that tile, and
# every sram last follows the registers that it exchanges data with. Each step only adds delay,
# measured on the extracted wires of the routed tree.
set block [ord::get_db_block]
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
  foreach pin $pins {
    set insertion [view_insertion $::env(RLS_TILE_LIB) min_clock_tree_path [pin_slew [sta_pin $pin]]]
    dict set result [[$pin getInst] getName] [expr {[latency clk [sta_pin $pin]] + $insertion}]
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

# register tree up to the tiles
# The tree stage aims the register tree's root a little early, and its delay chain grows here to
# RLS_ECO_SKEW_MARGIN below the tiles' mean, on the routed wires.
set tile_mean [expr {[tcl::mathop::+ {*}[dict values $tiles]] / [dict size $tiles]}]
set root_buffers 0
foreach inst [$block getInsts] {
  if {[string match register_clock_root* [$inst getName]]} {
    lassign [[$inst findITerm A] getAvgXY] found x y
    unset_dont_touch [get_cells [$inst getName]]
    set root_buffers [pad_to [$inst getName]/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      [list mean_latency clk] [expr {$tile_mean - $::env(RLS_ECO_SKEW_MARGIN)}] register_clock_delay 6]
    set_dont_touch [get_cells [$inst getName]]
  }
}
set spans [top_spans]
set top_late [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
puts [format "eco clock: %d buffers at the register tree's root, clk registers at %.1f ps" $root_buffers [mean_latency clk]]

# tiles up to the latest tile
proc tile_arrival {pin} {
  dict get [tile_arrivals [list $pin]] [[$pin getInst] getName]
}
set tile_target [expr {[tcl::mathfunc::max {*}[dict values $tiles]] - $::env(RLS_ECO_SKEW_MARGIN)}]
set tile_buffers 0
foreach pin $tile_pins {
  set driver [[driver_iterm [$pin getNet]] getInst]
  lassign [[$driver findITerm A] getAvgXY] found x y
  unset_dont_touch [get_cells [$driver getName]]
  incr tile_buffers [pad_to [$driver getName]/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    [list tile_arrival $pin] $tile_target tile_clock_delay]
  set_dont_touch [get_cells [$driver getName]]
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

# registers across each tile's boundary
# After their pads the tiles still spread over about 10 ps, and the registers that a tile
# exchanges data with sit in leaves of their own near it, so the pairs of the latest tile reached
# 33 ps at SS. Every leaf that holds such registers is lifted until their mean stands within a
# pad step below its tile. In flat timing the interface registers stand 10 to 12 ps after the
# view's earliest clock tree path, so the aim is RLS_ECO_PARTNER_LIFT above that estimate.
proc tile_partners {name} {
  set inputs [get_pins $name/* -filter "direction == input && lib_pin_name != clk && lib_pin_name !~ scan*"]
  set outputs [get_pins $name/* -filter "direction == output && lib_pin_name !~ scan*"]
  set leaves {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  return $leaves
}

proc partner_mean {pins} {
  set values [lmap pin $pins {latency clk $pin}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set partner_buffers 0
set partner_leaves 0
set partner_unknown 0
foreach pin $tile_pins {
  set tile [[$pin getInst] getName]
  set aim [expr {[tile_arrival $pin] + $::env(RLS_ECO_PARTNER_LIFT)}]
  dict for {leaf_name pins} [tile_partners $tile] {
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL"} {
      incr partner_unknown
      continue
    }
    if {[partner_mean $pins] >= $aim - 3} {
      continue
    }
    set driver [[driver_iterm $leaf] getInst]
    lassign [[$driver findITerm A] getAvgXY] found x y
    incr partner_buffers [pad_to [$driver getName]/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      [list partner_mean $pins] $aim partner_clock_delay]
    incr partner_leaves
  }
}
puts [format "eco clock: %d buffers ahead of %d leaves of tile partner registers, %d leaves not found" \
  $partner_buffers $partner_leaves $partner_unknown]

# clock pins of the registers that an sram exchanges data with: the start points of its inputs and
# the end points of its read data
proc ram_partners {name} {
  set inputs [get_pins $name/* -filter "direction == input && lib_pin_name != clk"]
  set pins [concat [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]]
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

proc mean_latency_of {pins clock} {
  set values {}
  foreach pin $pins {
    set value [latency $clock $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# worst slack into an sram's inputs or out of its clock pin, a large value where no path matches
proc ram_slack {name side delay corner} {
  if {$side eq "write"} {
    set filter [list -to [get_pins $name/* -filter "direction == input && lib_pin_name != clk"]]
  } else {
    set filter [list -from [get_pins $name/clk]]
  }
  set path [find_timing_paths {*}$filter -path_delay $delay -corner $corner -group_path_count 1]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

# srams to the registers that they exchange data with
# The leaves have moved, so each sram gets delay buffers ahead of its own BUFx4 up to the mean latency
# of the registers on both sides of it. No lead is kept for its 55 ps hold time, because the write
# paths from the lane logic cross the band and lose setup first, and the repair has given the
# inputs their hold buffers. Pads only add delay, so a late sram stays as it is. The aim is raised
# where the write paths need a later clock for setup, and held down where the read setup at SS or
# the write hold at FF would fall below the repair's margins.
set ram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set arrival [latency clk $pin]
  set partner_mean [mean_latency_of [ram_partners $name] clk]
  set write_setup [ram_slack $name write max slow]
  set read_setup [ram_slack $name read max slow]
  set write_hold [ram_slack $name write min fast]
  set ratio [expr {[latency clk $pin fast] / $arrival}]
  set low [expr {$arrival + max(0, $::env(RLS_ECO_SETUP_MARGIN) - $write_setup)}]
  set high [expr {min($arrival + $read_setup - $::env(RLS_ECO_SETUP_MARGIN), \
    $arrival + ($write_hold - $::env(HOLD_SLACK_MARGIN)) / $ratio)}]
  set aim [expr {min(max($partner_mean, $low), $high)}]

  # the BUFx4 is dont_touch, so it is freed while its input is split
  set buffer [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
  lassign [[$buffer findITerm A] getAvgXY] found x y
  unset_dont_touch [get_cells [$buffer getName]]
  set count [pad_to [$buffer getName]/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    [list latency clk $pin] $aim ram_clock_delay]
  set_dont_touch [get_cells [$buffer getName]]
  incr ram_buffers $count
  puts [format "eco clock: %s at %.1f ps, was %.1f ps, aim %.1f ps, registers %.1f ps, %d delay buffers" $name \
    [latency clk $pin] $arrival $aim $partner_mean $count]
}

# Inserting a buffer takes the wires off the net it splits, and the timing repair routes it again.
detailed_placement

set spans [top_spans]
set tiles [tile_arrivals $tile_pins]
puts [format "eco clock: %d buffers at the register root, %d ahead of tile clock pins, %d ahead of %d top leaves, %d ahead of srams" \
  $root_buffers $tile_buffers $leaf_buffers $leaves_delayed $ram_buffers]
puts [format "eco clock: top registers %.1f to %.1f ps, tile registers %.1f to %.1f ps, without the new wires" \
  [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]] \
  [tcl::mathfunc::min {*}[dict values $tiles]] [tcl::mathfunc::max {*}[dict values $tiles]]]
