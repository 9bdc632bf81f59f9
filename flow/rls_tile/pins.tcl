set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {($die_left + $die_right) / 2}]

# pins sit on M5 tracks, at the die edge
# the flow sources this file inside a procedure, so shared values are global
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_size {0.024 0.4}

proc on_track {x} {
  expr {$::pin_track_offset + round(($x - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}
}

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

# spreads the ports evenly between two points of one edge
proc place_row {names from to y} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size $::pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [on_track $middle] $die_bottom] -pin_size $::pin_size -force_to_die_boundary

# south edge, west half: capture stream, lane controls and reset
set west [port_bits {rst_n cmd_restart ctl_init* ctl_lambda* smp_ready smp_first smp_valid smp_data*}]
place_row $west [expr {$die_left + 1}] [expr {$middle - 1}] $die_bottom

# south edge, east half: snapshot port, tap return and status
set east [port_bits {snap_en snap_write snap_index* snap_wdata* snap_rdata* tap_valid tap_index* tap_value* st_*}]
place_row $east [expr {$middle + 1}] [expr {$die_right - 1}] $die_bottom

# north edge: each chain's ports above its quarter of the tile, scan enable in the middle
set quarter [expr {($die_right - $die_left) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set left [expr {$die_left + $chain * $quarter}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [on_track [expr {$left + $quarter / 8}]] $die_top] -pin_size $::pin_size -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [on_track [expr {$left + $quarter * 7 / 8}]] $die_top] -pin_size $::pin_size -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [on_track $middle] $die_top] -pin_size $::pin_size -force_to_die_boundary
