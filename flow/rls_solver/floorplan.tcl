set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# instances by master and name
set tiles {}
set capture_rams {}
set snapshot_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "rls_tile" && [regexp {^u_tile_(\d+)$} $name -> lane]} {
    dict set tiles $lane $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_cap_ram_(\d+)} $name -> lane]} {
    dict set capture_rams $lane $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_snap_ram_(\d+)} $name -> bank]} {
    dict set snapshot_rams $bank $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $capture_rams] != 8 || [dict size $snapshot_rams] != 2} {
  utl::error FLW 101 "expected 8 tiles, 8 capture and 2 snapshot SRAMs, found\
    [dict size $tiles], [dict size $capture_rams] and [dict size $snapshot_rams]"
}

# tile strap pitch from the abstract
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set strap_rows {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend strap_rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set strap_rows [lsort -real -unique $strap_rows]
if {[llength $strap_rows] < 2} {
  utl::error FLW 102 "rls_tile has fewer than two VDD straps on M6"
}
set tile_strap_pitch [expr {[lindex $strap_rows 1] - [lindex $strap_rows 0]}]
set top_strap_pitch [expr {2 * $tile_strap_pitch}]
utl::info FLW 103 "rls_tile is [format %.3f $tile_width] x [format %.3f $tile_height] um,\
  M6 strap pitch [format %.3f $tile_strap_pitch] um, top M8 pitch [format %.3f $top_strap_pitch] um"

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# tile array
# Column and row pitches are whole multiples of the M8 pitch, so that every tile sits on the
# same strap and stack pattern and one tile IR run stands for all eight instances. The rows hang
# from the core's north edge, and the band takes what is left below them.
set channel_min $::env(TILE_CHANNEL_MIN)
set channel_max $::env(TILE_CHANNEL_MAX)
set column_pitch [expr {ceil(($tile_width + $channel_min) / $top_strap_pitch) * $top_strap_pitch}]
set row_pitch [expr {ceil(($tile_height + $channel_min) / $top_strap_pitch) * $top_strap_pitch}]
foreach {what pitch size} [list column $column_pitch $tile_width row $row_pitch $tile_height] {
  if {$pitch - $size > $channel_max} {
    utl::error FLW 104 "$what channel [format %.3f [expr {$pitch - $size}]] um is wider than $channel_max um"
  }
}
set array_width [expr {3 * $column_pitch + $tile_width}]
set array_left [snap [expr {($core_left + $core_right - $array_width) / 2}] $site_width]
set north_row [expr {floor(($core_top - $::env(TILE_NORTH_MARGIN) - $tile_height) / $row_height) * $row_height}]
set south_row [expr {$north_row - $row_pitch}]
if {$array_left < $core_left} {
  utl::error FLW 105 "the tile array is wider than the core"
}

# column j holds lane 2j in the south row and lane 2j+1 in the north row
dict for {lane inst} $tiles {
  set column [expr {$lane / 2}]
  set x [expr {$array_left + $column * $column_pitch}]
  set y [expr {$lane % 2 ? $north_row : $south_row}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set band_top $south_row

# channels between the tile columns
# The channels carry the tile pins' wires to the band, and the placer filled their mouths above
# u_snap_ram_0 with snapshot and lane logic, where global routing then overflowed at up to twice
# the tracks. A soft blockage keeps logic out of them and lets repair buffers in. The channel
# between the rows stays open, since the north tiles' clock pins face it and their tree ends there.
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$array_left + $column * $column_pitch + $tile_width}]
  set right [expr {$array_left + ($column + 1) * $column_pitch}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $south_row] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$north_row + $tile_height}]]]
  $blockage setSoft
}
utl::info FLW 106 "tiles at x [format %.3f $array_left] + j * [format %.3f $column_pitch],\
  y [format %.3f $south_row] and [format %.3f $north_row]; band below y [format %.3f $band_top]"

# capture SRAMs
# The two capture SRAMs of a column stand back to back at its middle, at the top of the band, with
# their pins facing out (lane 2j west, lane 2j+1 east), so that each lane's capture logic sits on its
# own side. The rows below them, along the whole south edge, hold the lane port registers.
set ram_master [[dict get $capture_rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_gap $::env(RAM_PAIR_GAP)
set ram_bottom [expr {floor(($band_top - $::env(RAM_NORTH_GAP) - $ram_height) / $row_height) * $row_height}]

# The SRAM pins are M4 stubs at the pin edge, which the router reaches only on an M4 track, so the
# SRAMs are lowered until their pins lie on the M4 track grid.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_origin [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 0]]
set track_step [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 2]]
set pin_box [lindex [[lindex [[$ram_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_offset [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set ram_bottom [expr {$track_origin - $pin_offset + floor(($ram_bottom + $pin_offset - $track_origin) / $track_step + 1e-6) * $track_step}]
if {$ram_bottom - $core_bottom < $::env(BAND_LOGIC_MIN_HEIGHT)} {
  utl::error FLW 107 "the band leaves less than $::env(BAND_LOGIC_MIN_HEIGHT) um of rows below the SRAMs"
}
dict for {lane inst} $capture_rams {
  set column [expr {$lane / 2}]
  set middle [expr {$array_left + $column * $column_pitch + $tile_width / 2}]
  if {$lane % 2 == 0} {
    set x [snap [expr {$middle - $ram_gap / 2 - $ram_width}] $site_width]
    $inst setOrient R0
  } else {
    set x [snap [expr {$middle + $ram_gap / 2}] $site_width]
    $inst setOrient MY
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $ram_bottom]
  $inst setPlacementStatus FIRM
}

# snapshot SRAMs
# u_snap_ram_0 serves lanes 0 to 3 and stands under the boundary of columns 0 and 1,
# u_snap_ram_1 lanes 4 to 7 under that of columns 2 and 3; pins face west, towards the register file.
dict for {bank inst} $snapshot_rams {
  set boundary [expr {$array_left + (2 * $bank + 1) * $column_pitch - ($column_pitch - $tile_width) / 2}]
  set x [snap [expr {$boundary - $ram_width / 2}] $site_width]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $ram_bottom]
  $inst setPlacementStatus FIRM
}

# hold buffer room
# Every SRAM pin needs about five hold buffers at every corner; a soft blockage keeps the placer
# from filling the strip in front of the pin edge, so they can be placed next to the pins.
foreach inst [concat [dict values $capture_rams] [dict values $snapshot_rams]] {
  set box [$inst getBBox]
  set strip $::env(RAM_PIN_STRIP)
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + [ord::microns_to_dbu $strip]}]
  } else {
    set left [expr {[$box xMin] - [ord::microns_to_dbu $strip]}]
    set right [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

source [file join [file dirname [info script]] pins.tcl]
