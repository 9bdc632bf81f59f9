# violations that the router leaves
# Each instance named in a violation moves four sites and is legalized, and the nets of every cell
# that moved are routed again from their guides, since a route again on the same pins gave the
# same end-of-line violation.
set block [ord::get_db_block]
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_insts {}
foreach {match name} [regexp -all -inline {inst:(\S+)} [read [open $drc_file]]] {
  set name [string map {\\ {}} $name]
  if {$name ni $drc_insts} {
    lappend drc_insts $name
  }
}
if {[llength $drc_insts]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set site [[lindex [$block getRows] 0] getSite]
  foreach name $drc_insts {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * [$site getWidth]}] $y
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
  puts "route: [llength $drc_insts] instances in violations moved, $moved cells moved in all, their nets routed again"
}

# SLVT cells with room become LVT, on the extracted wires of the routed tile
set ::clock_tree_built 1
read_sdc $::env(RLS_FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_vt.spef
read_spef $::env(RESULTS_DIR)/5_2_route_vt.spef
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] .. common vt_recover.tcl]
report_worst_slack -max
report_worst_slack -min
