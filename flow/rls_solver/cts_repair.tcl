set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_procs.tcl]

proc trunk_buffer {pins x y name} {
  set buffer [insert_buffer -buffer_cell $::env(RLS_TRUNK_CELL) -load_pins [lmap pin $pins {sta_pin $pin}] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  return $buffer
}

proc group_mean {pins} {
  set values [lmap pin $pins {latency clk [sta_pin $pin]}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# tile clock trunk
# The north tiles' pins face the channel between the rows and the south tiles' pins face the band.
# A root beside the clock pin feeds four branch buffers: two at the crossing of the middle column
# channel with the row channel, one a side for the north tiles, and two on the band under the srams
# for the south ones. Each branch reaches its pair of pins over M6 and M7. The buffer of an outer
# pin stands toward the trunk and that of an inner pin away from it, which brings the two arms
# nearer each other in length. Each tile pin has a buffer of its own beside it, because a long
# wire into the pin's 9.3 fF slowed its edge to over 100 ps, which the tile's own tree then
# lengthens. Wider trunk wires were tried, but sign-off's extraction gives them the resistance of
# a minimum-width wire, so the trunk is drawn at minimum width and double spacing.
set clk_net [$block findNet clk]
set tile_pins {}
foreach entry $::rls_tile_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  $pin connect $clk_net
  lappend tile_pins $pin
}
set port [[$block findBTerm clk] getBBox]
set ::trunk_x [ord::dbu_to_microns [expr {([$port xMin] + [$port xMax]) / 2}]]
set trunk_x $::trunk_x
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
set pin_rows [lsort -real -unique [lmap pin $tile_pins {lindex [pin_xy $pin] 1}]]
if {[llength $pin_rows] != 2} {
  error "clock tree: tile clock pins stand in [llength $pin_rows] rows, not 2"
}
lassign $pin_rows south_y north_y

# row channel between the south tiles' tops and the north tiles' pins, band under the srams
set south_top [tcl::mathfunc::max {*}[lmap pin $tile_pins {
  expr {[lindex [pin_xy $pin] 1] == $south_y ? [ord::dbu_to_microns [[[$pin getInst] getBBox] yMax]] : [continue]}}]]
set row_channel_y [expr {($south_top + $north_y) / 2}]
set ram_bottom [tcl::mathfunc::min {*}[lmap entry $::rls_ram_clocks {ord::dbu_to_microns [[[$block findInst [lindex $entry 0]] getBBox] yMin]}]]
set band_y [expr {($core_bottom + $ram_bottom) / 2}]

# a buffer beside each pin, moved along the row, since the south pins stand over sram pairs
set feeds {}
foreach pin $tile_pins {
  lassign [pin_xy $pin] x y
  if {abs($x - $trunk_x) < $::env(RLS_INNER_PIN_REACH)} {
    set x [expr {$x < $trunk_x ? $x - $::env(RLS_INNER_PIN_OFFSET) : $x + $::env(RLS_INNER_PIN_OFFSET)}]
  } else {
    set x [expr {$x < $trunk_x ? $x + $::env(RLS_PIN_BUFFER_OFFSET) : $x - $::env(RLS_PIN_BUFFER_OFFSET)}]
  }
  set buffer [trunk_buffer [list $pin] $x [expr {$y - 2}] tile_clock_pin]
  lappend feeds [list $pin [[$block findInst [get_name $buffer]] findITerm A]]
}
proc inputs {feeds} {
  lmap feed $feeds {lindex $feed 1}
}

# root, and a branch a row and side
set trunk_root [get_name [trunk_buffer [inputs $feeds] $trunk_x [expr {$core_bottom + 1}] tile_clock_root]]
foreach row [list $north_y $south_y] branch_y [list $row_channel_y $band_y] name {tile_clock_north tile_clock_south} {
  foreach side {west east} {
    set side_feeds {}
    foreach feed $feeds {
      lassign [pin_xy [lindex $feed 0]] x y
      if {$y == $row && (($side eq "west") == ($x < $trunk_x))} {
        lappend side_feeds $feed
      }
    }
    trunk_buffer [inputs $side_feeds] $trunk_x $branch_y $name
  }
}
detailed_placement

estimate_parasitics -placement
dict for {name value} [tile_pin_latencies $tile_pins] {
  puts [format "clock tree: %s clock pin at %.1f ps" $name $value]
}
set tile_pin_mean [group_mean $tile_pins]
set tile_slew [tcl::mathfunc::max {*}[lmap pin $tile_pins {pin_slew [sta_pin $pin]}]]

# register tree behind the tiles' interface registers
# The tiles' interface registers sit at the clock pin plus the tile's earliest clock tree delay,
# which its slow view gives at the pin's slew. The register tree, built alone, comes earlier, so a
# chain at its root brings its registers' mean there. The M5 estimate puts the wide trunk about
# 40 ps later than routing does and the register tree 10 to 30 ps later, so the chain aims
# RLS_TREE_LEAD lower, and the ECO stage lifts the root to the tiles on the routed wires.
set tile_insertion [view_insertion $::env(RLS_TILE_LIB) min_clock_tree_path $tile_slew]
set tile_registers [expr {$tile_pin_mean + $tile_insertion}]
set tree_loads {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && ![string match tile_clock_root* [[$iterm getInst] getName]]} {
    lappend tree_loads [sta_pin $iterm]
  }
}
# register tree's root, up the middle channel
# The trunk's wires carry about a third of the tiles' clock delay and scale from SS to FF far
# less than cells, so tile interface pairs balanced at SS drifted 20 ps apart at FF. The register
# tree's root therefore hangs from the trunk root's net RLS_RETURN_HEIGHT um up the middle channel
# and drives the tree back down on M6 and M7, so that its path holds wire as the trunk's does.
set register_y [expr {$core_bottom + $::env(RLS_RETURN_HEIGHT)}]
set register_tree [insert_buffer -buffer_cell $::env(RLS_TRUNK_CELL) -load_pins $tree_loads \
  -location [list $trunk_x $register_y] -buffer_name register_clock_root -net_name tile_clock_return]
set register_input [[$block findInst [get_name $register_tree]] findITerm A]
$register_input disconnect
$register_input connect [[output_iterm [$block findInst $trunk_root]] getNet]
proc register_mean {} {
  estimate_parasitics -placement
  mean_latency clk
}
set register_delay [expr {1 + [pad_to [get_name $register_tree]/A [list $trunk_x $register_y] register_mean \
  [expr {$tile_registers - $::env(RLS_TREE_LEAD)}] register_clock_delay 8]}]
set core_latency [register_mean]
foreach inst [$block getInsts] {
  if {[regexp {^(tile_clock_|register_clock_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts [format "clock tree: tile pins at %.1f ps, %.1f ps of tile tree at %.1f ps slew, tile registers at %.1f ps" \
  $tile_pin_mean $tile_insertion $tile_slew $tile_registers]
puts [format "clock tree: clk registers at %.1f ps after %d delay buffers at the root" $core_latency $register_delay]

# sram branches
# Each sram gets a buffer of its own, hung from the node above its nearest register leaf that
# brings it nearest below the registers' mean, measured with its buffer and wire. Release 1.1
# counted 20 ps for a BUFx4 and its wire, which took 65 to 80 ps into the sram's 25 fF clock pin,
# and five srams came out 64 to 68 ps late. A node over RLS_RAM_CLOCK_REACH um away is not tried.
foreach entry $::rls_ram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set net ""
  set best_distance 0
  foreach leaf [tree_leaves [[output_iterm [$block findInst [get_name $register_tree]]] getNet]] {
    lassign [[driver_iterm $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$net eq "" || $distance < $best_distance} {
      set net $leaf
      set best_distance $distance
    }
  }
  if {$net eq ""} {
    error "clock tree: no register leaf for $name"
  }

  $pin connect $net
  set buffer [insert_buffer -buffer_cell $::env(RLS_RAM_CLOCK_CELL) -load_pins [get_pins $name/clk] \
    -location [pin_xy [driver_iterm $net]] -buffer_name ram_clock -net_name ram_clock]
  set buffer_inst [$block findInst [get_name $buffer]]
  set input [$buffer_inst findITerm A]
  estimate_parasitics -placement
  set arrival [latency clk [get_pins $name/clk]]

  # every node up the tree within reach
  set candidates [list [list $net $arrival]]
  set node $net
  while {1} {
    set driver [driver_iterm $node]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set node [[[$driver getInst] findITerm A] getNet]
    set node_driver [driver_iterm $node]
    if {$node_driver eq "NULL"} {
      break
    }
    lassign [pin_xy $node_driver] x y
    if {abs($x - [ord::dbu_to_microns $pin_x]) + abs($y - [ord::dbu_to_microns $pin_y]) > $::env(RLS_RAM_CLOCK_REACH)} {
      break
    }
    $input disconnect
    $input connect $node
    $buffer_inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    estimate_parasitics -placement
    lappend candidates [list $node [latency clk [get_pins $name/clk]]]
  }
  set early [lmap candidate $candidates {expr {[lindex $candidate 1] <= $core_latency ? $candidate : [continue]}}]
  if {[llength $early]} {
    set net [lindex [lsort -real -index 1 $early] end 0]
  } else {
    set net [lindex [lsort -real -index 1 $candidates] 0 0]
  }
  $input disconnect
  $input connect $net
  $buffer_inst setLocation {*}[lmap value [pin_xy [driver_iterm $net]] {ord::microns_to_dbu $value}]
  set_dont_touch $buffer
  estimate_parasitics -placement
  puts [format "clock tree: %s from %s at %.1f ps, registers %.1f ps" $name [$net getName] \
    [latency clk [get_pins $name/clk]] $core_latency]
}
estimate_parasitics -placement

# The axi_clk tree is shallower than the clk tree, whose latency follows the tiles' insertion
# delay. Buffers at its root bring it to the clk registers' mean latency, so that the crossings
# between the two clocks keep only the pin skew window and OCV. After routing, the axi_clk
# registers came out about 8 ps later against the clk registers than this estimate, so the chain
# aims RLS_AXI_CLOCK_OFFSET (10 ps) below them.
set axi_target [expr {$core_latency - $::env(RLS_AXI_CLOCK_OFFSET)}]
set axi_port [[$block findBTerm axi_clk] getBBox]
set axi_x [expr {min(max(([$axi_port xMin] + [$axi_port xMax]) / 2, [$core xMin]), [$core xMax])}]
set axi_y [expr {min(max(([$axi_port yMin] + [$axi_port yMax]) / 2, [$core yMin]), [$core yMax])}]
set axi_location [list [ord::dbu_to_microns $axi_x] [expr {[ord::dbu_to_microns $axi_y] + 3}]]

# The clk register tree's path holds the wire up the middle channel and back, so the axi_clk tree
# takes the same way to keep the crossings together at FF, where the wire does not scale.
set axi_loads {}
foreach iterm [[$block findNet axi_clk] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend axi_loads [sta_pin $iterm]
  }
}
set axi_root [insert_buffer -buffer_cell $::env(RLS_TRUNK_CELL) -load_pins $axi_loads \
  -location [list [lindex $axi_location 0] $register_y] -buffer_name axi_clock_root -net_name tile_clock_axi_return]
set axi_feed [insert_buffer -buffer_cell $::env(RLS_TRUNK_CELL) -load_pins [get_pins [get_name $axi_root]/A] \
  -location $axi_location -buffer_name axi_clock_feed -net_name tile_clock_axi_feed]
set_dont_touch [list $axi_root $axi_feed]
estimate_parasitics -placement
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

# trunk nets at double spacing
create_ndr -name tile_clock_trunk -spacing *2
foreach net [$block getNets] {
  if {[string match tile_clock_* [$net getName]]} {
    assign_ndr -ndr tile_clock_trunk -net [$net getName]
  }
}
detailed_placement
check_placement

# constraints again, so that port delays count from the new mean arrival
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
