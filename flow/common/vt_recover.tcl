# SLVT logic cells back to LVT where their paths keep room
# The flavors share a footprint, so no wire moves. A cell is taken when every path through it has
# RLS_VT_ROOM of setup slack and its output slew is under RLS_VT_SLEW, and it gets its SLVT master
# back when a path through it then falls below RLS_VT_MARGIN. Registers, clock gates, clock network
# cells, cells under dont_touch and cells whose LVT twin is barred keep their flavor.
# Each round only gives cells back, so no path ends below the margin that was above it.
set vt_block [ord::get_db_block]

proc vt_barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc vt_output_pin {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

set vt_slew_before [sta::max_slew_violation_count]
set vt_worst_before [sta::worst_slack -max]
set vt_swapped {}
foreach inst [$vt_block getInsts] {
  set master [[$inst getMaster] getName]
  set target [string map {_75t_SL _75t_L} $master]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [$inst isDoNotTouch]
      || [vt_barred $target]} {
    continue
  }
  set pin [vt_output_pin [$inst getName]]
  if {$pin eq "" || [get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack >= $::env(RLS_VT_ROOM) && $slack < 1e20 && [get_property $pin slew_max] < $::env(RLS_VT_SLEW)} {
    lappend vt_swapped [list [$inst getName] $master]
  }
}
foreach item $vt_swapped {
  lassign $item name master
  replace_cell [get_cells $name] [string map {_75t_SL _75t_L} $master]
}
puts "vt: [llength $vt_swapped] SLVT cells made LVT"

for {set round 1} {$round <= 10} {incr round} {
  set back {}
  set kept {}
  foreach item $vt_swapped {
    if {[get_property [vt_output_pin [lindex $item 0]] slack_max] < $::env(RLS_VT_MARGIN)} {
      lappend back $item
    } else {
      lappend kept $item
    }
  }
  foreach item $back {
    lassign $item name master
    replace_cell [get_cells $name] $master
  }
  puts "vt: round $round gave [llength $back] cells back"
  set vt_swapped $kept
  if {![llength $back]} {
    break
  }
}
# a swap also changes the load on the driver's other paths: cells on the nets of paths that now
# miss the margin, and missed none before, go back as well
set vt_floor [expr {min($vt_worst_before, $::env(RLS_VT_MARGIN))}]
set vt_names [dict create]
foreach item $vt_swapped {
  dict set vt_names [lindex $item 0] [lindex $item 1]
}
for {set round 1} {$round <= 20 && [sta::worst_slack -max] < $vt_floor} {incr round} {
  set back 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $vt_floor] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $vt_names $name]} {
          replace_cell [get_cells $name] [dict get $vt_names $name]
          dict unset vt_names $name
          incr back
        }
      }
    }
  }
  puts "vt: load round $round gave $back cells back"
  if {!$back} {
    break
  }
}
set vt_swapped [lmap name [dict keys $vt_names] {list $name [dict get $vt_names $name]}]
puts "vt: worst setup slack [format %.2f $vt_worst_before] before and [format %.2f [sta::worst_slack -max]] after"
puts "vt: [llength $vt_swapped] cells stay LVT; slew violations [sta::max_slew_violation_count] against $vt_slew_before before"
