set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# pin shapes
# South and north pins are on M5 tracks, west pins on M4 tracks.
set vertical_layer M5
set vertical_track_offset 0.012
set vertical_track_pitch 0.048
set horizontal_layer M4
set horizontal_track_offset 0.012
set horizontal_track_pitch 0.048
set pin_depth 0.2
set pin_width 0.024

proc bterm_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_row {names edge from to} {
  upvar vertical_layer vertical_layer vertical_track_offset vertical_track_offset \
    vertical_track_pitch vertical_track_pitch pin_depth pin_depth pin_width pin_width \
    die_bottom die_bottom die_top die_top
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $vertical_track_pitch} {
    utl::error FLW 111 "$count pins do not fit between [format %.3f $from] and [format %.3f $to] um"
  }
  set y [expr {$edge eq "south" ? $die_bottom + $pin_depth / 2 : $die_top - $pin_depth / 2}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$vertical_track_offset + round(($x - $vertical_track_offset) / $vertical_track_pitch) * $vertical_track_pitch}]
    place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr index
  }
}

proc place_column {names from to} {
  upvar horizontal_layer horizontal_layer horizontal_track_offset horizontal_track_offset \
    horizontal_track_pitch horizontal_track_pitch pin_depth pin_depth pin_width pin_width die_left die_left
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $horizontal_track_pitch} {
    utl::error FLW 112 "$count west pins do not fit between [format %.3f $from] and [format %.3f $to] um"
  }
  set x [expr {$die_left + $pin_depth / 2}]
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * $step}]
    set y [expr {$horizontal_track_offset + round(($y - $horizontal_track_offset) / $horizontal_track_pitch) * $horizontal_track_pitch}]
    place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] \
      -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    incr index
  }
}

# lane pins
# Each lane's pins take the south edge under its half of its column.
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [$block findInst u_tile_$lane]
  set box [$tile getBBox]
  set column_left [ord::dbu_to_microns [$box xMin]]
  set column_right [ord::dbu_to_microns [$box xMax]]
  set middle [expr {($column_left + $column_right) / 2}]
  if {$lane % 2 == 0} {
    set from [expr {$column_left - $::env(TILE_CHANNEL_MIN) / 2}]
    set to $middle
  } else {
    set from $middle
    set to [expr {$column_right + $::env(TILE_CHANNEL_MIN) / 2}]
  }
  set data [lrange [bterm_bits "lane_cap_data*"] [expr {$lane * 64}] [expr {$lane * 64 + 63}]]
  set value [lrange [bterm_bits "lane_tap_value*"] [expr {$lane * 18}] [expr {$lane * 18 + 17}]]
  set index [lrange [bterm_bits "lane_tap_index*"] [expr {$lane * 5}] [expr {$lane * 5 + 4}]]
  # each valid sits in the middle of the bits that it qualifies, as it fans out to all their registers
  set names [concat [lrange $data 0 31] "lane_cap_valid\[$lane\]" [lrange $data 32 63] \
    [lrange $value 0 8] "lane_tap_valid\[$lane\]" [lrange $value 9 17] $index]
  place_row $names south $from $to
}

# tile scan ports
# Chains that pass straight to a tile leave on the north edge above its column, in chain order.
set west_scan {}
set north_scan [dict create]
foreach name [concat [bterm_bits "scan_in*"] [bterm_bits "scan_out*"]] {
  set column ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[regexp {^u_tile_(\d+)$} [[$iterm getInst] getName] -> lane]} {
      set column [expr {$lane / 2}]
    }
  }
  if {$column eq ""} {
    lappend west_scan $name
  } else {
    dict lappend north_scan $column $name
  }
}
dict for {column names} $north_scan {
  set box [[$block findInst u_tile_[expr {2 * $column}]] getBBox]
  place_row $names north [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}

# west edge
# From south to north: the top's own scan ports, the AXI write channels, the resets at the middle
# of the band's edge, then the read channels and irq.
set west_names [concat $west_scan scan_mode scan_en \
  [bterm_bits "s_axi_aw*"] [bterm_bits "s_axi_w*"] [bterm_bits "s_axi_b*"] \
  rst_n axi_rst_n \
  [bterm_bits "s_axi_ar*"] [bterm_bits "s_axi_r*"] irq]
place_column $west_names $core_bottom $band_top

# clocks
# Both clocks enter at the middle of the south edge, between lane 3's and lane 4's pins, so that the
# tree reaches the tiles and the lane port registers from the die's centre line, and the chip keeps
# the pin window between the two clocks over a short distance.
set middle [expr {($die_left + $die_right) / 2}]
set clock_gap [expr {4 * $vertical_track_pitch}]
place_row {clk axi_clk} south [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}]
