set block [ord::get_db_block]

# a first global placement where the flow has none yet
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# the port that a flop's clock comes from, through clock gates, buffers and inverters
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops whose data comes straight from an asynchronous port are first synchronizer stages
set async_ports {}
if {[info exists ::env(RLS_SCAN_ASYNC)]} {
  set async_ports $::env(RLS_SCAN_ASYNC)
}
proc first_stage {flop async_ports} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $async_ports} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}

set chains_by_clock {}
foreach {scan_in scan_out clock} $::env(RLS_SCAN_CHAINS) {
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan stitch: [llength $flops] flops on $clock and no chain for that clock"
  }
}

proc x_of {inst} {
  lindex [$inst getLocation] 0
}
proc y_of {inst} {
  lindex [$inst getLocation] 1
}
proc by_x {a b} {
  expr {[x_of $a] - [x_of $b]}
}
proc by_y {a b} {
  expr {[y_of $a] - [y_of $b]}
}

# each chain takes a stripe of equal flop count, walked in an even number of columns, so
# that it starts and ends on the north side
set column_width 8.0
set report {}
dict for {clock chains} $chains_by_clock {
  set flops [lsort -command by_x [dict get $flops_by_clock $clock]]
  set chain_count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set stripe [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set width [ord::dbu_to_microns [expr {[x_of [lindex $stripe end]] - [x_of [lindex $stripe 0]]}]]
    set columns [expr {max(2, 2 * round($width / (2 * $column_width)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $stripe [expr {$column * [llength $stripe] / $columns}] [expr {($column + 1) * [llength $stripe] / $columns - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -decreasing -command by_y $part]
      } else {
        lappend order {*}[lsort -command by_y $part]
      }
    }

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

    # the scan output port leaves its tie cell and joins the last flop's output
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      set driver [net_driver $old]
      if {[llength [$old getITerms]] == 1 && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $port connect $previous

    lappend report [list $scan_in $scan_out $clock [llength $order] [lmap flop $order {$flop getName}]]
    puts "scan stitch: $scan_in to $scan_out on $clock, [llength $order] flops"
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
