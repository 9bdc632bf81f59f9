# landing check
# Every M8 strap over a tile must be centred on a tile M6 strap of its own net, and every tile
# must receive V6 stacks on both nets.
set block [ord::get_db_block]
set failures 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rls_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set rows {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq "M6"} {
          lappend rows [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
      }
    }
    set straps 0
    set stacks 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] ||
            [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} {
          continue
        }
        if {[$sbox isVia]} {
          if {[string match "via6_7*" [[$sbox getBlockVia] getName]]} {
            incr stacks
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
          incr straps
          set center [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {[lsearch -exact $rows $center] < 0} {
            utl::warn FLW 131 "[$inst getName]: $net M8 strap at [ord::dbu_to_microns $center] um misses every tile M6 strap"
            incr failures
          }
        }
      }
    }
    if {$straps == 0 || $stacks == 0} {
      utl::warn FLW 132 "[$inst getName]: $net has $straps M8 straps and $stacks V6 stacks"
      incr failures
    }
  }
}
if {$failures > 0} {
  utl::error FLW 133 "$failures tile landing faults"
}
utl::info FLW 134 "every M8 strap over a tile lands on a tile M6 strap of its own net"
