set block [ord::get_db_block]

# constraints again now that the tree is built, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_procs.tcl]

# tile clock pins brought together
# The tree builder reaches the eight tile clock pins over long branches, and after routing they lay
# 36 ps apart at SS (154 to 191 ps), so that u_tile_4's registers ran 30 ps early against the top's.
# Each pin more than RLS_TILE_PIN_WINDOW ps ahead of the latest gets delay buffers in front of it.
# A buffer adds about 27 ps there, so the window is a little over half that, and a padded pin
# ends within about 12 ps of the latest.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rls_tile"} {
    lappend tile_pins [$inst findITerm clk]
  }
}
set tile_latency [tile_pin_latencies $tile_pins]
set tile_target [tcl::mathfunc::max {*}[dict values $tile_latency]]
set padded 0
foreach pin $tile_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 2}]]
  for {set count 0} {$count < 8} {incr count} {
    set value [latency clk [sta_pin $pin]]
    if {$value >= $tile_target - $::env(RLS_TILE_PIN_WINDOW)} {
      break
    }
    set buffer [insert_buffer -buffer_cell $::env(RLS_TILE_PIN_DELAY_CELL) -load_pins [get_pins $name/clk] \
      -location $location -buffer_name tile_clock_delay -net_name tile_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr padded
  }
}
dict for {name value} [tile_pin_latencies $tile_pins] {
  puts [format "clock tree: %s clock pin at %.1f ps, was %.1f ps" $name $value [dict get $tile_latency $name]]
}
puts "clock tree: $padded delay buffers ahead of tile clock pins"

# The srams were taken off the clock for the tree. Each gets a buffer of its own, placed at a
# driver of the register tree near it that is about 60 ps ahead of the registers: its 55 ps hold
# time (with the 10% derate) then needs few hold buffers on its 138 inputs, and its reads leave
# earlier. A longer wire on an upper net of the tree would slow every register below it.
set core_latency [mean_latency clk]
set ram_target [expr {$core_latency - 60}]
foreach entry $::rls_ram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # nearest leaf
  set net ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [[driver_iterm $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$net eq "" || $distance < $best_distance} {
      set net $leaf
      set best_distance $distance
    }
  }
  if {$net eq ""} {
    error "clock tree: no register leaf of $root_name for $name"
  }

  # Up through the tree's buffers to the target latency, less the new buffer and its wire, but not
  # to a driver over 40 um from the pin, whose wire would cost the SRAM more than the level gains.
  while {1} {
    set driver [driver_iterm $net]
    set arrival [latency clk [sta_pin $driver]]
    set inst [$driver getInst]
    if {$arrival <= $ram_target - 20 || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set parent [[$inst findITerm A] getNet]
    set parent_driver [driver_iterm $parent]
    if {$parent_driver eq "NULL"} {
      break
    }
    lassign [$parent_driver getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > 40} {
      break
    }
    set net $parent
  }

  lassign [$driver getAvgXY] found x y
  $pin connect $net
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ram_clock -net_name ram_clock]
  set_dont_touch $buffer
  puts [format "clock tree: %s from %s, at %.1f ps and %.1f um" $name [$net getName] $arrival \
    [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
estimate_parasitics -placement

# The axi_clk tree is shallower than the clk tree, whose latency follows the tiles' insertion
# delay. Buffers at its root bring it to the clk registers' mean latency, so that the crossings
# between the two clocks keep only the pin skew window and OCV. After routing, the axi_clk
# registers came out about 8 ps later against the clk registers than this estimate, so the chain
# aims RLS_AXI_CLOCK_OFFSET (10 ps) below them.
set axi_target [expr {$core_latency - $::env(RLS_AXI_CLOCK_OFFSET)}]
set axi_port [[$block findBTerm axi_clk] getBBox]
set core [$block getCoreArea]
set axi_x [expr {min(max(([$axi_port xMin] + [$axi_port xMax]) / 2, [$core xMin]), [$core xMax])}]
set axi_y [expr {min(max(([$axi_port yMin] + [$axi_port yMax]) / 2, [$core yMin]), [$core yMax])}]
set axi_location [list [ord::dbu_to_microns $axi_x] [expr {[ord::dbu_to_microns $axi_y] + 3}]]
for {set count 0} {$count < 48} {incr count} {
  set axi_latency [mean_latency axi_clk]
  if {$axi_latency > $axi_target - 12} {
    break
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets axi_clk] -location $axi_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
}
puts [format "clock tree: clk registers at %.1f ps, axi_clk registers at %.1f ps after %d delay buffers, aim %.1f ps" \
  $core_latency $axi_latency $count $axi_target]
report_worst_slack -max
report_worst_slack -min

# setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
