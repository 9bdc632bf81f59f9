# What a timing session leaves untimed, for its summary: the register clock pins that no rising
# clock edge reaches, and the timer's endpoints that have neither a setup nor a hold check, in four
# kinds: held (case analysis holds the pin itself at a constant), blocked (every load of the pin, or
# every arc of its cell from it, is held or disabled by a constant, so that no path goes on), unread
# (an input port that drives nothing) and unconstrained (the rest). Each pin goes to a list with its
# kind and cell, and the counts to the summary:
#   count register_clock_pins N, count unclocked_register_clock_pins N, count endpoints N,
#   count unconstrained_endpoints N, count held_endpoints N, count blocked_endpoints N,
#   count unread_endpoints N
# Call it after the session has timed the design.
proc untimed_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# every arc from an input pin disabled (the timer's own report of the pin's arcs)
proc untimed_arcs_disabled {pin} {
  with_output_to_variable text [list report_edges -from $pin]
  # count each block once: an arc block starts at a line 'FROM -> TO role' and is disabled when one
  # of its own lines says so
  set arcs 0
  set disabled 0
  set block_disabled -1
  foreach line [split $text \n] {
    if {[regexp {^\S+ -> \S+ } $line]} {
      if {$block_disabled >= 0} {
        incr arcs
        incr disabled $block_disabled
      }
      set block_disabled 0
    } elseif {$block_disabled >= 0 && [regexp {^\s+Disabled} $line]} {
      set block_disabled 1
    }
  }
  if {$block_disabled >= 0} {
    incr arcs
    incr disabled $block_disabled
  }
  return [expr {$arcs > 0 && $arcs == $disabled}]
}

proc untimed_blocked {pin} {
  if {[get_property $pin direction] eq "output"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {![llength $loads]} {
      return 0
    }
    foreach load $loads {
      if {![untimed_constant $load]} {
        return 0
      }
    }
    return 1
  }
  return [untimed_arcs_disabled $pin]
}

# an input port whose net has no load: some timers count it as an endpoint
proc untimed_unread {pin} {
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}

proc untimed_counts {summary list_file} {
  set handle [open $list_file w]
  set clock_pins 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    incr clock_pins
    if {[get_property $pin arrival_max_rise] in {-INF INF}} {
      incr unclocked
      puts $handle "unclocked [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    }
  }
  set endpoints 0
  set counts [dict create unconstrained 0 held 0 blocked 0 unread 0]
  foreach pin [sta::endpoints] {
    incr endpoints
    if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
      continue
    }
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    if {[untimed_constant $pin]} {
      set kind held
    } elseif {[get_property $pin is_port]} {
      set kind [expr {[untimed_unread $pin] ? "unread" : "unconstrained"}]
    } elseif {[untimed_blocked $pin]} {
      set kind blocked
    } else {
      set kind unconstrained
    }
    dict incr counts $kind
    puts $handle "$kind [get_full_name $pin] $cell"
  }
  close $handle
  puts $summary "count register_clock_pins $clock_pins"
  puts $summary "count unclocked_register_clock_pins $unclocked"
  puts $summary "count endpoints $endpoints"
  puts $summary "count unconstrained_endpoints [dict get $counts unconstrained]"
  puts $summary "count held_endpoints [dict get $counts held]"
  puts $summary "count blocked_endpoints [dict get $counts blocked]"
  puts $summary "count unread_endpoints [dict get $counts unread]"
}
