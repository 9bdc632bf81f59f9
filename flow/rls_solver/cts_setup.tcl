# clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# tree buffers in LVT up to BUFx12f, as in the tile, so that both levels' trees scale alike between corners
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The tiles and srams come off the clock while the tree is built. The tiles get a matched trunk of
# their own after it, and each sram a branch of the register tree. Left on, the tree builder reaches
# the tile pins over its register tree, 176 to 199 ps after the clock pin, and puts the srams on a
# macro branch that clocks them well before their registers.
set block [ord::get_db_block]
set ::rls_ram_clocks {}
set ::rls_tile_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 rls_tile}} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$master eq "rls_tile"} {
    lappend ::rls_tile_clocks [list [$inst getName] [[$pin getNet] getName]]
  } else {
    lappend ::rls_ram_clocks [list [$inst getName] [[$pin getNet] getName]]
  }
  $pin disconnect
}
puts "clock tree: [llength $::rls_tile_clocks] tile and [llength $::rls_ram_clocks] sram clock pins held back"
