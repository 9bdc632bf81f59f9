set block [ord::get_db_block]
set dbu [$block getDefUnits]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# tile straps as placed
# The band's M6 straps and the top's M8 straps are laid relative to the tile's own M6 pins, read
# from u_tile_0 as placed, so that both grids share one pattern.
set tile [$block findInst u_tile_0]
set tile_box [$tile getBBox]
set strap_rows [dict create]
foreach net {VDD VSS} {
  set rows {}
  foreach mpin [[[$tile getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend rows [list [expr {([$tile_box yMin] + [$box yMin]) / double($dbu)}] \
          [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
      }
    }
  }
  dict set strap_rows $net [lsort -real -index 0 $rows]
}
lassign [lindex [dict get $strap_rows VDD] 0] vdd_bottom m6_width
lassign [lindex [dict get $strap_rows VDD] 1] vdd_next
lassign [lindex [dict get $strap_rows VSS] 0] vss_bottom
set m6_pitch [expr {$vdd_next - $vdd_bottom}]
set vdd_center [expr {$vdd_bottom + $m6_width / 2}]
set vss_center [expr {$vss_bottom + $m6_width / 2}]
if {$vss_center < $vdd_center} {
  set m6_first GROUND
  set m6_offset $vss_center
} else {
  set m6_first POWER
  set m6_offset $vdd_center
}
set m6_spacing [expr {abs($vss_center - $vdd_center) - $m6_width}]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set tile_left [expr {[$tile_box xMin] / double($dbu)}]

# pdngen counts a strap's offset to its centre line from the core's corner
proc offset_above {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [offset_above $m6_offset $core_bottom $m6_pitch] -starts_with $m6_first

# stacks
# M7 columns, PDN_M7_COLUMNS to an M8 pitch, carry the V6/V7 stacks from M6 (tile pins and band
# straps) to M8.
# They stand in the same place in every tile, and the M7 tracks between them stay free for signals.
set m8_pitch [expr {2 * $m6_pitch}]
set m7_pitch [expr {$m8_pitch / $::env(PDN_M7_COLUMNS)}]
set m7_width $::env(PDN_M7_WIDTH)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $::env(PDN_M7_SPACING) -pitch $m7_pitch \
  -offset [offset_above [expr {$tile_left + $::env(PDN_M7_TILE_OFFSET)}] $core_left $m7_pitch] -starts_with POWER

# M8 and M9
# Each M8 VDD strap is centred on a tile VDD strap, and each M8 VSS strap on the VSS strap of the
# next M6 pair, so that at twice the M6 pitch every M8 strap lands on a strap of its own net
# with the two nets about half a pitch apart.
set m8_width $::env(PDN_M8_WIDTH)
set m8_vss_center [expr {$vss_center + $m6_pitch}]
foreach net {VDD VSS} center [list $vdd_center $m8_vss_center] {
  add_pdn_stripe -grid top -layer M8 -nets $net -width $m8_width -pitch $m8_pitch \
    -offset [offset_above $center $core_bottom $m8_pitch]
}

# M9 straps sit in the same place under every bump column (the bump pitch is a whole number of
# M9 pitches), a VDD strap a quarter pitch west of the column's centre and a VSS strap a quarter east.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set bump_pitch $::env(BUMP_PITCH)
set bump_columns [expr {int(floor(($die_width - $::env(BUMP_PAD)) / $bump_pitch)) + 1}]
set first_bump [expr {[$die xMin] / double($dbu) + ($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set m9_pitch $::env(PDN_M9_PITCH)
set m9_width $::env(PDN_M9_WIDTH)
if {fmod($bump_pitch, $m9_pitch) > 1e-6} {
  utl::error FLW 121 "the bump pitch $bump_pitch um is not a multiple of the M9 pitch $m9_pitch um"
}
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [offset_above [expr {$first_bump - $m9_pitch / 4}] $core_left $m9_pitch] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
define_pdn_grid -name tiles -macro -cells rls_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Supply pins run across the macro on M4; the band's M5 straps cross them.
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid rams -layers {M4 M5}
