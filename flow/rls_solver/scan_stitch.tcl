source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The common stitch walks stripes across x and ends each chain on the north side, which suits the
# tile. The top's scan pins are on the west edge, so its flops are linked again: each chain of a
# clock takes a band of equal flop count across y, runs east along the band's south half and comes
# back west along its north half, so that it starts and ends at the band's west end.
set report {}
dict for {clock chains} $chains_by_clock {
  set flops [lsort -command by_y [dict get $flops_by_clock $clock]]
  set chain_count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [lsort -command by_x [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command by_x [lrange $band $half end]]]

    # no chain ends on a synchronizer's first stage
    if {[first_stage [lindex $order end] $async_ports]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # links
    set previous [port_net $block $scan_in]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
        $output connect $previous
      }
    }

    set port [$block findBTerm $scan_out]
    $port disconnect
    $port connect $previous

    lappend report [list $scan_in $scan_out $clock [llength $order] [lmap flop $order {$flop getName}]]
    puts "scan stitch: $scan_in to $scan_out on $clock, [llength $order] flops, west loop"
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $report {
  lassign $chain scan_in scan_out clock length names
  puts $file "chain $scan_in $scan_out $clock $length"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
