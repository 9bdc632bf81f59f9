# control at the band's west end
# The AXI slave, the register file and the reset logic are kept in a region at the west end of the
# band, beside their pins; their gates follow their registers, which carry the unit's name. The
# group is made after the scan flops are swapped in, because the swap makes new instances. The
# region is exclusive, so it starts above a strip of rows along the south edge that stays free for
# lane 0's port registers.
set block [ord::get_db_block]
set core [$block getCoreArea]

set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rls_tile"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set ram_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_cap_ram_0\.} [$inst getName]]} {
    set ram_box [$inst getBBox]
  }
}
if {$ram_box eq ""} {
  utl::error FLW 114 "lane 0's capture SRAM not found"
}
set region_left [$core xMin]
set region_bottom [expr {[$core yMin] + [ord::microns_to_dbu $::env(LANE_STRIP_HEIGHT)]}]
set region_top [expr {$band_top - [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]}]
set region_limit [expr {[$ram_box xMin] - [ord::microns_to_dbu $::env(RAM_PIN_STRIP)]}]
if {$region_top <= $region_bottom} {
  utl::error FLW 110 "the control region's rows are inverted: top [ord::dbu_to_microns $region_top] um\
    below its bottom [ord::dbu_to_microns $region_bottom] um"
}

set control_insts {}
set control_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(axi_slave|regs|reset_tree)\.} [$inst getName]]} {
    lappend control_insts $inst
    set master [$inst getMaster]
    set control_area [expr {$control_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {[llength $control_insts] == 0} {
  utl::error FLW 108 "no instance of u_axi_slave, u_regs or u_reset_tree found for the west region"
}

# The region runs the band's full height along the west pins and is as wide as its named cells
# need at CONTROL_REGION_FILL percent, which leaves room for their unnamed gates, hold buffers and
# the AXI tree. Lane 0's capture logic keeps the rows between it and the first SRAM's pin strip.
set region_height [ord::dbu_to_microns [expr {$region_top - $region_bottom}]]
set region_width [expr {ceil($control_area * 100.0 / $::env(CONTROL_REGION_FILL) / $region_height / 0.054) * 0.054}]
set region_right [expr {$region_left + [ord::microns_to_dbu $region_width]}]
if {$region_right > $region_limit} {
  utl::error FLW 113 "the control region needs [format %.1f $region_width] um, more than the\
    [format %.1f [ord::dbu_to_microns [expr {$region_limit - $region_left}]]] um west of u_cap_ram_0's pin strip"
}

set control_region [odb::dbRegion_create $block control_west]
odb::dbBox_create $control_region $region_left $region_bottom $region_right $region_top
$control_region setRegionType EXCLUSIVE
set control_group [odb::dbGroup_create $control_region control_west]
foreach inst $control_insts {
  $control_group addInst $inst
}
utl::info FLW 109 "[llength $control_insts] control instances, [format %.0f $control_area] um2, in a region of\
  [format %.3f $region_width] x [format %.3f $region_height] um at the west edge"

