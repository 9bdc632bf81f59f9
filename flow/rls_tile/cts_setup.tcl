# clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# tree buffers in LVT, like the flops, and none above BUFx12f
# Under a skew limit the tree builder's own choice, mostly RVT, made the tree 70 ps longer, and
# with BUFx16f and BUFx24 as well it took 370 more hold buffers and 1.4% more of the core.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
