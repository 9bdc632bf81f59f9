# libraries of both corners
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag macro_lib} [list slow SS $::env(RLS_TILE_LIB) fast FF $::env(RLS_TILE_FAST_LIB)] {
  foreach vt {LVT SLVT RVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $macro_lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns

# fillers come out for the repair and go back afterwards
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} {
    lappend fillers $master
  }
}
remove_fillers

# clock skew across the tile boundaries, on the extracted wires
# The tree builder balanced the tiles' clock pins against the top's registers on the placement
# estimate, and on the routed layout the top's registers spread over about 60 ps at SS. The
# constraints are read again after it, so that the port budgets count from the new mean arrival.
source [file join [file dirname [info script]] eco_clock.tcl]
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]

# LVT buffers on the lane capture inputs
# These inputs need hold delay at FF and setup room at SS, within a window that the 5% OCV on the
# tree's latency leaves narrow. An LVT buffer gives the same delay at FF for less at SS than an RVT
# one, so the buffers in front of each capture register change flavor before the repair. The
# flavors share a footprint, so the wires stay.
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match lane_cap_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    if {[string match *_ASAP7_75t_R $master]} {
      replace_cell [get_cells [$inst getName]] [string map {_75t_R _75t_L} $master]
      incr swapped
    }
    set net [[$inst findITerm Y] getNet]
  }
}
puts "eco: $swapped lane input buffers made LVT"

# Repair on extracted parasitics, routed in place. The metal fill of the final step cost the worst
# paths about 7 ps and sign-off read 3 ps less again, so the repair aims for RLS_ECO_SETUP_MARGIN
# above zero.
source $::env(RLS_ECO_REPAIR)
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef

# hold buffers on the lane capture inputs that the routed layout no longer needs
# Hold was repaired on estimated wires, and after routing some of these inputs keep 20 to 35 ps
# of hold at FF while they miss the setup aim at SS. A buffer comes out for every 12 ps of hold
# slack at FF over the margin, which is less than most hold buffers' delay there, and the repair
# that runs once more on what is left puts back any hold that this overdraws.
set removed {}
foreach pin [get_pins -hierarchical u_lane_*.u_capture.*/D] {
  set setup_path [find_timing_paths -to $pin -path_delay max -corner slow]
  set hold_path [find_timing_paths -to $pin -path_delay min -corner fast]
  if {$setup_path eq "" || $hold_path eq ""} {
    continue
  }
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  if {$setup >= $::env(RLS_ECO_SETUP_MARGIN)} {
    continue
  }
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set net [[$inst findITerm D] getNet]
  set spare [expr {int(($hold - $::env(HOLD_SLACK_MARGIN)) / 12.0)}]
  while {$spare > 0 && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp {^(hold|input)} [$buffer getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    if {[string match hold* [$buffer getName]]} {
      lappend removed [$buffer getName]
      incr spare -1
    }
    set net [[$buffer findITerm A] getNet]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
  source $::env(RLS_ECO_REPAIR)
}
puts "eco: [llength $removed] hold buffers taken off the lane capture inputs"

# SLVT cells with room become LVT, on the routed wires
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef
source [file join [file dirname [info script]] .. common vt_recover.tcl]

filler_placement $fillers
global_connect
check_placement
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: $markers router markers"

set file [open $::env(ECO_METRICS) w]
puts $file "{\"detailedroute__route__drc_errors\": $markers}"
close $file
write_db $::env(ECO_OUTPUT)
