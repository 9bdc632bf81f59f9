# control at the band's west end
# The AXI slave, the register file and the reset logic are kept in a region at the west end of the
# band, beside their pins; their gates follow their registers, which carry the unit's name. The
# group is made after the scan flops are swapped in, because the swap makes new instances. The
# region is exclusive, so it starts above a strip of rows along the south edge that stays free for
# lane 0's port registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set region_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set region_top [expr {min($region_top, [[$inst getBBox] yMin])}]
  }
}
set control_region [odb::dbRegion_create $block control_west]
odb::dbBox_create $control_region [$core xMin] \
  [expr {[$core yMin] + [ord::microns_to_dbu $::env(CONTROL_REGION_SOUTH_GAP)]}] \
  [expr {[$core xMin] + [ord::microns_to_dbu $::env(CONTROL_REGION_WIDTH)]}] $region_top
$control_region setRegionType EXCLUSIVE
set control_group [odb::dbGroup_create $control_region control_west]
set control_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(axi_slave|regs|reset_tree)\.} [$inst getName]]} {
    $control_group addInst $inst
    incr control_count
  }
}
if {$control_count == 0} {
  utl::error FLW 108 "no instance of u_axi_slave, u_regs or u_reset_tree found for the west region"
}
utl::info FLW 109 "$control_count control instances kept within $::env(CONTROL_REGION_WIDTH) um of the west edge"
