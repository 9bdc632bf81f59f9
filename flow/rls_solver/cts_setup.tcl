# clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# tree buffers in LVT up to BUFx12f, as in the tile, so that both levels' trees scale alike between corners
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The srams come off the clock while the tree is built and are hung on the register tree after it.
# Left on, the tree builder puts them on a macro branch of their own with the tiles, which clocks
# them well before the registers that they exchange data with.
set block [ord::get_db_block]
set ::rls_ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::rls_ram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::rls_ram_clocks] sram clock pins held back"
