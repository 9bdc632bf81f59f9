# tile clock trunk on M6 and M7, whose resistance is about 60% of M5's
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match tile_clock_* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "clock trunk: [llength $trunk_nets] nets on M6 and M7"
