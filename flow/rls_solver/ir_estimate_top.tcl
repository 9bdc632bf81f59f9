# sinks at the landings
# A tile's current is spread over its V6 landings, so each tile instance gives way to its own M6
# straps and one small sink a landing; the sinks of a net carry the tile's power in equal shares.
set sink_lef $::env(IR_OUT)/landing_sinks.lef
set lef [open $sink_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO SINK_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.2 0.2 ;\n    END\n  END $net"
  puts $lef "END SINK_$net"
}
puts $lef "END LIBRARY"
close $lef

read_db $::env(IR_DATABASE)
read_lef $sink_lef
foreach vt {LVT SLVT RVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance; 0.01 per um of minimum width is 0.4 ohm a square
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

create_clock -name clk -period 952 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  set_power_activity -input -activity $::env(IR_ACTIVITY)
}

set block [ord::get_db_block]
set db [ord::get_db]
set tile_mw $::env(IR_TILE_MW)
set sink_count [dict create VDD 0 VSS 0]
set sink_power [dict create VDD 0.0 VSS 0.0]
foreach tile [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rls_tile" ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $tile]
  set box [$inst getBBox]
  set landings [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    foreach swire [$net_object getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [string match "via6_7*" [[$sbox getBlockVia] getName]]} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            dict lappend landings $net [list $x $y]
          }
        }
      }
    }
    set straps [odb::dbSWire_create $net_object ROUTED]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        odb::dbSBox_create $straps [$pin_box getTechLayer] \
          [expr {[$box xMin] + [$pin_box xMin]}] [expr {[$box yMin] + [$pin_box yMin]}] \
          [expr {[$box xMin] + [$pin_box xMax]}] [expr {[$box yMin] + [$pin_box yMax]}] STRIPE
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net {VDD VSS} {
    set share [expr {$tile_mw / 1000.0 / [llength [dict get $landings $net]]}]
    set index 0
    foreach point [dict get $landings $net] {
      set sink [odb::dbInst_create $block [$db findMaster SINK_$net] "$tile/landing_${net}_$index"]
      $sink setLocation [expr {[lindex $point 0] - 100}] [expr {[lindex $point 1] - 100}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$sink getName] -power $share
      dict incr sink_count $net
      dict set sink_power $net [expr {[dict get $sink_power $net] + $share}]
      incr index
    }
  }
}

# sum check: every net's sinks must carry the eight tiles' power
foreach net {VDD VSS} {
  set expected [expr {8 * $tile_mw / 1000.0}]
  if {abs([dict get $sink_power $net] - $expected) > 1e-9} {
    utl::error FLW 141 "$net sinks carry [dict get $sink_power $net] W, not $expected W"
  }
  utl::info FLW 142 "$net: [dict get $sink_count $net] landing sinks carry [format %.4f [dict get $sink_power $net]] W"
}

foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$ram getName] -power [expr {$::env(IR_SRAM_MW) / 1000.0}]
  }
}
report_power

foreach net {VDD VSS} volts [list $::env(IR_SUPPLY) 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/rls_solver.$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
