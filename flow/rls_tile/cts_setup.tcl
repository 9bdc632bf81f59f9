# clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# tree buffers in LVT, like the flops, and none above BUFx12f
# Under a skew limit the tree builder's own choice, mostly RVT, made the tree 70 ps longer, and
# with BUFx16f and BUFx24 as well it took 370 more hold buffers and 1.4% more of the core.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# clock gates as ICGx3 in LVT
# The RTL's gates are ICGx1 in RVT, the flavor that the simulation models cover. Behind the
# boundary unit's and the rotators' gates, that size took the tree a level deeper and the tile's
# insertion delay 20 to 30 ps longer, which every branch of the top would have to follow. The
# larger LVT gate brought the tree back to the depth of the factor file's gates alone.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [get_cells [$inst getName]] ICGx3_ASAP7_75t_L
    incr gates
  }
}
detailed_placement
check_placement
puts "clock tree: $gates clock gates made ICGx3_ASAP7_75t_L"
