# sinks at the landings
# Each tile instance gives way to its own M6 straps and one small sink a landing. A sink draws the
# current that enters the tile at that landing in the tile's own IR run, the same in all eight.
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
set dbu [$block getDbUnitsPerMicron]

# landing currents in tile coordinates
set table [open $::env(IR_LANDING_CURRENTS)]
set header [gets $table]
if {$header ne "net,x_um,y_um,current_a"} {
  utl::error FLW 143 "$::env(IR_LANDING_CURRENTS) starts with \"$header\""
}
set landing_current [dict create VDD {} VSS {}]
while {[gets $table line] >= 0} {
  lassign [split $line ,] net x y current
  if {![dict exists $landing_current $net] || ![string is double -strict $x] || ![string is double -strict $y]
      || ![string is double -strict $current]} {
    utl::error FLW 144 "$::env(IR_LANDING_CURRENTS) has the row \"$line\""
  }
  dict set landing_current $net [format "%.0f %.0f" [expr {$x * $dbu}] [expr {$y * $dbu}]] $current
}
close $table

set supply $::env(IR_SUPPLY)
set sink_count [dict create VDD 0 VSS 0]
set sink_power [dict create VDD 0.0 VSS 0.0]
foreach tile [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rls_tile" ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $tile]
  set box [$inst getBBox]
  set origin [list [$box xMin] [$box yMin]]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 145 "$tile is placed [$inst getOrient], and its landings are read as R0"
  }
  set landings [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    foreach swire [$net_object getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }

        # the grid of the new outline lays some stacks as the technology's own vias
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[string match "via6_7*" [$via getName]]} {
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

  # every landing must be a source of the tile's run, and every source a landing, once
  foreach net {VDD VSS} {
    set used [dict create]
    set index 0
    foreach point [dict get $landings $net] {
      set key "[expr {[lindex $point 0] - [lindex $origin 0]}] [expr {[lindex $point 1] - [lindex $origin 1]}]"
      if {![dict exists $landing_current $net $key]} {
        utl::error FLW 146 "$tile $net landing at $key (tile dbu) is no source of the tile's run"
      }
      if {[dict exists $used $key]} {
        utl::error FLW 147 "$tile $net has two stacks at $key (tile dbu)"
      }
      dict set used $key 1
      set power [expr {[dict get $landing_current $net $key] * $supply}]
      set sink [odb::dbInst_create $block [$db findMaster SINK_$net] "$tile/landing_${net}_$index"]
      $sink setLocation [expr {[lindex $point 0] - 100}] [expr {[lindex $point 1] - 100}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$sink getName] -power $power
      dict incr sink_count $net
      dict set sink_power $net [expr {[dict get $sink_power $net] + $power}]
      incr index
    }
    if {[dict size $used] != [dict size [dict get $landing_current $net]]} {
      utl::error FLW 148 "$tile has [dict size $used] $net landings, the tile's run [dict size [dict get $landing_current $net]] sources"
    }
  }
}

# sum check: every net's sinks must carry the eight tiles' power from the tile's run
# The bound is the landing table's own, 1%, far above the rounding of the run's current file.
set tile_mw $::env(IR_TILE_MW)
foreach net {VDD VSS} {
  set expected [expr {8 * $tile_mw / 1000.0}]
  set miss [expr {100.0 * ([dict get $sink_power $net] - $expected) / $expected}]
  if {[dict get $sink_count $net] == 0 || abs($miss) > 1.0} {
    utl::error FLW 141 "$net sinks carry [dict get $sink_power $net] W, not $expected W"
  }
  utl::info FLW 142 "$net: [dict get $sink_count $net] landing sinks carry [format %.5f [dict get $sink_power $net]] W, [format %+.4f $miss]% against eight tiles of $tile_mw mW"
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
